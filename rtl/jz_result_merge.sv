// ----------------------------------------------------------------------------
// jz_result_merge.sv
// Tile result merge, pT map, latency pad and result register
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
  input  logic [1:0]       entry_wait,

  // pT table load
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
  // pT code, read at the end of R + TILE_LATENCY + 5 with R = s + 1 + wait,
  // joins it at line position JOIN_FIRST + wait.
  localparam int LINE_LENGTH = BLOCK_LATENCY - 2;
  localparam int JOIN_FIRST  = TILE_LATENCY + 7;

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
  // pipeline never reads.
  assign pt_en      = (index_valid_q && !hold) || table_write;
  assign pt_wr      = table_write;
  assign pt_addr    = hold ? table_addr : index_q;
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
  // Seed line and latency pad
  // --------------------------------------------------------------------------

  logic [LINE_LENGTH-1:0]                line_valid_q;
  logic [LINE_LENGTH-1:0]                line_dropped_q;
  logic [LINE_LENGTH-1:0][11:0]          line_bcid_q;
  logic [LINE_LENGTH-2:0][1:0]           line_wait_q;
  logic [LINE_LENGTH-1:JOIN_FIRST]       line_nofit_q;
  logic [LINE_LENGTH-1:JOIN_FIRST]       line_charge_q;
  logic [LINE_LENGTH-1:JOIN_FIRST][15:0] line_code_q;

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

  for (genvar position = 0; position < LINE_LENGTH; position++) begin : g_line
    logic        valid_in;
    logic        dropped_in;
    logic [11:0] bcid_in;
    logic [1:0]  wait_in;

    if (position == 0) begin : g_entry
      assign valid_in   = entry_valid;
      assign dropped_in = entry_dropped;
      assign bcid_in    = entry_bcid;
      assign wait_in    = entry_wait;
    end else begin : g_pass
      assign valid_in   = line_valid_q[position-1];
      assign dropped_in = line_dropped_q[position-1];
      assign bcid_in    = line_bcid_q[position-1];
      assign wait_in    = line_wait_q[position-1];
    end

    always_ff @(posedge segment_clk[position/LINE_SEGMENT] or negedge rst_n) begin
      if (!rst_n) begin
        line_valid_q[position]   <= 1'b0;
        line_dropped_q[position] <= 1'b0;
        line_bcid_q[position]    <= '0;
      end else begin
        line_valid_q[position]   <= valid_in;
        line_dropped_q[position] <= dropped_in;
        line_bcid_q[position]    <= bcid_in;
      end
    end

    if (position < LINE_LENGTH - 1) begin : g_wait
      always_ff @(posedge segment_clk[position/LINE_SEGMENT] or negedge rst_n) begin
        if (!rst_n) begin
          line_wait_q[position] <= '0;
        end else begin
          line_wait_q[position] <= wait_in;
        end
      end
    end
  end

  // The code stage holds the code of the seed that sits at position
  // JOIN_FIRST - 1 + wait with that wait. No other seed matches, because
  // readout starts are at least four cycles apart.
  for (genvar position = JOIN_FIRST; position < LINE_LENGTH; position++) begin : g_join
    logic        join_here;
    logic        pass_nofit;
    logic        pass_charge;
    logic [15:0] pass_code;

    assign join_here = line_valid_q[position-1]
                    && !line_dropped_q[position-1]
                    && line_wait_q[position-1] == 2'(position - JOIN_FIRST);

    if (position == JOIN_FIRST) begin : g_first
      assign pass_nofit  = 1'b0;
      assign pass_charge = 1'b0;
      assign pass_code   = '0;
    end else begin : g_next
      assign pass_nofit  = line_nofit_q[position-1];
      assign pass_charge = line_charge_q[position-1];
      assign pass_code   = line_code_q[position-1];
    end

    always_ff @(posedge segment_clk[position/LINE_SEGMENT] or negedge rst_n) begin
      if (!rst_n) begin
        line_nofit_q[position]  <= 1'b0;
        line_charge_q[position] <= 1'b0;
        line_code_q[position]   <= '0;
      end else if (join_here) begin
        line_nofit_q[position]  <= code_nofit_q;
        line_charge_q[position] <= code_charge_q;
        line_code_q[position]   <= code_nofit_q ? 16'd0 : code_q;
      end else begin
        line_nofit_q[position]  <= pass_nofit;
        line_charge_q[position] <= pass_charge;
        line_code_q[position]   <= pass_code;
      end
    end
  end

  assign busy = entry_valid || line_valid_q != '0;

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

  assign result_load = line_valid_q[LINE_LENGTH-1] && !hold;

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
      result_data <= {line_bcid_q[LINE_LENGTH-1],
                      line_dropped_q[LINE_LENGTH-1],
                      line_nofit_q[LINE_LENGTH-1],
                      line_charge_q[LINE_LENGTH-1],
                      1'b0,
                      line_code_q[LINE_LENGTH-1]};
    end
  end

endmodule
