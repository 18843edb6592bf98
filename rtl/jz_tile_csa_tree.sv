// ----------------------------------------------------------------------------
// jz_tile_csa_tree.sv
// Dadda carry-save reduction of operand rows
// ----------------------------------------------------------------------------

module jz_tile_csa_tree #(
  parameter int                       ROWS    = 3,
  parameter int                       WIDTH   = 8,
  parameter logic [ROWS*WIDTH-1:0]    PRESENT = '1
) (
  input  logic [ROWS*WIDTH-1:0] rows,
  output logic [WIDTH-1:0]      sum,
  output logic [WIDTH-1:0]      carry
);

  // Only the bits set in PRESENT are reduced; the others must be zero. The
  // columns are compressed by full and half adders to the Dadda heights
  // 2, 3, 4, 6, 9, 13, 19, 28, 42, 63, and carries out of the top column are
  // dropped, so the result is modulo 2**WIDTH.

  // --------------------------------------------------------------------------
  // Column bookkeeping
  // --------------------------------------------------------------------------

  typedef int column_heights_t [WIDTH];

  function automatic column_heights_t initial_heights();
    column_heights_t height;
    for (int column = 0; column < WIDTH; column++) begin
      height[column] = 0;
      for (int row = 0; row < ROWS; row++) begin
        if (PRESENT[row*WIDTH+column]) begin
          height[column] = height[column] + 1;
        end
      end
    end
    return height;
  endfunction

  localparam column_heights_t START = initial_heights();

  function automatic int tallest();
    int height;
    height = 2;
    for (int column = 0; column < WIDTH; column++) begin
      if (START[column] > height) begin
        height = START[column];
      end
    end
    return height;
  endfunction

  localparam int HEIGHT = tallest();

  function automatic int level_count();
    int levels;
    int limit;
    levels = 0;
    limit  = 2;
    while (limit < HEIGHT) begin
      levels = levels + 1;
      limit  = limit * 3 / 2;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();
  localparam int STEPS  = LEVELS > 0 ? LEVELS : 1;

  // Four entries per level and column: height, full adders, half adders and
  // carries arriving from the column below.
  typedef int plan_t [STEPS*WIDTH*4];

  function automatic plan_t make_plan();
    plan_t           plan;
    column_heights_t height;
    int              limit;
    int              carries;
    int              excess;
    int              full;
    int              half;
    height = START;
    for (int step = 0; step < STEPS; step++) begin
      limit = 2;
      for (int later = step + 1; later < LEVELS; later++) begin
        limit = limit * 3 / 2;
      end
      carries = 0;
      for (int column = 0; column < WIDTH; column++) begin
        excess = height[column] + carries - limit;
        full   = excess > 0 && step < LEVELS ? excess / 2 : 0;
        half   = excess > 0 && step < LEVELS ? excess % 2 : 0;
        plan[(step*WIDTH+column)*4]   = height[column];
        plan[(step*WIDTH+column)*4+1] = full;
        plan[(step*WIDTH+column)*4+2] = half;
        plan[(step*WIDTH+column)*4+3] = carries;
        height[column] = height[column] - 2 * full - half + carries;
        carries        = full + half;
      end
    end
    return plan;
  endfunction

  localparam plan_t PLAN = make_plan();

  function automatic int final_height(int column);
    if (LEVELS == 0) begin
      return START[column];
    end
    return PLAN[((LEVELS-1)*WIDTH+column)*4] - 2 * PLAN[((LEVELS-1)*WIDTH+column)*4+1]
         - PLAN[((LEVELS-1)*WIDTH+column)*4+2] + PLAN[((LEVELS-1)*WIDTH+column)*4+3];
  endfunction

  function automatic int initial_slot(int row, int column);
    int count;
    count = 0;
    for (int above = 0; above < row; above++) begin
      if (PRESENT[above*WIDTH+column]) begin
        count = count + 1;
      end
    end
    return count;
  endfunction

  // --------------------------------------------------------------------------
  // Input columns
  // --------------------------------------------------------------------------

  for (genvar stage = 0; stage <= LEVELS; stage++) begin : g_stage
    logic [HEIGHT-1:0] heap [WIDTH];
  end

  for (genvar column = 0; column < WIDTH; column++) begin : g_input
    for (genvar row = 0; row < ROWS; row++) begin : g_row
      if (PRESENT[row*WIDTH+column]) begin : g_bit
        assign g_stage[0].heap[column][initial_slot(row, column)] = rows[row*WIDTH+column];
      end
    end

    if (START[column] < HEIGHT) begin : g_fill
      assign g_stage[0].heap[column][HEIGHT-1:START[column]] = '0;
    end
  end

  // --------------------------------------------------------------------------
  // Adder levels
  // --------------------------------------------------------------------------

  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    logic [HEIGHT-1:0] leaving [WIDTH];

    for (genvar column = 0; column < WIDTH; column++) begin : g_column
      localparam int COUNT  = PLAN[(level*WIDTH+column)*4];
      localparam int FULL   = PLAN[(level*WIDTH+column)*4+1];
      localparam int HALF   = PLAN[(level*WIDTH+column)*4+2];
      localparam int ARRIVE = PLAN[(level*WIDTH+column)*4+3];
      localparam int PASS   = COUNT - 3 * FULL - 2 * HALF;
      localparam int NEXT   = PASS + FULL + HALF + ARRIVE;
      localparam int LEAVE  = FULL + HALF;

      logic [HEIGHT-1:0] next;

      for (genvar adder = 0; adder < FULL; adder++) begin : g_full
        logic a;
        logic b;
        logic c;

        assign a = g_stage[level].heap[column][3*adder];
        assign b = g_stage[level].heap[column][3*adder+1];
        assign c = g_stage[level].heap[column][3*adder+2];

        logic p;

        assign p                      = a ^ b;
        assign next[PASS+adder]       = p ^ c;
        assign leaving[column][adder] = p ? c : a;
      end

      for (genvar adder = 0; adder < HALF; adder++) begin : g_half
        logic a;
        logic b;

        assign a = g_stage[level].heap[column][3*FULL+2*adder];
        assign b = g_stage[level].heap[column][3*FULL+2*adder+1];

        assign next[PASS+FULL+adder]       = a ^ b;
        assign leaving[column][FULL+adder] = a & b;
      end

      for (genvar index = 0; index < PASS; index++) begin : g_pass
        assign next[index] = g_stage[level].heap[column][3*FULL+2*HALF+index];
      end

      if (column > 0) begin : g_arrive
        for (genvar index = 0; index < ARRIVE; index++) begin : g_carry
          assign next[PASS+FULL+HALF+index] = leaving[column-1][index];
        end
      end

      if (NEXT < HEIGHT) begin : g_fill
        assign next[HEIGHT-1:NEXT] = '0;
      end

      if (LEAVE < HEIGHT) begin : g_idle
        assign leaving[column][HEIGHT-1:LEAVE] = '0;
      end

      assign g_stage[level+1].heap[column] = next;
    end
  end

  // --------------------------------------------------------------------------
  // Result pair
  // --------------------------------------------------------------------------

  for (genvar column = 0; column < WIDTH; column++) begin : g_result
    localparam int COUNT = final_height(column);

    assign sum[column]   = COUNT > 0 ? g_stage[LEVELS].heap[column][0] : 1'b0;
    assign carry[column] = COUNT > 1 ? g_stage[LEVELS].heap[column][1] : 1'b0;
  end

endmodule
