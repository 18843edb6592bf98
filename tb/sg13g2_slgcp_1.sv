// ----------------------------------------------------------------------------
// sg13g2_slgcp_1.sv
// Two-state model of the kit's scan clock gate
// ----------------------------------------------------------------------------

// Yosys builds no model for an integrated clock gate from Liberty, so the
// scan shift simulation takes this one. The enable is latched while the
// clock is low, as in the cell's state table.

module sg13g2_slgcp_1 (
  input  logic CLK,
  input  logic GATE,
  input  logic SCE,
  output logic GCLK
);

  logic enable_latch;

  always_latch begin
    if (!CLK) begin
      enable_latch = GATE | SCE;
    end
  end

  assign GCLK = CLK & enable_latch;

endmodule
