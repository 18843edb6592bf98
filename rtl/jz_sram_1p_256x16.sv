// ----------------------------------------------------------------------------
// jz_sram_1p_256x16.sv
// Single-port 256x16 SRAM wrapper
// ----------------------------------------------------------------------------

module jz_sram_1p_256x16 (
  input  logic        clk,
  input  logic        en,
  input  logic        wr,
  input  logic [7:0]  addr,
  input  logic [15:0] wr_data,
  output logic [15:0] rd_data
);

  // Read enable is low during a write, so the output register keeps the
  // last word read.
  RM_IHPSG13_1P_256x16_c2_bm_bist u_mem (
    .A_CLK       (clk),
    .A_MEN       (en),
    .A_WEN       (wr),
    .A_REN       (!wr),
    .A_ADDR      (addr),
    .A_DIN       (wr_data),
    .A_DLY       (1'b1),
    .A_DOUT      (rd_data),
    .A_BM        ({16{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'd0),
    .A_BIST_DIN  (16'd0),
    .A_BIST_BM   (16'd0)
  );

endmodule
