// ----------------------------------------------------------------------------
// reset_cut_tb.sv
// Resets that cut a register access or table write
// ----------------------------------------------------------------------------

// This bench reaches inside the design, which the sign-off bench may not,
// so it is built on its own by scripts/reset_cut.py.

`timescale 1ns / 1ps

module reset_cut_tb;

  // --------------------------------------------------------------------------
  // Constants
  // --------------------------------------------------------------------------

  localparam real   CLK_PERIOD_NS  = 7.2727;
  localparam real   CFG_PERIOD_NS  = 25.0;
  localparam real   CFG_PHASE_NS   = 3.37;
  localparam real   DRIVE_DELAY_NS = 1.0;
  localparam int    ACK_TIMEOUT    = 256;
  localparam int    STROBE_TIMEOUT = 400;
  localparam int    RESET_CYCLES   = 12;
  localparam int    MISS_LIMIT     = 64;

  localparam logic [15:0] ADDR_ID            = 16'h0000;
  localparam logic [15:0] ADDR_STATUS        = 16'h0001;
  localparam logic [15:0] ADDR_ERROR         = 16'h0002;
  localparam logic [15:0] ADDR_DROPPED       = 16'h0003;
  localparam logic [15:0] ADDR_HELD_INPUTS   = 16'h0004;
  localparam logic [15:0] ADDR_HIT_OVERFLOW  = 16'h0005;
  localparam logic [15:0] ADDR_HIT_INVALID   = 16'h0006;
  localparam logic [15:0] ADDR_PT_CONFIG     = 16'h0010;
  localparam logic [15:0] ADDR_SAGITTA_RATIO = 16'h0011;
  localparam logic [15:0] ADDR_LAYER_Z       = 16'h0100;
  localparam logic [15:0] ADDR_LAYER_Y       = 16'h0120;

  // Register values of the cfg_clk reset sweep. The new ratio has bits set
  // above bit 15, so that the whole data field of the access is compared.
  localparam logic [31:0] PT_CONFIG_VALUE = 32'h0000_00A7;
  localparam logic [31:0] RATIO_BEFORE    = 32'h0000_5B3D;
  localparam logic [31:0] RATIO_WRITTEN   = 32'hA5C3_6E29;
  localparam logic [31:0] LAYER_Z_VALUE   = 32'h0000_1E34;
  localparam logic [31:0] LAYER_Y_VALUE   = 32'h0000_C421;

  // Table entry of the rst_n sweep and its data before and in the cut write
  localparam logic [7:0]  TABLE_ENTRY = 8'h40;
  localparam logic [31:0] ENTRY_OLD   = 32'h0116_00C3;
  localparam logic [31:0] ENTRY_NEW   = 32'h03E9_5A1D;

  // Tile configuration register of the ratio
  localparam int CONF_RATIO     = 48;
  localparam int CONF_REGISTERS = 49;

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------

  logic clk       = 1'b0;
  logic cfg_clk   = 1'b0;
  logic rst_n     = 1'b0;
  logic cfg_rst_n = 1'b0;

  initial forever #(CLK_PERIOD_NS / 2.0) clk = ~clk;

  // off the clk grid, so that the two edges never coincide
  initial begin
    #(CFG_PHASE_NS);
    forever #(CFG_PERIOD_NS / 2.0) cfg_clk = ~cfg_clk;
  end

  // --------------------------------------------------------------------------
  // Design under test
  // --------------------------------------------------------------------------

  logic        run_hold  = 1'b0;
  logic        reg_req   = 1'b0;
  logic        reg_write = 1'b0;
  logic [15:0] reg_addr  = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        result_valid;
  logic [31:0] result_data;
  logic [31:0] scan_out;

  jizera_sme dut (
    .clk          (clk),
    .cfg_clk      (cfg_clk),
    .rst_n        (rst_n),
    .cfg_rst_n    (cfg_rst_n),
    .hit0_valid   (1'b0),
    .hit0_data    (32'd0),
    .hit1_valid   (1'b0),
    .hit1_data    (32'd0),
    .hit2_valid   (1'b0),
    .hit2_data    (32'd0),
    .seed_valid   (1'b0),
    .seed_data    (64'd0),
    .run_hold     (run_hold),
    .result_valid (result_valid),
    .result_data  (result_data),
    .reg_req      (reg_req),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      (32'd0),
    .scan_out     (scan_out)
  );

  // --------------------------------------------------------------------------
  // Verdict
  // --------------------------------------------------------------------------

  int    misses = 0;
  int    points = 0;
  string first_miss;
  string point_name;

  function automatic void fail(input string reason);
    $display("RESET CUT FAIL %s", reason);
    $finish;
  endfunction

  function automatic void miss(input string reason);
    $display("MISS %s: %s", point_name, reason);
    if (misses == 0)
      first_miss = {point_name, ": ", reason};
    misses++;
    if (misses >= MISS_LIMIT)
      fail($sformatf("%0d misses, first: %s", misses, first_miss));
  endfunction

  // --------------------------------------------------------------------------
  // Drivers
  // --------------------------------------------------------------------------

  task automatic next_cycle();
    @(posedge clk);
    #(DRIVE_DELAY_NS);
  endtask

  task automatic cfg_cycle();
    @(posedge cfg_clk);
    #(DRIVE_DELAY_NS);
  endtask

  task automatic access(input logic write, input logic [15:0] address, input logic [31:0] data,
                        output logic [31:0] response);
    int waited;

    cfg_cycle();
    reg_write = write;
    reg_addr  = address;
    reg_wdata = data;
    reg_req   = 1'b1;
    waited    = 0;
    while (reg_ack !== 1'b1) begin
      cfg_cycle();
      if (++waited > ACK_TIMEOUT)
        fail($sformatf("%s: no reg_ack within %0d cfg_clk cycles for 0x%04h", point_name, ACK_TIMEOUT, address));
    end
    response = reg_rdata;
    reg_req  = 1'b0;
    waited   = 0;
    while (reg_ack !== 1'b0) begin
      cfg_cycle();
      if (++waited > ACK_TIMEOUT)
        fail($sformatf("%s: reg_ack stays high for 0x%04h", point_name, address));
    end
  endtask

  task automatic write_accepted(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] status;

    access(1'b1, address, data, status);
    if (status !== {address, 16'h0000})
      fail($sformatf("%s: write 0x%04h returned status %08h", point_name, address, status));
  endtask

  task automatic power_up(input logic hold);
    reg_req   = 1'b0;
    run_hold  = 1'b0;
    rst_n     = 1'b0;
    cfg_rst_n = 1'b0;
    repeat (4) @(posedge clk);
    repeat (2) @(posedge cfg_clk);
    next_cycle();
    rst_n     = 1'b1;
    cfg_rst_n = 1'b1;
    run_hold  = hold;
    repeat (8) next_cycle();
  endtask

  // --------------------------------------------------------------------------
  // Register image
  // --------------------------------------------------------------------------

  localparam int IMAGE = 9;

  logic [15:0] image_addr [IMAGE] = '{ADDR_ID, ADDR_STATUS, ADDR_ERROR, ADDR_DROPPED, ADDR_HELD_INPUTS,
                                      ADDR_HIT_OVERFLOW, ADDR_HIT_INVALID, ADDR_PT_CONFIG, ADDR_SAGITTA_RATIO};

  task automatic read_image(output logic [31:0] image [IMAGE]);
    for (int i = 0; i < IMAGE; i++)
      access(1'b0, image_addr[i], 32'h0, image[i]);
  endtask

  function automatic logic [CONF_REGISTERS*16-1:0] tile_config(input int tile);
    case (tile)
      0:       return dut.u_tile0.u_config.value;
      1:       return dut.u_tile1.u_config.value;
      2:       return dut.u_tile2.u_config.value;
      default: return dut.u_tile3.u_config.value;
    endcase
  endfunction

  // --------------------------------------------------------------------------
  // Fields taken by the clk side
  // --------------------------------------------------------------------------

  // Sampled with nonblocking assignments, so that they are the values that
  // the command registers take at the same edge.
  logic        rise_taken;
  logic [48:0] fields_taken;
  logic [48:0] fields_raised;
  bit          watch_fields = 1'b0;
  int          captures     = 0;
  realtime     capture_time = 0.0;
  realtime     reset_time   = 0.0;
  int          late_points  = 0;

  always @(posedge clk) begin
    rise_taken   <= dut.u_control.request_rise;
    fields_taken <= {dut.u_control.access_write, dut.u_control.access_addr, dut.u_control.access_wdata};
  end

  always @(posedge clk) begin
    realtime edge_time;

    edge_time = $realtime;
    #0.2;
    if (watch_fields && rise_taken === 1'b1) begin
      captures++;
      capture_time = edge_time;
      if (fields_taken !== fields_raised)
        miss($sformatf("request_rise at %.3f ns took write %b, addr %04h, data %08h; the raised access is write %b, addr %04h, data %08h",
                       edge_time, fields_taken[48], fields_taken[47:32], fields_taken[31:0],
                       fields_raised[48], fields_raised[47:32], fields_raised[31:0]));
    end
  end

  bit watch_ack = 1'b0;

  always @(posedge cfg_clk) begin
    #0.2;
    if (watch_ack && reg_ack !== 1'b0)
      miss($sformatf("reg_ack %b at %.3f ns for the access cut by cfg_rst_n", reg_ack, $realtime));
  end

  // --------------------------------------------------------------------------
  // cfg_rst_n during a write of SAGITTA_RATIO
  // --------------------------------------------------------------------------

  task automatic ratio_setup(output logic [31:0] image [IMAGE], output logic [CONF_REGISTERS*16-1:0] tiles [4]);
    power_up(1'b0);
    write_accepted(ADDR_PT_CONFIG, PT_CONFIG_VALUE);
    write_accepted(ADDR_SAGITTA_RATIO, RATIO_BEFORE);
    write_accepted(ADDR_LAYER_Z + 16'd11, LAYER_Z_VALUE);
    write_accepted(ADDR_LAYER_Y + 16'd19, LAYER_Y_VALUE);
    repeat (4) next_cycle();
    read_image(image);
    for (int t = 0; t < 4; t++)
      tiles[t] = tile_config(t);
  endtask

  task automatic raise_ratio_write(output realtime raised);
    int waited;

    cfg_cycle();
    fields_raised = {1'b1, ADDR_SAGITTA_RATIO, RATIO_WRITTEN};
    reg_write     = 1'b1;
    reg_addr      = ADDR_SAGITTA_RATIO;
    reg_wdata     = RATIO_WRITTEN;
    reg_req       = 1'b1;
    waited        = 0;
    while (dut.request !== 1'b1) begin
      #0.1;
      if (++waited > 100 * ACK_TIMEOUT)
        fail($sformatf("%s: the cfg_clk side never raised the request", point_name));
    end
    raised = $realtime;
  endtask

  // The time from the request's rise to the clk side's capture, from an
  // access that no reset cuts
  task automatic ratio_calibrate(output realtime span);
    logic [31:0]                   image [IMAGE];
    logic [CONF_REGISTERS*16-1:0]  tiles [4];
    logic [31:0]                   status;
    realtime                       raised;
    int                            waited;

    point_name = "calibration";
    ratio_setup(image, tiles);
    captures     = 0;
    watch_fields = 1'b1;
    raise_ratio_write(raised);
    waited = 0;
    while (reg_ack !== 1'b1) begin
      cfg_cycle();
      if (++waited > ACK_TIMEOUT)
        fail("calibration: no reg_ack for the ratio write");
    end
    status  = reg_rdata;
    reg_req = 1'b0;
    while (reg_ack !== 1'b0)
      cfg_cycle();
    watch_fields = 1'b0;
    if (status !== {ADDR_SAGITTA_RATIO, 16'h0000})
      fail($sformatf("calibration: ratio write returned status %08h", status));
    if (captures != 1)
      fail($sformatf("calibration: %0d captures of one access", captures));
    span = capture_time - raised;
    $display("calibration: the clk side captures the access %.3f ns after the request rises", span);
  endtask

  task automatic ratio_point(input realtime delay);
    logic [31:0]                   saved [IMAGE];
    logic [31:0]                   after [IMAGE];
    logic [CONF_REGISTERS*16-1:0]  tiles [4];
    logic [CONF_REGISTERS*16-1:0]  now;
    logic [15:0]                   ratio;
    realtime                       raised;

    point_name = $sformatf("cfg_rst_n %.3f ns after the request", delay);
    ratio_setup(saved, tiles);
    captures     = 0;
    watch_fields = 1'b1;
    raise_ratio_write(raised);
    watch_ack = 1'b1;
    #(delay);
    cfg_rst_n  = 1'b0;
    reset_time = $realtime;

    // the host drops its request once it has reset its side of the port
    cfg_cycle();
    reg_req = 1'b0;
    repeat (4) cfg_cycle();
    cfg_rst_n = 1'b1;
    repeat (6) cfg_cycle();
    repeat (16) next_cycle();
    watch_ack    = 1'b0;
    watch_fields = 1'b0;
    points++;
    if (captures > 0 && capture_time > reset_time)
      late_points++;

    // registers after the reset
    read_image(after);
    for (int i = 0; i < IMAGE; i++) begin
      if (image_addr[i] == ADDR_SAGITTA_RATIO) begin
        if (after[i] !== RATIO_BEFORE && after[i] !== {16'h0000, RATIO_WRITTEN[15:0]})
          miss($sformatf("SAGITTA_RATIO reads %08h, neither %08h nor %08h", after[i], RATIO_BEFORE,
                         {16'h0000, RATIO_WRITTEN[15:0]}));
      end else if (after[i] !== saved[i]) begin
        miss($sformatf("register 0x%04h reads %08h, %08h before", image_addr[i], after[i], saved[i]));
      end
    end

    // every tile holds the same geometry and the ratio that reads back
    ratio = after[IMAGE - 1][15:0];
    for (int t = 0; t < 4; t++) begin
      now = tile_config(t);
      for (int r = 0; r < CONF_REGISTERS; r++) begin
        if (r == CONF_RATIO) begin
          if (now[16 * r +: 16] !== ratio)
            miss($sformatf("tile %0d ratio %04h, SAGITTA_RATIO %04h", t, now[16 * r +: 16], ratio));
        end else if (now[16 * r +: 16] !== tiles[t][16 * r +: 16]) begin
          miss($sformatf("tile %0d configuration register %0d %04h, %04h before", t, r,
                         now[16 * r +: 16], tiles[t][16 * r +: 16]));
        end
      end
    end
    $display("point %s: %0d captures, ratio %04h", point_name, captures, ratio);
  endtask

  task automatic test_cfg_reset();
    realtime span;
    realtime last;
    realtime delay;

    ratio_calibrate(span);
    last  = span + 4 * CLK_PERIOD_NS;
    delay = 0.3;
    while (delay <= last) begin
      ratio_point(delay);
      delay += 1.1;
    end

    // The sweep is void unless some capture came after cfg_rst_n fell.
    if (late_points == 0)
      fail("no point of the sweep had the clk side capture the access after cfg_rst_n fell");
    $display("%0d points with the capture after cfg_rst_n fell", late_points);
  endtask

  // --------------------------------------------------------------------------
  // rst_n at the end of a table write
  // --------------------------------------------------------------------------

  localparam int TABLES = 4;

  logic [15:0] table_base [TABLES] = '{16'h2000, 16'h1000, 16'h1100, 16'h1200};
  string       table_name [TABLES] = '{"u_pttab", "u_rtab_s0", "u_rtab_s1", "u_rtab_s2"};
  logic [31:0] table_mask [TABLES] = '{32'h0000_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF};

  // Every macro input but A_CLK, the 16-bit macro's fields padded with zeros
  typedef struct packed {
    logic        men;
    logic        wen;
    logic        ren;
    logic [7:0]  addr;
    logic [31:0] din;
    logic [31:0] bm;
    logic        dly;
    logic        bist_clk;
    logic        bist_en;
    logic        bist_men;
    logic        bist_wen;
    logic        bist_ren;
    logic [7:0]  bist_addr;
    logic [31:0] bist_din;
    logic [31:0] bist_bm;
  } pins_t;

  pins_t pins [TABLES];

  always_comb begin
    pins[0] = '{men:       dut.u_pttab.u_mem.A_MEN,
                wen:       dut.u_pttab.u_mem.A_WEN,
                ren:       dut.u_pttab.u_mem.A_REN,
                addr:      dut.u_pttab.u_mem.A_ADDR,
                din:       {16'h0000, dut.u_pttab.u_mem.A_DIN},
                bm:        {16'h0000, dut.u_pttab.u_mem.A_BM},
                dly:       dut.u_pttab.u_mem.A_DLY,
                bist_clk:  dut.u_pttab.u_mem.A_BIST_CLK,
                bist_en:   dut.u_pttab.u_mem.A_BIST_EN,
                bist_men:  dut.u_pttab.u_mem.A_BIST_MEN,
                bist_wen:  dut.u_pttab.u_mem.A_BIST_WEN,
                bist_ren:  dut.u_pttab.u_mem.A_BIST_REN,
                bist_addr: dut.u_pttab.u_mem.A_BIST_ADDR,
                bist_din:  {16'h0000, dut.u_pttab.u_mem.A_BIST_DIN},
                bist_bm:   {16'h0000, dut.u_pttab.u_mem.A_BIST_BM}};
    pins[1] = '{men:       dut.u_rtab_s0.u_mem.A_MEN,
                wen:       dut.u_rtab_s0.u_mem.A_WEN,
                ren:       dut.u_rtab_s0.u_mem.A_REN,
                addr:      dut.u_rtab_s0.u_mem.A_ADDR,
                din:       dut.u_rtab_s0.u_mem.A_DIN,
                bm:        dut.u_rtab_s0.u_mem.A_BM,
                dly:       dut.u_rtab_s0.u_mem.A_DLY,
                bist_clk:  dut.u_rtab_s0.u_mem.A_BIST_CLK,
                bist_en:   dut.u_rtab_s0.u_mem.A_BIST_EN,
                bist_men:  dut.u_rtab_s0.u_mem.A_BIST_MEN,
                bist_wen:  dut.u_rtab_s0.u_mem.A_BIST_WEN,
                bist_ren:  dut.u_rtab_s0.u_mem.A_BIST_REN,
                bist_addr: dut.u_rtab_s0.u_mem.A_BIST_ADDR,
                bist_din:  dut.u_rtab_s0.u_mem.A_BIST_DIN,
                bist_bm:   dut.u_rtab_s0.u_mem.A_BIST_BM};
    pins[2] = '{men:       dut.u_rtab_s1.u_mem.A_MEN,
                wen:       dut.u_rtab_s1.u_mem.A_WEN,
                ren:       dut.u_rtab_s1.u_mem.A_REN,
                addr:      dut.u_rtab_s1.u_mem.A_ADDR,
                din:       dut.u_rtab_s1.u_mem.A_DIN,
                bm:        dut.u_rtab_s1.u_mem.A_BM,
                dly:       dut.u_rtab_s1.u_mem.A_DLY,
                bist_clk:  dut.u_rtab_s1.u_mem.A_BIST_CLK,
                bist_en:   dut.u_rtab_s1.u_mem.A_BIST_EN,
                bist_men:  dut.u_rtab_s1.u_mem.A_BIST_MEN,
                bist_wen:  dut.u_rtab_s1.u_mem.A_BIST_WEN,
                bist_ren:  dut.u_rtab_s1.u_mem.A_BIST_REN,
                bist_addr: dut.u_rtab_s1.u_mem.A_BIST_ADDR,
                bist_din:  dut.u_rtab_s1.u_mem.A_BIST_DIN,
                bist_bm:   dut.u_rtab_s1.u_mem.A_BIST_BM};
    pins[3] = '{men:       dut.u_rtab_s2.u_mem.A_MEN,
                wen:       dut.u_rtab_s2.u_mem.A_WEN,
                ren:       dut.u_rtab_s2.u_mem.A_REN,
                addr:      dut.u_rtab_s2.u_mem.A_ADDR,
                din:       dut.u_rtab_s2.u_mem.A_DIN,
                bm:        dut.u_rtab_s2.u_mem.A_BM,
                dly:       dut.u_rtab_s2.u_mem.A_DLY,
                bist_clk:  dut.u_rtab_s2.u_mem.A_BIST_CLK,
                bist_en:   dut.u_rtab_s2.u_mem.A_BIST_EN,
                bist_men:  dut.u_rtab_s2.u_mem.A_BIST_MEN,
                bist_wen:  dut.u_rtab_s2.u_mem.A_BIST_WEN,
                bist_ren:  dut.u_rtab_s2.u_mem.A_BIST_REN,
                bist_addr: dut.u_rtab_s2.u_mem.A_BIST_ADDR,
                bist_din:  dut.u_rtab_s2.u_mem.A_BIST_DIN,
                bist_bm:   dut.u_rtab_s2.u_mem.A_BIST_BM};
  end

  function automatic string pin_changes(input pins_t now, input pins_t start);
    string text = "";

    if (now.men !== start.men)             text = {text, $sformatf(" A_MEN %b", now.men)};
    if (now.wen !== start.wen)             text = {text, $sformatf(" A_WEN %b", now.wen)};
    if (now.ren !== start.ren)             text = {text, $sformatf(" A_REN %b", now.ren)};
    if (now.addr !== start.addr)           text = {text, $sformatf(" A_ADDR %02h", now.addr)};
    if (now.din !== start.din)             text = {text, $sformatf(" A_DIN %08h", now.din)};
    if (now.bm !== start.bm)               text = {text, $sformatf(" A_BM %08h", now.bm)};
    if (now.dly !== start.dly)             text = {text, $sformatf(" A_DLY %b", now.dly)};
    if (now.bist_clk !== start.bist_clk)   text = {text, $sformatf(" A_BIST_CLK %b", now.bist_clk)};
    if (now.bist_en !== start.bist_en)     text = {text, $sformatf(" A_BIST_EN %b", now.bist_en)};
    if (now.bist_men !== start.bist_men)   text = {text, $sformatf(" A_BIST_MEN %b", now.bist_men)};
    if (now.bist_wen !== start.bist_wen)   text = {text, $sformatf(" A_BIST_WEN %b", now.bist_wen)};
    if (now.bist_ren !== start.bist_ren)   text = {text, $sformatf(" A_BIST_REN %b", now.bist_ren)};
    if (now.bist_addr !== start.bist_addr) text = {text, $sformatf(" A_BIST_ADDR %02h", now.bist_addr)};
    if (now.bist_din !== start.bist_din)   text = {text, $sformatf(" A_BIST_DIN %08h", now.bist_din)};
    if (now.bist_bm !== start.bist_bm)     text = {text, $sformatf(" A_BIST_BM %08h", now.bist_bm)};
    return text;
  endfunction

  // The strobe that the macro takes at an edge, from its functional model
  function automatic logic write_strobe(input pins_t now);
    return now.bist_en ? (now.bist_men && now.bist_wen) : (now.men && now.wen);
  endfunction

  function automatic logic [31:0] table_word(input int k, input int entry);
    case (k)
      0:       return {16'h0000, dut.u_pttab.u_mem.i_SRAM_1P_behavioral_bm_bist.memory[entry]};
      1:       return dut.u_rtab_s0.u_mem.i_SRAM_1P_behavioral_bm_bist.memory[entry];
      2:       return dut.u_rtab_s1.u_mem.i_SRAM_1P_behavioral_bm_bist.memory[entry];
      default: return dut.u_rtab_s2.u_mem.i_SRAM_1P_behavioral_bm_bist.memory[entry];
    endcase
  endfunction

  typedef logic [31:0] contents_t [TABLES][256];

  task automatic read_contents(output contents_t contents);
    for (int k = 0; k < TABLES; k++)
      for (int entry = 0; entry < 256; entry++)
        contents[k][entry] = table_word(k, entry);
  endtask

  // Entry TABLE_ENTRY of the written table holds the expected word, or
  // either word where the strobe is not known, every other entry of every
  // table its old one.
  task automatic check_contents(input contents_t saved, input int written, input logic [31:0] expected,
                                input bit decided, input string when);
    logic [31:0] word;
    logic [31:0] written_word;

    written_word = ENTRY_NEW & table_mask[written];
    for (int k = 0; k < TABLES; k++)
      for (int entry = 0; entry < 256; entry++) begin
        word = table_word(k, entry);
        if (k == written && entry == int'(TABLE_ENTRY)) begin
          if (decided && word !== expected)
            miss($sformatf("%s: %s entry %02h holds %08h, not %08h", when, table_name[k], entry, word, expected));
          else if (!decided && word !== saved[k][entry] && word !== written_word)
            miss($sformatf("%s: %s entry %02h holds %08h, neither %08h nor %08h", when, table_name[k],
                           entry, word, saved[k][entry], written_word));
        end else if (word !== saved[k][entry]) begin
          miss($sformatf("%s: %s entry %02h holds %08h, %08h before", when, table_name[k], entry, word,
                         saved[k][entry]));
        end
      end
  endtask

  task automatic table_point(input int k, input realtime offset);
    contents_t   saved;
    logic [15:0] address;
    pins_t       held;
    logic        strobe_end;
    logic [31:0] status;
    realtime     start;
    int          waited;
    bit          moved;

    address    = table_base[k] + 16'(TABLE_ENTRY);
    point_name = $sformatf("%s, rst_n %.3f ns into the write cycle", table_name[k], offset);
    power_up(1'b1);
    write_accepted(address, ENTRY_OLD);
    repeat (4) next_cycle();
    read_contents(saved);

    // the write that the reset cuts
    cfg_cycle();
    reg_write = 1'b1;
    reg_addr  = address;
    reg_wdata = ENTRY_NEW;
    reg_req   = 1'b1;

    // the edge that starts the strobe cycle
    waited = 0;
    do begin
      @(posedge clk);
      #0.05;
      if (++waited > STROBE_TIMEOUT)
        fail($sformatf("%s: no write strobe at %s within %0d clk cycles", point_name, table_name[k], STROBE_TIMEOUT));
    end while (write_strobe(pins[k]) !== 1'b1);
    start = $realtime - 0.05;
    held  = pins[k];
    if (held.addr !== TABLE_ENTRY || held.din !== (ENTRY_NEW & table_mask[k]) || held.bm !== table_mask[k])
      fail($sformatf("%s: the write strobe comes with address %02h, data %08h and mask %08h", point_name,
                     held.addr, held.din, held.bm));

    // Every input but the clock is sampled every 50 ps up to 20 ps before
    // the edge that ends the cycle, with rst_n falling in between. The last
    // sample follows the fall of rst_n, so it is the strobe that the macro
    // takes at that edge.
    moved      = 1'b0;
    strobe_end = 1'bx;
    fork
      begin
        #(offset - 0.05);
        rst_n = 1'b0;
      end
      begin
        while ($realtime < start + CLK_PERIOD_NS - 0.02) begin
          if (!moved && pins[k] !== held) begin
            miss($sformatf("%s inputs changed at %.3f ns into the cycle, rst_n %b:%s", table_name[k],
                           $realtime - start, rst_n, pin_changes(pins[k], held)));
            moved = 1'b1;
          end
          strobe_end = write_strobe(pins[k]);
          #0.05;
        end
      end
    join
    points++;

    // A strobe high at the edge writes the new word whole, a low one
    // leaves the old word.
    @(posedge clk);
    #0.5;
    if (strobe_end === 1'b1)
      check_contents(saved, k, ENTRY_NEW & table_mask[k], 1'b1, "after the cut cycle, strobe high");
    else if (strobe_end === 1'b0)
      check_contents(saved, k, saved[k][int'(TABLE_ENTRY)], 1'b1, "after the cut cycle, strobe low");
    else
      check_contents(saved, k, 'x, 1'b0, $sformatf("after the cut cycle, strobe %b", strobe_end));

    // the access carried out again behind the reset
    repeat (RESET_CYCLES) next_cycle();
    rst_n = 1'b1;
    waited = 0;
    while (reg_ack !== 1'b1) begin
      cfg_cycle();
      if (++waited > ACK_TIMEOUT)
        fail($sformatf("%s: no reg_ack for the write after the reset", point_name));
    end
    status  = reg_rdata;
    reg_req = 1'b0;
    while (reg_ack !== 1'b0)
      cfg_cycle();
    if (status !== {address, 16'h0000})
      miss($sformatf("the write after the reset returned status %08h", status));
    repeat (4) next_cycle();
    check_contents(saved, k, ENTRY_NEW & table_mask[k], 1'b1, "after the acknowledge");
  endtask

  task automatic test_table_reset();
    realtime offset;

    for (int k = 0; k < TABLES; k++) begin
      offset = 0.25;
      while (offset < CLK_PERIOD_NS - 0.1) begin
        table_point(k, offset);
        offset += 0.7;
      end
      table_point(k, CLK_PERIOD_NS - 0.07);
    end
  endtask

  // --------------------------------------------------------------------------
  // Test selection
  // --------------------------------------------------------------------------

  initial begin
    string test;

    if (!$value$plusargs("test=%s", test))
      fail("no +test= given");
    case (test)
      "cfg_reset":   test_cfg_reset();
      "table_reset": test_table_reset();
      default:       fail($sformatf("unknown test %s", test));
    endcase
    if (misses != 0)
      fail($sformatf("%s: %0d misses in %0d points, first: %s", test, misses, points, first_miss));
    $display("RESET CUT PASS %s: %0d points", test, points);
    $finish;
  end

endmodule
