// ----------------------------------------------------------------------------
// jz_broadcast.sv
// Read data registers and per-station tile broadcast
// ----------------------------------------------------------------------------

module jz_broadcast (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             hold,
  input  logic             scan_en,

  // station reads
  input  logic [2:0]       reading,
  input  logic [2:0][1:0]  read_slot,
  input  logic [2:0][1:0]  read_keep,
  input  logic [2:0][11:0] read_bcid,
  input  logic [2:0][15:0] read_road,
  input  logic [2:0][3:0]  read_owner,

  // tile start
  input  logic [3:0]       start_tile,
  input  logic             start_swap,

  // hit buffer read data
  input  logic [5:0][31:0] buffer_rd_data,

  // tile broadcast
  output logic [3:0]       bcast_start,
  output logic             bcast_swap,
  output logic [2:0]       bcast_valid,
  output logic [2:0][3:0]  bcast_own,
  output logic [2:0][1:0]  bcast_beat,
  output logic [2:0][15:0] bcast_road,
  output logic [5:0]       bcast_hit_valid,
  output logic [5:0][16:0] bcast_hit
);

  logic pipe_clk;

  jz_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (!hold),
    .test_enable (scan_en),
    .gated_clk   (pipe_clk)
  );

  // --------------------------------------------------------------------------
  // Start strobe
  // --------------------------------------------------------------------------

  logic [3:0] start_q;
  logic       swap_q;

  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      start_q <= '0;
      swap_q  <= 1'b0;
    end else begin
      start_q <= start_tile;
      if (start_tile != 4'b0000) begin
        swap_q <= start_swap;
      end
    end
  end

  assign bcast_start = start_q;
  assign bcast_swap  = swap_q;

  // --------------------------------------------------------------------------
  // Stations
  // --------------------------------------------------------------------------

  for (genvar station = 0; station < 3; station++) begin : g_station

    // Read data stage
    logic       read_valid_q;
    logic [1:0] read_slot_q;
    logic [1:0] read_keep_q;

    always_ff @(posedge pipe_clk or negedge rst_n) begin
      if (!rst_n) begin
        read_valid_q <= 1'b0;
        read_slot_q  <= '0;
        read_keep_q  <= '0;
      end else begin
        read_valid_q <= reading[station];
        read_slot_q  <= read_slot[station];
        read_keep_q  <= read_keep[station];
      end
    end

    // Read data registers at the macros
    // They load only after a read of their station, so that the unknown
    // words of the macro model after reset never reach the tile pins.
    logic             data_clk;
    logic [1:0][11:0] data_bcid_q;
    logic [1:0][16:0] data_hit_q;

    jz_clock_gate u_data_gate (
      .clk         (clk),
      .enable      (!hold && read_valid_q),
      .test_enable (scan_en),
      .gated_clk   (data_clk)
    );

    always_ff @(posedge data_clk or negedge rst_n) begin
      if (!rst_n) begin
        data_bcid_q <= '0;
        data_hit_q  <= '0;
      end else begin
        for (int ml = 0; ml < 2; ml++) begin
          data_bcid_q[ml] <= buffer_rd_data[2*station+ml][31:20];
          data_hit_q[ml]  <= buffer_rd_data[2*station+ml][16:0];
        end
      end
    end

    // Broadcast registers
    // The sequencer may start the station's next read before the last
    // beat, so the seed's fields are copied once, on the first beat.
    logic        first_beat;
    logic        bcast_valid_q;
    logic [1:0]  bcast_beat_q;
    logic [3:0]  bcast_own_q;
    logic [15:0] bcast_road_q;
    logic [11:0] bcast_bcid_q;
    logic [1:0]  bcast_keep_q;

    assign first_beat = read_valid_q && read_slot_q == 2'd0;

    always_ff @(posedge pipe_clk or negedge rst_n) begin
      if (!rst_n) begin
        bcast_valid_q <= 1'b0;
        bcast_beat_q  <= '0;
        bcast_own_q   <= '0;
        bcast_road_q  <= '0;
        bcast_bcid_q  <= '0;
        bcast_keep_q  <= '0;
      end else begin
        bcast_valid_q <= read_valid_q;
        bcast_beat_q  <= read_slot_q;
        bcast_keep_q  <= read_keep_q;
        if (!read_valid_q) begin
          bcast_own_q <= '0;
        end else if (first_beat) begin
          bcast_own_q  <= read_owner[station];
          bcast_road_q <= read_road[station];
          bcast_bcid_q <= read_bcid[station];
        end
      end
    end

    // Only the crossing compare lies between the read data registers and
    // the tile pins, to keep the spine path short.
    for (genvar ml = 0; ml < 2; ml++) begin : g_word
      assign bcast_hit_valid[2*station+ml] = bcast_keep_q[ml] && data_bcid_q[ml] == bcast_bcid_q;
      assign bcast_hit[2*station+ml]       = data_hit_q[ml];
    end

    assign bcast_valid[station] = bcast_valid_q;
    assign bcast_beat[station]  = bcast_beat_q;
    assign bcast_own[station]   = bcast_own_q;
    assign bcast_road[station]  = bcast_road_q;
  end

endmodule
