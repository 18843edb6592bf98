// ----------------------------------------------------------------------------
// jz_read_sequencer.sv
// Pending reads and read sequencer of one station
// ----------------------------------------------------------------------------

module jz_read_sequencer #(
  parameter int DEPTH = 4
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            hold,

  // read of the seed accepted in this cycle
  input  logic            add,
  input  logic [1:0]      add_position,
  input  logic [1:0]      add_tile,
  input  logic [5:0]      add_bucket,

  // bucket of each tile's seed
  input  logic [3:0][5:0] tile_bucket,

  // load of the station in the next cycle, 4 n + cycles left of its read
  output logic [4:0]      load_next,

  // buffer port B
  output logic            read_en,
  output logic [7:0]      read_addr,
  output logic            reading,
  output logic [1:0]      read_slot,
  output logic [1:0]      read_tile
);

  // Cycles from acceptance, for position p of the seed's order: the read
  // is released at 3 p and must start by 3 + 8 p.
  localparam int DEADLINE_FIRST = 3;
  localparam int DEADLINE_STEP  = 8;
  localparam int RELEASE_STEP   = 3;

  // Cycles to the deadline as counted in the cycle after acceptance
  function automatic logic [4:0] deadline_of(input logic [1:0] position);
    return 5'(DEADLINE_FIRST + DEADLINE_STEP * int'(position) - 1);
  endfunction

  // A read is released once its cycles to the deadline are at most this
  function automatic logic [4:0] release_limit(input logic [1:0] position);
    return 5'(DEADLINE_FIRST + (DEADLINE_STEP - RELEASE_STEP) * int'(position));
  endfunction

  // --------------------------------------------------------------------------
  // Pending reads
  // --------------------------------------------------------------------------

  // Each entry counts its cycles to the deadline down to 0. Entries are
  // kept in no order. Equal deadlines are broken toward the higher
  // position, which is the seed accepted first, because a deadline and a
  // position give the acceptance cycle.
  logic [DEPTH-1:0]      entry_valid_q;
  logic [DEPTH-1:0][1:0] entry_position_q;
  logic [DEPTH-1:0][4:0] entry_deadline_q;
  logic [DEPTH-1:0][1:0] entry_tile_q;

  logic [DEPTH-1:0]      released;
  logic [DEPTH-1:0][6:0] entry_key;
  logic [DEPTH-1:0]      earliest;
  logic [DEPTH-1:0]      empty;
  logic [DEPTH-1:0]      fill_entry;
  logic [DEPTH-1:0]      due;

  always_comb begin
    for (int entry = 0; entry < DEPTH; entry++) begin
      released[entry]  = entry_valid_q[entry] && entry_deadline_q[entry] <= release_limit(entry_position_q[entry]);
      entry_key[entry] = {entry_deadline_q[entry], 2'd2 - entry_position_q[entry]};
      due[entry]       = entry_valid_q[entry] && entry_deadline_q[entry] <= 5'(DEADLINE_FIRST + 1);
    end
  end

  always_comb begin
    for (int entry = 0; entry < DEPTH; entry++) begin
      earliest[entry] = released[entry];
      for (int other = 0; other < DEPTH; other++) begin
        if (other != entry && released[other] && entry_key[other] < entry_key[entry]) begin
          earliest[entry] = 1'b0;
        end
      end
    end
  end

  assign empty      = ~entry_valid_q;
  assign fill_entry = empty & (~empty + 1'b1);

  // --------------------------------------------------------------------------
  // Start choice
  // --------------------------------------------------------------------------

  // A first-position read starts in its acceptance cycle exactly when the
  // station's load is 0: the port is free, and no pending read has a
  // deadline up to the new one's, since every such read is released. The
  // flag is registered from the next-cycle load, so that this decision
  // waits only for the acceptance.
  logic       idle_q;
  logic       active_q;
  logic [1:0] slot_q;
  logic [5:0] bucket_q;
  logic [1:0] tile_q;

  logic       port_free;
  logic       start_new;
  logic       start_pending;
  logic [1:0] pending_tile;

  assign port_free     = !active_q || slot_q == 2'd3;
  assign start_new     = add && add_position == 2'd0 && idle_q;
  assign start_pending = port_free && released != '0 && !start_new;

  always_comb begin
    pending_tile = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      if (earliest[entry]) begin
        pending_tile = entry_tile_q[entry];
      end
    end
  end

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        entry_valid_q[entry]    <= 1'b0;
        entry_position_q[entry] <= '0;
        entry_deadline_q[entry] <= '0;
        entry_tile_q[entry]     <= '0;
      end else if (start_pending && earliest[entry]) begin
        entry_valid_q[entry] <= 1'b0;
      end else if (add && !start_new && fill_entry[entry]) begin
        entry_valid_q[entry]    <= 1'b1;
        entry_position_q[entry] <= add_position;
        entry_deadline_q[entry] <= deadline_of(add_position);
        entry_tile_q[entry]     <= add_tile;
      end else if (entry_valid_q[entry]) begin
        entry_deadline_q[entry] <= entry_deadline_q[entry] - 5'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Sequencer
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_q <= 1'b0;
      slot_q   <= '0;
      bucket_q <= '0;
      tile_q   <= '0;
    end else if (start_new) begin
      active_q <= 1'b1;
      slot_q   <= '0;
      bucket_q <= add_bucket;
      tile_q   <= add_tile;
    end else if (start_pending) begin
      active_q <= 1'b1;
      slot_q   <= '0;
      bucket_q <= tile_bucket[pending_tile];
      tile_q   <= pending_tile;
    end else if (active_q) begin
      active_q <= slot_q != 2'd3;
      slot_q   <= slot_q + 2'd1;
    end
  end

  assign read_en   = active_q && !hold;
  assign read_addr = {bucket_q, slot_q};
  assign reading   = active_q;
  assign read_slot = slot_q;
  assign read_tile = tile_q;

  // --------------------------------------------------------------------------
  // Load in the next cycle
  // --------------------------------------------------------------------------

  // A pending read with at most 4 cycles to its deadline now has at most 3
  // in the next cycle. When a pending read starts while such reads exist,
  // it is one of them, since they are all released and the earliest
  // deadline goes first.
  logic [2:0] due_count;
  logic [2:0] due_next;
  logic [1:0] left_next;

  always_comb begin
    due_count = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      due_count = due_count + 3'(due[entry]);
    end
  end

  assign due_next = due_count
                  - 3'(start_pending && due_count != 3'd0)
                  + 3'(add && add_position == 2'd0 && !start_new);

  always_comb begin
    if (start_new || start_pending) begin
      left_next = 2'd3;
    end else if (active_q && slot_q != 2'd3) begin
      left_next = 2'd2 - slot_q;
    end else begin
      left_next = 2'd0;
    end
  end

  assign load_next = {due_next, left_next};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      idle_q <= 1'b1;
    end else begin
      idle_q <= load_next == 5'd0;
    end
  end

  // --------------------------------------------------------------------------
  // Schedule checks
  // --------------------------------------------------------------------------

  // The exhaustive search of the schedule finds neither a full station nor
  // a late read, so these only fire on a fault of this logic. Both hold
  // in reset, since every entry is then empty and no seed is accepted.
  logic [DEPTH-1:0] late;

  always_comb begin
    for (int entry = 0; entry < DEPTH; entry++) begin
      late[entry] = entry_valid_q[entry] && entry_deadline_q[entry] == 5'd0 && !(start_pending && earliest[entry]);
    end
  end

  no_free_entry : assert property (@(posedge clk) !add || start_new || empty != '0)
    else $error("station reads: no free entry for a new read");

  read_late : assert property (@(posedge clk) late == '0)
    else $error("station reads: read not started by its deadline");

endmodule
