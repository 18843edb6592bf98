// ----------------------------------------------------------------------------
// jz_tile_setup.sv
// Station setup, one kept hit per clock
// ----------------------------------------------------------------------------

module jz_tile_setup
  import jz_pkg::*;
(
  input  logic                                      clk,
  input  logic                                      rst_n,
  input  logic                                      hold,
  input  logic                                      scan_en,

  // seed start and station order
  input  logic                                      start,
  input  logic                                      swap,

  // hit store
  input  logic [STATIONS*KEPT_HITS*ENTRY_WIDTH-1:0] entries,
  input  logic [STATIONS*COUNT_WIDTH-1:0]           counts,
  input  logic [STATIONS*CENTERED_WIDTH-1:0]        sums_z,

  // geometry
  input  logic [STATIONS*LAYERS*POSITION_WIDTH-1:0] layer_z,
  input  logic [STATIONS*LAYERS*POSITION_WIDTH-1:0] layer_y,

  // term set write
  output logic [STATION_SETS-1:0]                   write,
  output logic                                      issue_start,
  output logic [1:0]                                issue_set,
  output logic                                      issue_swap,
  output logic [COUNT_WIDTH-1:0]                    write_hits,
  output logic [POSITION_WIDTH-1:0]                 write_origin,
  output logic [A_WIDTH-1:0]                        write_spread,
  output logic [A_WIDTH+1:0]                        write_spread_triple,
  output logic [SUM_U_WIDTH-1:0]                    write_sum_u,
  output logic [SUM_UU_WIDTH-1:0]                   write_sum_uu,
  output logic [B_WIDTH-1:0]                        write_b,
  output logic [RADIUS_WIDTH-1:0]                   write_radius,
  output logic                                      write_wrap,
  output logic [SUM_UU_WIDTH-1:0]                   write_swing_uu,
  output logic [B_WIDTH-1:0]                        write_swing_b,

  // running sums of the set being written
  input  logic [STATION_SETS*A_WIDTH-1:0]           station_spread,
  input  logic [STATION_SETS*(A_WIDTH+2)-1:0]       station_spread_triple,
  input  logic [STATION_SETS*SUM_U_WIDTH-1:0]       station_sum_u,
  input  logic [STATION_SETS*SUM_UU_WIDTH-1:0]      station_sum_uu,
  input  logic [STATION_SETS*B_WIDTH-1:0]           station_b
);

  // The four kept-hit places of a station pass one per clock through fetch,
  // position, offset, product and sum stages, position 0 first and the next
  // position SETUP_SPACING clocks later. Positions 0 and 1 read the store
  // and geometry of stations 1 and 0 when the seed's order is swapped.
  // An empty place enters with z' = d = r = 0 and adds nothing. With
  // u = d - r and u' = d + r both wrapped to 14 bits, the station keeps the
  // sums over u and the swings u'**2 - u**2 = (u' - u)(u' + u) and
  // z' (u' - u), where u' - u is 2 r, or 2 r - 2**14 when one of them wraps.

  localparam int TRIPLE_WIDTH = A_WIDTH + 2;
  localparam int SWING_WIDTH  = SUM_U_WIDTH;
  localparam int TOTAL_WIDTH  = OFFSET_WIDTH + 1;

  logic gated_clk;

  jz_clock_gate u_gate (
    .clk         (clk),
    .enable      (!hold),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // --------------------------------------------------------------------------
  // Fetch
  // --------------------------------------------------------------------------

  logic                   running;
  logic                   order;
  logic [1:0]             station;
  logic [1:0]             source;
  logic [3:0]             slot;
  logic [1:0]             set;
  logic                   fetch_valid;
  logic [1:0]             fetch_station;
  logic [3:0]             fetch_slot;
  logic [1:0]             fetch_hit;
  logic [ENTRY_WIDTH-1:0] fetch_entry;
  logic [COUNT_WIDTH-1:0] fetch_count;
  logic                   fetch_present;
  logic                   fetch_end;
  logic                   fetch_last;

  // The term sets are taken in turn from one position to the next, across
  // seeds as well. Position and slot return to zero at the end of a run, and
  // the source station follows the order while setup is idle, so the fetch
  // needs no start select on its wide entry multiplexer.
  assign fetch_station = station;
  assign fetch_slot    = slot;
  assign fetch_last    = fetch_station == 2'(STATIONS - 1) && fetch_slot == 4'(KEPT_HITS - 1);
  assign fetch_valid   = (start || running) && fetch_slot < 4'(KEPT_HITS);
  assign fetch_hit     = fetch_slot[1:0];
  assign fetch_entry   = entries[(KEPT_HITS*int'(source)+int'(fetch_hit))*ENTRY_WIDTH +: ENTRY_WIDTH];
  assign fetch_count   = counts[source*COUNT_WIDTH +: COUNT_WIDTH];
  assign fetch_present = COUNT_WIDTH'(fetch_hit) < fetch_count;
  assign fetch_end     = fetch_slot == 4'(SETUP_SPACING - 1);

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      order   <= 1'b0;
      station <= '0;
      source  <= '0;
      slot    <= '0;
      set     <= '0;
    end else if (start || running) begin
      running <= !fetch_last;
      station <= fetch_last ? '0 : fetch_station + 2'(fetch_end);
      slot    <= fetch_last || fetch_end ? '0 : fetch_slot + 4'd1;
      set     <= fetch_valid && fetch_hit == 2'(KEPT_HITS - 1) ? station_set(set, 2'd1) : set;
      if (start) begin
        order <= swap;
      end
      if (fetch_last) begin
        source <= {1'b0, swap};
      end else if (fetch_end) begin
        source <= fetch_station == 2'd0 ? {1'b0, !source[0]} : 2'd2;
      end
    end else begin
      source <= {1'b0, swap};
    end
  end

  logic                      position_valid;
  logic [1:0]                position_station;
  logic [1:0]                position_set;
  logic                      position_inner;
  logic                      position_first;
  logic                      position_last;
  logic                      position_present;
  logic [COUNT_WIDTH-1:0]    position_hits;
  logic [CENTERED_WIDTH-1:0] position_sum_z;
  logic [LAYER_WIDTH-1:0]    position_layer;
  logic [TUBE_WIDTH-1:0]     position_tube;
  logic [RADIUS_WIDTH-1:0]   position_radius;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      position_valid   <= 1'b0;
      position_station <= '0;
      position_set     <= '0;
      position_inner   <= 1'b0;
      position_first   <= 1'b0;
      position_last    <= 1'b0;
      position_present <= 1'b0;
      position_hits    <= '0;
      position_sum_z   <= '0;
      position_layer   <= '0;
      position_tube    <= '0;
      position_radius  <= '0;
    end else begin
      position_valid   <= fetch_valid;
      position_station <= source;
      position_set     <= set;
      position_inner   <= fetch_station == 2'd0;
      position_first   <= fetch_hit == 2'd0;
      position_last    <= fetch_hit == 2'(KEPT_HITS - 1);
      position_present <= fetch_present;
      position_hits    <= fetch_count;
      position_sum_z   <= sums_z[source*CENTERED_WIDTH +: CENTERED_WIDTH];
      position_layer   <= fetch_entry[ENTRY_WIDTH-1 -: LAYER_WIDTH];
      position_tube    <= fetch_entry[RADIUS_WIDTH +: TUBE_WIDTH];
      position_radius  <= fetch_present ? fetch_entry[RADIUS_WIDTH-1:0] : '0;
    end
  end

  // --------------------------------------------------------------------------
  // Positions
  // --------------------------------------------------------------------------

  logic [4:0]                position_index;
  logic [POSITION_WIDTH-1:0] tube_y;

  assign position_index = {position_station, position_layer};
  assign tube_y         = layer_y[position_index*POSITION_WIDTH +: POSITION_WIDTH]
                        + POSITION_WIDTH'(position_tube * TUBE_PITCH);

  logic                      offset_valid;
  logic [1:0]                offset_set;
  logic                      offset_inner;
  logic                      offset_first;
  logic                      offset_last;
  logic                      offset_present;
  logic [COUNT_WIDTH-1:0]    offset_hits;
  logic [CENTERED_WIDTH-1:0] offset_sum_z;
  logic [POSITION_WIDTH-1:0] offset_z;
  logic [POSITION_WIDTH-1:0] offset_tube_y;
  logic [RADIUS_WIDTH-1:0]   offset_radius;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      offset_valid   <= 1'b0;
      offset_set     <= '0;
      offset_inner   <= 1'b0;
      offset_first   <= 1'b0;
      offset_last    <= 1'b0;
      offset_present <= 1'b0;
      offset_hits    <= '0;
      offset_sum_z   <= '0;
      offset_z       <= '0;
      offset_tube_y  <= '0;
      offset_radius  <= '0;
    end else begin
      offset_valid   <= position_valid;
      offset_set     <= position_set;
      offset_inner   <= position_inner;
      offset_first   <= position_first;
      offset_last    <= position_last;
      offset_present <= position_present;
      offset_hits    <= position_hits;
      offset_sum_z   <= position_sum_z;
      offset_z       <= layer_z[position_index*POSITION_WIDTH +: POSITION_WIDTH];
      offset_tube_y  <= tube_y;
      offset_radius  <= position_radius;
    end
  end

  // --------------------------------------------------------------------------
  // Offsets and centering
  // --------------------------------------------------------------------------

  logic [CENTERED_WIDTH-1:0] z_wide;
  logic [CENTERED_WIDTH-1:0] weighted_z;
  logic [CENTERED_WIDTH-1:0] centered;
  logic [POSITION_WIDTH-1:0] origin;
  logic [POSITION_WIDTH-1:0] station_origin;
  logic [OFFSET_WIDTH-1:0]   distance;
  logic [OFFSET_WIDTH-1:0]   offset;
  logic [TOTAL_WIDTH-1:0]    plus_wide;
  logic [TOTAL_WIDTH-1:0]    minus_wide;
  logic [OFFSET_WIDTH-1:0]   minus;
  logic                      wrapped;
  logic [TOTAL_WIDTH-1:0]    total;

  // z' = n z - sum(z) modulo 2**17, with n z from the bits of n
  assign z_wide     = CENTERED_WIDTH'(signed'(offset_z));
  assign weighted_z = (offset_hits[0] ? z_wide : '0)
                    + (offset_hits[1] ? {z_wide[CENTERED_WIDTH-2:0], 1'b0} : '0)
                    + (offset_hits[2] ? {z_wide[CENTERED_WIDTH-3:0], 2'b00} : '0)
                    - offset_sum_z;
  assign centered   = offset_present ? weighted_z : '0;

  // The first kept hit sets yt(0) for its station.
  assign station_origin = offset_first ? offset_tube_y : origin;
  assign distance       = offset_tube_y[OFFSET_WIDTH-1:0] - origin[OFFSET_WIDTH-1:0];
  assign offset         = offset_first || !offset_present ? '0 : distance;

  // u' + u is 2 d, moved by 2**14 when one of them wraps, which flips the
  // top bit of the 15-bit sum.
  assign plus_wide  = TOTAL_WIDTH'(signed'(offset)) + TOTAL_WIDTH'(offset_radius);
  assign minus_wide = TOTAL_WIDTH'(signed'(offset)) - TOTAL_WIDTH'(offset_radius);
  assign minus      = minus_wide[OFFSET_WIDTH-1:0];
  assign wrapped    = (plus_wide[TOTAL_WIDTH-1] != plus_wide[TOTAL_WIDTH-2])
                   || (minus_wide[TOTAL_WIDTH-1] != minus_wide[TOTAL_WIDTH-2]);
  assign total      = {offset[OFFSET_WIDTH-1] ^ wrapped, offset[OFFSET_WIDTH-2:0], 1'b0};

  logic                      product_valid;
  logic [1:0]                product_set;
  logic                      product_inner;
  logic                      product_first;
  logic                      product_last;
  logic [COUNT_WIDTH-1:0]    product_hits;
  logic [POSITION_WIDTH-1:0] product_origin;
  logic [CENTERED_WIDTH-1:0] product_centered;
  logic [OFFSET_WIDTH-1:0]   product_minus;
  logic [TOTAL_WIDTH-1:0]    product_total;
  logic [RADIUS_WIDTH-1:0]   product_radius;
  logic                      product_wrap;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      origin           <= '0;
      product_valid    <= 1'b0;
      product_set      <= '0;
      product_inner    <= 1'b0;
      product_first    <= 1'b0;
      product_last     <= 1'b0;
      product_hits     <= '0;
      product_origin   <= '0;
      product_centered <= '0;
      product_minus    <= '0;
      product_total    <= '0;
      product_radius   <= '0;
      product_wrap     <= 1'b0;
    end else begin
      origin           <= station_origin;
      product_valid    <= offset_valid;
      product_set      <= offset_set;
      product_inner    <= offset_inner;
      product_first    <= offset_first;
      product_last     <= offset_last;
      product_hits     <= offset_hits;
      product_origin   <= station_origin;
      product_centered <= centered;
      product_minus    <= minus;
      product_total    <= total;
      product_radius   <= offset_radius;
      product_wrap     <= wrapped;
    end
  end

  // --------------------------------------------------------------------------
  // Products
  // --------------------------------------------------------------------------

  logic [SWING_WIDTH-1:0]  swing;
  logic [A_WIDTH-1:0]      square_z_sum;
  logic [A_WIDTH-1:0]      square_z_carry;
  logic [SUM_UU_WIDTH-1:0] square_u_sum;
  logic [SUM_UU_WIDTH-1:0] square_u_carry;
  logic [B_WIDTH-1:0]      moment_sum;
  logic [B_WIDTH-1:0]      moment_carry;
  logic [B_WIDTH-1:0]      swing_b_sum;
  logic [B_WIDTH-1:0]      swing_b_carry;
  logic [SUM_UU_WIDTH-1:0] swing_uu_sum;
  logic [SUM_UU_WIDTH-1:0] swing_uu_carry;

  assign swing = {{2{product_wrap}}, 4'b0000, product_radius, 1'b0};

  jz_tile_squarer #(
    .WIDTH  (CENTERED_WIDTH),
    .RESULT (A_WIDTH)
  ) u_square_z (
    .value   (product_centered),
    .addends ('0),
    .sum     (square_z_sum),
    .carry   (square_z_carry)
  );

  jz_tile_squarer #(
    .WIDTH  (OFFSET_WIDTH),
    .RESULT (SUM_UU_WIDTH)
  ) u_square_u (
    .value   (product_minus),
    .addends ('0),
    .sum     (square_u_sum),
    .carry   (square_u_carry)
  );

  jz_tile_booth #(
    .MULTIPLICAND (CENTERED_WIDTH),
    .MULTIPLIER   (OFFSET_WIDTH),
    .RESULT       (B_WIDTH)
  ) u_moment (
    .multiplicand (product_centered),
    .multiplier   (product_minus),
    .sum          (moment_sum),
    .carry        (moment_carry)
  );

  jz_tile_booth #(
    .MULTIPLICAND (CENTERED_WIDTH),
    .MULTIPLIER   (SWING_WIDTH),
    .RESULT       (B_WIDTH)
  ) u_swing_b (
    .multiplicand (product_centered),
    .multiplier   (swing),
    .sum          (swing_b_sum),
    .carry        (swing_b_carry)
  );

  jz_tile_booth #(
    .MULTIPLICAND (TOTAL_WIDTH),
    .MULTIPLIER   (SWING_WIDTH),
    .RESULT       (SUM_UU_WIDTH)
  ) u_swing_uu (
    .multiplicand (product_total),
    .multiplier   (swing),
    .sum          (swing_uu_sum),
    .carry        (swing_uu_carry)
  );

  logic                      sum_valid;
  logic [1:0]                sum_set;
  logic [STATION_SETS-1:0]   sum_write;
  logic                      sum_inner;
  logic                      sum_first;
  logic                      sum_last;
  logic [COUNT_WIDTH-1:0]    sum_hits;
  logic [POSITION_WIDTH-1:0] sum_origin;
  logic [OFFSET_WIDTH-1:0]   sum_minus;
  logic [RADIUS_WIDTH-1:0]   sum_radius;
  logic                      sum_wrap;
  logic [A_WIDTH-1:0]        sum_square_z     [2];
  logic [SUM_UU_WIDTH-1:0]   sum_square_u     [2];
  logic [B_WIDTH-1:0]        sum_moment       [2];
  logic [B_WIDTH-1:0]        sum_swing_b      [2];
  logic [SUM_UU_WIDTH-1:0]   sum_swing_uu     [2];

  // The products stay in carry-save form; the sum stage adds the pairs.
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_valid    <= 1'b0;
      sum_set      <= '0;
      sum_write    <= '0;
      sum_inner    <= 1'b0;
      sum_first    <= 1'b0;
      sum_last     <= 1'b0;
      sum_hits     <= '0;
      sum_origin   <= '0;
      sum_minus    <= '0;
      sum_radius   <= '0;
      sum_wrap     <= 1'b0;
      sum_square_z <= '{'0, '0};
      sum_square_u <= '{'0, '0};
      sum_moment   <= '{'0, '0};
      sum_swing_b  <= '{'0, '0};
      sum_swing_uu <= '{'0, '0};
    end else begin
      sum_valid    <= product_valid;
      sum_set      <= product_set;
      for (int index = 0; index < STATION_SETS; index++) begin
        sum_write[index] <= product_valid && product_set == 2'(index);
      end
      sum_inner    <= product_inner;
      sum_first    <= product_first;
      sum_last     <= product_last;
      sum_hits     <= product_hits;
      sum_origin   <= product_origin;
      sum_minus    <= product_minus;
      sum_radius   <= product_radius;
      sum_wrap     <= product_wrap;
      sum_square_z <= '{square_z_sum, square_z_carry};
      sum_square_u <= '{square_u_sum, square_u_carry};
      sum_moment   <= '{moment_sum, moment_carry};
      sum_swing_b  <= '{swing_b_sum, swing_b_carry};
      sum_swing_uu <= '{swing_uu_sum, swing_uu_carry};
    end
  end

  // --------------------------------------------------------------------------
  // Station sums
  // --------------------------------------------------------------------------

  logic [A_WIDTH-1:0]      prior_spread;
  logic [TRIPLE_WIDTH-1:0] prior_spread_triple;
  logic [SUM_U_WIDTH-1:0]  prior_sum_u;
  logic [SUM_UU_WIDTH-1:0] prior_sum_uu;
  logic [B_WIDTH-1:0]      prior_b;
  logic [1:0]              spread_carry;
  logic [TRIPLE_WIDTH-1:0] triple_sum;

  // The set's own registers hold the running sums of the station's earlier
  // hits.
  assign prior_spread        = sum_first ? '0 : station_spread[sum_set*A_WIDTH +: A_WIDTH];
  assign prior_spread_triple = sum_first ? '0 : station_spread_triple[sum_set*TRIPLE_WIDTH +: TRIPLE_WIDTH];
  assign prior_sum_u         = sum_first ? '0 : station_sum_u[sum_set*SUM_U_WIDTH +: SUM_U_WIDTH];
  assign prior_sum_uu        = sum_first ? '0 : station_sum_uu[sum_set*SUM_UU_WIDTH +: SUM_UU_WIDTH];
  assign prior_b             = sum_first ? '0 : station_b[sum_set*B_WIDTH +: B_WIDTH];

  // The set writes are decoded a stage early, because they enable the term
  // sets' clock gates while the set number drives the wide prior selects
  // through a long buffer tree.
  assign write = sum_write;

  assign issue_start                  = sum_valid && sum_inner && sum_last;
  assign issue_set                    = sum_set;
  assign issue_swap                   = order;
  assign write_hits                   = sum_hits;
  assign write_origin                 = sum_origin;
  assign {spread_carry, write_spread} = TRIPLE_WIDTH'(prior_spread) + TRIPLE_WIDTH'(sum_square_z[0])
                                      + TRIPLE_WIDTH'(sum_square_z[1]);

  // 3 A follows A modulo 2**32: each carry out of A takes 3 * 2**32 back
  // out, which is + 2**32 modulo 2**34.
  assign triple_sum          = prior_spread_triple
                             + TRIPLE_WIDTH'(sum_square_z[0]) + TRIPLE_WIDTH'({sum_square_z[0], 1'b0})
                             + TRIPLE_WIDTH'(sum_square_z[1]) + TRIPLE_WIDTH'({sum_square_z[1], 1'b0});
  assign write_spread_triple = {triple_sum[TRIPLE_WIDTH-1:A_WIDTH] + spread_carry, triple_sum[A_WIDTH-1:0]};

  assign write_sum_u    = prior_sum_u + SUM_U_WIDTH'(signed'(sum_minus));
  assign write_sum_uu   = prior_sum_uu + sum_square_u[0] + sum_square_u[1];
  assign write_b        = prior_b + sum_moment[0] + sum_moment[1];
  assign write_radius   = sum_radius;
  assign write_wrap     = sum_wrap;
  assign write_swing_uu = sum_swing_uu[0] + sum_swing_uu[1];
  assign write_swing_b  = sum_swing_b[0] + sum_swing_b[1];

endmodule
