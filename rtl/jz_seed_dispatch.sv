// ----------------------------------------------------------------------------
// jz_seed_dispatch.sv
// Tile acceptance, station order and station reads
// ----------------------------------------------------------------------------

module jz_seed_dispatch
  import jz_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              hold,
  input  logic              scan_en,

  // seed stream, crossing and roads
  input  logic              seed_valid,
  input  logic [59:0]       seed_data,

  // bucket stores and buffer write stages, per station
  input  logic [2:0][5:0]   query_fill,
  output logic [3:0][5:0]   track_bucket,
  input  logic [2:0][1:0]   store_en,
  input  logic [2:0][7:0]   store_addr,

  // hit buffer reads, per station
  output logic [2:0]        read_en,
  output logic [2:0][7:0]   read_addr,
  output logic [2:0]        reading,
  output logic [2:0][1:0]   read_slot,
  output logic [2:0][1:0]   read_keep,
  output logic [2:0][11:0]  read_bcid,
  output logic [2:0][15:0]  read_road,
  output logic [2:0][3:0]   read_owner,

  // tile start
  output logic [3:0]        start_tile,
  output logic              start_swap,

  // seed line entry
  output logic              entry_valid,
  output logic              entry_dropped,
  output logic [11:0]       entry_bcid
);

  localparam int BUSY_WIDTH = $clog2(TILE_BUSY_CYCLES);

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

  // The free flags and the order are registered a cycle ahead, so that a
  // first-position read can start in the acceptance cycle.
  logic                       seed_valid_q;
  logic [59:0]                seed_q;
  logic [3:0]                 free_q;
  logic [3:0][BUSY_WIDTH-1:0] busy_left_q;
  logic                       swap_q;

  logic [3:0] owner;
  logic       accept;
  logic [1:0] owner_index;

  assign owner  = free_q & (~free_q + 4'd1);
  assign accept = seed_valid_q && free_q != 4'b0000;

  always_comb begin
    owner_index = '0;
    for (int tile = 3; tile >= 0; tile--) begin
      if (free_q[tile]) begin
        owner_index = 2'(tile);
      end
    end
  end

  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      seed_valid_q <= 1'b0;
      seed_q       <= '0;
    end else begin
      seed_valid_q <= seed_valid;
      seed_q       <= seed_data;
    end
  end

  for (genvar tile = 0; tile < 4; tile++) begin : g_busy
    always_ff @(posedge pipe_clk or negedge rst_n) begin
      if (!rst_n) begin
        busy_left_q[tile] <= '0;
        free_q[tile]      <= 1'b1;
      end else if (accept && owner[tile]) begin
        busy_left_q[tile] <= BUSY_WIDTH'(TILE_BUSY_CYCLES - 1);
        free_q[tile]      <= 1'b0;
      end else begin
        if (busy_left_q[tile] != '0) begin
          busy_left_q[tile] <= busy_left_q[tile] - 1'b1;
        end
        free_q[tile] <= (busy_left_q[tile] <= BUSY_WIDTH'(1));
      end
    end
  end

  // --------------------------------------------------------------------------
  // Seeds of the tiles
  // --------------------------------------------------------------------------

  // A tile's seed is kept from its acceptance until the tile takes the
  // next one, 24 cycles later or more. Its last read starts by its
  // deadline 19 cycles after acceptance, so every read and broadcast beat
  // of the seed has used these fields by then. The fill counts of the
  // bucket come from the stores a cycle after acceptance and are taken
  // from there in that cycle.
  logic                 accept_q;
  logic [3:0]           owner_q;
  logic [3:0][11:0]     seed_bcid_q;
  logic [3:0][47:0]     seed_road_q;
  logic [3:0][2:0][5:0] seed_fill_q;

  logic [3:0] fresh;

  assign fresh = owner_q & {4{accept_q}};

  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      accept_q <= 1'b0;
      owner_q  <= '0;
    end else begin
      accept_q <= accept;
      owner_q  <= owner;
    end
  end

  for (genvar tile = 0; tile < 4; tile++) begin : g_seed
    always_ff @(posedge pipe_clk or negedge rst_n) begin
      if (!rst_n) begin
        seed_bcid_q[tile] <= '0;
        seed_road_q[tile] <= '0;
      end else if (accept && owner[tile]) begin
        seed_bcid_q[tile] <= seed_q[59:48];
        seed_road_q[tile] <= seed_q[47:0];
      end
    end

    always_ff @(posedge pipe_clk or negedge rst_n) begin
      if (!rst_n) begin
        seed_fill_q[tile] <= '0;
      end else if (fresh[tile]) begin
        seed_fill_q[tile] <= query_fill;
      end
    end

    assign track_bucket[tile] = seed_bcid_q[tile][5:0];
  end

  // --------------------------------------------------------------------------
  // Writes into the seeds' buckets
  // --------------------------------------------------------------------------

  // Every word written into a tile's bucket after the sample is marked by
  // multilayer and slot. A write of the buffer write stage reaches the
  // macro at the end of its cycle, so the first one after the sample comes
  // a cycle after acceptance, and one in the cycle of a read meets it on
  // the same edge.
  logic [3:0][2:0][1:0][3:0] written_now;
  logic [3:0][2:0][1:0][3:0] seed_written_q;

  always_comb begin
    for (int tile = 0; tile < 4; tile++) begin
      for (int station = 0; station < 3; station++) begin
        for (int ml = 0; ml < 2; ml++) begin
          for (int slot = 0; slot < 4; slot++) begin
            written_now[tile][station][ml][slot] = store_en[station][ml]
                                                && store_addr[station][7:2] == track_bucket[tile]
                                                && store_addr[station][1:0] == 2'(slot);
          end
        end
      end
    end
  end

  for (genvar tile = 0; tile < 4; tile++) begin : g_written
    always_ff @(posedge pipe_clk or negedge rst_n) begin
      if (!rst_n) begin
        seed_written_q[tile] <= '0;
      end else if (fresh[tile]) begin
        seed_written_q[tile] <= written_now[tile];
      end else begin
        seed_written_q[tile] <= seed_written_q[tile] | written_now[tile];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Station reads
  // --------------------------------------------------------------------------

  // Stations 0 and 1 take the first two positions, station 2 always the
  // third. The search bounds their pending reads to 3, 3 and 4.
  logic [1:0][1:0] add_position;
  logic [1:0][4:0] load_next;
  logic [2:0][1:0] read_tile;

  assign add_position[0] = swap_q ? 2'd1 : 2'd0;
  assign add_position[1] = swap_q ? 2'd0 : 2'd1;

  for (genvar station = 0; station < 2; station++) begin : g_ordered
    jz_read_sequencer #(
      .DEPTH (3)
    ) u_read_sequencer (
      .clk          (pipe_clk),
      .rst_n        (rst_n),
      .hold         (hold),
      .add          (accept),
      .add_position (add_position[station]),
      .add_tile     (owner_index),
      .add_bucket   (seed_q[53:48]),
      .tile_bucket  (track_bucket),
      .load_next    (load_next[station]),
      .read_en      (read_en[station]),
      .read_addr    (read_addr[station]),
      .reading      (reading[station]),
      .read_slot    (read_slot[station]),
      .read_tile    (read_tile[station])
    );
  end

  // Station 2's load takes no part in the order.
  jz_read_sequencer #(
    .DEPTH (4)
  ) u_read_sequencer_s2 (
    .clk          (pipe_clk),
    .rst_n        (rst_n),
    .hold         (hold),
    .add          (accept),
    .add_position (2'd2),
    .add_tile     (owner_index),
    .add_bucket   (seed_q[53:48]),
    .tile_bucket  (track_bucket),
    .load_next    (),
    .read_en      (read_en[2]),
    .read_addr    (read_addr[2]),
    .reading      (reading[2]),
    .read_slot    (read_slot[2]),
    .read_tile    (read_tile[2])
  );

  // Order (1, 0, 2) when station 1 has the lower load
  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      swap_q <= 1'b0;
    end else begin
      swap_q <= load_next[1] < load_next[0];
    end
  end

  // --------------------------------------------------------------------------
  // Cut-off
  // --------------------------------------------------------------------------

  // A slot is kept when it is below the sampled count of its buffer and no
  // hit has been written into it since the sample, up to the end of the
  // cycle in which it is read.
  for (genvar station = 0; station < 3; station++) begin : g_cutoff
    logic [5:0]      fill;
    logic [1:0][3:0] written;

    assign fill    = fresh[read_tile[station]] ? query_fill[station] : seed_fill_q[read_tile[station]][station];
    assign written = (fresh[read_tile[station]] ? '0 : seed_written_q[read_tile[station]][station])
                   | written_now[read_tile[station]][station];

    for (genvar ml = 0; ml < 2; ml++) begin : g_ml
      assign read_keep[station][ml] = reading[station] && {1'b0, read_slot[station]} < fill[3*ml +: 3]
                                   && !written[ml][read_slot[station]];
    end

    assign read_bcid[station]  = seed_bcid_q[read_tile[station]];
    assign read_road[station]  = seed_road_q[read_tile[station]][16*station +: 16];
    assign read_owner[station] = 4'b0001 << read_tile[station];
  end

  // --------------------------------------------------------------------------
  // Tile start and seed line entry
  // --------------------------------------------------------------------------

  assign start_tile = owner & {4{accept}};
  assign start_swap = swap_q;

  assign entry_valid   = seed_valid_q;
  assign entry_dropped = seed_valid_q && !accept;
  assign entry_bcid    = seed_q[59:48];

endmodule
