// ----------------------------------------------------------------------------
// jz_tile_station.sv
// Term set holding the fit terms of one station
// ----------------------------------------------------------------------------

module jz_tile_station
  import jz_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,

  // setup write, one hit per clock
  input  logic [COUNT_WIDTH-1:0]                write_hits,
  input  logic [POSITION_WIDTH-1:0]             write_origin,
  input  logic [A_WIDTH-1:0]                    write_spread,
  input  logic [A_WIDTH+1:0]                    write_spread_triple,
  input  logic [SUM_U_WIDTH-1:0]                write_sum_u,
  input  logic [SUM_UU_WIDTH-1:0]               write_sum_uu,
  input  logic [B_WIDTH-1:0]                    write_b,
  input  logic [RADIUS_WIDTH-1:0]               write_radius,
  input  logic                                  write_wrap,
  input  logic [SUM_UU_WIDTH-1:0]               write_swing_uu,
  input  logic [B_WIDTH-1:0]                    write_swing_b,

  output logic [COUNT_WIDTH-1:0]                hits,
  output logic [POSITION_WIDTH-1:0]             origin,
  output logic [A_WIDTH-1:0]                    spread,
  output logic [A_WIDTH+1:0]                    spread_triple,
  output logic [SUM_U_WIDTH-1:0]                base_sum_u,
  output logic [SUM_UU_WIDTH-1:0]               base_sum_uu,
  output logic [B_WIDTH-1:0]                    base_b,
  output logic [KEPT_HITS*RADIUS_WIDTH-1:0]     radius,
  output logic [KEPT_HITS-1:1]                  wrap,
  output logic [(KEPT_HITS-1)*SUM_UU_WIDTH-1:0] swing_uu,
  output logic [KEPT_HITS*B_WIDTH-1:0]          swing_b
);

  // The clock runs only while setup writes a station into this set, four
  // clocks in a row. The sums take the running totals, and the per-hit terms
  // shift down so that hit 0 ends in the lowest entry. Hit 0 has no wrap or
  // Suu swing, so those stop one entry higher.

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hits          <= '0;
      origin        <= '0;
      spread        <= '0;
      spread_triple <= '0;
      base_sum_u    <= '0;
      base_sum_uu   <= '0;
      base_b        <= '0;
      radius        <= '0;
      wrap          <= '0;
      swing_uu      <= '0;
      swing_b       <= '0;
    end else begin
      hits          <= write_hits;
      origin        <= write_origin;
      spread        <= write_spread;
      spread_triple <= write_spread_triple;
      base_sum_u    <= write_sum_u;
      base_sum_uu   <= write_sum_uu;
      base_b        <= write_b;
      radius        <= {write_radius, radius[KEPT_HITS*RADIUS_WIDTH-1:RADIUS_WIDTH]};
      wrap          <= {write_wrap, wrap[KEPT_HITS-1:2]};
      swing_uu      <= {write_swing_uu, swing_uu[(KEPT_HITS-1)*SUM_UU_WIDTH-1:SUM_UU_WIDTH]};
      swing_b       <= {write_swing_b, swing_b[KEPT_HITS*B_WIDTH-1:B_WIDTH]};
    end
  end

endmodule
