// ----------------------------------------------------------------------------
// jz_result_merge.sv
// Tile result merge, pT map, seed line and result register
// ----------------------------------------------------------------------------

module jz_result_merge
  import jz_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             hold,
  input  logic             scan_en,

  // tile results
  input  logic [3:0]       fit_valid,
  input  logic [3:0]       fit_nofit,
  input  logic [3:0][15:0] fit_sagitta,
  input  logic [3:0][15:0] fit_deflection,

  // configuration
  input  logic [7:0]       pt_config,

  // seed line entry
  input  logic             entry_valid,
  input  logic             entry_dropped,
  input  logic [11:0]      entry_bcid,

  // pT table load
  input  logic             table_select,
  input  logic             table_write,
  input  logic [7:0]       table_addr,
  input  logic [15:0]      table_data,

  // pT table macro
  output logic             pt_en,
  output logic             pt_wr,
  output logic [7:0]       pt_addr,
  output logic [15:0]      pt_wr_data,
  input  logic [15:0]      pt_rd_data,

  // result stream
  output logic             result_valid,
  output logic [31:0]      result_data,
  output logic             busy
);

  // A seed on the pins in cycle s enters the line at the end of s + 1 and
  // its result leaves the output register in cycle s + BLOCK_LATENCY. Its
  // tile result is on the tile pins when the seed is at line position
  // TILE_LATENCY + 5, and its pT code joins it five positions later, which
  // is the last position at either lane count.
  localparam int LINE_LENGTH   = BLOCK_LATENCY - 2;
  localparam int JOIN_POSITION = TILE_LATENCY + 10;

  logic pipe_clk;

  jz_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (!hold),
    .test_enable (scan_en),
    .gated_clk   (pipe_clk)
  );

  // --------------------------------------------------------------------------
  // Merge and pT index
  // --------------------------------------------------------------------------

  logic        merge_valid_q;
  logic        merge_nofit_q;
  logic [15:0] merge_sagitta_q;
  logic [15:0] merge_deflection_q;
  logic [15:0] sagitta_any;
  logic [15:0] deflection_any;

  // Tile outputs are 0 while not valid, so an OR merges them.
  always_comb begin
    sagitta_any    = '0;
    deflection_any = '0;
    for (int tile = 0; tile < 4; tile++) begin
      sagitta_any    = sagitta_any | fit_sagitta[tile];
      deflection_any = deflection_any | fit_deflection[tile];
    end
  end

  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      merge_valid_q      <= 1'b0;
      merge_nofit_q      <= 1'b0;
      merge_sagitta_q    <= '0;
      merge_deflection_q <= '0;
    end else begin
      merge_valid_q      <= fit_valid != 4'b0000;
      merge_nofit_q      <= fit_nofit != 4'b0000;
      merge_sagitta_q    <= sagitta_any;
      merge_deflection_q <= deflection_any;
    end
  end

  function automatic logic [3:0] pt_bin(input logic [15:0] value, input logic [3:0] shift);
    logic [16:0] magnitude;
    logic [16:0] shifted;
    magnitude = value[15] ? 17'(-signed'({value[15], value})) : {1'b0, value};
    shifted   = magnitude >> shift;
    return shifted[16:4] != '0 ? 4'd15 : shifted[3:0];
  endfunction

  logic       index_valid_q;
  logic [7:0] index_q;
  logic       index_nofit_q;
  logic       index_charge_q;

  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      index_valid_q  <= 1'b0;
      index_q        <= '0;
      index_nofit_q  <= 1'b0;
      index_charge_q <= 1'b0;
    end else begin
      index_valid_q  <= merge_valid_q;
      index_q        <= {pt_bin(merge_sagitta_q, pt_config[3:0]), pt_bin(merge_deflection_q, pt_config[7:4])};
      index_nofit_q  <= merge_nofit_q;
      index_charge_q <= merge_sagitta_q[15];
    end
  end

  // --------------------------------------------------------------------------
  // pT table read
  // --------------------------------------------------------------------------

  // Table writes only happen while the hold register is set, when the
  // pipeline never reads. The address is selected by the unreset copy of
  // the hold register, as at the radius tables.
  assign pt_en      = (index_valid_q && !hold) || table_write;
  assign pt_wr      = table_write;
  assign pt_addr    = table_select ? table_addr : index_q;
  assign pt_wr_data = table_data;

  logic        lookup_valid_q;
  logic        lookup_nofit_q;
  logic        lookup_charge_q;
  logic        code_nofit_q;
  logic        code_charge_q;
  logic [15:0] code_q;

  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      lookup_valid_q  <= 1'b0;
      lookup_nofit_q  <= 1'b0;
      lookup_charge_q <= 1'b0;
      code_nofit_q    <= 1'b0;
      code_charge_q   <= 1'b0;
      code_q          <= '0;
    end else begin
      lookup_valid_q  <= index_valid_q;
      lookup_nofit_q  <= index_nofit_q;
      lookup_charge_q <= index_charge_q;
      code_nofit_q    <= lookup_nofit_q;
      code_charge_q   <= lookup_charge_q;
      if (lookup_valid_q) begin
        code_q <= pt_rd_data;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Seed line
  // --------------------------------------------------------------------------

  // The line runs from the seed dispatch to the result pins. Each segment
  // of LINE_SEGMENT positions has a clock gate of its own, so that no gated
  // clock tree spans the whole line.
  localparam int LINE_SEGMENT = 8;
  localparam int SEGMENTS     = (LINE_LENGTH + LINE_SEGMENT - 1) / LINE_SEGMENT;

  logic [SEGMENTS-1:0] segment_clk;

  for (genvar segment = 0; segment < SEGMENTS; segment++) begin : g_segment
    jz_clock_gate u_gate (
      .clk         (clk),
      .enable      (!hold),
      .test_enable (scan_en),
      .gated_clk   (segment_clk[segment])
    );
  end

  logic [LINE_LENGTH-1:0]       line_valid;
  logic [LINE_LENGTH-1:0]       line_dropped;
  logic [LINE_LENGTH-1:0][11:0] line_bcid;

  for (genvar position = 0; position < LINE_LENGTH; position++) begin : g_line
    logic        valid_in;
    logic        dropped_in;
    logic [11:0] bcid_in;
    logic        valid_q;
    logic        dropped_q;
    logic [11:0] bcid_q;

    if (position == 0) begin : g_entry
      assign valid_in   = entry_valid;
      assign dropped_in = entry_dropped;
      assign bcid_in    = entry_bcid;
    end else begin : g_pass
      assign valid_in   = line_valid[position-1];
      assign dropped_in = line_dropped[position-1];
      assign bcid_in    = line_bcid[position-1];
    end

    always_ff @(posedge segment_clk[position/LINE_SEGMENT] or negedge rst_n) begin
      if (!rst_n) begin
        valid_q   <= 1'b0;
        dropped_q <= 1'b0;
        bcid_q    <= '0;
      end else begin
        valid_q   <= valid_in;
        dropped_q <= dropped_in;
        bcid_q    <= bcid_in;
      end
    end

    assign line_valid[position]   = valid_q;
    assign line_dropped[position] = dropped_q;
    assign line_bcid[position]    = bcid_q;
  end

  // Code join
  // A dropped seed takes no code.
  logic        join_here;
  logic        last_nofit_q;
  logic        last_charge_q;
  logic [15:0] last_code_q;

  assign join_here = line_valid[JOIN_POSITION-1] && !line_dropped[JOIN_POSITION-1];

  always_ff @(posedge segment_clk[JOIN_POSITION/LINE_SEGMENT] or negedge rst_n) begin
    if (!rst_n) begin
      last_nofit_q  <= 1'b0;
      last_charge_q <= 1'b0;
      last_code_q   <= '0;
    end else if (join_here) begin
      last_nofit_q  <= code_nofit_q;
      last_charge_q <= code_charge_q;
      last_code_q   <= code_nofit_q ? 16'd0 : code_q;
    end else begin
      last_nofit_q  <= 1'b0;
      last_charge_q <= 1'b0;
      last_code_q   <= '0;
    end
  end

  assign busy = entry_valid || line_valid != '0;

  // --------------------------------------------------------------------------
  // Result register
  // --------------------------------------------------------------------------

  // Not held: the valid bit is cleared at the end of a held cycle, so that
  // each result is on the pins for exactly one cycle. The output registers
  // have clock gates of their own, placed with them at the result pins, so
  // that their clock arrives like that of the other port registers.
  logic result_load;
  logic data_clk;
  logic valid_clk;

  assign result_load = line_valid[LINE_LENGTH-1] && !hold;

  jz_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (result_load),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  jz_clock_gate u_valid_gate (
    .clk         (clk),
    .enable      (result_load || result_valid),
    .test_enable (scan_en),
    .gated_clk   (valid_clk)
  );

  always_ff @(posedge valid_clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= result_load;
    end
  end

  always_ff @(posedge data_clk or negedge rst_n) begin
    if (!rst_n) begin
      result_data <= '0;
    end else begin
      result_data <= {line_bcid[LINE_LENGTH-1],
                      line_dropped[LINE_LENGTH-1],
                      last_nofit_q,
                      last_charge_q,
                      1'b0,
                      last_code_q};
    end
  end

endmodule
