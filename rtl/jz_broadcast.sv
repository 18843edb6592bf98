// ----------------------------------------------------------------------------
// jz_broadcast.sv
// Readout cut-off, read data registers and tile broadcast
// ----------------------------------------------------------------------------

module jz_broadcast (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             hold,
  input  logic             scan_en,

  // readout sequencer
  input  logic             reading,
  input  logic [1:0]       read_slot,
  input  logic [11:0]      readout_bcid,
  input  logic [47:0]      readout_road,
  input  logic [3:0]       readout_owner,

  // bucket store queries of the last cycle, per buffer and per station
  input  logic [5:0][2:0]  query_fill,
  input  logic [2:0]       query_clear,

  // hit buffer read data
  input  logic [5:0][31:0] buffer_rd_data,

  // tile broadcast
  output logic             bcast_valid,
  output logic [3:0]       bcast_own,
  output logic [1:0]       bcast_beat,
  output logic [47:0]      bcast_road,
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
  // Cut-off
  // --------------------------------------------------------------------------

  // In the first read cycle the queries hold the counts sampled at the start
  // and the clears at its end. Later reads add the clears of one more cycle.
  logic            first_read;
  logic [5:0][2:0] fill_sample;
  logic [2:0]      cleared;
  logic [5:0][2:0] fill_sample_q;
  logic [2:0]      cleared_q;
  logic [5:0]      slot_keep;

  assign first_read  = reading && read_slot == 2'd0;
  assign fill_sample = first_read ? query_fill : fill_sample_q;
  assign cleared     = first_read ? query_clear : (cleared_q | query_clear);

  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_sample_q <= '0;
      cleared_q     <= '0;
    end else if (reading) begin
      fill_sample_q <= fill_sample;
      cleared_q     <= cleared;
    end
  end

  always_comb begin
    for (int buffer = 0; buffer < 6; buffer++) begin
      slot_keep[buffer] = reading && {1'b0, read_slot} < fill_sample[buffer] && !cleared[buffer / 2];
    end
  end

  // --------------------------------------------------------------------------
  // Read data stage
  // --------------------------------------------------------------------------

  logic             read_valid_q;
  logic [1:0]       read_slot_q;
  logic [5:0]       read_keep_q;
  logic [5:0][11:0] data_bcid_q;
  logic [5:0][16:0] data_hit_q;

  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid_q <= 1'b0;
      read_slot_q  <= '0;
      read_keep_q  <= '0;
    end else begin
      read_valid_q <= reading;
      read_slot_q  <= read_slot;
      read_keep_q  <= slot_keep;
    end
  end

  // read data registers at the macros
  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      data_bcid_q <= '0;
      data_hit_q  <= '0;
    end else begin
      for (int buffer = 0; buffer < 6; buffer++) begin
        data_bcid_q[buffer] <= buffer_rd_data[buffer][31:20];
        data_hit_q[buffer]  <= buffer_rd_data[buffer][16:0];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Broadcast registers
  // --------------------------------------------------------------------------

  logic        first_beat;
  logic        bcast_valid_q;
  logic [1:0]  bcast_beat_q;
  logic [3:0]  bcast_own_q;
  logic [47:0] bcast_road_q;
  logic [11:0] bcast_bcid_q;
  logic [5:0]  bcast_keep_q;

  // The readout registers may take the next seed before the last beat, so
  // the seed's fields are copied once, on the first beat.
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
        bcast_own_q  <= readout_owner;
        bcast_road_q <= readout_road;
        bcast_bcid_q <= readout_bcid;
      end
    end
  end

  // Only the crossing compare lies between the read data registers and the
  // tile pins, to keep the spine path short.
  always_comb begin
    for (int buffer = 0; buffer < 6; buffer++) begin
      bcast_hit_valid[buffer] = bcast_keep_q[buffer] && data_bcid_q[buffer] == bcast_bcid_q;
    end
  end

  assign bcast_hit   = data_hit_q;
  assign bcast_valid = bcast_valid_q;
  assign bcast_beat  = bcast_beat_q;
  assign bcast_own   = bcast_own_q;
  assign bcast_road  = bcast_road_q;

endmodule
