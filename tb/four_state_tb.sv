// ----------------------------------------------------------------------------
// four_state_tb.sv
// Unknown outputs of the top netlist after each reset
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module four_state_tb;

  localparam real CLK_PERIOD_NS = 7.2727;
  localparam real CFG_PERIOD_NS = 25.0;
  localparam real CFG_PHASE_NS  = 3.37;
  localparam int  RESET_CYCLES  = 8;
  localparam int  CHECK_CYCLES  = 48;

  // --------------------------------------------------------------------------
  // Device
  // --------------------------------------------------------------------------

  logic        clk = 1'b0;
  logic        cfg_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        cfg_rst_n = 1'b0;
  logic        result_valid;
  logic [31:0] result_data;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic [31:0] scan_out;

  // Data that the interface takes only with its valid or request is left
  // unknown, and so are the scan inputs in functional mode.
  jizera_sme dut (
    .clk          (clk),
    .cfg_clk      (cfg_clk),
    .rst_n        (rst_n),
    .cfg_rst_n    (cfg_rst_n),
    .hit0_valid   (1'b0),
    .hit0_data    ('x),
    .hit1_valid   (1'b0),
    .hit1_data    ('x),
    .hit2_valid   (1'b0),
    .hit2_data    ('x),
    .seed_valid   (1'b0),
    .seed_data    ('x),
    .run_hold     (1'b0),
    .result_valid (result_valid),
    .result_data  (result_data),
    .reg_req      (1'b0),
    .reg_write    (1'bx),
    .reg_addr     ('x),
    .reg_wdata    ('x),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      ('x),
    .scan_out     (scan_out)
  );

  always #(CLK_PERIOD_NS / 2.0) clk = ~clk;

  initial begin
    #(CFG_PHASE_NS);
    forever #(CFG_PERIOD_NS / 2.0) cfg_clk = ~cfg_clk;
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  // Judged outputs: the controls, and result_data, which the interface
  // gives as 0 after reset. reg_rdata has no value outside an acknowledge,
  // so it is reported and not judged.
  localparam int PORTS     = 5;
  localparam int REG_RDATA = 4;

  function automatic string port_name(int port);
    case (port)
      0:       return "result_valid";
      1:       return "result_data";
      2:       return "scan_out";
      3:       return "reg_ack";
      default: return "reg_rdata";
    endcase
  endfunction

  string phase = "both resets asserted";
  bit    checking = 1'b0;
  int    checks = 0;
  int    unknown [PORTS];
  string first_seen [PORTS];

  task automatic judge(int port, logic [31:0] value);
    if ($isunknown(value)) begin
      if (unknown[port] == 0) begin
        first_seen[port] = $sformatf("%s at %0.3f ns, value %b", phase, $realtime, value);
      end
      unknown[port]++;
    end
  endtask

  always @(negedge clk) begin
    if (checking) begin
      checks++;
      judge(0, {31'd0, result_valid});
      judge(1, result_data);
      judge(2, scan_out);
    end
  end

  always @(negedge cfg_clk) begin
    if (checking) begin
      judge(3, {31'd0, reg_ack});
      judge(REG_RDATA, reg_rdata);
    end
  end

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  initial begin
    bit failed;

    // Both resets from time 0, checked from the first clock edge in reset
    repeat (2) @(posedge clk);
    checking = 1'b1;
    repeat (RESET_CYCLES) @(posedge cfg_clk);
    #1.3 rst_n = 1'b1;
    #2.1 cfg_rst_n = 1'b1;
    phase = "after both resets";
    repeat (CHECK_CYCLES) @(posedge cfg_clk);

    // Compute-clock reset alone
    #0.7 rst_n = 1'b0;
    phase = "rst_n asserted alone";
    repeat (RESET_CYCLES) @(posedge clk);
    #1.9 rst_n = 1'b1;
    phase = "after rst_n alone";
    repeat (CHECK_CYCLES) @(posedge clk);

    // Configuration-clock reset alone
    #2.9 cfg_rst_n = 1'b0;
    phase = "cfg_rst_n asserted alone";
    repeat (RESET_CYCLES) @(posedge cfg_clk);
    #4.1 cfg_rst_n = 1'b1;
    phase = "after cfg_rst_n alone";
    repeat (CHECK_CYCLES) @(posedge cfg_clk);

    // Verdict
    failed = 1'b0;
    for (int port = 0; port < PORTS; port++) begin
      if (unknown[port] != 0) begin
        $display("UNKNOWN %s %0d times, first %s%s", port_name(port), unknown[port], first_seen[port],
                 port == REG_RDATA ? " (reported only)" : "");
        failed |= port != REG_RDATA;
      end else begin
        $display("KNOWN %s at every check", port_name(port));
      end
    end
    $display("CHECKED %0d compute-clock cycles up to %0.1f ns", checks, $realtime);
    if (failed) begin
      $display("FOUR STATE FAIL");
    end else begin
      $display("FOUR STATE PASS");
    end
    $finish;
  end

endmodule
