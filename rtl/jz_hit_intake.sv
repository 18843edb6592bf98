// ----------------------------------------------------------------------------
// jz_hit_intake.sv
// Hit pin register, radius lookup and bucket write
// ----------------------------------------------------------------------------

module jz_hit_intake (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            hold,
  input  logic            scan_en,

  // hit stream
  input  logic            hit_valid,
  input  logic [31:0]     hit_data,

  // radius table load
  input  logic            table_select,
  input  logic            table_write,
  input  logic [7:0]      table_addr,
  input  logic [31:0]     table_data,

  // radius table macro
  output logic            radius_en,
  output logic            radius_wr,
  output logic [7:0]      radius_addr,
  output logic [31:0]     radius_wr_data,
  input  logic [31:0]     radius_rd_data,

  // hit buffer macros, write port
  output logic [1:0]      buffer_wr_en,
  output logic [7:0]      buffer_wr_addr,
  output logic [31:0]     buffer_wr_data,

  // buffer write stage, not gated by the hold, and seed sample
  output logic [1:0]      store_en,
  input  logic [5:0]      query_next,
  output logic [5:0]      query_fill,

  // events
  output logic            hit_seen,
  output logic            hit_invalid,
  output logic            hit_overflow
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
  // Pin registers
  // --------------------------------------------------------------------------

  // Every input bit goes straight into a register placed at its pin. The
  // pipeline's copy is held with the pipeline, and an ungated copy of the
  // valid lets the input counter see hits that came in held cycles.
  logic        pin_valid_q;
  logic [31:0] pin_data_q;
  logic        pin_fresh_q;
  logic        seen_valid_q;

  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_valid_q <= 1'b0;
      pin_data_q  <= '0;
    end else begin
      pin_valid_q <= hit_valid;
      pin_data_q  <= hit_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_fresh_q  <= 1'b0;
      seen_valid_q <= 1'b0;
    end else begin
      pin_fresh_q  <= !hold;
      seen_valid_q <= hit_valid;
    end
  end

  assign hit_seen = seen_valid_q;

  // --------------------------------------------------------------------------
  // Gap since the last hit
  // --------------------------------------------------------------------------

  // The gap counts every clk cycle, held ones included, from the last
  // in-orbit hit and stops at 256. A hit that finds it at 256 is marked
  // stale, because the buffers span 64 crossings (220 cycles) and the
  // stored crossings can no longer be trusted. It is 256 after reset. It is
  // kept from the pin registers, one cycle after the pins, which leaves
  // every hit's stale mark as it was when counted from the pins.
  localparam logic [8:0] GAP_LIMIT = 9'd256;

  logic       in_orbit;
  logic       taken;
  logic [8:0] gap_q;
  logic       pin_stale;
  logic       stale_keep_q;

  assign in_orbit = pin_data_q[31:20] < ORBIT_LENGTH;
  assign taken    = pin_valid_q && pin_fresh_q && in_orbit;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gap_q <= GAP_LIMIT;
    end else if (taken) begin
      gap_q <= 9'd1;
    end else if (!gap_q[8]) begin
      gap_q <= gap_q + 9'd1;
    end
  end

  assign pin_stale = pin_fresh_q ? gap_q[8] : stale_keep_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stale_keep_q <= 1'b0;
    end else begin
      stale_keep_q <= pin_stale;
    end
  end

  // --------------------------------------------------------------------------
  // Radius table read
  // --------------------------------------------------------------------------

  assign hit_invalid = pin_valid_q && !in_orbit;

  // Table writes only happen while the hold register is set, when the
  // pipeline never reads. The address is selected by the unreset copy of
  // the hold register, so that an asserted rst_n cannot move it while a
  // write strobe may still be seen at the macro.
  assign radius_en      = (pin_valid_q && !hold) || table_write;
  assign radius_wr      = table_write;
  assign radius_addr    = table_select ? table_addr : pin_data_q[19:12];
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
      lookup_stale_q <= pin_stale;
      lookup_bcid_q  <= pin_data_q[31:20];
      lookup_frac_q  <= pin_data_q[11:9];
      lookup_ml_q    <= pin_data_q[8];
      lookup_hit_q   <= pin_data_q[7:0];
    end
  end

  // --------------------------------------------------------------------------
  // Count stage
  // --------------------------------------------------------------------------

  // The product of step and fraction is taken as a coarse term (0, 4 or 8
  // times the step) plus a fine term (0, 1 or 2 times the step, either
  // sign). The selects are decoded from the fraction while the table is
  // read, so that the count stage only selects and adds.
  logic coarse_x4;
  logic coarse_x8;
  logic fine_x2;
  logic fine_minus;

  assign coarse_x4  = lookup_frac_q == 3'd3 || lookup_frac_q == 3'd4 || lookup_frac_q == 3'd5;
  assign coarse_x8  = lookup_frac_q[2:1] == 2'b11;
  assign fine_x2    = lookup_frac_q[1:0] == 2'b10;
  assign fine_minus = lookup_frac_q == 3'd3 || lookup_frac_q[2:1] == 2'b11;

  logic        count_valid_q;
  logic [11:0] count_bcid_q;
  logic        count_coarse_x4_q;
  logic        count_coarse_x8_q;
  logic        count_fine_x1_q;
  logic        count_fine_x2_q;
  logic        count_fine_minus_q;
  logic        count_frac_nonzero_q;
  logic        count_ml_q;
  logic [7:0]  count_hit_q;
  logic [8:0]  radius_base_q;
  logic [9:0]  radius_step_q;

  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      count_valid_q        <= 1'b0;
      count_bcid_q         <= '0;
      count_coarse_x4_q    <= 1'b0;
      count_coarse_x8_q    <= 1'b0;
      count_fine_x1_q      <= 1'b0;
      count_fine_x2_q      <= 1'b0;
      count_fine_minus_q   <= 1'b0;
      count_frac_nonzero_q <= 1'b0;
      count_ml_q           <= 1'b0;
      count_hit_q          <= '0;
      radius_base_q        <= '0;
      radius_step_q        <= '0;
    end else begin
      count_valid_q        <= lookup_valid_q;
      count_bcid_q         <= lookup_bcid_q;
      count_coarse_x4_q    <= coarse_x4;
      count_coarse_x8_q    <= coarse_x8;
      count_fine_x1_q      <= lookup_frac_q[0];
      count_fine_x2_q      <= fine_x2;
      count_fine_minus_q   <= fine_minus;
      count_frac_nonzero_q <= lookup_frac_q != 3'd0;
      count_ml_q           <= lookup_ml_q;
      count_hit_q          <= lookup_hit_q;
      radius_base_q        <= radius_rd_data[8:0];
      radius_step_q        <= radius_rd_data[25:16];
    end
  end

  // Interpolation terms
  // The radius is formed in eighths. Truncation toward zero adds 7 to a
  // negative product, which is negative exactly when the step is negative
  // and the fraction is not zero, and the 7 fills the empty low bits of the
  // scaled base. A negative fine term is inverted here and its +1 enters at
  // the free low bit of the carry vector below.
  logic [13:0] step_wide;
  logic        round_up;
  logic [13:0] scaled_base;
  logic [13:0] coarse_term;
  logic [13:0] fine_term;

  assign step_wide     = {{4{radius_step_q[9]}}, radius_step_q};
  assign round_up      = radius_step_q[9] && count_frac_nonzero_q;
  assign scaled_base   = {2'b00, radius_base_q, {3{round_up}}};
  assign coarse_term   = ({14{count_coarse_x4_q}} & (step_wide << 2)) | ({14{count_coarse_x8_q}} & (step_wide << 3));
  assign fine_term     = (({14{count_fine_x1_q}} & step_wide) | ({14{count_fine_x2_q}} & (step_wide << 1))) ^ {14{count_fine_minus_q}};

  // Carry-save add
  logic [13:0] partial_sum;
  logic [13:0] partial_carry;
  logic [10:0] radius_total;
  logic [8:0]  radius;

  assign partial_sum   = scaled_base ^ coarse_term ^ fine_term;
  assign partial_carry = {(scaled_base[12:0] & coarse_term[12:0]) | (scaled_base[12:0] & fine_term[12:0]) | (coarse_term[12:0] & fine_term[12:0]), count_fine_minus_q};
  assign radius_total  = 11'((partial_sum + partial_carry) >> 3);

  // Clamp to 0..511
  // The total lies between -448 and 958, so bit 10 marks a negative radius
  // and bit 9 one above 511.
  assign radius = radius_total[10] ? 9'd0 : (radius_total[9] ? 9'd511 : radius_total[8:0]);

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
    .query_fill     (query_fill)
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
  assign store_en       = write_en_q;
  assign buffer_wr_data = {write_bcid_q, 3'b000, write_radius_q, write_hit_q};

  // The overflow is registered here, away from the counters, and is counted
  // like the other pipeline events in the next un-held cycle.
  assign hit_overflow = overflow_q;

endmodule
