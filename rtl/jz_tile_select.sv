// ----------------------------------------------------------------------------
// jz_tile_select.sv
// Best combination of each station
// ----------------------------------------------------------------------------

module jz_tile_select
  import jz_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   hold,
  input  logic                                   scan_en,

  // compare stage slot, and the lane results of the key stage
  input  logic                                   compare_valid,
  input  logic [4:0]                             compare_cycle,
  input  logic [1:0]                             compare_set,
  input  logic [LANES*KEY_WIDTH-1:0]             key,
  input  logic [LANES*SUM_U_WIDTH-1:0]           sum_u,
  input  logic [LANES*B_WIDTH-1:0]               b,

  // term sets, read at the close of a station
  input  logic [STATION_SETS*COUNT_WIDTH-1:0]    station_hits,
  input  logic [STATION_SETS*POSITION_WIDTH-1:0] station_origin,
  input  logic [STATION_SETS*A_WIDTH-1:0]        station_spread,
  input  logic [STATION_SETS*(A_WIDTH+2)-1:0]    station_spread_triple,

  // the station whose last combination was compared, one clock later
  output logic                                   close_valid,
  output logic [1:0]                             close_station,
  output logic [COUNT_WIDTH-1:0]                 close_hits,
  output logic [POSITION_WIDTH-1:0]              close_origin,
  output logic [A_WIDTH-1:0]                     close_spread,
  output logic [A_WIDTH+1:0]                     close_spread_triple,

  // best combination of each station
  output logic [STATIONS*SUM_U_WIDTH-1:0]        best_sum_u,
  output logic [2*B_WIDTH-1:0]                   best_b
);

  // Lane l compares combination 16 s + c = LANES * cycle + l. The lanes of one
  // cycle cover at most two stations. Ties go to the lower combination, which
  // is the earlier cycle or the lower lane.
  //
  // Only one running key is kept. A lane whose station began before its
  // cycle belongs to the station of the previous cycle's last lane, so its
  // key is always compared with that station's minimum. The register follows
  // the last lane's station and is loaded by every win of it, which is
  // certain in the cycle where a station begins.

  logic gated_clk;

  jz_clock_gate u_gate (
    .clk         (clk),
    .enable      (!hold),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // --------------------------------------------------------------------------
  // Lane result registers
  // --------------------------------------------------------------------------

  logic [LANES*KEY_WIDTH-1:0]   lane_key_q;
  logic [LANES*SUM_U_WIDTH-1:0] lane_sum_u_q;
  logic [LANES*B_WIDTH-1:0]     lane_b_q;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_key_q   <= '0;
      lane_sum_u_q <= '0;
      lane_b_q     <= '0;
    end else begin
      lane_key_q   <= key;
      lane_sum_u_q <= sum_u;
      lane_b_q     <= b;
    end
  end

  // --------------------------------------------------------------------------
  // Slots
  // --------------------------------------------------------------------------

  logic [1:0]             tag         [LANES];
  logic [3:0]             combination [LANES];
  logic [KEY_WIDTH-1:0]   lane_key    [LANES];
  logic [SUM_U_WIDTH-1:0] lane_sum_u  [LANES];
  logic [B_WIDTH-1:0]     lane_b      [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_slot
    logic [5:0] slot;

    assign slot              = 6'(compare_cycle * LANES + lane);
    assign tag[lane]         = slot[5:4];
    assign combination[lane] = slot[3:0];
    assign lane_key[lane]    = lane_key_q[lane*KEY_WIDTH +: KEY_WIDTH];
    assign lane_sum_u[lane]  = lane_sum_u_q[lane*SUM_U_WIDTH +: SUM_U_WIDTH];
    assign lane_b[lane]      = lane_b_q[lane*B_WIDTH +: B_WIDTH];
  end

  // --------------------------------------------------------------------------
  // Comparisons
  // --------------------------------------------------------------------------

  // Key compare as a balanced tree of less and equal pairs, log2 of the width
  // deep. Synthesis maps a plain compare through a carry chain about twice as
  // deep, and the result still has to drive the winners' selects.
  localparam int TREE_WIDTH = 1 << $clog2(KEY_WIDTH);

  function automatic logic key_less(logic [KEY_WIDTH-1:0] left, logic [KEY_WIDTH-1:0] right);
    logic [TREE_WIDTH-1:0] less;
    logic [TREE_WIDTH-1:0] equal;

    less  = '0;
    equal = '1;
    for (int index = 0; index < KEY_WIDTH; index++) begin
      less[index]  = !left[index] && right[index];
      equal[index] = left[index] == right[index];
    end

    for (int span = 1; span < TREE_WIDTH; span = 2 * span) begin
      for (int index = 0; index < TREE_WIDTH; index = index + 2 * span) begin
        less[index]  = less[index+span] || (equal[index+span] && less[index]);
        equal[index] = equal[index+span] && equal[index];
      end
    end

    return less[0];
  endfunction

  logic [KEY_WIDTH-1:0] minimum_key;
  logic [LANES-1:0]     lowest;
  logic [LANES-1:0]     win;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_compare
    logic             fresh;
    logic             below;
    logic [LANES-1:0] beats;

    // The station's first combination is in this cycle, so the running
    // minimum belongs to another station or seed.
    assign fresh = combination[lane] <= 4'(lane);
    assign below = key_less(lane_key[lane], minimum_key);

    for (genvar other = 0; other < LANES; other++) begin : g_other
      if (other < lane) begin : g_lower
        assign beats[other] = tag[other] != tag[lane] || key_less(lane_key[lane], lane_key[other]);
      end else if (other > lane) begin : g_higher
        assign beats[other] = tag[other] != tag[lane] || !key_less(lane_key[other], lane_key[lane]);
      end else begin : g_self
        assign beats[other] = 1'b1;
      end
    end

    assign lowest[lane] = &beats;
    assign win[lane]    = compare_valid && (fresh || below) && lowest[lane];
  end

  // --------------------------------------------------------------------------
  // Winners
  // --------------------------------------------------------------------------

  // A lane wins when its key is the lowest of its station in the cycle and
  // the station begins there or the key is below the running key, so each
  // station has at most one winner. The running key and the best terms take
  // the winner's values through one-hot selects and keep their own when no
  // lane of theirs wins.
  //
  // These loads are register enables on the held clock, not clock gates. A
  // gate's clock pin is reached up to 0.9 ns before the lane key registers,
  // and the compare ends too late in the cycle for a gate enable.

  logic [LANES-1:0] take_minimum;
  logic             keep_minimum;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_take
    assign take_minimum[lane] = win[lane] && tag[lane] == tag[LANES-1];
  end

  assign keep_minimum = !(|take_minimum);

  // --------------------------------------------------------------------------
  // Running minimum
  // --------------------------------------------------------------------------

  logic [KEY_WIDTH-1:0] next_minimum;

  always_comb begin
    next_minimum = {KEY_WIDTH{keep_minimum}} & minimum_key;
    for (int lane = 0; lane < LANES; lane++) begin
      next_minimum = next_minimum | ({KEY_WIDTH{take_minimum[lane]}} & lane_key[lane]);
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      minimum_key <= '0;
    end else begin
      minimum_key <= next_minimum;
    end
  end

  // --------------------------------------------------------------------------
  // Best terms
  // --------------------------------------------------------------------------

  for (genvar station = 0; station < STATIONS; station++) begin : g_best
    logic [LANES-1:0]       take;
    logic                   keep;
    logic [SUM_U_WIDTH-1:0] next_sum_u;
    logic [SUM_U_WIDTH-1:0] running_sum_u;

    for (genvar lane = 0; lane < LANES; lane++) begin : g_take
      assign take[lane] = win[lane] && tag[lane] == 2'(station);
    end

    assign keep = !(|take);

    always_comb begin
      next_sum_u = {SUM_U_WIDTH{keep}} & running_sum_u;
      for (int lane = 0; lane < LANES; lane++) begin
        next_sum_u = next_sum_u | ({SUM_U_WIDTH{take[lane]}} & lane_sum_u[lane]);
      end
    end

    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        running_sum_u <= '0;
      end else begin
        running_sum_u <= next_sum_u;
      end
    end

    assign best_sum_u[station*SUM_U_WIDTH +: SUM_U_WIDTH] = running_sum_u;

    // The outer station needs no slope, so its B is not kept.
    if (station < 2) begin : g_slope
      logic [B_WIDTH-1:0] next_b;
      logic [B_WIDTH-1:0] running_b;

      always_comb begin
        next_b = {B_WIDTH{keep}} & running_b;
        for (int lane = 0; lane < LANES; lane++) begin
          next_b = next_b | ({B_WIDTH{take[lane]}} & lane_b[lane]);
        end
      end

      always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
          running_b <= '0;
        end else begin
          running_b <= next_b;
        end
      end

      assign best_b[station*B_WIDTH +: B_WIDTH] = running_b;
    end
  end

  // --------------------------------------------------------------------------
  // Station close
  // --------------------------------------------------------------------------

  logic       close_clk;
  logic       closing;
  logic [1:0] closing_station;
  logic [1:0] closing_set;

  always_comb begin
    closing         = 1'b0;
    closing_station = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (combination[lane] == 4'(COMBINATIONS - 1)) begin
        closing         = compare_valid;
        closing_station = tag[lane];
      end
    end
  end

  assign closing_set = station_set(compare_set, closing_station);

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      close_valid <= 1'b0;
    end else begin
      close_valid <= closing;
    end
  end

  // The closed station's terms stay until the next close, so a slope
  // division may start later than the close.
  jz_clock_gate u_close_gate (
    .clk         (clk),
    .enable      (!hold && closing),
    .test_enable (scan_en),
    .gated_clk   (close_clk)
  );

  always_ff @(posedge close_clk or negedge rst_n) begin
    if (!rst_n) begin
      close_station       <= '0;
      close_hits          <= '0;
      close_origin        <= '0;
      close_spread        <= '0;
      close_spread_triple <= '0;
    end else begin
      close_station       <= closing_station;
      close_hits          <= station_hits[closing_set*COUNT_WIDTH +: COUNT_WIDTH];
      close_origin        <= station_origin[closing_set*POSITION_WIDTH +: POSITION_WIDTH];
      close_spread        <= station_spread[closing_set*A_WIDTH +: A_WIDTH];
      close_spread_triple <= station_spread_triple[closing_set*(A_WIDTH+2) +: A_WIDTH+2];
    end
  end

endmodule
