// ----------------------------------------------------------------------------
// jz_register_port.sv
// Register port handshake on cfg_clk
// ----------------------------------------------------------------------------

module jz_register_port (
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,

  // host side
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // clk side
  output logic        request,
  output logic        access_write,
  output logic [15:0] access_addr,
  output logic [31:0] access_wdata,
  input  logic        ready,
  input  logic        done,
  input  logic [31:0] result
);

  typedef enum logic [1:0] {
    IDLE,
    REQUEST,
    CONFIRM,
    ACKNOWLEDGE
  } state_t;

  // --------------------------------------------------------------------------
  // Pin registers and synchronizers
  // --------------------------------------------------------------------------

  logic req_q;
  logic ready_sync;
  logic done_sync;

  always_ff @(posedge cfg_clk or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      req_q <= 1'b0;
    end else begin
      req_q <= reg_req;
    end
  end

  jz_sync u_ready_sync (
    .clk      (cfg_clk),
    .rst_n    (cfg_rst_n),
    .data_in  (ready),
    .data_out (ready_sync)
  );

  jz_sync u_done_sync (
    .clk      (cfg_clk),
    .rst_n    (cfg_rst_n),
    .data_in  (done),
    .data_out (done_sync)
  );

  // --------------------------------------------------------------------------
  // Handshake
  // --------------------------------------------------------------------------

  // A clk-domain reset clears done and the result while the old done may
  // still be in the synchronizer. The acknowledge therefore waits until
  // ready has stayed high for three cycles after the result is taken, and
  // the request is passed again if ready drops.
  state_t     state_q;
  logic [1:0] confirm_q;
  logic       raise;

  assign raise = state_q == IDLE && req_q && ready_sync && !done_sync;

  // The access fields are taken from the pins when the request is raised
  // and have no reset. The clk side may still take them after cfg_rst_n
  // has withdrawn the request, so a reset must not change them.
  always_ff @(posedge cfg_clk) begin
    if (raise) begin
      access_write <= reg_write;
      access_addr  <= reg_addr;
      access_wdata <= reg_wdata;
    end
  end

  always_ff @(posedge cfg_clk or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      state_q   <= IDLE;
      confirm_q <= '0;
      request   <= 1'b0;
      reg_ack   <= 1'b0;
      reg_rdata <= '0;
    end else begin
      case (state_q)
        IDLE: begin
          if (raise) begin
            request <= 1'b1;
            state_q <= REQUEST;
          end
        end
        REQUEST: begin
          if (!ready_sync) begin
            request <= 1'b0;
            state_q <= IDLE;
          end else if (done_sync) begin
            request   <= 1'b0;
            reg_rdata <= result;
            confirm_q <= '0;
            state_q   <= CONFIRM;
          end
        end
        CONFIRM: begin
          if (!ready_sync) begin
            state_q <= IDLE;
          end else if (confirm_q == 2'd2) begin
            reg_ack <= 1'b1;
            state_q <= ACKNOWLEDGE;
          end else begin
            confirm_q <= confirm_q + 2'd1;
          end
        end
        default: begin
          if (!req_q) begin
            reg_ack <= 1'b0;
            state_q <= IDLE;
          end
        end
      endcase
    end
  end

endmodule
