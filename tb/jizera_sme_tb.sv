// ----------------------------------------------------------------------------
// jizera_sme_tb.sv
// Self-checking testbench of the Jizera-SME top level
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module jizera_sme_tb;

  // --------------------------------------------------------------------------
  // Constants
  // --------------------------------------------------------------------------

  localparam string CASE_DIR        = "tests/cases/";
  localparam int    STIM_DEPTH      = 65536;
  localparam int    RESULT_DEPTH    = 16384;
  localparam int    COUNTERS        = 4;
  localparam int    WATCHDOG_CYCLES = 200000;
  localparam int    ACK_TIMEOUT     = 256;
  localparam int    MISMATCH_LIMIT  = 32;
  localparam int    RESULT_MARGIN   = 16;
  localparam int    RESET_CYCLES    = 12;
  localparam int    SATURATE_CYCLES = 16390;
  localparam real   CFG_PERIOD_NS   = 25.0;
  localparam real   CFG_PHASE_NS    = 3.37;
  localparam real   DRIVE_DELAY_NS  = 1.0;

  // register map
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
  localparam logic [15:0] ADDR_RADIUS_TABLE  = 16'h1000;
  localparam logic [15:0] ADDR_PT_TABLE      = 16'h2000;

  localparam logic [31:0] ID_VALUE           = 32'h4A5A_0100;
  localparam logic [31:0] RATIO_RESET        = 32'h0000_8000;

  // refusal reasons
  localparam logic [2:0] REASON_NONE       = 3'd0;
  localparam logic [2:0] REASON_UNKNOWN    = 3'd1;
  localparam logic [2:0] REASON_UNHELD     = 3'd2;
  localparam logic [2:0] REASON_WRITE_ONLY = 3'd3;
  localparam logic [2:0] REASON_READ_ONLY  = 3'd4;

  // stimulus line fields
  localparam int LINE_RELOAD     = 172;
  localparam int LINE_HOLD       = 171;
  localparam int LINE_SEED_VALID = 71;

  // --------------------------------------------------------------------------
  // Clocks and resets
  // --------------------------------------------------------------------------

  real  period_ns = 7.2727;
  logic clk       = 1'b0;
  logic cfg_clk   = 1'b0;
  logic rst_n     = 1'b0;
  logic cfg_rst_n = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // The cfg_clk phase is off the clk grid so that the two edges never coincide.
  initial begin
    #(CFG_PHASE_NS);
    forever #(CFG_PERIOD_NS / 2.0) cfg_clk = ~cfg_clk;
  end

  // --------------------------------------------------------------------------
  // Design under test
  // --------------------------------------------------------------------------

  logic        hit0_valid = 1'b0;
  logic [31:0] hit0_data  = '0;
  logic        hit1_valid = 1'b0;
  logic [31:0] hit1_data  = '0;
  logic        hit2_valid = 1'b0;
  logic [31:0] hit2_data  = '0;
  logic        seed_valid = 1'b0;
  logic [63:0] seed_data  = '0;
  logic        run_hold   = 1'b0;
  logic        result_valid;
  logic [31:0] result_data;
  logic        reg_req    = 1'b0;
  logic        reg_write  = 1'b0;
  logic [15:0] reg_addr   = '0;
  logic [31:0] reg_wdata  = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        scan_en    = 1'b0;
  logic        test_mode  = 1'b0;
  logic [31:0] scan_in    = '0;
  logic [31:0] scan_out;

  jizera_sme dut (
    .clk          (clk),
    .cfg_clk      (cfg_clk),
    .rst_n        (rst_n),
    .cfg_rst_n    (cfg_rst_n),
    .hit0_valid   (hit0_valid),
    .hit0_data    (hit0_data),
    .hit1_valid   (hit1_valid),
    .hit1_data    (hit1_data),
    .hit2_valid   (hit2_valid),
    .hit2_data    (hit2_data),
    .seed_valid   (seed_valid),
    .seed_data    (seed_data),
    .run_hold     (run_hold),
    .result_valid (result_valid),
    .result_data  (result_data),
    .reg_req      (reg_req),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // --------------------------------------------------------------------------
  // Verdict
  // --------------------------------------------------------------------------

  int    mismatches = 0;
  string first_mismatch;

  function automatic void fail(input string reason);
    $display("BENCH FAIL %s", reason);
    $error("%s", reason);
    $finish;
  endfunction

  function automatic void mismatch(input string reason);
    $display("MISMATCH %s", reason);
    if (mismatches == 0)
      first_mismatch = reason;
    mismatches++;
    if (mismatches >= MISMATCH_LIMIT)
      fail($sformatf("%0d mismatches, first: %s", mismatches, first_mismatch));
  endfunction

  // --------------------------------------------------------------------------
  // Readout reference
  // --------------------------------------------------------------------------

  typedef struct {
    int unsigned crossing;
    int          accept;
    int          tile;
    bit          dropped;
    bit          swap;
    int          earliest [3];
    int          deadline [3];
    int          start    [3];
  } seed_plan_t;

  // Seed acceptance and station reads in un-held cycles (Jizera-SME
  // Interface, sections 4.3 and 4.4), fed with the seeds on the pins.
  class readout_reference;
    int          tile_busy = 24;
    bit          tile_used     [4];
    int          tile_accept   [4];
    bit          station_used  [3];
    int          station_start [3];
    seed_plan_t  seeds[$];
    int          active[$];
    bit          arrived;
    int          arrival;
    int unsigned arrival_crossing;
    string       miss;

    function void clear();
      foreach (tile_used[tile])
        tile_used[tile] = 1'b0;
      foreach (station_used[station])
        station_used[station] = 1'b0;
      seeds.delete();
      active.delete();
      arrived = 1'b0;
      miss    = "";
    endfunction

    function void arrive(input int stamp, input int unsigned crossing);
      arrived          = 1'b1;
      arrival          = stamp;
      arrival_crossing = crossing;
    endfunction

    // A station with no read since the clear has no load. Cycles here are
    // not counted from reset, so the last start of 0 that the rule gives
    // such a station does not apply.
    function int load(input int station, input int cycle);
      int pending = 0;

      foreach (active[k])
        if (seeds[active[k]].start[station] < 0 && seeds[active[k]].deadline[station] <= cycle + 3)
          pending++;
      if (station_used[station] && station_start[station] + 4 > cycle)
        return 4 * pending + station_start[station] + 4 - cycle;
      return 4 * pending;
    endfunction

    function void accept(input int cycle);
      seed_plan_t seed;
      int         station;

      seed.crossing = arrival_crossing;
      seed.accept   = cycle;
      seed.tile     = -1;
      seed.dropped  = 1'b1;
      seed.swap     = 1'b0;
      for (int s = 0; s < 3; s++) begin
        seed.earliest[s] = -1;
        seed.deadline[s] = -1;
        seed.start[s]    = -1;
      end

      // lowest free tile
      for (int tile = 0; tile < 4; tile++)
        if (!tile_used[tile] || cycle >= tile_accept[tile] + tile_busy) begin
          seed.tile = tile;
          break;
        end

      // station order and read windows
      if (seed.tile >= 0) begin
        seed.dropped = 1'b0;
        seed.swap    = load(1, cycle) < load(0, cycle);
        for (int position = 0; position < 3; position++) begin
          station                = (position == 2) ? 2 : (position ^ int'(seed.swap));
          seed.earliest[station] = cycle + 3 * position;
          seed.deadline[station] = cycle + 3 + 8 * position;
        end
        tile_used[seed.tile]   = 1'b1;
        tile_accept[seed.tile] = cycle;
        active.push_back(seeds.size());
      end
      seeds.push_back(seed);
    endfunction

    function void step(input int cycle);
      int chosen;
      int number;
      int waiting[$];

      if (arrived && arrival + 1 == cycle)
        accept(cycle);
      arrived = 1'b0;

      // earliest deadline among released reads, first accepted on a tie
      for (int station = 0; station < 3; station++) begin
        if (station_used[station] && cycle < station_start[station] + 4)
          continue;
        chosen = -1;
        foreach (active[k]) begin
          number = active[k];
          if (seeds[number].start[station] >= 0 || seeds[number].earliest[station] > cycle)
            continue;
          if (chosen < 0 || seeds[number].deadline[station] < seeds[chosen].deadline[station])
            chosen = number;
        end
        if (chosen >= 0) begin
          seeds[chosen].start[station] = cycle;
          station_used[station]        = 1'b1;
          station_start[station]       = cycle;
        end
      end

      // deadlines
      foreach (active[k]) begin
        number = active[k];
        for (int station = 0; station < 3; station++)
          if (seeds[number].start[station] < 0 && seeds[number].deadline[station] <= cycle && miss == "")
            miss = $sformatf("seed %0d (crossing %0d, accepted in cycle %0d) has no read of station %0d by its deadline, cycle %0d",
                             number, seeds[number].crossing, seeds[number].accept, station, cycle);
        if (seeds[number].start[0] < 0 || seeds[number].start[1] < 0 || seeds[number].start[2] < 0)
          waiting.push_back(number);
      end
      active = waiting;
    endfunction
  endclass

  readout_reference reference       = new();
  int               free_tile_drops = 0;

  function automatic void judge_dispatch(input int number, input bit dropped, input string place);
    if (number >= reference.seeds.size()) begin
      mismatch($sformatf("result %0d has no seed in the readout reference, %s", number, place));
      return;
    end
    if (dropped && !reference.seeds[number].dropped) begin
      free_tile_drops++;
      mismatch($sformatf("seed %0d dropped with tile %0d free, %s", number, reference.seeds[number].tile, place));
    end else if (!dropped && reference.seeds[number].dropped) begin
      mismatch($sformatf("seed %0d not dropped with every tile busy, %s", number, place));
    end
  endfunction

  // --------------------------------------------------------------------------
  // Result monitor
  // --------------------------------------------------------------------------

  typedef enum {RESULTS_IGNORED, RESULTS_FORBIDDEN, RESULTS_EXPECTED} result_mode_t;

  result_mode_t result_mode     = RESULTS_IGNORED;
  int unsigned  watchdog_cycles = WATCHDOG_CYCLES;
  int unsigned  clk_cycles      = 0;
  int unsigned  unheld_total    = 0;
  int unsigned  stamp_base      = 0;
  logic         cycle_held      = 1'b0;
  bit           record_seeds    = 1'b0;
  int unsigned  seed_stamps[$];
  int           current_line    = -1;

  logic [63:0]  expected_results [RESULT_DEPTH];
  logic [63:0]  alternate_results [RESULT_DEPTH];
  bit           alternate_valid  [RESULT_DEPTH];
  int           alternates_seen  = 0;
  int           expected_count   = 0;
  int           results_seen     = 0;
  int           dropped_results  = 0;
  int           expected_latency = 60;
  int           measured_latency = -1;
  bit           latency_uniform  = 1'b1;
  int unsigned  held_cycles      = 0;

  int           tile_busy        = 24;

  function automatic void judge_result(input int unsigned stamp, input logic [31:0] word);
    string       place;
    logic [63:0] expected;
    int          latency;

    place = $sformatf("line %0d, clk cycle %0d, stamp %0d", current_line, clk_cycles, stamp);
    if (result_mode == RESULTS_FORBIDDEN) begin
      mismatch($sformatf("result %08h where none may appear, %s", word, place));
      return;
    end
    if (results_seen >= expected_count) begin
      mismatch($sformatf("extra result %08h after %0d expected, %s", word, expected_count, place));
      return;
    end

    expected = expected_results[results_seen];
    if (alternate_valid[results_seen] && expected !== {stamp, word} &&
        alternate_results[results_seen] === {stamp, word}) begin
      alternates_seen++;
      expected = alternate_results[results_seen];
    end
    if ($isunknown(word) || expected !== {stamp, word})
      mismatch($sformatf("result %0d is stamp %0d word %08h, expected stamp %0d word %08h, %s",
                         results_seen, stamp, word, expected[63:32], expected[31:0], place));

    if (results_seen < seed_stamps.size()) begin
      latency = int'(stamp - seed_stamps[results_seen]);
      if (results_seen == 0)
        measured_latency = latency;
      else if (latency != measured_latency)
        latency_uniform = 1'b0;
      if (latency != expected_latency)
        mismatch($sformatf("result %0d has latency %0d, expected %0d, %s",
                           results_seen, latency, expected_latency, place));
      judge_dispatch(results_seen, word[19], place);
    end else begin
      mismatch($sformatf("result %0d has no seed driven before it, %s", results_seen, place));
    end

    if (word[19])
      dropped_results++;
    results_seen++;
  endfunction

  // Outputs are judged with their value before the edge, inputs are driven
  // DRIVE_DELAY_NS after it, so nothing races.
  always @(posedge clk) begin
    int unsigned stamp;

    clk_cycles++;
    if (clk_cycles > watchdog_cycles)
      fail($sformatf("watchdog after %0d clk cycles, line %0d", clk_cycles, current_line));

    stamp = unheld_total - stamp_base;
    if (result_mode != RESULTS_IGNORED) begin
      if ($isunknown(result_valid))
        fail($sformatf("result_valid unknown at clk cycle %0d, line %0d", clk_cycles, current_line));
      if (result_valid)
        judge_result(stamp, result_data);
    end

    if (!cycle_held) begin
      if (record_seeds) begin
        reference.step(int'(stamp));
        if (reference.miss != "")
          fail($sformatf("readout deadline: %s, line %0d", reference.miss, current_line));
        if (seed_valid) begin
          seed_stamps.push_back(stamp);
          reference.arrive(int'(stamp), int'(seed_data[59:48]));
        end
      end
      unheld_total++;
    end else if (record_seeds) begin
      held_cycles++;
    end
    cycle_held = run_hold;
  end

  // --------------------------------------------------------------------------
  // Register port monitor
  // --------------------------------------------------------------------------

  bit          cfg_judged      = 1'b0;
  int unsigned ack_rises       = 0;
  logic        ack_before      = 1'b0;
  logic        clk_reset_seen  = 1'b0;
  bit          sweeping        = 1'b0;
  int unsigned acks_under_reset = 0;
  int unsigned cfg_reset_edges = 0;

  always @(posedge cfg_clk) begin
    cfg_reset_edges = cfg_rst_n ? 0 : cfg_reset_edges + 1;
    if (cfg_judged) begin
      if ($isunknown(reg_ack))
        fail($sformatf("reg_ack unknown at %0t", $realtime));
      if (reg_ack && !ack_before) begin
        ack_rises++;
        if (!reg_req)
          fail($sformatf("reg_ack rose with reg_req low at %0t", $realtime));
        if (clk_reset_seen && !sweeping)
          fail($sformatf("reg_ack was raised at a cfg_clk edge with rst_n asserted, seen at %0t", $realtime));
        if (clk_reset_seen)
          acks_under_reset++;
      end
      if (reg_ack && cfg_reset_edges >= 1)
        fail($sformatf("reg_ack high while cfg_rst_n is asserted at %0t", $realtime));
    end
    ack_before     = reg_ack;
    clk_reset_seen = !rst_n;
  end

  // --------------------------------------------------------------------------
  // Compute clock driver
  // --------------------------------------------------------------------------

  task automatic next_cycle();
    @(posedge clk);
    #(DRIVE_DELAY_NS);
  endtask

  task automatic drive_idle(input logic hold);
    run_hold   = hold;
    hit0_valid = 1'b0;
    hit0_data  = '0;
    hit1_valid = 1'b0;
    hit1_data  = '0;
    hit2_valid = 1'b0;
    hit2_data  = '0;
    seed_valid = 1'b0;
    seed_data  = '0;
  endtask

  task automatic drive_line(input logic [175:0] line);
    run_hold   = line[LINE_HOLD];
    hit2_valid = line[170];
    hit1_valid = line[169];
    hit0_valid = line[168];
    hit2_data  = line[167:136];
    hit1_data  = line[135:104];
    hit0_data  = line[103:72];
    seed_valid = line[LINE_SEED_VALID];
    seed_data  = line[63:0];
  endtask

  function automatic logic [31:0] hit_word(input int bcid, input int ml, input int layer, input int tube);
    return {bcid[11:0], 8'd0, 3'd0, ml[0], layer[1:0], tube[5:0]};
  endfunction

  function automatic logic [63:0] seed_word(input int bcid);
    return {4'd0, bcid[11:0], 48'd0};
  endfunction

  function automatic logic [31:0] nofit_word(input int bcid);
    return {bcid[11:0], 1'b0, 1'b1, 2'b00, 16'd0};
  endfunction

  function automatic logic [31:0] dropped_word(input int bcid);
    return {bcid[11:0], 1'b1, 1'b0, 2'b00, 16'd0};
  endfunction

  // --------------------------------------------------------------------------
  // Register port driver
  // --------------------------------------------------------------------------

  realtime     cfg_drive_time = -1.0;
  int unsigned request_rises  = 0;
  int          ack_cycles     = 0;
  int          ack_latency    = 0;

  task automatic cfg_cycle();
    @(posedge cfg_clk);
    #(DRIVE_DELAY_NS);
    cfg_drive_time = $realtime;
  endtask

  task automatic cfg_align();
    if ($realtime != cfg_drive_time)
      cfg_cycle();
  endtask

  task automatic reg_request(input logic write, input logic [15:0] address, input logic [31:0] data);
    cfg_align();
    reg_write     = write;
    reg_addr      = address;
    reg_wdata     = data;
    reg_req       = 1'b1;
    request_rises = ack_rises;
  endtask

  task automatic reg_wait(input logic level, input int timeout, output bit seen, output logic [31:0] data);
    seen       = 1'b0;
    data       = 'x;
    ack_cycles = 0;
    while (!seen && ack_cycles < timeout) begin
      @(posedge cfg_clk);
      ack_cycles++;
      if (reg_ack === level) begin
        seen = 1'b1;
        data = reg_rdata;
      end
      #(DRIVE_DELAY_NS);
      cfg_drive_time = $realtime;
    end
  endtask

  function automatic string access_name(input logic write);
    return write ? "write" : "read";
  endfunction

  task automatic reg_complete(input int timeout, output logic [31:0] response);
    bit          seen;
    logic [31:0] ignored;

    reg_wait(1'b1, timeout, seen, response);
    if (!seen)
      fail($sformatf("no reg_ack within %0d cfg_clk cycles for %s 0x%04h",
                     timeout, access_name(reg_write), reg_addr));
    ack_latency = ack_cycles;
    reg_req     = 1'b0;
    reg_wait(1'b0, ACK_TIMEOUT, seen, ignored);
    if (!seen)
      fail($sformatf("reg_ack still high %0d cfg_clk cycles after reg_req fell, address 0x%04h",
                     ACK_TIMEOUT, reg_addr));
    if (ack_rises != request_rises + 1)
      fail($sformatf("access to 0x%04h acknowledged %0d times", reg_addr, ack_rises - request_rises));
  endtask

  task automatic reg_access(input logic write, input logic [15:0] address, input logic [31:0] data,
                            output logic [31:0] response);
    reg_request(write, address, data);
    reg_complete(ACK_TIMEOUT, response);
  endtask

  function automatic logic [31:0] status_word(input logic [15:0] address, input logic [2:0] reason);
    return {address, 12'h000, reason, reason != REASON_NONE};
  endfunction

  task automatic write_expect(input logic [15:0] address, input logic [31:0] data, input logic [2:0] reason);
    logic [31:0] status;

    reg_access(1'b1, address, data, status);
    if (status !== status_word(address, reason))
      fail($sformatf("write 0x%08h to 0x%04h returned status 0x%08h, expected 0x%08h",
                     data, address, status, status_word(address, reason)));
  endtask

  task automatic read_expect(input logic [15:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;

    reg_access(1'b0, address, 32'h0, value);
    if (value !== expected)
      fail($sformatf("%s: read of 0x%04h gave 0x%08h, expected 0x%08h", what, address, value, expected));
  endtask

  // --------------------------------------------------------------------------
  // Case files
  // --------------------------------------------------------------------------

  logic [176:0] file_lines      [STIM_DEPTH];
  logic [175:0] stim_lines      [STIM_DEPTH];
  int unsigned  line_unheld     [STIM_DEPTH + 1];
  logic [47:0]  cfg_writes[$];
  logic [47:0]  reload_writes[$];
  logic [31:0]  counts_expected [COUNTERS];
  int           stim_count      = 0;
  string        case_name;
  string        case_dir        = CASE_DIR;

  function automatic void require_file(input string path);
    int fd;

    fd = $fopen(path, "r");
    if (fd == 0)
      fail($sformatf("cannot open %s", path));
    $fclose(fd);
  endfunction

  // Entries filled from the file have bit 176 clear. The end line is the
  // value of all F digits, and the entry after it must be untouched.
  task automatic load_file(input string path, input int digits, output int count);
    logic [176:0] end_line;

    require_file(path);
    foreach (file_lines[i])
      file_lines[i] = '1;
    $readmemh(path, file_lines);
    end_line = (177'(1) << (4 * digits)) - 177'(1);
    count    = -1;
    for (int i = 0; i < STIM_DEPTH - 1; i++) begin
      if (file_lines[i][176])
        break;
      if (file_lines[i] > end_line)
        fail($sformatf("%s line %0d is wider than %0d digits", path, i, digits));
      if (file_lines[i] == end_line) begin
        count = i;
        break;
      end
    end
    if (count < 0)
      fail($sformatf("%s has no end line of %0d F digits", path, digits));
    if (!file_lines[count + 1][176])
      fail($sformatf("%s has lines after its end line", path));
  endtask

  task automatic load_writes(input string path, output logic [47:0] writes[$]);
    int count;

    load_file(path, 12, count);
    writes.delete();
    for (int i = 0; i < count; i++)
      writes.push_back(file_lines[i][47:0]);
  endtask

  task automatic load_case(input string name);
    int count;
    bit reload_flagged;

    case_name = name;

    // stimulus
    load_file({case_dir, name, ".stim"}, 44, stim_count);
    if (stim_count == 0)
      fail($sformatf("%s.stim has no lines", name));
    for (int k = 0; k < stim_count; k++)
      stim_lines[k] = file_lines[k][175:0];

    // un-held line numbers
    line_unheld[0] = 0;
    reload_flagged = 1'b0;
    for (int k = 0; k < stim_count; k++) begin
      line_unheld[k + 1] = line_unheld[k] + ((k > 0 && stim_lines[k - 1][LINE_HOLD]) ? 0 : 1);
      if (stim_lines[k][LINE_RELOAD])
        reload_flagged = 1'b1;
    end

    // expected results
    load_file({case_dir, name, ".exp"}, 16, expected_count);
    if (expected_count > RESULT_DEPTH)
      fail($sformatf("%s.exp holds more than %0d results", name, RESULT_DEPTH));
    for (int i = 0; i < expected_count; i++) begin
      expected_results[i] = file_lines[i][63:0];
      alternate_valid[i]  = 1'b0;
    end

    // counters
    load_file({case_dir, name, ".cnt"}, 4, count);
    if (count != COUNTERS)
      fail($sformatf("%s.cnt holds %0d counters, expected %0d", name, count, COUNTERS));
    for (int i = 0; i < COUNTERS; i++)
      counts_expected[i] = {16'h0, file_lines[i][15:0]};

    // register writes
    load_writes({case_dir, name, ".cfg"}, cfg_writes);
    reload_writes.delete();
    if (reload_flagged)
      load_writes({case_dir, name, ".reload"}, reload_writes);

    $display("case %s: %0d lines, %0d results, %0d configuration writes, %0d reload writes",
             name, stim_count, expected_count, cfg_writes.size(), reload_writes.size());
  endtask

  // --------------------------------------------------------------------------
  // Case runner
  // --------------------------------------------------------------------------

  int lanes         = 0;
  int pause_line    = -1;
  bit pause_reached = 1'b0;
  bit pause_release = 1'b0;

  task automatic read_lanes();
    logic [31:0] status;

    reg_access(1'b0, ADDR_STATUS, 32'h0, status);
    lanes = int'(status[7:4]);
    if (lanes != 2 && lanes != 3)
      fail($sformatf("STATUS reports %0d lanes, expected 2 or 3", lanes));
    expected_latency = (lanes == 3) ? 52 : 60;
    tile_busy        = 48 / lanes;
  endtask

  task automatic apply_writes(input logic [47:0] writes[$], input bit tables);
    foreach (writes[i]) begin
      if (!tables && writes[i][47:32] >= ADDR_RADIUS_TABLE)
        continue;
      write_expect(writes[i][47:32], writes[i][31:0], REASON_NONE);
    end
  endtask

  // Writes are applied under hold because table writes are refused without it.
  task automatic configure(input bit tables);
    drive_idle(1'b1);
    repeat (2) next_cycle();
    apply_writes(cfg_writes, tables);
    drive_idle(1'b0);
    repeat (4) next_cycle();
  endtask

  task automatic clear_results();
    results_seen     = 0;
    dropped_results  = 0;
    measured_latency = -1;
    latency_uniform  = 1'b1;
    held_cycles      = 0;
    free_tile_drops  = 0;
    seed_stamps.delete();
    reference.clear();
    reference.tile_busy = tile_busy;
  endtask

  // Called at the drive point of line 0, after at least two idle un-held cycles.
  task automatic start_stimulus();
    clear_results();
    stamp_base   = unheld_total;
    record_seeds = 1'b1;
    result_mode  = RESULTS_EXPECTED;
  endtask

  task automatic pause_hold();
    drive_idle(1'b1);
    pause_reached = 1'b1;
    do
      next_cycle();
    while (!pause_release);
  endtask

  // The line's own values, hold included, stay on the pins until the reload
  // writes are done, so the extra cycles are held and carry no valid input.
  task automatic reload_hold(input int k);
    logic [175:0] line;
    bit           done;

    line = stim_lines[k];
    if (k == 0 || !stim_lines[k - 1][LINE_HOLD] || !line[LINE_HOLD] ||
        line[170:168] != 3'b000 || line[LINE_SEED_VALID])
      fail($sformatf("%s line %0d carries the reload flag but is not a held idle line with hold", case_name, k));

    done = 1'b0;
    fork
      begin
        apply_writes(reload_writes, 1'b1);
        done = 1'b1;
      end
      begin
        do
          next_cycle();
        while (!done);
      end
    join
  endtask

  task automatic run_lines(input int first, input int last);
    for (int k = first; k < last; k++) begin
      current_line = k;
      drive_line(stim_lines[k]);
      if (stim_lines[k][LINE_RELOAD])
        reload_hold(k);
      else
        next_cycle();
      if (k == pause_line)
        pause_hold();
    end
  endtask

  // Idle lines follow until every expected result is seen and no late or
  // extra result can still come.
  task automatic finish_stimulus();
    int unsigned last_seed;
    int unsigned stamp;

    current_line = stim_count;
    if (pause_line == stim_count) begin
      drive_idle(1'b1);
      next_cycle();
      current_line++;
      pause_hold();
    end
    drive_idle(1'b0);
    last_seed = (seed_stamps.size() > 0) ? seed_stamps[$] : 0;
    forever begin
      stamp = unheld_total - stamp_base;
      if (results_seen >= expected_count && stamp > last_seed + expected_latency + RESULT_MARGIN)
        break;
      if (stamp > last_seed + expected_latency + 4 * RESULT_MARGIN)
        break;
      next_cycle();
      current_line++;
    end
    record_seeds = 1'b0;
    result_mode  = RESULTS_FORBIDDEN;

    if (results_seen != expected_count)
      fail($sformatf("%s: %0d results seen, %0d expected", case_name, results_seen, expected_count));
    if (seed_stamps.size() != expected_count)
      fail($sformatf("%s: %0d un-held seeds driven, %0d results expected",
                     case_name, seed_stamps.size(), expected_count));
    if (mismatches != 0)
      fail($sformatf("%s: %0d mismatches, first: %s", case_name, mismatches, first_mismatch));
  endtask

  task automatic check_counters(input logic [31:0] expected [COUNTERS]);
    logic [15:0] address [COUNTERS];

    address = '{ADDR_DROPPED, ADDR_HELD_INPUTS, ADDR_HIT_OVERFLOW, ADDR_HIT_INVALID};
    for (int i = 0; i < COUNTERS; i++)
      read_expect(address[i], expected[i], $sformatf("%s counter", case_name));
  endtask

  function automatic logic [31:0] status_value(input bit busy, input bit error, input bit hold);
    return {23'd0, busy, lanes[3:0], 2'b00, error, hold};
  endfunction

  task automatic check_quiet();
    read_expect(ADDR_STATUS, status_value(1'b0, 1'b0, 1'b0), "STATUS after the traffic");
    read_expect(ADDR_ERROR,  32'h0,                          "ERROR after the traffic");
  endtask

  task automatic run_case(input string name);
    load_case(name);
    configure(1'b1);
    start_stimulus();
    run_lines(0, stim_count);
    finish_stimulus();
    check_counters(counts_expected);
    check_quiet();
  endtask

  task automatic power_up();
    drive_idle(1'b0);
    rst_n     = 1'b0;
    cfg_rst_n = 1'b0;

    // no judging before reset
    repeat (4) @(posedge clk);
    result_mode = RESULTS_FORBIDDEN;
    repeat (2) @(posedge cfg_clk);
    cfg_judged = 1'b1;

    next_cycle();
    rst_n     = 1'b1;
    cfg_rst_n = 1'b1;
    repeat (8) next_cycle();
  endtask

  // --------------------------------------------------------------------------
  // Sustained workload
  // --------------------------------------------------------------------------

  task automatic test_workload();
    logic [31:0] dropped;
    int unsigned span;
    int          seeds;
    int          interval;
    int          spacing;
    int          shortest;
    int          longest;

    run_case("workload");

    seeds = seed_stamps.size();
    if (seeds < 2)
      fail("workload drove fewer than two un-held seeds");
    span     = seed_stamps[$] - seed_stamps[0];
    interval = int'((span + seeds - 2) / (seeds - 1));
    shortest = int'(span);
    longest  = 0;
    for (int i = 1; i < seeds; i++) begin
      spacing  = int'(seed_stamps[i] - seed_stamps[i - 1]);
      shortest = (spacing < shortest) ? spacing : shortest;
      longest  = (spacing > longest)  ? spacing : longest;
    end
    if (!latency_uniform)
      fail("workload results did not all meet one latency");

    reg_access(1'b0, ADDR_DROPPED, 32'h0, dropped);
    if (dropped != 32'(dropped_results))
      fail($sformatf("DROPPED reads %0d, %0d results carry the dropped flag", dropped, dropped_results));

    $display("workload: %0d seeds over %0d un-held cycles, spacing %0d to %0d", seeds, span, shortest, longest);
    $display("FIGURE lanes %0d", lanes);
    $display("FIGURE seed_interval_cycles %0d", interval);
    $display("FIGURE dropped_seeds %0d", dropped_results);
    $display("FIGURE latency_cycles %0d", measured_latency);
    $display("FIGURE cycles %0d", clk_cycles);
  endtask

  // --------------------------------------------------------------------------
  // Directed cases
  // --------------------------------------------------------------------------

  task automatic test_case(input string name);
    run_case(name);
    if (!latency_uniform)
      fail($sformatf("%s results did not all meet one latency", name));
  endtask

  // --------------------------------------------------------------------------
  // Random arrivals
  // --------------------------------------------------------------------------

  task automatic test_arrivals();
    test_case("arrivals");
    $display("arrivals: %0d seeds, %0d dropped, %0d of them with a tile free, %0d held cycles",
             seed_stamps.size(), dropped_results, free_tile_drops, held_cycles);
    $display("FIGURE free_tile_drops %0d", free_tile_drops);
  endtask

  // --------------------------------------------------------------------------
  // Station reads at the pins
  // --------------------------------------------------------------------------

  // Each seed of a trial has two hits per station, in slots 0 and 1 of
  // multilayer 0, on one tube and at one radius. All three stations then fit
  // the same point, S and D are 0 and the seed returns pT entry 0. A slot is
  // discarded when a hit has been written into it after the fill-count
  // sample, up to the edge on which the slot is read. A hit 64 crossings
  // ahead of a seed, in multilayer 0, clears the seed's bucket and is
  // written into slot 0, so the seed keeps its segment at that station
  // exactly when the hit is counted in R + 1 or later, with R the station's
  // read start in the reference. For each fitted seed, one trial counts such
  // a hit in R + 1 at every station and one trial per station counts it in
  // R, so each read start shows in the nofit flags. The other seeds' buckets
  // may be cleared as well, but nothing is written into them and they fit.
  localparam int          READOUT_PATTERNS = 6;
  localparam int          READOUT_TUBE     = 10;
  localparam logic [15:0] READOUT_ROAD     = 16'(READOUT_TUBE);
  localparam logic [15:0] READOUT_Z        = 16'h0100;
  localparam logic [15:0] READOUT_PT_CODE  = 16'h00C3;
  localparam logic [31:0] READOUT_RADIUS   = 32'h0000_0010;
  localparam int          ORBIT            = 3564;
  localparam int          BUCKETS          = 64;
  localparam int          CROSSING_STEP    = 200;

  int readout_crossing = 0;
  int readout_trials   = 0;
  int readout_dropped  = 0;

  function automatic logic [31:0] fit_word(input int bcid);
    return {bcid[11:0], 4'b0000, READOUT_PT_CODE};
  endfunction

  function automatic void readout_pattern(input int number, output int offsets[$]);
    case (number)
      0:       offsets = '{0, 1, 2};
      1:       offsets = '{0, 1, 4};
      2:       offsets = '{0, 1, 2, 3};
      3:       offsets = '{0, 1, 2, 21, 24, 25};
      4:       offsets = '{0, 1, 2, 3, 4};
      default: offsets = '{0, 4, 8, 12, 16};
    endcase
  endfunction

  // reference of a pattern that starts with every tile free
  function automatic readout_reference readout_plan(input int offsets[$]);
    readout_reference plan;
    int               next;

    plan = new();
    plan.clear();
    plan.tile_busy = tile_busy;
    next = 0;
    for (int cycle = 0; cycle <= offsets[$] + 24; cycle++) begin
      plan.step(cycle);
      if (plan.miss != "")
        fail($sformatf("readout plan of %0d seeds: %s", offsets.size(), plan.miss));
      if (next < offsets.size() && offsets[next] == cycle) begin
        plan.arrive(cycle, 0);
        next++;
      end
    end
    return plan;
  endfunction

  // The reference must give the example of station reads in the interface.
  function automatic void readout_example();
    readout_reference plan;
    int               offsets[$];
    int               starts [4][3];
    bit               swaps  [4];

    starts = '{'{1, 10, 7}, '{9, 2, 11}, '{5, 14, 15}, '{13, 6, 19}};
    swaps  = '{1'b0, 1'b1, 1'b0, 1'b1};
    readout_pattern(4, offsets);
    plan = readout_plan(offsets);
    for (int k = 0; k < 4; k++)
      if (plan.seeds[k].dropped || plan.seeds[k].tile != k || plan.seeds[k].swap != swaps[k] ||
          plan.seeds[k].start[0] != starts[k][0] || plan.seeds[k].start[1] != starts[k][1] ||
          plan.seeds[k].start[2] != starts[k][2])
        fail($sformatf("readout reference: seed %0d on tile %0d, swap %0d, reads in %0d, %0d and %0d",
                       k, plan.seeds[k].tile, plan.seeds[k].swap, plan.seeds[k].start[0],
                       plan.seeds[k].start[1], plan.seeds[k].start[2]));
    if (!plan.seeds[4].dropped)
      fail("readout reference: fifth seed of the example is not dropped");
  endfunction

  function automatic void push_line(input logic [175:0] line);
    if (stim_count >= STIM_DEPTH)
      fail($sformatf("readout lines exceed %0d", STIM_DEPTH));
    stim_lines[stim_count] = line;
    stim_count++;
  endfunction

  // Seed 0's hits come last, so that its second hit is on the pins in
  // A - 4, the last cycle that its fill-count sample holds. The next trial
  // starts with every tile free and every read done.
  function automatic void readout_trial(input int offsets[$], input readout_reference plan,
                                        input int target, input int clear_count [3], input int held);
    logic [175:0] lines[$];
    logic [31:0]  word;
    int           seeds;
    int           first;
    int           length;
    int           bcid;
    int           clearing;
    int           cycle;
    bit           fits;

    seeds  = offsets.size();
    first  = 2 * seeds + 2;

    // The orbit is not a whole number of buckets, so past its end the
    // crossing 64 ahead of a seed falls in another bucket, and a hit that
    // reaches the seed's bucket clears every bucket, those of seeds not yet
    // accepted too. A trial that would cross the end takes the next step.
    if (readout_crossing + seeds - 1 + BUCKETS >= ORBIT)
      readout_crossing = (readout_crossing + CROSSING_STEP) % ORBIT;

    length = offsets[$] + 1 + tile_busy;
    foreach (plan.seeds[k])
      for (int station = 0; station < 3; station++)
        if (plan.seeds[k].start[station] + 4 > length)
          length = plan.seeds[k].start[station] + 4;
    length += first;
    for (int u = 0; u < length; u++)
      lines.push_back('0);

    // hits
    for (int k = 0; k < seeds; k++) begin
      bcid = (readout_crossing + k) % ORBIT;
      for (int layer = 0; layer < 2; layer++) begin
        cycle = 2 * (seeds - 1 - k) + layer;
        for (int station = 0; station < 3; station++) begin
          lines[cycle][168 + station]           = 1'b1;
          lines[cycle][72 + 32 * station +: 32] = hit_word(bcid, 0, layer, READOUT_TUBE);
        end
      end
    end

    // clearing hits into the target's slot 0
    clearing = (target >= 0) ? readout_crossing + target + BUCKETS : -1;
    for (int station = 0; station < 3; station++)
      if (target >= 0 && clear_count[station] >= 0) begin
        cycle = first + clear_count[station] - 3;
        lines[cycle][168 + station]           = 1'b1;
        lines[cycle][72 + 32 * station +: 32] = hit_word(clearing, 0, 3, 63);
      end

    // seeds and their results
    for (int k = 0; k < seeds; k++) begin
      bcid = (readout_crossing + k) % ORBIT;
      lines[first + offsets[k]][LINE_SEED_VALID] = 1'b1;
      lines[first + offsets[k]][63:0]            = {4'd0, bcid[11:0], READOUT_ROAD, READOUT_ROAD, READOUT_ROAD};
      // A clearing hit counted before A leaves only itself in the sample,
      // which the crossing compare masks, so any count up to R costs the
      // station's segment.
      fits = 1'b1;
      for (int station = 0; station < 3; station++)
        if (clearing >= 0 && clear_count[station] >= 0 && clearing % BUCKETS == bcid % BUCKETS &&
            clear_count[station] <= plan.seeds[k].start[station])
          fits = 1'b0;
      if (plan.seeds[k].dropped) begin
        word = dropped_word(bcid);
        readout_dropped++;
      end else begin
        word = fits ? fit_word(bcid) : nofit_word(bcid);
      end
      if (expected_count >= RESULT_DEPTH)
        fail($sformatf("readout results exceed %0d", RESULT_DEPTH));
      expected_results[expected_count] = {32'h0, word};
      alternate_valid[expected_count]  = 1'b0;
      expected_count++;
    end

    // hold after trial cycle 2, inside the first seed's readout
    for (int u = 0; u < length; u++) begin
      if (u == first + 2 && held > 0) begin
        lines[u][LINE_HOLD] = 1'b1;
        push_line(lines[u]);
        for (int h = 1; h < held; h++)
          push_line(176'(1) << LINE_HOLD);
        push_line('0);
      end else begin
        push_line(lines[u]);
      end
    end
    readout_crossing = (readout_crossing + CROSSING_STEP) % ORBIT;
    readout_trials++;
  endfunction

  // Per pattern, plain and with a hold: no clearing hit, then for every
  // fitted seed one trial at R + 1 and three at R.
  function automatic void build_readout();
    readout_reference plan;
    int               offsets[$];
    int               clear_count [3];
    int               result;

    stim_count       = 0;
    expected_count   = 0;
    readout_crossing = 100;
    readout_trials   = 0;
    readout_dropped  = 0;
    for (int number = 0; number < READOUT_PATTERNS; number++) begin
      readout_pattern(number, offsets);
      plan = readout_plan(offsets);
      for (int held = 0; held < 2; held++) begin
        clear_count = '{-1, -1, -1};
        readout_trial(offsets, plan, -1, clear_count, held * (1 + readout_trials % 4));
        foreach (plan.seeds[k]) begin
          if (plan.seeds[k].dropped)
            continue;
          for (int station = 0; station < 3; station++)
            clear_count[station] = plan.seeds[k].start[station] + 1;
          readout_trial(offsets, plan, k, clear_count, held * (1 + readout_trials % 4));
          for (int station = 0; station < 3; station++) begin
            clear_count = '{-1, -1, -1};
            clear_count[station] = plan.seeds[k].start[station];
            readout_trial(offsets, plan, k, clear_count, held * (1 + readout_trials % 4));
          end
        end
      end
    end

    // result stamps from the un-held line numbers
    line_unheld[0] = 0;
    result         = 0;
    for (int k = 0; k < stim_count; k++) begin
      line_unheld[k + 1] = line_unheld[k] + ((k > 0 && stim_lines[k - 1][LINE_HOLD]) ? 0 : 1);
      if (stim_lines[k][LINE_SEED_VALID]) begin
        expected_results[result][63:32] = line_unheld[k] + expected_latency;
        result++;
      end
    end
    if (result != expected_count)
      fail($sformatf("readout: %0d seed lines for %0d results", result, expected_count));
  endfunction

  task automatic test_readout();
    logic [31:0] counts [COUNTERS];

    case_name = "readout";
    readout_example();
    cfg_writes.delete();
    for (int station = 0; station < 3; station++) begin
      cfg_writes.push_back({ADDR_LAYER_Z + 16'(8 * station),     32'h0});
      cfg_writes.push_back({ADDR_LAYER_Z + 16'(8 * station + 1), 16'h0, READOUT_Z});
      cfg_writes.push_back({ADDR_LAYER_Y + 16'(8 * station),     32'h0});
      cfg_writes.push_back({ADDR_LAYER_Y + 16'(8 * station + 1), 32'h0});
      cfg_writes.push_back({ADDR_RADIUS_TABLE + 16'(256 * station), READOUT_RADIUS});
    end
    cfg_writes.push_back({ADDR_PT_TABLE, 16'h0, READOUT_PT_CODE});
    build_readout();
    $display("case readout: %0d trials, %0d lines, %0d results", readout_trials, stim_count, expected_count);

    configure(1'b1);
    start_stimulus();
    run_lines(0, stim_count);
    finish_stimulus();
    counts = '{32'(readout_dropped), 32'h0, 32'h0, 32'h0};
    check_counters(counts);
    check_quiet();
  endtask

  // --------------------------------------------------------------------------
  // Long workload
  // --------------------------------------------------------------------------

  // Segment 0 has cfg_rst_n asserted in mid-traffic, segment 1 a long hold
  // with a table reload, and segment 2 is cut by rst_n. Before every other
  // segment the block idles for far more than 256 cycles while it is
  // configured, so the first hit of each station is stale and the block
  // starts the segment as the model does after reset.
  localparam int LONG_SEGMENTS  = 4;
  localparam int LONG_CFG_RESET = 0;
  localparam int LONG_CLK_RESET = 2;

  task automatic clear_counters();
    write_expect(ADDR_DROPPED,      32'h0, REASON_NONE);
    write_expect(ADDR_HELD_INPUTS,  32'h0, REASON_NONE);
    write_expect(ADDR_HIT_OVERFLOW, 32'h0, REASON_NONE);
    write_expect(ADDR_HIT_INVALID,  32'h0, REASON_NONE);
  endtask

  // A read and then a write are cut by cfg_rst_n while seeds are in flight.
  // The write carries the value that PT_CONFIG already holds, so the
  // configuration is the same whether or not it was carried out.
  task automatic long_cfg_reset(input int line);
    logic [31:0] response;
    int unsigned rises;

    wait (current_line >= line);

    // read cut by the reset
    reg_request(1'b0, ADDR_ID, 32'h0);
    rises = request_rises;
    cfg_cycle();
    if (ack_rises != rises)
      fail("read acknowledged before the cfg_rst_n point");
    cfg_rst_n = 1'b0;
    reg_req   = 1'b0;
    $display("%s: cfg_rst_n asserted at line %0d", case_name, current_line);
    repeat (3) cfg_cycle();

    // access in the first cycle after the reset
    cfg_rst_n = 1'b1;
    reg_request(1'b0, ADDR_SAGITTA_RATIO, 32'h0);
    reg_complete(ACK_TIMEOUT, response);
    if (response !== configured_ratio())
      fail($sformatf("first read after cfg_rst_n gave 0x%08h, expected SAGITTA_RATIO 0x%08h",
                     response, configured_ratio()));
    if (ack_rises != rises + 1)
      fail("read cut by cfg_rst_n was acknowledged");

    // write cut by the reset
    reg_request(1'b1, ADDR_PT_CONFIG, configured_pt_config());
    rises = request_rises;
    repeat (2) cfg_cycle();
    if (ack_rises != rises)
      fail("write acknowledged before the cfg_rst_n point");
    cfg_rst_n = 1'b0;
    reg_req   = 1'b0;
    repeat (3) cfg_cycle();
    cfg_rst_n = 1'b1;
    read_expect(ADDR_PT_CONFIG, configured_pt_config(), "PT_CONFIG after a write cut by cfg_rst_n");
    if (ack_rises != rises + 1)
      fail("write cut by cfg_rst_n was acknowledged");
    read_expect(ADDR_ERROR, 32'h0, "ERROR after cfg_rst_n in traffic");
  endtask

  // The reset line is the first of the last tenth of the case with a seed in
  // flight. The case's lines stay on the pins during the reset.
  function automatic int pick_long_reset_line();
    for (int k = stim_count * 9 / 10; k < stim_count; k++)
      if (seeds_before(k) > results_due_before(k))
        return k;
    return -1;
  endfunction

  task automatic long_clk_reset(output int lost);
    logic [31:0] zeros [COUNTERS];
    logic [31:0] response;
    int          reset_line;

    zeros      = '{32'h0, 32'h0, 32'h0, 32'h0};
    reset_line = pick_long_reset_line();
    if (reset_line < 0)
      fail($sformatf("%s has no seed in flight in its last tenth", case_name));

    start_stimulus();
    run_lines(0, reset_line);
    rst_n        = 1'b0;
    result_mode  = RESULTS_FORBIDDEN;
    record_seeds = 1'b0;
    if (results_seen != results_due_before(reset_line))
      fail($sformatf("%s: before the reset at line %0d, %0d results seen, %0d expected",
                     case_name, reset_line, results_seen, results_due_before(reset_line)));
    if (mismatches != 0)
      fail($sformatf("%s: %0d mismatches, first: %s", case_name, mismatches, first_mismatch));
    lost = seed_stamps.size() - results_seen;
    $display("%s: rst_n asserted at line %0d, %0d results seen, %0d seeds in flight",
             case_name, reset_line, results_seen, lost);
    for (int k = reset_line; k < reset_line + RESET_CYCLES; k++) begin
      current_line = k;
      if (k < stim_count)
        drive_line(stim_lines[k]);
      else
        drive_idle(1'b0);
      next_cycle();
    end
    drive_idle(1'b0);

    // access in the first cycle after the reset
    cfg_align();
    rst_n = 1'b1;
    reg_request(1'b1, ADDR_PT_CONFIG, configured_pt_config());
    reg_complete(ACK_TIMEOUT, response);
    if (response !== status_word(ADDR_PT_CONFIG, REASON_NONE))
      fail($sformatf("first write after rst_n returned status 0x%08h", response));

    // no result of a lost seed
    repeat (expected_latency + 4 * RESULT_MARGIN) next_cycle();
    read_expect(ADDR_PT_CONFIG,     configured_pt_config(),         "PT_CONFIG written in the first cycle after rst_n");
    read_expect(ADDR_SAGITTA_RATIO, RATIO_RESET,                    "SAGITTA_RATIO after rst_n");
    read_expect(ADDR_STATUS,        status_value(1'b0, 1'b0, 1'b0), "STATUS after rst_n");
    read_expect(ADDR_ERROR,         32'h0,                          "ERROR after rst_n");
    check_counters(zeros);
  endtask

  task automatic test_workload_long();
    int unsigned held    = 0;
    int          seeds   = 0;
    int          results = 0;
    int          dropped = 0;
    int          free    = 0;
    int          lost    = 0;
    int          latency = -1;

    for (int segment = 0; segment < LONG_SEGMENTS; segment++) begin
      load_case($sformatf("long_%0d", segment));
      configure(1'b1);
      if (segment == LONG_CLK_RESET) begin
        long_clk_reset(lost);
      end else begin
        start_stimulus();
        fork
          begin
            run_lines(0, stim_count);
            finish_stimulus();
          end
          if (segment == LONG_CFG_RESET)
            long_cfg_reset(stim_count / 2);
        join
        check_counters(counts_expected);
        check_quiet();
        clear_counters();
      end

      if (!latency_uniform || measured_latency != expected_latency)
        fail($sformatf("%s: latency %0d, uniform %0d", case_name, measured_latency, latency_uniform));
      latency = measured_latency;
      $display("%s: %0d seeds, %0d results, %0d dropped, %0d of them with a tile free, %0d held cycles, latency %0d",
               case_name, seed_stamps.size(), results_seen, dropped_results, free_tile_drops, held_cycles,
               measured_latency);
      seeds   += seed_stamps.size();
      results += results_seen;
      dropped += dropped_results;
      free    += free_tile_drops;
      held    += held_cycles;
    end

    $display("FIGURE seeds %0d", seeds);
    $display("FIGURE results_checked %0d", results);
    $display("FIGURE seeds_lost_to_rst_n %0d", lost);
    $display("FIGURE dropped_seeds %0d", dropped);
    $display("FIGURE free_tile_drops %0d", free);
    $display("FIGURE held_cycles %0d", held);
    $display("FIGURE latency_cycles %0d", latency);
    $display("FIGURE cycles %0d", clk_cycles);
  endtask

  // --------------------------------------------------------------------------
  // Registers
  // --------------------------------------------------------------------------

  task automatic push_expected(input int unsigned stamp, input logic [31:0] word);
    expected_results[expected_count] = {stamp + expected_latency, word};
    alternate_valid[expected_count]  = 1'b0;
    expected_count++;
  endtask

  task automatic test_registers();
    logic [31:0] zeros [COUNTERS];
    logic [31:0] counts [COUNTERS];
    logic [31:0] status;
    int unsigned stamp;

    // reset values
    read_expect(ADDR_ID,            ID_VALUE,                           "ID");
    read_expect(ADDR_STATUS,        status_value(1'b0, 1'b0, 1'b0),     "STATUS after reset");
    read_expect(ADDR_ERROR,         32'h0,                              "ERROR after reset");
    zeros = '{32'h0, 32'h0, 32'h0, 32'h0};
    check_counters(zeros);
    read_expect(ADDR_PT_CONFIG,     32'h0,                              "PT_CONFIG after reset");
    read_expect(ADDR_SAGITTA_RATIO, RATIO_RESET,                        "SAGITTA_RATIO after reset");

    // defined bits only
    write_expect(ADDR_PT_CONFIG,     32'hFFFF_FFFF, REASON_NONE);
    read_expect (ADDR_PT_CONFIG,     32'h0000_00FF, "PT_CONFIG");
    write_expect(ADDR_PT_CONFIG,     32'h1234_56A5, REASON_NONE);
    read_expect (ADDR_PT_CONFIG,     32'h0000_00A5, "PT_CONFIG");
    write_expect(ADDR_SAGITTA_RATIO, 32'hFFFF_1234, REASON_NONE);
    read_expect (ADDR_SAGITTA_RATIO, 32'h0000_1234, "SAGITTA_RATIO");
    write_expect(ADDR_LAYER_Z + 16'h17, 32'h0000_0200, REASON_NONE);
    write_expect(ADDR_LAYER_Y,          32'h0000_FF00, REASON_NONE);

    // refused accesses
    write_expect(ADDR_RADIUS_TABLE + 16'h05, 32'h1234_5678, REASON_UNHELD);
    read_expect (ADDR_STATUS, status_value(1'b0, 1'b1, 1'b0),             "STATUS after a refusal");
    read_expect (ADDR_ERROR,  status_word(16'h1005, REASON_UNHELD),        "ERROR after an unheld table write");
    write_expect(ADDR_PT_TABLE + 16'h10,     32'h0000_0001, REASON_UNHELD);
    write_expect(16'h0007,                   32'h0000_0000, REASON_UNKNOWN);
    write_expect(16'h0012,                   32'h0000_0000, REASON_UNKNOWN);
    write_expect(ADDR_LAYER_Z + 16'h18,      32'h0000_0000, REASON_UNKNOWN);
    write_expect(ADDR_LAYER_Y + 16'h18,      32'h0000_0000, REASON_UNKNOWN);
    write_expect(16'h1300,                   32'h0000_0000, REASON_UNKNOWN);
    write_expect(16'h2100,                   32'h0000_0000, REASON_UNKNOWN);
    write_expect(ADDR_ID,                    32'hFFFF_FFFF, REASON_READ_ONLY);
    write_expect(ADDR_STATUS,                32'hFFFF_FFFF, REASON_READ_ONLY);
    read_expect (ADDR_ID,                    ID_VALUE,                     "ID after a refused write");
    read_expect (ADDR_LAYER_Z,               32'h0,                        "read of LAYER_Z");
    read_expect (ADDR_LAYER_Y + 16'h17,      32'h0,                        "read of LAYER_Y");
    read_expect (ADDR_RADIUS_TABLE,          32'h0,                        "read of RADIUS_TABLE_0");
    read_expect (ADDR_PT_TABLE + 16'hFF,     32'h0,                        "read of PT_TABLE");
    read_expect (16'h3000,                   32'h0,                        "read of an unknown address");
    read_expect (ADDR_ERROR, status_word(16'h1005, REASON_UNHELD),         "ERROR keeps the first refusal");

    // W1C clear
    write_expect(ADDR_ERROR,  32'h0000_0000, REASON_NONE);
    read_expect (ADDR_ERROR,  status_word(16'h1005, REASON_UNHELD),        "ERROR after writing 0");
    write_expect(ADDR_ERROR,  32'h0000_0001, REASON_NONE);
    read_expect (ADDR_ERROR,  32'h0,                                       "ERROR after the clear");
    read_expect (ADDR_STATUS, status_value(1'b0, 1'b0, 1'b0),             "STATUS after the clear");
    read_expect (ADDR_LAYER_Y + 16'h03, 32'h0,                             "read of LAYER_Y");
    read_expect (ADDR_ERROR,  status_word(16'h0123, REASON_WRITE_ONLY),    "ERROR after a write-only read");
    write_expect(ADDR_ERROR,  32'h0000_0001, REASON_NONE);
    read_expect (16'h0040,    32'h0,                                       "read of an unknown address");
    read_expect (ADDR_ERROR,  status_word(16'h0040, REASON_UNKNOWN),       "ERROR after an unknown read");
    write_expect(ADDR_ERROR,  32'h0000_0001, REASON_NONE);
    write_expect(ADDR_ID,     32'h0000_0000, REASON_READ_ONLY);
    read_expect (ADDR_ERROR,  status_word(16'h0000, REASON_READ_ONLY),     "ERROR after a read-only write");
    write_expect(ADDR_ERROR,  32'h0000_0001, REASON_NONE);

    // table writes under hold
    drive_idle(1'b1);
    repeat (2) next_cycle();
    read_expect (ADDR_STATUS, status_value(1'b0, 1'b0, 1'b1),             "STATUS under hold");
    write_expect(ADDR_RADIUS_TABLE + 16'h05,  32'h0001_0040, REASON_NONE);
    write_expect(ADDR_RADIUS_TABLE + 16'h2FF, 32'h0001_0040, REASON_NONE);
    write_expect(ADDR_PT_TABLE + 16'hFF,      32'h0000_0077, REASON_NONE);
    read_expect (ADDR_PT_CONFIG, 32'h0000_00A5,                            "PT_CONFIG under hold");
    drive_idle(1'b0);
    repeat (2) next_cycle();
    read_expect (ADDR_STATUS, status_value(1'b0, 1'b0, 1'b0),             "STATUS after hold");
    read_expect (ADDR_ERROR,  32'h0,                                       "ERROR after held table writes");

    // hold lost before the write
    drive_idle(1'b1);
    repeat (2) next_cycle();
    reg_request(1'b1, ADDR_PT_TABLE + 16'h01, 32'h0000_0033);
    next_cycle();
    drive_idle(1'b0);
    reg_complete(ACK_TIMEOUT, status);
    if (status !== status_word(16'h2001, REASON_UNHELD))
      fail($sformatf("table write with the hold cleared returned status 0x%08h", status));
    read_expect (ADDR_ERROR,  status_word(16'h2001, REASON_UNHELD),        "ERROR after a write that lost its hold");
    write_expect(ADDR_ERROR,  32'h0000_0001, REASON_NONE);

    // counter events
    clear_results();
    expected_count = 0;
    stamp_base     = unheld_total;
    record_seeds   = 1'b1;
    result_mode    = RESULTS_EXPECTED;

    // five inputs in held cycles
    drive_idle(1'b1);
    next_cycle();
    drive_idle(1'b1);
    hit0_valid = 1'b1;
    hit0_data  = hit_word(200, 0, 0, 0);
    hit1_valid = 1'b1;
    hit1_data  = hit_word(200, 0, 0, 0);
    hit2_valid = 1'b1;
    hit2_data  = hit_word(200, 0, 0, 0);
    seed_valid = 1'b1;
    seed_data  = seed_word(200);
    next_cycle();
    drive_idle(1'b0);
    hit2_valid = 1'b1;
    hit2_data  = hit_word(200, 1, 0, 0);
    next_cycle();
    drive_idle(1'b0);
    next_cycle();

    // two invalid crossings
    hit0_valid = 1'b1;
    hit0_data  = hit_word(3564, 0, 0, 0);
    hit1_valid = 1'b1;
    hit1_data  = hit_word(4095, 1, 3, 63);
    next_cycle();
    drive_idle(1'b0);

    // bucket overflow
    repeat (6) begin
      hit2_valid = 1'b1;
      hit2_data  = hit_word(30, 0, 1, 5);
      next_cycle();
    end
    drive_idle(1'b0);
    next_cycle();

    // fifth seed with every tile busy
    for (int i = 0; i < 5; i++) begin
      seed_valid = 1'b1;
      seed_data  = seed_word(300 + i);
      stamp      = unheld_total - stamp_base;
      push_expected(stamp, (i < 4) ? nofit_word(300 + i) : dropped_word(300 + i));
      next_cycle();
    end
    drive_idle(1'b0);
    read_expect(ADDR_STATUS, status_value(1'b1, 1'b0, 1'b0), "STATUS with seeds in flight");

    while (results_seen < expected_count &&
           unheld_total - stamp_base < stamp + expected_latency + 4 * RESULT_MARGIN)
      next_cycle();
    repeat (RESULT_MARGIN) next_cycle();
    record_seeds = 1'b0;
    result_mode  = RESULTS_FORBIDDEN;
    if (results_seen != expected_count)
      fail($sformatf("registers: %0d results seen, %0d expected", results_seen, expected_count));
    if (mismatches != 0)
      fail($sformatf("registers: %0d mismatches, first: %s", mismatches, first_mismatch));

    counts = '{32'd1, 32'd5, 32'd2, 32'd2};
    case_name = "registers";
    check_counters(counts);
    read_expect(ADDR_STATUS, status_value(1'b0, 1'b0, 1'b0), "STATUS after the results");

    // any write clears a counter
    write_expect(ADDR_DROPPED,      32'hFFFF_FFFF, REASON_NONE);
    write_expect(ADDR_HELD_INPUTS,  32'h0000_0000, REASON_NONE);
    write_expect(ADDR_HIT_OVERFLOW, 32'h1234_5678, REASON_NONE);
    write_expect(ADDR_HIT_INVALID,  32'h0000_0001, REASON_NONE);
    check_counters(zeros);

    // HELD_INPUTS saturates rather than wraps
    drive_idle(1'b1);
    next_cycle();
    for (int i = 0; i < SATURATE_CYCLES; i++) begin
      hit0_valid = 1'b1;
      hit0_data  = hit_word(400, 0, 0, 0);
      hit1_valid = 1'b1;
      hit1_data  = hit_word(400, 1, 0, 0);
      hit2_valid = 1'b1;
      hit2_data  = hit_word(400, 0, 1, 0);
      seed_valid = 1'b1;
      seed_data  = seed_word(400);
      next_cycle();
    end
    drive_idle(1'b1);
    next_cycle();
    drive_idle(1'b0);
    repeat (2) next_cycle();
    read_expect(ADDR_HELD_INPUTS, 32'h0000_FFFF, $sformatf("HELD_INPUTS after %0d held inputs", 4 * SATURATE_CYCLES));
    write_expect(ADDR_HELD_INPUTS, 32'h0000_0000, REASON_NONE);
    check_counters(zeros);
    read_expect(ADDR_ERROR, 32'h0, "ERROR at the end");
  endtask

  // --------------------------------------------------------------------------
  // Reset of the clk domain alone
  // --------------------------------------------------------------------------

  function automatic int results_due_before(input int k);
    int due = 0;

    for (int i = 0; i < expected_count; i++)
      if (expected_results[i][63:32] <= line_unheld[k - 1])
        due++;
    return due;
  endfunction

  function automatic int seeds_before(input int k);
    int seeds = 0;

    for (int i = 0; i < k; i++)
      if (stim_lines[i][LINE_SEED_VALID] && !(i > 0 && stim_lines[i - 1][LINE_HOLD]))
        seeds++;
    return seeds;
  endfunction

  // The reset line lies before any reload, so the rerun starts from the
  // tables of the configuration file. A quarter of the results are out by
  // then, and at least one seed is in flight.
  function automatic int pick_reset_line();
    int last = stim_count;
    int due;

    for (int k = 0; k < stim_count; k++)
      if (stim_lines[k][LINE_RELOAD]) begin
        last = k;
        break;
      end
    for (int k = 2; k < last; k++) begin
      due = results_due_before(k);
      if (4 * due >= expected_count && due > 0 && seeds_before(k) > due)
        return k;
    end
    return -1;
  endfunction

  task automatic test_reset_clk();
    logic [31:0] zeros [COUNTERS];
    logic [31:0] one_dropped [COUNTERS];
    logic [31:0] response;
    int          reset_line;
    int unsigned rises;
    bit          seen;

    zeros       = '{32'h0, 32'h0, 32'h0, 32'h0};
    one_dropped = '{32'h1, 32'h0, 32'h0, 32'h0};
    load_case("short");
    configure(1'b1);
    reset_line = pick_reset_line();
    if (reset_line < 0)
      fail("short case has no line with a seed in flight before its first reload");

    // rst_n alone in mid-traffic
    start_stimulus();
    run_lines(0, reset_line);
    rst_n        = 1'b0;
    result_mode  = RESULTS_FORBIDDEN;
    record_seeds = 1'b0;
    if (results_seen != results_due_before(reset_line))
      fail($sformatf("before the reset at line %0d, %0d results seen, %0d expected",
                     reset_line, results_seen, results_due_before(reset_line)));
    if (mismatches != 0)
      fail($sformatf("before the reset at line %0d, %0d mismatches, first: %s",
                     reset_line, mismatches, first_mismatch));
    $display("rst_n asserted at line %0d, %0d results seen, %0d seeds in flight", reset_line,
             results_seen, seeds_before(reset_line) - results_seen);
    for (int k = reset_line; k < reset_line + RESET_CYCLES; k++) begin
      current_line = k;
      if (k < stim_count)
        drive_line(stim_lines[k]);
      else
        drive_idle(1'b0);
      next_cycle();
    end
    drive_idle(1'b0);

    // first access after the reset
    cfg_align();
    rst_n = 1'b1;
    reg_request(1'b1, ADDR_PT_CONFIG, 32'h0000_0035);
    reg_complete(ACK_TIMEOUT, response);
    if (response !== status_word(ADDR_PT_CONFIG, REASON_NONE))
      fail($sformatf("first write after rst_n returned status 0x%08h", response));
    repeat (expected_latency + 4 * RESULT_MARGIN) next_cycle();
    read_expect(ADDR_PT_CONFIG,     32'h0000_0035,                  "PT_CONFIG written in the first cycle after rst_n");
    read_expect(ADDR_ERROR,         32'h0,                          "ERROR after rst_n");
    read_expect(ADDR_STATUS,        status_value(1'b0, 1'b0, 1'b0), "STATUS after rst_n");
    read_expect(ADDR_SAGITTA_RATIO, RATIO_RESET,                    "SAGITTA_RATIO after rst_n");
    case_name = "reset_clk";
    check_counters(zeros);

    // every tile busy and station reads pending when rst_n falls
    for (int i = 0; i < 4; i++) begin
      seed_valid = 1'b1;
      seed_data  = seed_word(2990 + i);
      next_cycle();
    end
    drive_idle(1'b0);

    // access in flight across rst_n
    reg_request(1'b1, 16'h0FFF, 32'h0);
    rises = request_rises;
    @(posedge cfg_clk);
    #(2 * DRIVE_DELAY_NS);
    rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge clk);
    #(DRIVE_DELAY_NS);
    if (ack_rises != rises || reg_ack !== 1'b0)
      fail("reg_ack given while rst_n was asserted");

    // Inputs are taken from the third edge. The seeds from there on find
    // every tile free and no read pending, so only the fifth is dropped.
    clear_results();
    expected_count = 0;
    stamp_base     = unheld_total;
    result_mode    = RESULTS_EXPECTED;
    rst_n          = 1'b1;
    for (int i = 0; i < 7; i++) begin
      seed_valid = 1'b1;
      seed_data  = seed_word(3000 + i);
      if (i == 2)
        record_seeds = 1'b1;
      if (i >= 2)
        push_expected(unheld_total - stamp_base, (i < 6) ? nofit_word(3000 + i) : dropped_word(3000 + i));
      next_cycle();
    end
    drive_idle(1'b0);

    reg_complete(ACK_TIMEOUT, response);
    if (response !== status_word(16'h0FFF, REASON_UNKNOWN))
      fail($sformatf("write in flight across rst_n returned status 0x%08h, expected 0x%08h",
                     response, status_word(16'h0FFF, REASON_UNKNOWN)));
    while (results_seen < expected_count && unheld_total - stamp_base < expected_latency + 4 * RESULT_MARGIN)
      next_cycle();
    repeat (RESULT_MARGIN) next_cycle();
    record_seeds = 1'b0;
    result_mode  = RESULTS_FORBIDDEN;
    if (results_seen != expected_count || mismatches != 0)
      fail($sformatf("seeds from the third edge after rst_n: %0d results seen, %0d expected, %0d mismatches, first: %s",
                     results_seen, expected_count, mismatches, first_mismatch));

    read_expect(ADDR_ERROR,         status_word(16'h0FFF, REASON_UNKNOWN), "ERROR after the access across rst_n");
    read_expect(ADDR_STATUS,        status_value(1'b0, 1'b1, 1'b0),        "STATUS after the access across rst_n");
    read_expect(ADDR_PT_CONFIG,     32'h0,                                 "PT_CONFIG after rst_n");
    read_expect(ADDR_SAGITTA_RATIO, RATIO_RESET,                           "SAGITTA_RATIO after rst_n");
    check_counters(one_dropped);
    write_expect(ADDR_ERROR, 32'h0000_0001, REASON_NONE);

    // acknowledge given before rst_n
    reg_request(1'b0, ADDR_ID, 32'h0);
    reg_wait(1'b1, ACK_TIMEOUT, seen, response);
    if (!seen || response !== ID_VALUE)
      fail($sformatf("ID read before rst_n: acknowledge %0d, data 0x%08h", seen, response));
    rst_n = 1'b0;
    repeat (4) cfg_cycle();
    if (reg_ack !== 1'b1)
      fail("reg_ack fell under rst_n while reg_req was high");
    reg_req = 1'b0;
    reg_wait(1'b0, ACK_TIMEOUT, seen, response);
    if (!seen)
      fail("reg_ack stayed high under rst_n after reg_req fell");
    repeat (4) cfg_cycle();
    rst_n = 1'b1;
    repeat (8) cfg_cycle();
    if (ack_rises != request_rises + 1)
      fail($sformatf("ID read across rst_n acknowledged %0d times", ack_rises - request_rises));
    read_expect(ADDR_ERROR, 32'h0, "ERROR after the acknowledged read across rst_n");

    // Only the registers are written again, so the rerun shows that the
    // tables survived the reset.
    load_case("short");
    configure(1'b0);
    start_stimulus();
    run_lines(0, stim_count);
    finish_stimulus();
    check_counters(counts_expected);
    check_quiet();
  endtask

  // --------------------------------------------------------------------------
  // Reset of the clk domain across a register access
  // --------------------------------------------------------------------------

  function automatic string acknowledge_state(input bit given);
    return given ? "given" : "pending";
  endfunction

  function automatic string under_reset_note(input bit raised);
    return raised ? " and raised under rst_n" : "";
  endfunction

  // rst_n is asserted at every cfg_clk cycle of a PT_CONFIG write, as a long
  // reset and as a pulse shorter than one cfg_clk cycle. A write is
  // acknowledged exactly once. If it was carried out before the reset, the
  // reset undoes it and PT_CONFIG reads 0, and its acknowledge may come under
  // the reset or after it. Otherwise it is carried out after the reset and
  // acknowledged then. Every failing point is listed.
  task automatic reset_sweep(input int reset_cycles, input logic [31:0] base);
    logic [31:0] value;
    logic [31:0] response;
    bit          given;
    int unsigned under;
    int          points;

    points = ack_latency + 2;
    for (int point = 0; point <= points; point++) begin
      value = base + 32'(point);
      reg_request(1'b1, ADDR_PT_CONFIG, value);
      repeat (point) cfg_cycle();
      #(2 * DRIVE_DELAY_NS);
      given = ack_rises != request_rises || reg_ack === 1'b1;
      under = acks_under_reset;
      rst_n = 1'b0;
      repeat (reset_cycles) @(posedge clk);
      #(DRIVE_DELAY_NS);
      rst_n = 1'b1;
      reg_complete(ACK_TIMEOUT, response);
      if (response !== status_word(ADDR_PT_CONFIG, REASON_NONE))
        fail($sformatf("write with rst_n after %0d cycles returned status 0x%08h", point, response));
      reg_access(1'b0, ADDR_PT_CONFIG, 32'h0, response);
      if (given ? (acks_under_reset != under || response !== 32'h0)
                : !(response === 32'h0 || (response === value && acks_under_reset == under)))
        mismatch($sformatf("rst_n for %0d clk cycles, %0d cfg_clk cycles into a write: acknowledge %s%s, PT_CONFIG 0x%08h, expected 0x%08h",
                           reset_cycles, point, acknowledge_state(given),
                           under_reset_note(acks_under_reset != under),
                           response, given ? 32'h0 : value));
      else if (!given && response === 32'h0)
        $display("rst_n for %0d clk cycles, %0d cfg_clk cycles into a write: carried out before the reset and undone by it",
                 reset_cycles, point);
    end
  endtask

  // --------------------------------------------------------------------------
  // Requests raised while rst_n is asserted
  // --------------------------------------------------------------------------

  // Nothing is carried out before the reset, so no acknowledge may come
  // under it, and status and effect are those of an access made after it.
  task automatic request_in_reset(input int delay, input int reset_cycles, input logic write,
                                  input logic [15:0] address, input logic [31:0] data,
                                  input logic [31:0] expected);
    logic [31:0] response;
    bit          saved;

    saved    = sweeping;
    sweeping = 1'b0;
    cfg_align();
    rst_n = 1'b0;
    repeat (delay) cfg_cycle();
    reg_request(write, address, data);
    repeat (reset_cycles) @(posedge clk);
    #(DRIVE_DELAY_NS);
    rst_n = 1'b1;
    reg_complete(ACK_TIMEOUT, response);
    sweeping = saved;
    if (response !== expected)
      mismatch($sformatf("%s 0x%04h raised %0d cfg_clk cycles into rst_n of %0d clk cycles returned 0x%08h, expected 0x%08h",
                         access_name(write), address, delay, reset_cycles, response, expected));
  endtask

  task automatic requests_in_reset();
    logic [31:0] value;

    for (int delay = 0; delay < 4; delay++) begin
      value = 32'h0000_0060 + 32'(delay);
      request_in_reset(delay, (delay % 2 == 0) ? 2 : 3 * RESET_CYCLES, 1'b1, ADDR_PT_CONFIG, value,
                       status_word(ADDR_PT_CONFIG, REASON_NONE));
      read_expect(ADDR_PT_CONFIG, value, "PT_CONFIG written by a request raised under rst_n");
    end
    request_in_reset(1, RESET_CYCLES, 1'b0, ADDR_ID, 32'h0, ID_VALUE);
    request_in_reset(2, 2, 1'b1, 16'h0FFE, 32'h0, status_word(16'h0FFE, REASON_UNKNOWN));
    read_expect(ADDR_PT_CONFIG, 32'h0, "PT_CONFIG after the refused write raised under rst_n");
    read_expect(ADDR_ERROR, status_word(16'h0FFE, REASON_UNKNOWN), "ERROR after a refusal raised under rst_n");
    write_expect(ADDR_ERROR, 32'h0000_0001, REASON_NONE);
  endtask

  // --------------------------------------------------------------------------
  // Table writes cut by rst_n
  // --------------------------------------------------------------------------

  // The short case's pT codes carry their table index in bits 7:0, so each
  // result shows which entry it read. The table image below follows every
  // write whose status says that it was carried out. A write refused after
  // the reset may still have been carried out before it, so its entry may
  // hold either value.
  logic [15:0] pt_image     [256];
  logic [15:0] pt_alternate [256];
  bit          pt_either    [256];
  int          pt_indices[$];

  task automatic pt_image_from_case();
    logic [31:0] word;
    bit          used [256];

    foreach (cfg_writes[i])
      if (cfg_writes[i][47:32] >= ADDR_PT_TABLE && cfg_writes[i][47:32] < ADDR_PT_TABLE + 16'h100)
        pt_image[cfg_writes[i][39:32]] = cfg_writes[i][15:0];
    pt_indices.delete();
    for (int i = 0; i < expected_count; i++) begin
      word = expected_results[i][31:0];
      if (word[19] || word[18])
        continue;
      if (pt_image[word[7:0]] !== word[15:0])
        fail($sformatf("%s result %0d has pT code 0x%04h, not entry %0d", case_name, i, word[15:0], word[7:0]));
      if (!used[word[7:0]])
        pt_indices.push_back(int'(word[7:0]));
      used[word[7:0]] = 1'b1;
    end
    if (pt_indices.size() < 4)
      fail($sformatf("%s results read only %0d pT entries", case_name, pt_indices.size()));
  endtask

  // A PT_TABLE write is raised under hold, and rst_n is asserted at every
  // cfg_clk cycle of it, or before it is raised (point -1). With the hold
  // kept, the write must be carried out. With the hold dropped at the
  // reset, it is either carried out before the reset and acknowledged, or
  // refused after it, and then its entry holds the old or the new value.
  task automatic table_reset_sweep(input int reset_cycles, input bit keep_hold, input logic [15:0] flip);
    logic [15:0] address;
    logic [31:0] value;
    logic [31:0] response;
    int          index;
    int unsigned under;
    int          points;

    points = ack_latency + 2;
    if (points + 2 > pt_indices.size())
      points = pt_indices.size() - 2;
    foreach (pt_either[i])
      pt_either[i] = 1'b0;
    for (int point = -1; point <= points; point++) begin
      index   = pt_indices[(point + 1) % pt_indices.size()];
      address = ADDR_PT_TABLE + 16'(index);
      value   = {16'h0, pt_image[index] ^ flip};
      drive_idle(1'b1);
      repeat (2) next_cycle();
      under = acks_under_reset;

      if (point < 0) begin
        cfg_align();
        rst_n = 1'b0;
        run_hold = keep_hold;
        cfg_cycle();
        reg_request(1'b1, address, value);
      end else begin
        reg_request(1'b1, address, value);
        repeat (point) cfg_cycle();
        #(2 * DRIVE_DELAY_NS);
        rst_n = 1'b0;
        run_hold = keep_hold;
      end
      repeat (reset_cycles) @(posedge clk);
      #(DRIVE_DELAY_NS);
      rst_n = 1'b1;
      reg_complete(ACK_TIMEOUT, response);
      next_cycle();
      drive_idle(1'b0);

      if (point < 0 && acks_under_reset != under)
        mismatch($sformatf("table write raised under rst_n was acknowledged under it, entry %0d", index));
      if (response === status_word(address, REASON_NONE)) begin
        pt_image[index] = value[15:0];
      end else if (!keep_hold && response === status_word(address, REASON_UNHELD)) begin
        pt_alternate[index] = value[15:0];
        pt_either[index]    = 1'b1;
        write_expect(ADDR_ERROR, 32'h0000_0001, REASON_NONE);
      end else begin
        mismatch($sformatf("table write to entry %0d with rst_n for %0d clk cycles at point %0d, hold %0s: status 0x%08h",
                           index, reset_cycles, point, keep_hold ? "kept" : "dropped", response));
      end
      $display("rst_n for %0d clk cycles at point %0d of a write to pT entry %0d, hold %0s: status 0x%08h",
               reset_cycles, point, index, keep_hold ? "kept" : "dropped", response);
    end
  endtask

  // The short case reruns on the registers alone, so its results read the
  // entries as the cut writes left them.
  task automatic table_reset_check();
    logic [31:0] word;

    load_case("short");
    for (int i = 0; i < expected_count; i++) begin
      word = expected_results[i][31:0];
      if (word[19] || word[18])
        continue;
      expected_results[i][15:0] = pt_image[word[7:0]];
      alternate_results[i]       = {expected_results[i][63:16], pt_alternate[word[7:0]]};
      alternate_valid[i]         = pt_either[word[7:0]];
    end
    alternates_seen = 0;
    configure(1'b0);
    start_stimulus();
    run_lines(0, stim_count);
    finish_stimulus();
    check_counters(counts_expected);
    check_quiet();
    if (alternates_seen > 0)
      $display("%0d results read an entry whose write was refused after rst_n but carried out before it",
               alternates_seen);
    foreach (pt_either[i])
      pt_either[i] = 1'b0;
  endtask

  task automatic test_reset_sweep();
    read_expect(ADDR_ID, ID_VALUE, "ID");
    $display("reg_ack after %0d cfg_clk cycles", ack_latency);
    sweeping = 1'b1;
    reset_sweep(2, 32'h0000_0020);
    reset_sweep(RESET_CYCLES, 32'h0000_0040);
    sweeping = 1'b0;
    write_expect(ADDR_PT_CONFIG, 32'h0, REASON_NONE);
    read_expect(ADDR_ERROR, 32'h0, "ERROR after the sweep");

    requests_in_reset();

    // table writes with the hold kept, then dropped
    load_case("short");
    configure(1'b1);
    pt_image_from_case();
    for (int sweep = 0; sweep < 4; sweep++) begin
      sweeping = 1'b1;
      table_reset_sweep((sweep % 2 == 0) ? 2 : RESET_CYCLES, sweep < 2, 16'h5A00 + 16'(sweep) * 16'h2100);
      sweeping = 1'b0;
      table_reset_check();
    end
  endtask

  // --------------------------------------------------------------------------
  // Reset of the cfg_clk domain alone
  // --------------------------------------------------------------------------

  function automatic int pick_pause_line();
    int best = stim_count;

    for (int k = 0; k < stim_count; k++)
      if (stim_lines[k][LINE_HOLD] && !stim_lines[k][LINE_RELOAD] &&
          (best == stim_count || (k - stim_count / 2) * (k - stim_count / 2) <
                                 (best - stim_count / 2) * (best - stim_count / 2)))
        best = k;
    return best;
  endfunction

  function automatic logic [47:0] last_table_write();
    for (int i = cfg_writes.size() - 1; i >= 0; i--)
      if (cfg_writes[i][47:32] >= ADDR_RADIUS_TABLE)
        return cfg_writes[i];
    return '1;
  endfunction

  function automatic logic [31:0] configured_ratio();
    logic [31:0] ratio = RATIO_RESET;

    foreach (cfg_writes[i])
      if (cfg_writes[i][47:32] == ADDR_SAGITTA_RATIO)
        ratio = {16'h0, cfg_writes[i][15:0]};
    return ratio;
  endfunction

  function automatic logic [31:0] configured_pt_config();
    logic [31:0] value = 32'h0;

    foreach (cfg_writes[i])
      if (cfg_writes[i][47:32] == ADDR_PT_CONFIG)
        value = {24'h0, cfg_writes[i][7:0]};
    return value;
  endfunction

  task automatic cfg_reset_sequence(input int delay);
    logic [47:0] table_write;
    logic [31:0] response;
    int unsigned rises;
    int          points;

    table_write = last_table_write();
    if (table_write === '1)
      fail("short case configuration has no table write");

    // cfg_rst_n during a held table write
    wait (pause_reached);
    reg_request(1'b1, table_write[47:32], table_write[31:0]);
    rises = request_rises;
    repeat (delay) cfg_cycle();
    if (ack_rises != rises)
      fail("table write acknowledged before the cfg_rst_n point");
    cfg_rst_n = 1'b0;
    reg_req   = 1'b0;
    cfg_cycle();

    // request during the reset
    reg_write = 1'b1;
    reg_addr  = ADDR_SAGITTA_RATIO;
    reg_wdata = configured_ratio() ^ 32'h5555;
    reg_req   = 1'b1;
    cfg_cycle();
    reg_req   = 1'b0;
    repeat (2) cfg_cycle();

    // first access after the reset
    cfg_rst_n = 1'b1;
    reg_request(1'b1, 16'h0009, 32'h0);
    reg_complete(ACK_TIMEOUT, response);
    if (response !== status_word(16'h0009, REASON_UNKNOWN))
      fail($sformatf("first write after cfg_rst_n returned status 0x%08h, expected 0x%08h",
                     response, status_word(16'h0009, REASON_UNKNOWN)));
    if (ack_rises != rises + 1)
      fail("table write interrupted by cfg_rst_n was acknowledged");
    read_expect(ADDR_ERROR, status_word(16'h0009, REASON_UNKNOWN), "ERROR after the first write after cfg_rst_n");
    write_expect(ADDR_ERROR, 32'h0000_0001, REASON_NONE);
    pause_release = 1'b1;

    // cfg_rst_n during an un-held read
    repeat (20) @(posedge clk);
    reg_request(1'b0, ADDR_ID, 32'h0);
    rises = request_rises;
    cfg_cycle();
    if (ack_rises != rises)
      fail("read acknowledged before the cfg_rst_n point");
    cfg_rst_n = 1'b0;
    reg_req   = 1'b0;
    repeat (3) cfg_cycle();
    cfg_rst_n = 1'b1;
    reg_request(1'b0, ADDR_SAGITTA_RATIO, 32'h0);
    reg_complete(ACK_TIMEOUT, response);
    if (response !== configured_ratio())
      fail($sformatf("first read after cfg_rst_n gave 0x%08h, expected SAGITTA_RATIO 0x%08h",
                     response, configured_ratio()));
    if (ack_rises != rises + 1)
      fail("read interrupted by cfg_rst_n was acknowledged");

    // cfg_rst_n is asserted at every cycle of a refused write. The write is
    // carried out or not, and ERROR shows which.
    points = ack_latency + 2;
    for (int point = 0; point <= points; point++) begin
      logic [15:0] address;
      bit          given;

      address = 16'h0050 + 16'(point);
      reg_request(1'b1, address, 32'h0);
      rises = request_rises;
      repeat (point) cfg_cycle();
      given     = ack_rises != rises;
      cfg_rst_n = 1'b0;
      reg_req   = 1'b0;
      repeat (3) cfg_cycle();
      cfg_rst_n = 1'b1;
      reg_request(1'b0, ADDR_ERROR, 32'h0);
      reg_complete(ACK_TIMEOUT, response);
      if (ack_rises != rises + (given ? 2 : 1))
        fail($sformatf("write with cfg_rst_n after %0d cycles acknowledged %0d times", point,
                       ack_rises - rises - 1));
      if (response !== 32'h0 && response !== status_word(address, REASON_UNKNOWN))
        fail($sformatf("ERROR reads 0x%08h after a write to 0x%04h cut by cfg_rst_n", response, address));
      if (given && response === 32'h0)
        fail($sformatf("write to 0x%04h acknowledged before cfg_rst_n but not in ERROR", address));
      write_expect(ADDR_ERROR, 32'h0000_0001, REASON_NONE);
    end

    // A request that is high at the second cfg_clk edge after cfg_rst_n
    // rises and low at the third is ignored, because the port takes its
    // inputs again only from the third edge.
    cfg_rst_n = 1'b0;
    reg_req   = 1'b0;
    repeat (3) cfg_cycle();
    cfg_rst_n = 1'b1;
    cfg_cycle();
    rises     = ack_rises;
    reg_write = 1'b1;
    reg_addr  = ADDR_PT_CONFIG;
    reg_wdata = configured_pt_config() ^ 32'h0000_0033;
    reg_req   = 1'b1;
    cfg_cycle();
    reg_req   = 1'b0;
    repeat (4 * ack_latency) cfg_cycle();
    if (ack_rises != rises)
      fail("request before the third cfg_clk edge after cfg_rst_n was acknowledged");
    read_expect(ADDR_PT_CONFIG, configured_pt_config(), "PT_CONFIG after a request before the third cfg_clk edge");
  endtask

  task automatic test_reset_cfg();
    int delay;

    load_case("short");
    configure(1'b1);

    // reset point inside the handshake
    read_expect(ADDR_ID, ID_VALUE, "ID");
    delay         = (ack_latency > 2) ? ack_latency / 2 : 1;
    pause_line    = pick_pause_line();
    pause_reached = 1'b0;
    pause_release = 1'b0;
    $display("reg_ack after %0d cfg_clk cycles, cfg_rst_n placed after %0d, pause after line %0d",
             ack_latency, delay, pause_line);

    start_stimulus();
    fork
      begin
        run_lines(0, stim_count);
        finish_stimulus();
      end
      cfg_reset_sequence(delay);
    join
    pause_line = -1;
    check_counters(counts_expected);
    check_quiet();
  endtask

  // --------------------------------------------------------------------------
  // Table writes refused during traffic
  // --------------------------------------------------------------------------

  // Each write carries a value that differs from the loaded entry, so a
  // write that is refused but carried out shows in the results.
  task automatic refusal_sequence(output logic [15:0] first_address, output int refused);
    logic [47:0] table_writes[$];
    int          step;

    foreach (cfg_writes[i])
      if (cfg_writes[i][47:32] >= ADDR_RADIUS_TABLE)
        table_writes.push_back(cfg_writes[i]);
    if (table_writes.size() == 0)
      fail($sformatf("%s configuration has no table write", case_name));
    step    = (table_writes.size() + 23) / 24;
    refused = 0;

    wait (current_line >= 0);
    for (int i = 0; i < table_writes.size() && current_line < stim_count - 32; i += step) begin
      write_expect(table_writes[i][47:32], table_writes[i][31:0] ^ 32'h00AA_00AA, REASON_UNHELD);
      if (refused == 0)
        first_address = table_writes[i][47:32];
      refused++;
    end
  endtask

  task automatic test_table_refusal();
    logic [15:0] first_address;
    int          refused;

    load_case("threehit");
    for (int k = 0; k < stim_count; k++)
      if (stim_lines[k][LINE_HOLD])
        fail($sformatf("%s line %0d requests the hold", case_name, k));
    configure(1'b1);
    current_line = -1;
    start_stimulus();
    fork
      begin
        run_lines(0, stim_count);
        finish_stimulus();
      end
      refusal_sequence(first_address, refused);
    join
    $display("%0d table writes refused during the stimulus", refused);
    if (refused < 8)
      fail($sformatf("only %0d table writes fell inside the stimulus", refused));

    read_expect(ADDR_ERROR, status_word(first_address, REASON_UNHELD), "ERROR after refused table writes");
    write_expect(ADDR_ERROR, 32'h0000_0001, REASON_NONE);
    check_counters(counts_expected);
    check_quiet();
  endtask

  // --------------------------------------------------------------------------
  // Test selection
  // --------------------------------------------------------------------------

  // A run may name several tests, separated by commas. Each starts from its
  // own power-up, so that counters and registers begin from reset.
  initial begin
    string list;
    string tests[$];
    int    first;

    if (!$value$plusargs("test=%s", list))
      fail("no +test= given");
    void'($value$plusargs("case_dir=%s", case_dir));
    void'($value$plusargs("watchdog_cycles=%d", watchdog_cycles));
    first = 0;
    for (int i = 0; i <= list.len(); i++)
      if (i == list.len() || list[i] == ",") begin
        tests.push_back(list.substr(first, i - 1));
        first = i + 1;
      end

    foreach (tests[k])
      run_test(tests[k]);
    $display("BENCH PASS");
    $finish;
  end

  task automatic run_test(input string test);
    power_up();
    read_lanes();

    case (test)
      "workload":      test_workload();
      "spacing":       test_case("spacing");
      "orders":        test_case("orders");
      "sparse":        test_case("sparse");
      "holdstale":     test_case("holdstale");
      "threehit":      test_case("threehit");
      "precision":     test_case("precision");
      "reload":        test_case("reload");
      "overload":      test_case("overload");
      "compare":       test_case("compare");
      "arrivals":      test_arrivals();
      "readout":       test_readout();
      "workload_long": test_workload_long();
      "registers":     test_registers();
      "reset_clk":     test_reset_clk();
      "reset_cfg":     test_reset_cfg();
      "reset_sweep":   test_reset_sweep();
      "table_refusal": test_table_refusal();
      default:         fail($sformatf("unknown test %s", test));
    endcase

    if (mismatches != 0)
      fail($sformatf("%0d mismatches, first: %s", mismatches, first_mismatch));
  endtask

endmodule
