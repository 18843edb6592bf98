// ----------------------------------------------------------------------------
// scan_shift_tb.sv
// Scan chain flush of one level's netlist
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module scan_shift_tb;

  // Chain table, generated from the netlist
  `include "scan_shift_chains.svh"

  localparam real SHIFT_PERIOD_NS = 40.0;
  localparam int  HISTORY_DEPTH   = 4096;

  // --------------------------------------------------------------------------
  // Device
  // --------------------------------------------------------------------------

  logic                  clock = 1'b0;
  logic [PORT_WIDTH-1:0] scan_in = '0;
  logic [PORT_WIDTH-1:0] scan_out;
  logic [MONITORS-1:0]   reset_asserted;

  // Instance with its ports held in shift mode, and the reset watches
  `include "scan_shift_dut.svh"

  always #(SHIFT_PERIOD_NS / 2.0) clock = ~clock;

  // --------------------------------------------------------------------------
  // Reset watch
  // --------------------------------------------------------------------------

  // A shifted 0 holds a reset for at least one cycle, so sampling at both
  // clock edges sees it.
  bit watching = 1'b0;
  int reset_samples = 0;
  int first_monitor = -1;
  realtime first_time = 0;

  always @(clock) begin
    if (watching && |reset_asserted) begin
      reset_samples++;
      if (first_monitor < 0) begin
        first_time = $realtime;
        for (int monitor = MONITORS - 1; monitor >= 0; monitor--) begin
          if (reset_asserted[monitor]) begin
            first_monitor = monitor;
          end
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Shift
  // --------------------------------------------------------------------------

  bit history [CHAINS][HISTORY_DEPTH];
  int compared [CHAINS];
  int mismatches [CHAINS];
  int first_mismatch [CHAINS];

  initial begin
    int margin;
    int longest;
    int cycles;
    bit failed;

    if (!$value$plusargs("margin=%d", margin)) begin
      margin = 128;
    end
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      longest = LENGTH[chain] > longest ? LENGTH[chain] : longest;
      compared[chain] = 0;
      mismatches[chain] = 0;
      first_mismatch[chain] = -1;
    end
    cycles = longest + margin;
    if (cycles > HISTORY_DEPTH) begin
      $display("SCAN SHIFT FAIL: %0d cycles exceed the history of %0d", cycles, HISTORY_DEPTH);
      $finish;
    end

    // Inputs change at the falling edge, half a period from either capture.
    for (int edges = 0; edges <= cycles; edges++) begin
      @(negedge clock);
      watching = 1'b1;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (edges >= LENGTH[chain]) begin
          compared[chain]++;
          if (scan_out[IN_BIT[chain]] !== (history[chain][edges - LENGTH[chain]] ^ INVERTED[chain])) begin
            mismatches[chain]++;
            if (first_mismatch[chain] < 0) begin
              first_mismatch[chain] = edges;
            end
          end
        end
        if (edges < cycles) begin
          history[chain][edges] = 1'($urandom);
          scan_in[IN_BIT[chain]] = history[chain][edges];
        end
      end
    end

    // Verdict
    failed = 1'b0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("CHAIN scan_in[%0d] -> scan_out[%0d] length %0d compared %0d mismatches %0d first at edge %0d",
               IN_BIT[chain], IN_BIT[chain], LENGTH[chain], compared[chain], mismatches[chain],
               first_mismatch[chain]);
      if (mismatches[chain] != 0 || compared[chain] < margin) begin
        failed = 1'b1;
      end
    end
    $display("SHIFT %0d cycles at %0.1f ns, %0d reset nets watched", cycles, SHIFT_PERIOD_NS, MONITORS);
    if (reset_samples != 0) begin
      $display("RESET asserted at %0d clock edges during the shift, first watch %0d at %0.1f ns",
               reset_samples, first_monitor, first_time);
      failed = 1'b1;
    end else begin
      $display("RESET never asserted during the shift");
    end
    if (failed) begin
      $display("SCAN SHIFT FAIL");
    end else begin
      $display("SCAN SHIFT PASS");
    end
    $finish;
  end

endmodule
