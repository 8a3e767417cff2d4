// ============================================================================
// fdc_cmul_dot.sv  Rounded sum of two Booth-recoded products
// ============================================================================

module fdc_cmul_dot #(
  parameter int WIDTH     = 18,
  parameter int S2_LEVELS = 6,   // carry-save levels in stage 2
  parameter int S3_SUM    = 6    // result bits added in stage 3
) (
  input  logic                    clk,
  input  logic signed [WIDTH+1:0] data0,
  input  logic        [9:0]       one0,
  input  logic        [9:0]       two0,
  input  logic        [9:0]       negate0,
  input  logic signed [WIDTH+1:0] data1,
  input  logic        [9:0]       one1,
  input  logic        [9:0]       two1,
  input  logic        [9:0]       negate1,
  output logic        [WIDTH+3:0] result
);

  // The columns hold the exact sum of both products (magnitude at most
  // 2^(WIDTH+20)), so every sum below can wrap modulo 2^COLUMNS.
  localparam int DATA_WIDTH    = WIDTH + 2;
  localparam int PRODUCT_WIDTH = WIDTH + 3;
  localparam int DIGITS        = 10;
  localparam int COLUMNS       = WIDTH + 22;
  localparam int FRACTION      = 18;
  localparam int OUTPUT_WIDTH  = COLUMNS - FRACTION;

  // ==========================================================================
  // Bit matrix plan
  // ==========================================================================
  // The partial-product sign bits are entered inverted. This row subtracts
  // their weight again and adds the rounding half (2^17).
  function automatic longint constant_row();
    longint value;
    value = longint'(1) << (FRACTION - 1);
    for (int digit = 0; digit < DIGITS; digit++) begin
      value -= longint'(2) << (2 * digit + PRODUCT_WIDTH - 1);
    end
    return value & ((longint'(1) << COLUMNS) - 1);
  endfunction

  localparam longint CONSTANT = constant_row();

  // Initial column heights
  function automatic int initial_height(int column);
    int bits;
    bits = 0;
    for (int digit = 0; digit < DIGITS; digit++) begin
      if (column >= 2 * digit && column < 2 * digit + PRODUCT_WIDTH) bits += 2;
      if (column == 2 * digit) bits += 2;
    end
    if (CONSTANT[column]) bits += 1;
    return bits;
  endfunction

  // The reduction plan is worked out at elaboration by the constant functions
  // below, so that only bits which exist are built and registered.
  localparam int MAX_LEVELS = 10;
  localparam int ENTRY_BITS = 12;   // {half:1, full:5, height:6}
  localparam int PLAN_BITS  = (MAX_LEVELS + 1) * COLUMNS * ENTRY_BITS;

  // Dadda target below the tallest column
  function automatic int dadda_target(int tallest);
    int target;
    int next;
    target = 2;
    next   = 3;
    while (next < tallest) begin
      target = next;
      next   = next * 3 / 2;
    end
    return target;
  endfunction

  // Every bit triple gets a full adder, and a half adder is added only where
  // the column would otherwise exceed the Dadda target. This leaves fewer bits
  // to register than Dadda's scheme and takes the same number of levels.
  function automatic logic [PLAN_BITS-1:0] reduction_plan();
    logic [PLAN_BITS-1:0] plan;
    int heights [COLUMNS];
    int next_heights [COLUMNS];
    int tallest;
    int target;
    int carries;
    int full;
    int half;
    int remaining;
    plan = '0;
    for (int column = 0; column < COLUMNS; column++) begin
      heights[column] = initial_height(column);
    end
    for (int level = 0; level <= MAX_LEVELS; level++) begin
      tallest = 0;
      for (int column = 0; column < COLUMNS; column++) begin
        if (heights[column] > tallest) tallest = heights[column];
      end
      target  = dadda_target(tallest);
      carries = 0;
      for (int column = 0; column < COLUMNS; column++) begin
        full      = (tallest > 2) ? heights[column] / 3 : 0;
        half      = 0;
        remaining = heights[column] + carries - 2 * full;
        if (tallest > 2 && remaining > target && heights[column] - 3 * full >= 2) half = 1;
        next_heights[column] = remaining - half;
        plan[(level * COLUMNS + column) * ENTRY_BITS +: ENTRY_BITS] =
            {1'(half), 5'(full), 6'(heights[column])};
        carries = full + half;
      end
      for (int column = 0; column < COLUMNS; column++) begin
        heights[column] = next_heights[column];
      end
    end
    return plan;
  endfunction

  localparam logic [PLAN_BITS-1:0] PLAN = reduction_plan();

  // Plan lookup
  function automatic int plan_height(int level, int column);
    return int'(PLAN[(level * COLUMNS + column) * ENTRY_BITS +: 6]);
  endfunction

  function automatic int plan_full(int level, int column);
    return int'(PLAN[(level * COLUMNS + column) * ENTRY_BITS + 6 +: 5]);
  endfunction

  function automatic int plan_half(int level, int column);
    return int'(PLAN[(level * COLUMNS + column) * ENTRY_BITS + 11 +: 1]);
  endfunction

  function automatic int tallest_column(int level);
    int tallest;
    tallest = 0;
    for (int column = 0; column < COLUMNS; column++) begin
      if (plan_height(level, column) > tallest) tallest = plan_height(level, column);
    end
    return tallest;
  endfunction

  function automatic int tallest_overall();
    int tallest;
    tallest = 0;
    for (int level = 0; level <= MAX_LEVELS; level++) begin
      if (tallest_column(level) > tallest) tallest = tallest_column(level);
    end
    return tallest;
  endfunction

  function automatic int level_count();
    int level;
    level = 0;
    while (level < MAX_LEVELS && tallest_column(level) > 2) level++;
    return level;
  endfunction

  // Offset of a column in the register after a level
  function automatic int register_offset(int level, int column);
    int offset;
    offset = 0;
    for (int below = 0; below < column; below++) begin
      offset += plan_height(level, below);
    end
    return offset;
  endfunction

  localparam int LEVELS      = level_count();
  localparam int MAX_HEIGHT  = tallest_overall();
  localparam int STAGE2_BITS = register_offset(S2_LEVELS, COLUMNS);

  // Product slots, below negate and constant
  function automatic int product_slot(int column, int product);
    int slot;
    slot = 0;
    for (int other = 0; other < product; other++) begin
      if (column >= 2 * (other / 2) && column < 2 * (other / 2) + PRODUCT_WIDTH) slot++;
    end
    return slot;
  endfunction

  function automatic int product_count(int column);
    return product_slot(column, 2 * DIGITS);
  endfunction

  // Adders as {carry, sum}
  function automatic logic [1:0] full_add(input logic x, input logic y, input logic z);
    return {(x & y) | (x & z) | (y & z), x ^ y ^ z};
  endfunction

  function automatic logic [1:0] half_add(input logic x, input logic y);
    return {x & y, x ^ y};
  endfunction

  // ==========================================================================
  // Partial products
  // ==========================================================================
  // Booth selection
  logic [PRODUCT_WIDTH-1:0] partial [2*DIGITS];   // 2*digit + operand
  logic [PRODUCT_WIDTH:0]   extended0;
  logic [PRODUCT_WIDTH:0]   extended1;

  assign extended0 = {data0[DATA_WIDTH-1], data0, 1'b0};
  assign extended1 = {data1[DATA_WIDTH-1], data1, 1'b0};

  always_comb begin
    for (int digit = 0; digit < DIGITS; digit++) begin
      for (int position = 0; position < PRODUCT_WIDTH; position++) begin
        partial[2*digit][position]   = ((one0[digit] & extended0[position+1])
                                      | (two0[digit] & extended0[position])) ^ negate0[digit];
        partial[2*digit+1][position] = ((one1[digit] & extended1[position+1])
                                      | (two1[digit] & extended1[position])) ^ negate1[digit];
      end
      partial[2*digit][PRODUCT_WIDTH-1]   = ~partial[2*digit][PRODUCT_WIDTH-1];
      partial[2*digit+1][PRODUCT_WIDTH-1] = ~partial[2*digit+1][PRODUCT_WIDTH-1];
    end
  end

  // Initial bit matrix
  wire [MAX_HEIGHT-1:0] matrix [COLUMNS];

  for (genvar column = 0; column < COLUMNS; column++) begin : g_matrix
    localparam int PRODUCTS = product_count(column);

    for (genvar product = 0; product < 2 * DIGITS; product++) begin : g_product
      localparam int SHIFT = 2 * (product / 2);
      if (column >= SHIFT && column < SHIFT + PRODUCT_WIDTH) begin : g_present
        assign matrix[column][product_slot(column, product)] = partial[product][column - SHIFT];
      end
    end

    if (column % 2 == 0 && column / 2 < DIGITS) begin : g_negate
      assign matrix[column][PRODUCTS]     = negate0[column/2];
      assign matrix[column][PRODUCTS + 1] = negate1[column/2];
    end

    if (CONSTANT[column]) begin : g_constant
      assign matrix[column][initial_height(column) - 1] = 1'b1;
    end

    for (genvar slot = initial_height(column); slot < MAX_HEIGHT; slot++) begin : g_zero
      assign matrix[column][slot] = 1'b0;
    end
  end

  // ==========================================================================
  // Carry-save levels
  // ==========================================================================
  // Level inputs, registered after level S2_LEVELS
  wire  [STAGE2_BITS-1:0] stage2_next;
  logic [STAGE2_BITS-1:0] stage2_bits;

  always_ff @(posedge clk) begin
    stage2_bits <= stage2_next;
  end

  for (genvar level = 0; level <= LEVELS; level++) begin : g_level
    wire [MAX_HEIGHT-1:0] bits [COLUMNS];

    for (genvar column = 0; column < COLUMNS; column++) begin : g_column
      if (level == 0) begin : g_first
        assign bits[column] = matrix[column];
      end else if (level == S2_LEVELS) begin : g_register
        localparam int OFFSET = register_offset(S2_LEVELS, column);
        localparam int HEIGHT = plan_height(level, column);
        for (genvar slot = 0; slot < HEIGHT; slot++) begin : g_bit
          assign stage2_next[OFFSET + slot] = g_reduce[level-1].outputs[column][slot];
          assign bits[column][slot]         = stage2_bits[OFFSET + slot];
        end
        for (genvar slot = HEIGHT; slot < MAX_HEIGHT; slot++) begin : g_zero
          assign bits[column][slot] = 1'b0;
        end
      end else begin : g_chain
        assign bits[column] = g_reduce[level-1].outputs[column];
      end
    end
  end

  // Adders of each level
  for (genvar level = 0; level < LEVELS; level++) begin : g_reduce
    wire [MAX_HEIGHT-1:0] outputs [COLUMNS];   // sums, passed bits, carries in
    wire [MAX_HEIGHT-1:0] carries [COLUMNS];

    for (genvar column = 0; column < COLUMNS; column++) begin : g_column
      localparam int HEIGHT   = plan_height(level, column);
      localparam int FULL     = plan_full(level, column);
      localparam int HALF     = plan_half(level, column);
      localparam int PASSED   = HEIGHT - 3 * FULL - 2 * HALF;
      localparam int CARRY_IN = (column > 0)
                              ? plan_full(level, column - 1) + plan_half(level, column - 1)
                              : 0;

      for (genvar adder = 0; adder < FULL; adder++) begin : g_full
        assign {carries[column][adder], outputs[column][adder]} =
            full_add(g_level[level].bits[column][3*adder],
                     g_level[level].bits[column][3*adder+1],
                     g_level[level].bits[column][3*adder+2]);
      end

      if (HALF > 0) begin : g_half
        assign {carries[column][FULL], outputs[column][FULL]} =
            half_add(g_level[level].bits[column][3*FULL],
                     g_level[level].bits[column][3*FULL+1]);
      end

      for (genvar slot = FULL + HALF; slot < MAX_HEIGHT; slot++) begin : g_zero_carry
        assign carries[column][slot] = 1'b0;
      end

      for (genvar slot = 0; slot < PASSED; slot++) begin : g_pass
        assign outputs[column][FULL + HALF + slot] =
            g_level[level].bits[column][3*FULL + 2*HALF + slot];
      end

      for (genvar slot = 0; slot < CARRY_IN; slot++) begin : g_carry_in
        assign outputs[column][FULL + HALF + PASSED + slot] = carries[column-1][slot];
      end

      for (genvar slot = FULL + HALF + PASSED + CARRY_IN; slot < MAX_HEIGHT; slot++) begin : g_zero
        assign outputs[column][slot] = 1'b0;
      end
    end
  end

  // A bad plan or parameter instantiates a module that does not exist, so
  // elaboration stops in any tool that reads this file.
  if (tallest_column(LEVELS) > 2
      || S2_LEVELS < 1 || S2_LEVELS >= LEVELS
      || S3_SUM < 1 || S3_SUM >= OUTPUT_WIDTH) begin : g_invalid_plan
    fdc_cmul_dot_plan_is_invalid u_invalid ();
  end

  // ==========================================================================
  // Stage 3
  // ==========================================================================
  // Final two rows
  logic [COLUMNS-1:0] row0;
  logic [COLUMNS-1:0] row1;

  for (genvar column = 0; column < COLUMNS; column++) begin : g_rows
    localparam int HEIGHT = plan_height(LEVELS, column);
    assign row0[column] = (HEIGHT > 0) ? g_level[LEVELS].bits[column][0] : 1'b0;
    assign row1[column] = (HEIGHT > 1) ? g_level[LEVELS].bits[column][1] : 1'b0;
  end

  // The fraction columns only matter for their carry. That carry and the
  // lowest S3_SUM result columns are added here to shorten the stage 4 adder.
  localparam int LOW_WIDTH  = FRACTION + S3_SUM;
  localparam int HIGH_WIDTH = OUTPUT_WIDTH - S3_SUM;

  // Sklansky adder with carry out
  function automatic logic [LOW_WIDTH:0] add_low(input logic [LOW_WIDTH-1:0] x,
                                                 input logic [LOW_WIDTH-1:0] y);
    logic [LOW_WIDTH-1:0] g;
    logic [LOW_WIDTH-1:0] t;
    logic [LOW_WIDTH-1:0] h;
    h = x ^ y;
    g = x & y;
    t = h;
    for (int span = 1; span < LOW_WIDTH; span = span * 2) begin
      for (int k = 0; k < LOW_WIDTH; k++) begin
        if ((k / span) % 2 == 1) begin
          g[k] = g[k] | (t[k] & g[(k / span) * span - 1]);
          t[k] = t[k] & t[(k / span) * span - 1];
        end
      end
    end
    return {g[LOW_WIDTH-1], h ^ {g[LOW_WIDTH-2:0], 1'b0}};
  endfunction

  logic [LOW_WIDTH:0]    low_sum;
  logic                  stage3_carry;
  logic [HIGH_WIDTH-1:0] stage3_row0;
  logic [HIGH_WIDTH-1:0] stage3_row1;
  logic [S3_SUM-1:0]     stage3_low;

  assign low_sum = add_low(row0[LOW_WIDTH-1:0], row1[LOW_WIDTH-1:0]);

  always_ff @(posedge clk) begin
    stage3_row0  <= row0[COLUMNS-1:LOW_WIDTH];
    stage3_row1  <= row1[COLUMNS-1:LOW_WIDTH];
    stage3_carry <= low_sum[LOW_WIDTH];
    stage3_low   <= low_sum[LOW_WIDTH-1:FRACTION];
  end

  // ==========================================================================
  // Stage 4
  // ==========================================================================
  // Sklansky adder with carry in
  function automatic logic [HIGH_WIDTH-1:0] add_high(input logic [HIGH_WIDTH-1:0] x,
                                                     input logic [HIGH_WIDTH-1:0] y,
                                                     input logic              carry);
    logic [HIGH_WIDTH:0]   g;   // node k covers the carry in and bits 0 to k-1
    logic [HIGH_WIDTH:0]   t;
    logic [HIGH_WIDTH-1:0] h;
    h = x ^ y;
    g = {x & y, carry};
    t = {h, 1'b0};
    for (int span = 1; span <= HIGH_WIDTH; span = span * 2) begin
      for (int k = 0; k <= HIGH_WIDTH; k++) begin
        if ((k / span) % 2 == 1) begin
          g[k] = g[k] | (t[k] & g[(k / span) * span - 1]);
          t[k] = t[k] & t[(k / span) * span - 1];
        end
      end
    end
    return h ^ g[HIGH_WIDTH-1:0];
  endfunction

  always_ff @(posedge clk) begin
    result <= {add_high(stage3_row0, stage3_row1, stage3_carry), stage3_low};
  end

endmodule
