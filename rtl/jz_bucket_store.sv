// ----------------------------------------------------------------------------
// jz_bucket_store.sv
// Bucket fill counts and crossing clears of one station
// ----------------------------------------------------------------------------

module jz_bucket_store (
  input  logic            clk,
  input  logic            rst_n,

  // hit one cycle ahead of the count update
  input  logic            crossing_valid,
  input  logic            crossing_stale,
  input  logic [11:0]     crossing_bcid,

  // hit at the count update
  input  logic            count_valid,
  input  logic [5:0]      count_bucket,
  input  logic            count_ml,
  output logic            write_ok,
  output logic [1:0]      write_slot,
  output logic            overflow,

  // seed sample, bucket of the next cycle
  input  logic [5:0]      query_next,
  output logic [5:0]      query_fill
);

  localparam logic [11:0] LAST_CROSSING = 12'd3563;
  localparam logic [5:0]  LAST_BUCKET   = 6'd43;

  // Entered crossings as up to two circular bucket ranges. The first runs
  // from the crossing after the newest one up to the hit, or up to the end
  // of the orbit when the hit is past the wrap; the second then runs from
  // bucket 0 up to the hit.
  typedef struct packed {
    logic       all;
    logic       first;
    logic       first_split;
    logic [5:0] first_low;
    logic [5:0] first_high;
    logic       second;
    logic [5:0] second_high;
  } clear_t;

  // Reference form of a range clear. The count update uses the registered
  // compares below, and the clear proof holds them equal to this function.
  function automatic logic in_clear(input logic [5:0] bucket, input clear_t clear);
    logic above_low;
    logic below_high;
    logic in_first;
    above_low  = bucket >= clear.first_low;
    below_high = bucket <= clear.first_high;
    in_first   = clear.first_split ? (above_low || below_high) : (above_low && below_high);
    return clear.all || (clear.first && in_first) || (clear.second && bucket <= clear.second_high);
  endfunction

  // --------------------------------------------------------------------------
  // Newest crossing and clear ranges
  // --------------------------------------------------------------------------

  // The newest crossing is updated one cycle ahead of the counts, so the
  // next hit of the station compares against it without forwarding.
  logic [11:0]        newest_q;
  logic signed [12:0] distance;
  logic               wrapped;
  logic               ahead;
  logic               behind_far;
  logic               newer;
  logic               far;
  clear_t             clear_next;
  logic               newer_q;
  clear_t             clear_q;

  assign distance = signed'({1'b0, crossing_bcid}) - signed'({1'b0, newest_q});
  assign wrapped  = distance < 0;
  assign ahead      = wrapped ? distance <= -13'sd1783 : (distance >= 13'sd1 && distance <= 13'sd1781);
  assign behind_far = wrapped ? (distance >= -13'sd1782 && distance <= -13'sd129) : (distance >= 13'sd1782 && distance <= 13'sd3435);

  // A hit after a long gap on the pins is taken as newer whatever its
  // crossing, and clears every bucket, because the newest crossing may be
  // from an earlier orbit. So is a hit more than 128 crossings behind the
  // newest, so that one corrupt crossing far ahead costs two clears rather
  // than stopping the clears until the stream catches up with it.
  assign newer = crossing_valid && (crossing_stale || ahead || behind_far);
  assign far   = crossing_stale || behind_far || (wrapped ? distance >= -13'sd3500 : distance >= 13'sd64);

  assign clear_next.all         = newer && far;
  assign clear_next.first       = newer && !(wrapped && newest_q == LAST_CROSSING);
  assign clear_next.first_low   = newest_q[5:0] + 6'd1;
  assign clear_next.first_high  = wrapped ? LAST_BUCKET : crossing_bcid[5:0];
  assign clear_next.first_split = clear_next.first_low > clear_next.first_high;
  assign clear_next.second      = newer && wrapped;
  assign clear_next.second_high = crossing_bcid[5:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      newest_q <= '0;
      newer_q  <= 1'b0;
      clear_q  <= '0;
    end else begin
      if (newer) begin
        newest_q <= crossing_bcid;
      end
      newer_q <= newer;
      clear_q <= clear_next;
    end
  end

  // --------------------------------------------------------------------------
  // Fill counts
  // --------------------------------------------------------------------------

  logic [1:0][63:0][2:0] fill_q;
  logic [1:0][63:0][2:0] fill_next;
  logic [63:0]           above_low_q;
  logic [63:0]           below_second_q;
  logic                  high_last_q;
  logic [63:0]           clear_mask;
  logic [2:0]            slot;

  // A newer hit always clears its own bucket, so it takes slot 0.
  assign slot       = newer_q ? 3'd0 : fill_q[count_ml][count_bucket];
  assign write_ok   = count_valid && !slot[2];
  assign overflow   = count_valid && slot[2];
  assign write_slot = slot[1:0];

  // Each bucket's range compares are made a cycle ahead, from clear_next,
  // and registered beside clear_q: above_low_q[b] is b >= first_low,
  // below_second_q[b] is b <= second_high, and high_last_q says that
  // first_high is the orbit's last bucket, else it equals second_high. The
  // count update then takes only the four flags of clear_q and one gate per
  // bucket, and clear_mask equals in_clear(bucket, clear_q) in every cycle.
  // Decoded from clear_q, the compares of all 64 buckets and their fanout
  // sat in front of the 384 count bits.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      above_low_q    <= '0;
      below_second_q <= '0;
      high_last_q    <= 1'b0;
    end else begin
      for (int bucket = 0; bucket < 64; bucket++) begin
        above_low_q[bucket]    <= 6'(bucket) >= clear_next.first_low;
        below_second_q[bucket] <= 6'(bucket) <= clear_next.second_high;
      end
      high_last_q <= wrapped;
    end
  end

  always_comb begin
    for (int bucket = 0; bucket < 64; bucket++) begin
      logic below_high;
      logic in_first;
      below_high = high_last_q ? 6'(bucket) <= LAST_BUCKET : below_second_q[bucket];
      in_first   = clear_q.first_split ? (above_low_q[bucket] || below_high)
                                       : (above_low_q[bucket] && below_high);
      clear_mask[bucket] = clear_q.all || (clear_q.first && in_first)
                        || (clear_q.second && below_second_q[bucket]);
    end
  end

  // Each count checks its own room, so the slot multiplexer stays off the
  // count update path.
  always_comb begin
    for (int ml = 0; ml < 2; ml++) begin
      for (int bucket = 0; bucket < 64; bucket++) begin
        fill_next[ml][bucket] = clear_mask[bucket] ? 3'd0 : fill_q[ml][bucket];
        if (count_valid && count_ml == ml[0] && count_bucket == 6'(bucket) && !fill_next[ml][bucket][2]) begin
          fill_next[ml][bucket] = fill_next[ml][bucket] + 3'd1;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_q <= '0;
    end else begin
      fill_q <= fill_next;
    end
  end

  // --------------------------------------------------------------------------
  // Seed sample
  // --------------------------------------------------------------------------

  // The counts of the queried bucket as they are in this cycle, registered
  // here, so the dispatch is one cycle away in each direction.
  logic [5:0] query_bucket_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      query_bucket_q <= '0;
      query_fill     <= '0;
    end else begin
      query_bucket_q <= query_next;
      query_fill     <= {fill_q[1][query_bucket_q], fill_q[0][query_bucket_q]};
    end
  end

endmodule
