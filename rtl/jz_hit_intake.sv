// ----------------------------------------------------------------------------
// jz_hit_intake.sv
// Hit pin register, radius lookup and bucket write
// ----------------------------------------------------------------------------

module jz_hit_intake (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        hold,
  input  logic        scan_en,

  // hit stream
  input  logic        hit_valid,
  input  logic [31:0] hit_data,

  // radius table load
  input  logic        table_write,
  input  logic [7:0]  table_addr,
  input  logic [31:0] table_data,

  // radius table macro
  output logic        radius_en,
  output logic        radius_wr,
  output logic [7:0]  radius_addr,
  output logic [31:0] radius_wr_data,
  input  logic [31:0] radius_rd_data,

  // hit buffer macros, write port
  output logic [1:0]  buffer_wr_en,
  output logic [7:0]  buffer_wr_addr,
  output logic [31:0] buffer_wr_data,

  // readout queries
  input  logic [5:0]  query_next,
  output logic [5:0]  query_fill,
  output logic        query_clear,

  // events
  output logic        hit_invalid,
  output logic        hit_overflow
);

  localparam logic [11:0] ORBIT_LENGTH = 12'd3564;

  logic pipe_clk;

  jz_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (!hold),
    .test_enable (scan_en),
    .gated_clk   (pipe_clk)
  );

  // --------------------------------------------------------------------------
  // Gap since the last hit
  // --------------------------------------------------------------------------

  // The gap counts every clk cycle, held ones included, from the last
  // in-orbit hit on the pins and stops at 256. A hit that finds it at 256
  // is marked stale, because the buffers span 64 crossings (220 cycles) and
  // the stored crossings can no longer be trusted. It is 256 after reset.
  localparam logic [8:0] GAP_LIMIT = 9'd256;

  logic       taken;
  logic [8:0] gap_q;

  assign taken = hit_valid && !hold && hit_data[31:20] < ORBIT_LENGTH;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gap_q <= GAP_LIMIT;
    end else if (taken) begin
      gap_q <= 9'd1;
    end else if (!gap_q[8]) begin
      gap_q <= gap_q + 9'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Pin register and radius table read
  // --------------------------------------------------------------------------

  logic        pin_valid_q;
  logic        pin_stale_q;
  logic [31:0] pin_data_q;
  logic        in_orbit;

  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_valid_q <= 1'b0;
      pin_stale_q <= 1'b0;
      pin_data_q  <= '0;
    end else begin
      pin_valid_q <= hit_valid;
      pin_stale_q <= gap_q[8];
      pin_data_q  <= hit_data;
    end
  end

  assign in_orbit    = pin_data_q[31:20] < ORBIT_LENGTH;
  assign hit_invalid = pin_valid_q && !in_orbit;

  // Table writes only happen while the hold register is set, when the
  // pipeline never reads.
  assign radius_en      = (pin_valid_q && !hold) || table_write;
  assign radius_wr      = table_write;
  assign radius_addr    = hold ? table_addr : pin_data_q[19:12];
  assign radius_wr_data = table_data;

  // --------------------------------------------------------------------------
  // Lookup stage
  // --------------------------------------------------------------------------

  logic        lookup_valid_q;
  logic        lookup_stale_q;
  logic [11:0] lookup_bcid_q;
  logic [2:0]  lookup_frac_q;
  logic        lookup_ml_q;
  logic [7:0]  lookup_hit_q;

  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      lookup_valid_q <= 1'b0;
      lookup_stale_q <= 1'b0;
      lookup_bcid_q  <= '0;
      lookup_frac_q  <= '0;
      lookup_ml_q    <= 1'b0;
      lookup_hit_q   <= '0;
    end else begin
      lookup_valid_q <= pin_valid_q && in_orbit;
      lookup_stale_q <= pin_stale_q;
      lookup_bcid_q  <= pin_data_q[31:20];
      lookup_frac_q  <= pin_data_q[11:9];
      lookup_ml_q    <= pin_data_q[8];
      lookup_hit_q   <= pin_data_q[7:0];
    end
  end

  // --------------------------------------------------------------------------
  // Count stage
  // --------------------------------------------------------------------------

  logic              count_valid_q;
  logic [11:0]       count_bcid_q;
  logic [2:0]        count_frac_q;
  logic              count_ml_q;
  logic [7:0]        count_hit_q;
  logic [8:0]        radius_base_q;
  logic signed [9:0] radius_step_q;

  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      count_valid_q <= 1'b0;
      count_bcid_q  <= '0;
      count_frac_q  <= '0;
      count_ml_q    <= 1'b0;
      count_hit_q   <= '0;
      radius_base_q <= '0;
      radius_step_q <= '0;
    end else begin
      count_valid_q <= lookup_valid_q;
      count_bcid_q  <= lookup_bcid_q;
      count_frac_q  <= lookup_frac_q;
      count_ml_q    <= lookup_ml_q;
      count_hit_q   <= lookup_hit_q;
      radius_base_q <= radius_rd_data[8:0];
      radius_step_q <= radius_rd_data[25:16];
    end
  end

  // interpolation
  logic signed [13:0] step_product;
  logic signed [13:0] step_biased;
  logic signed [11:0] radius_sum;
  logic [8:0]         radius;

  assign step_product = radius_step_q * signed'({1'b0, count_frac_q});
  assign step_biased  = step_product + (step_product[13] ? 14'sd7 : 14'sd0);
  assign radius_sum   = signed'({3'b000, radius_base_q}) + 12'(step_biased >>> 3);
  assign radius       = radius_sum[11] ? 9'd0 : (radius_sum[10:9] != 2'b00 ? 9'd511 : radius_sum[8:0]);

  logic       write_ok;
  logic [1:0] write_slot;
  logic       overflow;

  jz_bucket_store u_bucket_store (
    .clk            (pipe_clk),
    .rst_n          (rst_n),
    .crossing_valid (lookup_valid_q),
    .crossing_stale (lookup_stale_q),
    .crossing_bcid  (lookup_bcid_q),
    .count_valid    (count_valid_q),
    .count_bucket   (count_bcid_q[5:0]),
    .count_ml       (count_ml_q),
    .write_ok       (write_ok),
    .write_slot     (write_slot),
    .overflow       (overflow),
    .query_next     (query_next),
    .query_fill     (query_fill),
    .query_clear    (query_clear)
  );

  // --------------------------------------------------------------------------
  // Buffer write stage
  // --------------------------------------------------------------------------

  logic [1:0]  write_en_q;
  logic [7:0]  write_addr_q;
  logic [11:0] write_bcid_q;
  logic [8:0]  write_radius_q;
  logic [7:0]  write_hit_q;
  logic        overflow_q;

  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_en_q     <= '0;
      write_addr_q   <= '0;
      write_bcid_q   <= '0;
      write_radius_q <= '0;
      write_hit_q    <= '0;
      overflow_q     <= 1'b0;
    end else begin
      write_en_q     <= {write_ok && count_ml_q, write_ok && !count_ml_q};
      write_addr_q   <= {count_bcid_q[5:0], write_slot};
      write_bcid_q   <= count_bcid_q;
      write_radius_q <= radius;
      write_hit_q    <= count_hit_q;
      overflow_q     <= overflow;
    end
  end

  assign buffer_wr_en   = hold ? 2'b00 : write_en_q;
  assign buffer_wr_addr = write_addr_q;
  assign buffer_wr_data = {write_bcid_q, 3'b000, write_radius_q, write_hit_q};

  // The overflow is registered here, away from the counters, and is counted
  // like the other pipeline events in the next un-held cycle.
  assign hit_overflow = overflow_q;

endmodule
