// ----------------------------------------------------------------------------
// jz_control.sv
// Hold register, registers, counters and table loads
// ----------------------------------------------------------------------------

module jz_control
  import jz_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // run control
  input  logic        run_hold,
  output logic        hold,
  output logic        table_select,

  // register port
  input  logic        request,
  input  logic        access_write,
  input  logic [15:0] access_addr,
  input  logic [31:0] access_wdata,
  output logic        ready,
  output logic        done,
  output logic [31:0] result,

  // hit valids registered at their pins, and the seed valid pin
  input  logic [2:0]  hit_seen,
  input  logic        seed_valid,

  // pipeline events
  input  logic        seed_dropped,
  input  logic [2:0]  hit_overflow,
  input  logic [2:0]  hit_invalid,
  input  logic        busy,

  // table loads
  output logic [2:0]  radius_write,
  output logic        pt_write,
  output logic [7:0]  table_addr,
  output logic [31:0] table_data,

  // configuration
  output logic [7:0]  pt_config,
  output logic        conf_valid,
  output logic [5:0]  conf_addr,
  output logic [15:0] conf_data
);

  localparam logic [31:0] BLOCK_ID        = 32'h4A5A_0100;

  // refusal reasons
  localparam logic [2:0]  REASON_NONE     = 3'd0;
  localparam logic [2:0]  REASON_UNKNOWN  = 3'd1;
  localparam logic [2:0]  REASON_NOT_HELD = 3'd2;
  localparam logic [2:0]  REASON_READ_WO  = 3'd3;
  localparam logic [2:0]  REASON_WRITE_RO = 3'd4;

  // --------------------------------------------------------------------------
  // Hold register
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold <= 1'b0;
    end else begin
      hold <= run_hold;
    end
  end

  // The table ports' address selects take a copy without reset, which
  // equals the hold register outside a reset. An asserted rst_n clears the
  // hold register between clock edges, which would move a table address
  // under a write strobe that the macro may still see.
  always_ff @(posedge clk) begin
    table_select <= run_hold;
  end

  // --------------------------------------------------------------------------
  // Request crossing
  // --------------------------------------------------------------------------

  // The synchronizer and its edge detector reset to 1, so a request that
  // was high through the reset is never taken as a new one.
  logic request_sync;
  logic request_last_q;
  logic request_rise;

  jz_sync #(
    .RESET_VALUE (1'b1)
  ) u_request_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (request),
    .data_out (request_sync)
  );

  assign request_rise = request_sync && !request_last_q;

  logic        execute_q;
  logic        command_write_q;
  logic [15:0] command_addr_q;
  logic [31:0] command_data_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_last_q <= 1'b1;
      ready          <= 1'b0;
      execute_q      <= 1'b0;
      done           <= 1'b0;
    end else begin
      request_last_q <= request_sync;
      ready          <= ready || !request_sync;
      execute_q      <= request_rise;
      done           <= execute_q || (done && request_sync);
    end
  end

  // The command fields and a copy of the execute strobe drive the table
  // macros' pins, so they have no reset. An asserted rst_n then changes no
  // macro input between clock edges, and a table write in the cycle in
  // which it falls is carried out whole.
  logic table_execute_q;

  always_ff @(posedge clk) begin
    table_execute_q <= request_rise;
    if (request_rise) begin
      command_write_q <= access_write;
      command_addr_q  <= access_addr;
      command_data_q  <= access_wdata;
    end
  end

  // --------------------------------------------------------------------------
  // Address decode
  // --------------------------------------------------------------------------

  logic       is_id;
  logic       is_status;
  logic       is_error;
  logic       is_dropped;
  logic       is_held;
  logic       is_overflow;
  logic       is_invalid;
  logic       is_pt_config;
  logic       is_ratio;
  logic       is_layer_z;
  logic       is_layer_y;
  logic [2:0] is_radius;
  logic       is_pt_table;
  logic       is_known;
  logic       is_read_only;
  logic       is_write_only;
  logic [2:0] reason;
  logic       refused;

  assign is_id        = command_addr_q == 16'h0000;
  assign is_status    = command_addr_q == 16'h0001;
  assign is_error     = command_addr_q == 16'h0002;
  assign is_dropped   = command_addr_q == 16'h0003;
  assign is_held      = command_addr_q == 16'h0004;
  assign is_overflow  = command_addr_q == 16'h0005;
  assign is_invalid   = command_addr_q == 16'h0006;
  assign is_pt_config = command_addr_q == 16'h0010;
  assign is_ratio     = command_addr_q == 16'h0011;
  assign is_layer_z   = command_addr_q >= 16'h0100 && command_addr_q <= 16'h0117;
  assign is_layer_y   = command_addr_q >= 16'h0120 && command_addr_q <= 16'h0137;
  assign is_radius[0] = command_addr_q[15:8] == 8'h10;
  assign is_radius[1] = command_addr_q[15:8] == 8'h11;
  assign is_radius[2] = command_addr_q[15:8] == 8'h12;
  assign is_pt_table  = command_addr_q[15:8] == 8'h20;

  assign is_read_only  = is_id || is_status;
  assign is_write_only = is_layer_z || is_layer_y || is_radius != 3'b000 || is_pt_table;
  assign is_known      = is_read_only || is_write_only || is_error || is_dropped || is_held
                      || is_overflow || is_invalid || is_pt_config || is_ratio;

  always_comb begin
    if (!is_known) begin
      reason = REASON_UNKNOWN;
    end else if (command_write_q && is_read_only) begin
      reason = REASON_WRITE_RO;
    end else if (command_write_q && (is_radius != 3'b000 || is_pt_table) && !hold) begin
      reason = REASON_NOT_HELD;
    end else if (!command_write_q && is_write_only) begin
      reason = REASON_READ_WO;
    end else begin
      reason = REASON_NONE;
    end
  end

  assign refused = reason != REASON_NONE;

  // Only table writes depend on the hold register. Writes to the other
  // writable addresses are never refused, so they skip the reason logic.
  // Outside a reset the table strobe's unreset registers equal execute_q
  // and the hold register.
  logic register_write;
  logic table_write;

  assign register_write = execute_q && command_write_q;
  assign table_write    = table_execute_q && command_write_q && table_select;

  // --------------------------------------------------------------------------
  // Error register
  // --------------------------------------------------------------------------

  logic        error_valid_q;
  logic [2:0]  error_reason_q;
  logic [15:0] error_addr_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_valid_q  <= 1'b0;
      error_reason_q <= '0;
      error_addr_q   <= '0;
    end else if (execute_q && refused && !error_valid_q) begin
      error_valid_q  <= 1'b1;
      error_reason_q <= reason;
      error_addr_q   <= command_addr_q;
    end else if (register_write && is_error && command_data_q[0]) begin
      error_valid_q  <= 1'b0;
      error_reason_q <= '0;
      error_addr_q   <= '0;
    end
  end

  // --------------------------------------------------------------------------
  // Counters
  // --------------------------------------------------------------------------

  // Pipeline events keep their value through a held cycle, so they are
  // counted only at the end of an un-held one.
  logic        dropped_step_q;
  logic [2:0]  held_step_q;
  logic [1:0]  overflow_step_q;
  logic [1:0]  invalid_step_q;
  logic [15:0] dropped_count;
  logic [15:0] held_count;
  logic [15:0] overflow_count;
  logic [15:0] invalid_count;

  // Inputs that came in a held cycle are counted from their pin registers,
  // one cycle after the hold register held the pipeline.
  logic seed_seen_q;
  logic held_last_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seed_seen_q <= 1'b0;
      held_last_q <= 1'b0;
    end else begin
      seed_seen_q <= seed_valid;
      held_last_q <= hold;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_step_q <= '0;
    end else if (held_last_q) begin
      held_step_q <= 3'(hit_seen[0]) + 3'(hit_seen[1]) + 3'(hit_seen[2]) + 3'(seed_seen_q);
    end else begin
      held_step_q <= '0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dropped_step_q  <= 1'b0;
      overflow_step_q <= '0;
      invalid_step_q  <= '0;
    end else if (hold) begin
      dropped_step_q  <= 1'b0;
      overflow_step_q <= '0;
      invalid_step_q  <= '0;
    end else begin
      dropped_step_q  <= seed_dropped;
      overflow_step_q <= 2'(hit_overflow[0]) + 2'(hit_overflow[1]) + 2'(hit_overflow[2]);
      invalid_step_q  <= 2'(hit_invalid[0]) + 2'(hit_invalid[1]) + 2'(hit_invalid[2]);
    end
  end

  jz_event_counter #(
    .STEP_WIDTH (1)
  ) u_dropped_counter (
    .clk   (clk),
    .rst_n (rst_n),
    .clear (register_write && is_dropped),
    .step  (dropped_step_q),
    .count (dropped_count)
  );

  jz_event_counter #(
    .STEP_WIDTH (3)
  ) u_held_counter (
    .clk   (clk),
    .rst_n (rst_n),
    .clear (register_write && is_held),
    .step  (held_step_q),
    .count (held_count)
  );

  jz_event_counter #(
    .STEP_WIDTH (2)
  ) u_overflow_counter (
    .clk   (clk),
    .rst_n (rst_n),
    .clear (register_write && is_overflow),
    .step  (overflow_step_q),
    .count (overflow_count)
  );

  jz_event_counter #(
    .STEP_WIDTH (2)
  ) u_invalid_counter (
    .clk   (clk),
    .rst_n (rst_n),
    .clear (register_write && is_invalid),
    .step  (invalid_step_q),
    .count (invalid_count)
  );

  // --------------------------------------------------------------------------
  // Configuration and tile configuration bus
  // --------------------------------------------------------------------------

  logic [15:0] ratio_q;
  logic        geometry_write;

  assign geometry_write = register_write && (is_layer_z || is_layer_y || is_ratio);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pt_config <= '0;
      ratio_q   <= 16'(RATIO_RESET);
    end else begin
      if (register_write && is_pt_config) begin
        pt_config <= command_data_q[7:0];
      end
      if (register_write && is_ratio) begin
        ratio_q <= command_data_q[15:0];
      end
    end
  end

  // LAYER_Y at 0x120 + 8s + l goes to bus address CONF_LAYER_Y + 8s + l.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      conf_valid <= 1'b0;
      conf_addr  <= '0;
      conf_data  <= '0;
    end else begin
      conf_valid <= geometry_write;
      if (geometry_write) begin
        conf_addr <= is_ratio ? 6'(CONF_RATIO) : (is_layer_y ? command_addr_q[5:0] - 6'h20 + 6'(CONF_LAYER_Y) : command_addr_q[5:0]);
        conf_data <= command_data_q[15:0];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Table loads
  // --------------------------------------------------------------------------

  assign radius_write = table_write ? is_radius : 3'b000;
  assign pt_write     = table_write && is_pt_table;
  assign table_addr   = command_addr_q[7:0];
  assign table_data   = command_data_q;

  // --------------------------------------------------------------------------
  // Result
  // --------------------------------------------------------------------------

  logic [31:0] read_value;

  always_comb begin
    case (command_addr_q)
      16'h0000: read_value = BLOCK_ID;
      16'h0001: read_value = {23'd0, busy, 4'(LANES), 2'b00, error_valid_q, hold};
      16'h0002: read_value = {error_addr_q, 12'd0, error_reason_q, error_valid_q};
      16'h0003: read_value = {16'd0, dropped_count};
      16'h0004: read_value = {16'd0, held_count};
      16'h0005: read_value = {16'd0, overflow_count};
      16'h0006: read_value = {16'd0, invalid_count};
      16'h0010: read_value = {24'd0, pt_config};
      16'h0011: read_value = {16'd0, ratio_q};
      default:  read_value = '0;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result <= '0;
    end else if (execute_q) begin
      result <= command_write_q ? {command_addr_q, 12'd0, reason, refused} : read_value;
    end
  end

endmodule
