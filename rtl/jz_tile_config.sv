// ----------------------------------------------------------------------------
// jz_tile_config.sv
// Tile geometry and sagitta ratio registers
// ----------------------------------------------------------------------------

module jz_tile_config
  import jz_pkg::*;
(
  input  logic                                      clk,
  input  logic                                      rst_n,
  input  logic                                      scan_en,

  input  logic                                      conf_valid,
  input  logic [CONF_ADDRESS-1:0]                   conf_addr,
  input  logic [POSITION_WIDTH-1:0]                 conf_data,

  output logic [STATIONS*LAYERS*POSITION_WIDTH-1:0] layer_z,
  output logic [STATIONS*LAYERS*POSITION_WIDTH-1:0] layer_y,
  output logic [RESULT_WIDTH-1:0]                   ratio
);

  // Each register has its own clock gate, opened by its write strobe alone:
  // these registers are not held and take writes in held cycles too.

  localparam int REGISTERS = CONF_RATIO + 1;

  logic [REGISTERS*POSITION_WIDTH-1:0] value;

  for (genvar index = 0; index < REGISTERS; index++) begin : g_register
    localparam logic [POSITION_WIDTH-1:0] RESET = index == CONF_RATIO ? RATIO_RESET : '0;

    logic                      write_clk;
    logic [POSITION_WIDTH-1:0] data;

    jz_clock_gate u_gate (
      .clk         (clk),
      .enable      (conf_valid && conf_addr == CONF_ADDRESS'(index)),
      .test_enable (scan_en),
      .gated_clk   (write_clk)
    );

    always_ff @(posedge write_clk or negedge rst_n) begin
      if (!rst_n) begin
        data <= RESET;
      end else begin
        data <= conf_data;
      end
    end

    assign value[index*POSITION_WIDTH +: POSITION_WIDTH] = data;
  end

  assign layer_z = value[CONF_LAYER_Z*POSITION_WIDTH +: STATIONS*LAYERS*POSITION_WIDTH];
  assign layer_y = value[CONF_LAYER_Y*POSITION_WIDTH +: STATIONS*LAYERS*POSITION_WIDTH];
  assign ratio   = value[CONF_RATIO*POSITION_WIDTH +: RESULT_WIDTH];

endmodule
