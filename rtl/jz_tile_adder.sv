// ----------------------------------------------------------------------------
// jz_tile_adder.sv
// Sklansky parallel-prefix adder
// ----------------------------------------------------------------------------

module jz_tile_adder #(
  parameter int WIDTH = 32
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  output logic [WIDTH-1:0] sum
);

  // The sum is modulo 2**WIDTH. Carries into bits 1 to WIDTH - 1 come from a
  // prefix tree of log2(WIDTH - 1) levels over the lower WIDTH - 1 bits.
  localparam int SPAN   = WIDTH - 1;
  localparam int LEVELS = $clog2(SPAN);

  logic [WIDTH-1:0] half_sum;

  assign half_sum = a ^ b;

  // --------------------------------------------------------------------------
  // Prefix levels
  // --------------------------------------------------------------------------

  // After level L the lowest 2**L bits hold complete carries, so only the
  // bits above keep propagate terms.
  for (genvar level = 0; level <= LEVELS; level++) begin : g_level
    logic [SPAN-1:0] carry_generate;

    if (level < LEVELS) begin : g_open
      logic [SPAN-1:1<<level] carry_propagate;
    end

    if (level == 0) begin : g_input
      assign carry_generate = a[SPAN-1:0] & b[SPAN-1:0];

      if (LEVELS > 0) begin : g_propagate
        assign g_level[0].g_open.carry_propagate = half_sum[SPAN-1:1];
      end
    end else begin : g_merge
      localparam int GROUP = 1 << (level - 1);

      for (genvar index = 0; index < SPAN; index++) begin : g_bit
        if ((index / GROUP) % 2 == 1) begin : g_join
          localparam int SOURCE = (index / GROUP) * GROUP - 1;

          assign carry_generate[index] = g_level[level-1].carry_generate[index]
                                       | (g_level[level-1].g_open.carry_propagate[index]
                                          & g_level[level-1].carry_generate[SOURCE]);

          if (level < LEVELS && index >= (1 << level)) begin : g_propagate
            assign g_level[level].g_open.carry_propagate[index] = g_level[level-1].g_open.carry_propagate[index]
                                                                & g_level[level-1].g_open.carry_propagate[SOURCE];
          end
        end else begin : g_pass
          assign carry_generate[index] = g_level[level-1].carry_generate[index];

          if (level < LEVELS && index >= (1 << level)) begin : g_propagate
            assign g_level[level].g_open.carry_propagate[index] = g_level[level-1].g_open.carry_propagate[index];
          end
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Sum
  // --------------------------------------------------------------------------

  assign sum = half_sum ^ {g_level[LEVELS].carry_generate, 1'b0};

endmodule
