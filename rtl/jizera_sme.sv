// ----------------------------------------------------------------------------
// jizera_sme.sv
// Jizera-SME sagitta momentum estimator top level
// ----------------------------------------------------------------------------

module jizera_sme (
  input  logic        clk,
  input  logic        cfg_clk,
  input  logic        rst_n,
  input  logic        cfg_rst_n,

  // hits
  input  logic        hit0_valid,
  input  logic [31:0] hit0_data,
  input  logic        hit1_valid,
  input  logic [31:0] hit1_data,
  input  logic        hit2_valid,
  input  logic [31:0] hit2_data,

  // seeds and run control
  input  logic        seed_valid,
  input  logic [63:0] seed_data,
  input  logic        run_hold,

  // results
  output logic        result_valid,
  output logic [31:0] result_data,

  // register port
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // test
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [31:0] scan_in,
  output logic [31:0] scan_out
);

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  logic rst_sync_n;
  logic cfg_rst_sync_n;

  jz_reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (rst_sync_n)
  );

  jz_reset_sync u_cfg_reset_sync (
    .clk        (cfg_clk),
    .rst_n      (cfg_rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (cfg_rst_sync_n)
  );

  // --------------------------------------------------------------------------
  // Register port and control
  // --------------------------------------------------------------------------

  logic [2:0]       hit_valid;
  logic [2:0][31:0] hit_data;

  assign hit_valid = {hit2_valid, hit1_valid, hit0_valid};
  assign hit_data  = {hit2_data, hit1_data, hit0_data};

  logic        request;
  logic        access_write;
  logic [15:0] access_addr;
  logic [31:0] access_wdata;
  logic        ready;
  logic        done;
  logic [31:0] access_result;

  jz_register_port u_register_port (
    .cfg_clk      (cfg_clk),
    .cfg_rst_n    (cfg_rst_sync_n),
    .reg_req      (reg_req),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .request      (request),
    .access_write (access_write),
    .access_addr  (access_addr),
    .access_wdata (access_wdata),
    .ready        (ready),
    .done         (done),
    .result       (access_result)
  );

  logic        hold;
  logic        table_select;
  logic [2:0]  hit_seen;
  logic        seed_dropped;
  logic [2:0]  hit_overflow;
  logic [2:0]  hit_invalid;
  logic        busy;
  logic [2:0]  radius_write;
  logic        pt_write;
  logic [7:0]  table_addr;
  logic [31:0] table_data;
  logic [7:0]  pt_config;
  logic        conf_valid;
  logic [5:0]  conf_addr;
  logic [15:0] conf_data;

  jz_control u_control (
    .clk          (clk),
    .rst_n        (rst_sync_n),
    .run_hold     (run_hold),
    .hold         (hold),
    .table_select (table_select),
    .request      (request),
    .access_write (access_write),
    .access_addr  (access_addr),
    .access_wdata (access_wdata),
    .ready        (ready),
    .done         (done),
    .result       (access_result),
    .hit_seen     (hit_seen),
    .seed_valid   (seed_valid),
    .seed_dropped (seed_dropped),
    .hit_overflow (hit_overflow),
    .hit_invalid  (hit_invalid),
    .busy         (busy),
    .radius_write (radius_write),
    .pt_write     (pt_write),
    .table_addr   (table_addr),
    .table_data   (table_data),
    .pt_config    (pt_config),
    .conf_valid   (conf_valid),
    .conf_addr    (conf_addr),
    .conf_data    (conf_data)
  );

  // --------------------------------------------------------------------------
  // Hit intake, radius tables and hit buffers
  // --------------------------------------------------------------------------

  logic [2:0]       radius_en;
  logic [2:0]       radius_wr;
  logic [2:0][7:0]  radius_addr;
  logic [2:0][31:0] radius_wr_data;
  logic [2:0][31:0] radius_rd_data;
  logic [2:0][1:0]  buffer_wr_en;
  logic [2:0][7:0]  buffer_wr_addr;
  logic [2:0][31:0] buffer_wr_data;
  logic [2:0][5:0]  query_fill;
  logic [2:0][1:0]  store_en;
  logic [3:0][5:0]  track_bucket;
  logic [2:0]       read_en;
  logic [2:0][7:0]  read_addr;
  logic [5:0][31:0] buffer_rd_data;

  for (genvar station = 0; station < 3; station++) begin : g_station
    jz_hit_intake u_hit_intake (
      .clk            (clk),
      .rst_n          (rst_sync_n),
      .hold           (hold),
      .scan_en        (scan_en),
      .hit_valid      (hit_valid[station]),
      .hit_data       (hit_data[station]),
      .table_select   (table_select),
      .table_write    (radius_write[station]),
      .table_addr     (table_addr),
      .table_data     (table_data),
      .radius_en      (radius_en[station]),
      .radius_wr      (radius_wr[station]),
      .radius_addr    (radius_addr[station]),
      .radius_wr_data (radius_wr_data[station]),
      .radius_rd_data (radius_rd_data[station]),
      .buffer_wr_en   (buffer_wr_en[station]),
      .buffer_wr_addr (buffer_wr_addr[station]),
      .buffer_wr_data (buffer_wr_data[station]),
      .store_en       (store_en[station]),
      .query_next     (seed_data[53:48]),
      .query_fill     (query_fill[station]),
      .hit_seen       (hit_seen[station]),
      .hit_invalid    (hit_invalid[station]),
      .hit_overflow   (hit_overflow[station])
    );
  end

  jz_sram_1p_256x32 u_rtab_s0 (
    .clk     (clk),
    .en      (radius_en[0]),
    .wr      (radius_wr[0]),
    .addr    (radius_addr[0]),
    .wr_data (radius_wr_data[0]),
    .rd_data (radius_rd_data[0])
  );

  jz_sram_1p_256x32 u_rtab_s1 (
    .clk     (clk),
    .en      (radius_en[1]),
    .wr      (radius_wr[1]),
    .addr    (radius_addr[1]),
    .wr_data (radius_wr_data[1]),
    .rd_data (radius_rd_data[1])
  );

  jz_sram_1p_256x32 u_rtab_s2 (
    .clk     (clk),
    .en      (radius_en[2]),
    .wr      (radius_wr[2]),
    .addr    (radius_addr[2]),
    .wr_data (radius_wr_data[2]),
    .rd_data (radius_rd_data[2])
  );

  jz_sram_2p_256x32 u_hbuf_s0_m0 (
    .clk     (clk),
    .wr_en   (buffer_wr_en[0][0]),
    .wr_addr (buffer_wr_addr[0]),
    .wr_data (buffer_wr_data[0]),
    .rd_en   (read_en[0]),
    .rd_addr (read_addr[0]),
    .rd_data (buffer_rd_data[0])
  );

  jz_sram_2p_256x32 u_hbuf_s0_m1 (
    .clk     (clk),
    .wr_en   (buffer_wr_en[0][1]),
    .wr_addr (buffer_wr_addr[0]),
    .wr_data (buffer_wr_data[0]),
    .rd_en   (read_en[0]),
    .rd_addr (read_addr[0]),
    .rd_data (buffer_rd_data[1])
  );

  jz_sram_2p_256x32 u_hbuf_s1_m0 (
    .clk     (clk),
    .wr_en   (buffer_wr_en[1][0]),
    .wr_addr (buffer_wr_addr[1]),
    .wr_data (buffer_wr_data[1]),
    .rd_en   (read_en[1]),
    .rd_addr (read_addr[1]),
    .rd_data (buffer_rd_data[2])
  );

  jz_sram_2p_256x32 u_hbuf_s1_m1 (
    .clk     (clk),
    .wr_en   (buffer_wr_en[1][1]),
    .wr_addr (buffer_wr_addr[1]),
    .wr_data (buffer_wr_data[1]),
    .rd_en   (read_en[1]),
    .rd_addr (read_addr[1]),
    .rd_data (buffer_rd_data[3])
  );

  jz_sram_2p_256x32 u_hbuf_s2_m0 (
    .clk     (clk),
    .wr_en   (buffer_wr_en[2][0]),
    .wr_addr (buffer_wr_addr[2]),
    .wr_data (buffer_wr_data[2]),
    .rd_en   (read_en[2]),
    .rd_addr (read_addr[2]),
    .rd_data (buffer_rd_data[4])
  );

  jz_sram_2p_256x32 u_hbuf_s2_m1 (
    .clk     (clk),
    .wr_en   (buffer_wr_en[2][1]),
    .wr_addr (buffer_wr_addr[2]),
    .wr_data (buffer_wr_data[2]),
    .rd_en   (read_en[2]),
    .rd_addr (read_addr[2]),
    .rd_data (buffer_rd_data[5])
  );

  // --------------------------------------------------------------------------
  // Seed dispatch and broadcast
  // --------------------------------------------------------------------------

  logic [2:0]       reading;
  logic [2:0][1:0]  read_slot;
  logic [2:0][1:0]  read_keep;
  logic [2:0][11:0] read_bcid;
  logic [2:0][15:0] read_road;
  logic [2:0][3:0]  read_owner;
  logic [3:0]       start_tile;
  logic             start_swap;
  logic             entry_valid;
  logic [11:0]      entry_bcid;

  jz_seed_dispatch u_seed_dispatch (
    .clk           (clk),
    .rst_n         (rst_sync_n),
    .hold          (hold),
    .scan_en       (scan_en),
    .seed_valid    (seed_valid),
    .seed_data     (seed_data[59:0]),
    .query_fill    (query_fill),
    .track_bucket  (track_bucket),
    .store_en      (store_en),
    .store_addr    (buffer_wr_addr),
    .read_en       (read_en),
    .read_addr     (read_addr),
    .reading       (reading),
    .read_slot     (read_slot),
    .read_keep     (read_keep),
    .read_bcid     (read_bcid),
    .read_road     (read_road),
    .read_owner    (read_owner),
    .start_tile    (start_tile),
    .start_swap    (start_swap),
    .entry_valid   (entry_valid),
    .entry_dropped (seed_dropped),
    .entry_bcid    (entry_bcid)
  );

  logic [3:0]       bcast_start;
  logic             bcast_swap;
  logic [2:0]       bcast_valid;
  logic [2:0][3:0]  bcast_own;
  logic [2:0][1:0]  bcast_beat;
  logic [2:0][15:0] bcast_road;
  logic [5:0]       bcast_hit_valid;
  logic [5:0][16:0] bcast_hit;

  jz_broadcast u_broadcast (
    .clk             (clk),
    .rst_n           (rst_sync_n),
    .hold            (hold),
    .scan_en         (scan_en),
    .reading         (reading),
    .read_slot       (read_slot),
    .read_keep       (read_keep),
    .read_bcid       (read_bcid),
    .read_road       (read_road),
    .read_owner      (read_owner),
    .start_tile      (start_tile),
    .start_swap      (start_swap),
    .buffer_rd_data  (buffer_rd_data),
    .bcast_start     (bcast_start),
    .bcast_swap      (bcast_swap),
    .bcast_valid     (bcast_valid),
    .bcast_own       (bcast_own),
    .bcast_beat      (bcast_beat),
    .bcast_road      (bcast_road),
    .bcast_hit_valid (bcast_hit_valid),
    .bcast_hit       (bcast_hit)
  );

  // Each tile's own marks, bit s for station s
  logic [3:0][2:0] tile_own;

  for (genvar tile = 0; tile < 4; tile++) begin : g_own
    assign tile_own[tile] = {bcast_own[2][tile], bcast_own[1][tile], bcast_own[0][tile]};
  end

  // --------------------------------------------------------------------------
  // Fit tiles
  // --------------------------------------------------------------------------

  logic [3:0]       fit_valid;
  logic [3:0]       fit_nofit;
  logic [3:0][15:0] fit_sagitta;
  logic [3:0][15:0] fit_deflection;

  jizera_tile u_tile0 (
    .clk             (clk),
    .rst_n           (rst_sync_n),
    .hold            (hold),
    .bcast_start     (bcast_start[0]),
    .bcast_swap      (bcast_swap),
    .bcast_valid     (bcast_valid),
    .bcast_own       (tile_own[0]),
    .bcast_beat      (bcast_beat),
    .bcast_road      (bcast_road),
    .bcast_hit_valid (bcast_hit_valid),
    .bcast_hit       (bcast_hit),
    .conf_valid      (conf_valid),
    .conf_addr       (conf_addr),
    .conf_data       (conf_data),
    .fit_valid       (fit_valid[0]),
    .fit_nofit       (fit_nofit[0]),
    .fit_sagitta     (fit_sagitta[0]),
    .fit_deflection  (fit_deflection[0]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[5:0]),
    .scan_out        (scan_out[5:0])
  );

  jizera_tile u_tile1 (
    .clk             (clk),
    .rst_n           (rst_sync_n),
    .hold            (hold),
    .bcast_start     (bcast_start[1]),
    .bcast_swap      (bcast_swap),
    .bcast_valid     (bcast_valid),
    .bcast_own       (tile_own[1]),
    .bcast_beat      (bcast_beat),
    .bcast_road      (bcast_road),
    .bcast_hit_valid (bcast_hit_valid),
    .bcast_hit       (bcast_hit),
    .conf_valid      (conf_valid),
    .conf_addr       (conf_addr),
    .conf_data       (conf_data),
    .fit_valid       (fit_valid[1]),
    .fit_nofit       (fit_nofit[1]),
    .fit_sagitta     (fit_sagitta[1]),
    .fit_deflection  (fit_deflection[1]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[11:6]),
    .scan_out        (scan_out[11:6])
  );

  jizera_tile u_tile2 (
    .clk             (clk),
    .rst_n           (rst_sync_n),
    .hold            (hold),
    .bcast_start     (bcast_start[2]),
    .bcast_swap      (bcast_swap),
    .bcast_valid     (bcast_valid),
    .bcast_own       (tile_own[2]),
    .bcast_beat      (bcast_beat),
    .bcast_road      (bcast_road),
    .bcast_hit_valid (bcast_hit_valid),
    .bcast_hit       (bcast_hit),
    .conf_valid      (conf_valid),
    .conf_addr       (conf_addr),
    .conf_data       (conf_data),
    .fit_valid       (fit_valid[2]),
    .fit_nofit       (fit_nofit[2]),
    .fit_sagitta     (fit_sagitta[2]),
    .fit_deflection  (fit_deflection[2]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[17:12]),
    .scan_out        (scan_out[17:12])
  );

  jizera_tile u_tile3 (
    .clk             (clk),
    .rst_n           (rst_sync_n),
    .hold            (hold),
    .bcast_start     (bcast_start[3]),
    .bcast_swap      (bcast_swap),
    .bcast_valid     (bcast_valid),
    .bcast_own       (tile_own[3]),
    .bcast_beat      (bcast_beat),
    .bcast_road      (bcast_road),
    .bcast_hit_valid (bcast_hit_valid),
    .bcast_hit       (bcast_hit),
    .conf_valid      (conf_valid),
    .conf_addr       (conf_addr),
    .conf_data       (conf_data),
    .fit_valid       (fit_valid[3]),
    .fit_nofit       (fit_nofit[3]),
    .fit_sagitta     (fit_sagitta[3]),
    .fit_deflection  (fit_deflection[3]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[23:18]),
    .scan_out        (scan_out[23:18])
  );

  // The top's own chains are stitched after synthesis.
  assign scan_out[31:24] = '0;

  // --------------------------------------------------------------------------
  // Result merge and pT table
  // --------------------------------------------------------------------------

  logic        pt_en;
  logic        pt_wr;
  logic [7:0]  pt_addr;
  logic [15:0] pt_wr_data;
  logic [15:0] pt_rd_data;

  jz_result_merge u_result_merge (
    .clk            (clk),
    .rst_n          (rst_sync_n),
    .hold           (hold),
    .scan_en        (scan_en),
    .fit_valid      (fit_valid),
    .fit_nofit      (fit_nofit),
    .fit_sagitta    (fit_sagitta),
    .fit_deflection (fit_deflection),
    .pt_config      (pt_config),
    .entry_valid    (entry_valid),
    .entry_dropped  (seed_dropped),
    .entry_bcid     (entry_bcid),
    .table_select   (table_select),
    .table_write    (pt_write),
    .table_addr     (table_addr),
    .table_data     (table_data[15:0]),
    .pt_en          (pt_en),
    .pt_wr          (pt_wr),
    .pt_addr        (pt_addr),
    .pt_wr_data     (pt_wr_data),
    .pt_rd_data     (pt_rd_data),
    .result_valid   (result_valid),
    .result_data    (result_data),
    .busy           (busy)
  );

  jz_sram_1p_256x16 u_pttab (
    .clk     (clk),
    .en      (pt_en),
    .wr      (pt_wr),
    .addr    (pt_addr),
    .wr_data (pt_wr_data),
    .rd_data (pt_rd_data)
  );

endmodule
