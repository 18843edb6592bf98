// ----------------------------------------------------------------------------
// jz_tile_capture.sv
// Broadcast pin registers, road match and hit store
// ----------------------------------------------------------------------------

module jz_tile_capture
  import jz_pkg::*;
(
  input  logic                                      clk,
  input  logic                                      rst_n,
  input  logic                                      hold,
  input  logic                                      scan_en,

  // broadcast
  input  logic                                      bcast_start,
  input  logic                                      bcast_swap,
  input  logic [STATIONS-1:0]                       bcast_valid,
  input  logic [STATIONS-1:0]                       bcast_own,
  input  logic [2*STATIONS-1:0]                     bcast_beat,
  input  logic [STATIONS*ROAD_WIDTH-1:0]            bcast_road,
  input  logic [2*STATIONS-1:0]                     bcast_hit_valid,
  input  logic [2*STATIONS*WORD_WIDTH-1:0]          bcast_hit,

  input  logic [STATIONS*LAYERS*POSITION_WIDTH-1:0] layer_z,

  // seed start and station order
  output logic                                      start,
  output logic                                      swap,

  // hit store
  output logic [STATIONS*KEPT_HITS*ENTRY_WIDTH-1:0] entries,
  output logic [STATIONS*COUNT_WIDTH-1:0]           counts,
  output logic [STATIONS*CENTERED_WIDTH-1:0]        sums_z
);

  // Only the first tube and width fields of a road are registered. The sum
  // of z is kept modulo 2**17, which is all that the centering
  // z' = n z - sum(z) modulo 2**17 needs.

  localparam int WORDS = 2 * STATIONS;

  // --------------------------------------------------------------------------
  // Pin registers
  // --------------------------------------------------------------------------

  logic                          gated_clk;
  logic                          pin_start;
  logic [STATIONS-1:0]           pin_valid;
  logic [STATIONS-1:0]           pin_own;
  logic [2*STATIONS-1:0]         pin_beat;
  logic [STATIONS*ROAD_USED-1:0] pin_road;
  logic [WORDS-1:0]              pin_hit_valid;
  logic [WORDS*WORD_WIDTH-1:0]   pin_hit;

  jz_clock_gate u_gate (
    .clk         (clk),
    .enable      (!hold),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_start     <= 1'b0;
      swap          <= 1'b0;
      pin_valid     <= '0;
      pin_own       <= '0;
      pin_beat      <= '0;
      pin_road      <= '0;
      pin_hit_valid <= '0;
      pin_hit       <= '0;
    end else begin
      pin_start <= bcast_start;
      pin_valid <= bcast_valid;
      pin_own   <= bcast_own;
      pin_beat  <= bcast_beat;
      if (bcast_start) begin
        swap <= bcast_swap;
      end
      for (int station = 0; station < STATIONS; station++) begin
        pin_road[station*ROAD_USED +: ROAD_USED] <= bcast_road[station*ROAD_WIDTH +: ROAD_USED];
      end
      pin_hit_valid <= bcast_hit_valid;
      pin_hit       <= bcast_hit;
    end
  end

  // --------------------------------------------------------------------------
  // Road match
  // --------------------------------------------------------------------------

  logic [WORDS-1:0] in_road;

  for (genvar word = 0; word < WORDS; word++) begin : g_word
    logic [TUBE_WIDTH-1:0] tube;
    logic [TUBE_WIDTH-1:0] first;
    logic [1:0]            span;
    logic [TUBE_WIDTH:0]   distance;

    assign tube     = pin_hit[word*WORD_WIDTH +: TUBE_WIDTH];
    assign first    = pin_road[(word/2)*ROAD_USED +: TUBE_WIDTH];
    assign span     = pin_road[(word/2)*ROAD_USED+TUBE_WIDTH +: 2];
    assign distance = {1'b0, tube} - {1'b0, first};

    assign in_road[word] = pin_hit_valid[word] && !distance[TUBE_WIDTH]
                        && distance[TUBE_WIDTH-1:2] == '0 && distance[1:0] <= span;
  end

  // --------------------------------------------------------------------------
  // Hit store
  // --------------------------------------------------------------------------

  for (genvar station = 0; station < STATIONS; station++) begin : g_station
    logic                      owned;
    logic                      fresh;
    logic                      store_clk;
    logic [COUNT_WIDTH-1:0]    count;
    logic [COUNT_WIDTH-1:0]    base;
    logic [COUNT_WIDTH-1:0]    second;
    logic                      keep_first;
    logic                      keep_second;
    logic [CENTERED_WIDTH-1:0] sum_z;
    logic [CENTERED_WIDTH-1:0] z_first;
    logic [CENTERED_WIDTH-1:0] z_second;
    logic [CENTERED_WIDTH-1:0] sum_base;
    logic [CENTERED_WIDTH-1:0] sum_first;
    logic [CENTERED_WIDTH-1:0] sum_second;
    logic [CENTERED_WIDTH-1:0] sum_both;
    logic [ENTRY_WIDTH-1:0]    entry_first;
    logic [ENTRY_WIDTH-1:0]    entry_second;
    logic [1:0]                layer_first;
    logic [1:0]                layer_second;

    // Each station's store takes only its own station's beats, which may
    // belong to another seed than the other stations' beats.
    assign owned = pin_valid[station] && pin_own[station];
    assign fresh = pin_beat[2*station +: 2] == 2'd0;

    jz_clock_gate u_store_gate (
      .clk         (clk),
      .enable      (!hold && owned),
      .test_enable (scan_en),
      .gated_clk   (store_clk)
    );

    // word 2 s from multilayer 0, word 2 s + 1 from multilayer 1
    assign layer_first  = pin_hit[(2*station)*WORD_WIDTH+TUBE_WIDTH +: 2];
    assign layer_second = pin_hit[(2*station+1)*WORD_WIDTH+TUBE_WIDTH +: 2];

    assign entry_first  = {1'b0, layer_first, pin_hit[(2*station)*WORD_WIDTH +: TUBE_WIDTH],
                           pin_hit[(2*station)*WORD_WIDTH+TUBE_WIDTH+2 +: RADIUS_WIDTH]};
    assign entry_second = {1'b1, layer_second, pin_hit[(2*station+1)*WORD_WIDTH +: TUBE_WIDTH],
                           pin_hit[(2*station+1)*WORD_WIDTH+TUBE_WIDTH+2 +: RADIUS_WIDTH]};

    assign z_first  = CENTERED_WIDTH'(signed'(layer_z[(LAYERS*station+int'(layer_first))*POSITION_WIDTH +: POSITION_WIDTH]));
    assign z_second = CENTERED_WIDTH'(signed'(layer_z[(LAYERS*station+4+int'(layer_second))*POSITION_WIDTH +: POSITION_WIDTH]));

    // Every sum that the keep decision can choose is formed while the road
    // is matched, so the decision only selects among them.
    assign sum_base   = fresh ? '0 : sum_z;
    assign sum_first  = sum_base + z_first;
    assign sum_second = sum_base + z_second;
    assign sum_both   = sum_base + z_first + z_second;

    assign base        = fresh ? '0 : count;
    assign second      = base + COUNT_WIDTH'(in_road[2*station]);
    assign keep_first  = in_road[2*station] && base < COUNT_WIDTH'(KEPT_HITS);
    assign keep_second = in_road[2*station+1] && second < COUNT_WIDTH'(KEPT_HITS);

    always_ff @(posedge store_clk or negedge rst_n) begin
      if (!rst_n) begin
        count <= '0;
        sum_z <= '0;
      end else begin
        count <= base + COUNT_WIDTH'(keep_first) + COUNT_WIDTH'(keep_second);
        sum_z <= keep_first && keep_second ? sum_both
               : keep_first                ? sum_first
               : keep_second               ? sum_second
               :                             sum_base;
      end
    end

    for (genvar slot = 0; slot < KEPT_HITS; slot++) begin : g_slot
      logic [ENTRY_WIDTH-1:0] entry;

      always_ff @(posedge store_clk or negedge rst_n) begin
        if (!rst_n) begin
          entry <= '0;
        end else if (keep_first && base[1:0] == 2'(slot)) begin
          entry <= entry_first;
        end else if (keep_second && second[1:0] == 2'(slot)) begin
          entry <= entry_second;
        end
      end

      assign entries[(KEPT_HITS*station+slot)*ENTRY_WIDTH +: ENTRY_WIDTH] = entry;
    end

    assign counts[station*COUNT_WIDTH +: COUNT_WIDTH] = count;
    assign sums_z[station*CENTERED_WIDTH +: CENTERED_WIDTH] = sum_z;
  end

  // --------------------------------------------------------------------------
  // Setup start
  // --------------------------------------------------------------------------

  // Setup starts START_DELAY un-held cycles after the start strobe, in the
  // cycle after the latest possible beat 3 of the first position is taken.
  // Starts to one tile are 48 / LANES cycles apart, so one count suffices.
  logic [3:0] delay;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      delay <= '0;
      start <= 1'b0;
    end else begin
      delay <= pin_start ? 4'(START_DELAY - 2) : delay - 4'(delay != '0);
      start <= delay == 4'd1;
    end
  end

endmodule
