// ----------------------------------------------------------------------------
// jz_seed_dispatch.sv
// Seed queue, tile free list and readout sequencer
// ----------------------------------------------------------------------------

module jz_seed_dispatch
  import jz_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        hold,
  input  logic        scan_en,

  // seed stream, crossing and roads
  input  logic        seed_valid,
  input  logic [59:0] seed_data,

  // readout
  output logic [5:0]  query_next,
  output logic        reading,
  output logic        read_en,
  output logic [7:0]  read_addr,
  output logic [11:0] readout_bcid,
  output logic [47:0] readout_road,
  output logic [3:0]  readout_owner,

  // seed line entry
  output logic        entry_valid,
  output logic        entry_dropped,
  output logic [11:0] entry_bcid,
  output logic [1:0]  entry_wait
);

  localparam int BUSY_WIDTH = $clog2(TILE_BUSY_CYCLES + 3);

  logic pipe_clk;

  jz_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (!hold),
    .test_enable (scan_en),
    .gated_clk   (pipe_clk)
  );

  // --------------------------------------------------------------------------
  // Acceptance
  // --------------------------------------------------------------------------

  // Both counters hold the cycles left until a start is allowed: the
  // readout port after the last accepted seed's four reads, and each tile
  // after its busy time. A seed's wait is therefore the readout count.
  logic                       seed_valid_q;
  logic [59:0]                seed_q;
  logic [2:0]                 readout_left_q;
  logic [3:0][BUSY_WIDTH-1:0] busy_left_q;
  logic                       queue_valid_q;
  logic [1:0]                 queue_left_q;
  logic [59:0]                queue_seed_q;
  logic [3:0]                 queue_owner_q;

  logic [3:0] free;
  logic [3:0] owner;
  logic       queue_full;
  logic       accept;
  logic       enqueue;
  logic       queue_start;
  logic       start;

  always_comb begin
    for (int tile = 0; tile < 4; tile++) begin
      free[tile] = busy_left_q[tile] <= BUSY_WIDTH'(readout_left_q);
    end
  end

  assign owner       = free & (~free + 4'd1);
  assign queue_full  = readout_left_q > 3'd3;
  assign accept      = seed_valid_q && !queue_full && free != 4'b0000;
  assign enqueue     = accept && readout_left_q != 3'd0;
  assign queue_start = queue_valid_q && queue_left_q == 2'd0;
  assign start       = (accept && !enqueue) || queue_start;

  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      seed_valid_q <= 1'b0;
      seed_q       <= '0;
    end else begin
      seed_valid_q <= seed_valid;
      seed_q       <= seed_data;
    end
  end

  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      readout_left_q <= '0;
    end else if (accept) begin
      readout_left_q <= readout_left_q + 3'd3;
    end else if (readout_left_q != 3'd0) begin
      readout_left_q <= readout_left_q - 3'd1;
    end
  end

  for (genvar tile = 0; tile < 4; tile++) begin : g_busy
    always_ff @(posedge pipe_clk or negedge rst_n) begin
      if (!rst_n) begin
        busy_left_q[tile] <= '0;
      end else if (accept && owner[tile]) begin
        busy_left_q[tile] <= BUSY_WIDTH'(readout_left_q) + BUSY_WIDTH'(TILE_BUSY_CYCLES - 1);
      end else if (busy_left_q[tile] != '0) begin
        busy_left_q[tile] <= busy_left_q[tile] - 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // One-entry queue
  // --------------------------------------------------------------------------

  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_valid_q <= 1'b0;
      queue_left_q  <= '0;
      queue_seed_q  <= '0;
      queue_owner_q <= '0;
    end else if (enqueue) begin
      queue_valid_q <= 1'b1;
      queue_left_q  <= 2'(readout_left_q - 3'd1);
      queue_seed_q  <= seed_q;
      queue_owner_q <= owner;
    end else if (queue_start) begin
      queue_valid_q <= 1'b0;
    end else if (queue_valid_q) begin
      queue_left_q <= queue_left_q - 2'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Readout sequencer
  // --------------------------------------------------------------------------

  logic [59:0] start_seed;
  logic [3:0]  start_owner;
  logic        reading_q;
  logic [7:0]  read_addr_q;
  logic [11:0] readout_bcid_q;
  logic [47:0] readout_road_q;
  logic [3:0]  readout_owner_q;

  assign start_seed  = queue_start ? queue_seed_q : seed_q;
  assign start_owner = queue_start ? queue_owner_q : owner;

  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      reading_q       <= 1'b0;
      read_addr_q     <= '0;
      readout_bcid_q  <= '0;
      readout_road_q  <= '0;
      readout_owner_q <= '0;
    end else if (start) begin
      reading_q       <= 1'b1;
      read_addr_q     <= {start_seed[53:48], 2'd0};
      readout_bcid_q  <= start_seed[59:48];
      readout_road_q  <= start_seed[47:0];
      readout_owner_q <= start_owner;
    end else if (reading_q) begin
      reading_q        <= read_addr_q[1:0] != 2'd3;
      read_addr_q[1:0] <= read_addr_q[1:0] + 2'd1;
    end
  end

  assign reading       = reading_q;
  assign read_en       = reading_q && !hold;
  assign read_addr     = read_addr_q;
  assign readout_bcid  = readout_bcid_q;
  assign readout_road  = readout_road_q;
  assign readout_owner = readout_owner_q;

  // --------------------------------------------------------------------------
  // Bucket store query
  // --------------------------------------------------------------------------

  // The stores are asked for the counts of the bucket that may start and,
  // during a readout, for the clears of the bucket being read up to the
  // cycle before slot 3. Each store registers the bucket a cycle ahead,
  // because it fans out to all of its counts.
  logic tracking;
  logic tracking_next;
  logic queue_start_next;

  assign tracking         = reading_q && read_addr_q[1:0] != 2'd3;
  assign tracking_next    = start || (tracking && read_addr_q[1:0] != 2'd2);
  assign queue_start_next = enqueue ? readout_left_q == 3'd1 : (queue_valid_q && !queue_start && queue_left_q == 2'd1);

  always_comb begin
    if (tracking_next) begin
      query_next = start ? start_seed[53:48] : read_addr_q[7:2];
    end else if (queue_start_next) begin
      query_next = enqueue ? seed_q[53:48] : queue_seed_q[53:48];
    end else begin
      query_next = seed_data[53:48];
    end
  end

  // --------------------------------------------------------------------------
  // Seed line entry
  // --------------------------------------------------------------------------

  assign entry_valid   = seed_valid_q;
  assign entry_dropped = seed_valid_q && !accept;
  assign entry_bcid    = seed_q[59:48];
  assign entry_wait    = readout_left_q[1:0];

endmodule
