// ============================================================================
// tx_fir_sum.sv : one filter output, Booth products and adder tree
// ============================================================================

module tx_fir_sum
  import titlis_iqc_pkg::*;
#(
  localparam int PRODUCTS = NTAPS + 1,
  localparam int DIGITS   = SAMPLE_W / 2
)
(
  input  logic                            clk,
  input  logic [PRODUCTS-1:0][DIGITS-1:0] one_i,
  input  logic [PRODUCTS-1:0][DIGITS-1:0] two_i,
  input  logic [PRODUCTS-1:0][DIGITS-1:0] negate_i,
  input  logic [PRODUCTS-1:0][COEF_W-1:0] coef_i,
  output logic [SUM_W-1:0]                sum_o
);

  // --------------------------------------------------------------------------
  // Partial product layout
  // --------------------------------------------------------------------------

  // Each Booth row is 13 bits wide at column 2 * digit, with its sign bit
  // inverted. One constant pays back the inversions and replaces the sign
  // extension of every row.
  localparam int ROW_W = COEF_W + 1;

  function automatic logic [SUM_W-1:0] sign_fix();
    int total;
    total = 0;
    for (int digit = 0; digit < DIGITS; digit++) begin
      total -= PRODUCTS << (ROW_W - 1 + 2 * digit);
    end
    return SUM_W'(total);
  endfunction

  localparam logic [SUM_W-1:0] SIGN_FIX = sign_fix();

  // column order: constant bit, negation bits, rows by digit and product
  function automatic int start_height(int column);
    int height;
    height = int'(SIGN_FIX[column]);
    for (int digit = 0; digit < DIGITS; digit++) begin
      if (column == 2 * digit) begin
        height += PRODUCTS;
      end
      if (column >= 2 * digit && column < 2 * digit + ROW_W) begin
        height += PRODUCTS;
      end
    end
    return height;
  endfunction

  function automatic int rows_below(int column, int digit);
    int rows;
    rows = 0;
    for (int lower = 0; lower < digit; lower++) begin
      if (column < 2 * lower + ROW_W) begin
        rows++;
      end
    end
    return rows;
  endfunction

  // --------------------------------------------------------------------------
  // Dadda reduction plan
  // --------------------------------------------------------------------------

  function automatic int dadda_height(int index);
    int height;
    height = 2;
    for (int step = 0; step < index; step++) begin
      height = height * 3 / 2;
    end
    return height;
  endfunction

  function automatic int step_count();
    int tallest;
    int steps;
    tallest = 0;
    for (int column = 0; column < SUM_W; column++) begin
      if (start_height(column) > tallest) begin
        tallest = start_height(column);
      end
    end
    steps = 0;
    while (dadda_height(steps) < tallest) begin
      steps++;
    end
    return steps;
  endfunction

  localparam int STEPS = step_count();

  localparam int ITEM_HEIGHT = 0;
  localparam int ITEM_FULL   = 1;
  localparam int ITEM_HALF   = 2;
  localparam int ITEM_PASS   = 3;
  localparam int ITEM_OFFSET = 4;

  localparam int ENTRY_W = 32;

  typedef logic [(STEPS+1)*(SUM_W+1)*ENTRY_W-1:0] table_t;

  function automatic int entry_index(int step, int column);
    return step * (SUM_W + 1) + column;
  endfunction

  // Column heights before each step, the full and half adders and passed
  // bits of each step, and where each column starts in its level. Each step
  // brings every column down to the next Dadda height. Carries out of the
  // top column are dropped, as the sum is taken modulo 2^23.
  function automatic table_t plan(int item);
    table_t result;
    int     height [SUM_W];
    int     carries;
    int     excess;
    int     full;
    int     half;
    int     start;
    result = '0;
    for (int column = 0; column < SUM_W; column++) begin
      height[column] = start_height(column);
    end
    for (int step = 0; step <= STEPS; step++) begin
      start   = 0;
      carries = 0;
      for (int column = 0; column < SUM_W; column++) begin
        excess = step < STEPS ? height[column] + carries - dadda_height(STEPS - 1 - step) : 0;
        full   = excess > 0 ? excess / 2 : 0;
        half   = excess > 0 ? excess % 2 : 0;
        case (item)
          ITEM_HEIGHT: result[entry_index(step, column)*ENTRY_W +: ENTRY_W] = height[column];
          ITEM_FULL:   result[entry_index(step, column)*ENTRY_W +: ENTRY_W] = full;
          ITEM_HALF:   result[entry_index(step, column)*ENTRY_W +: ENTRY_W] = half;
          ITEM_PASS:   result[entry_index(step, column)*ENTRY_W +: ENTRY_W] = height[column] - 3 * full - 2 * half;
          default:     result[entry_index(step, column)*ENTRY_W +: ENTRY_W] = start;
        endcase
        start          += height[column];
        height[column] = height[column] - 2 * full - half + carries;
        carries        = full + half;
      end
      if (item == ITEM_OFFSET) begin
        result[entry_index(step, SUM_W)*ENTRY_W +: ENTRY_W] = start;
      end
    end
    return result;
  endfunction

  localparam table_t HEIGHT = plan(ITEM_HEIGHT);
  localparam table_t FULL   = plan(ITEM_FULL);
  localparam table_t HALF   = plan(ITEM_HALF);
  localparam table_t PASS   = plan(ITEM_PASS);
  localparam table_t OFFSET = plan(ITEM_OFFSET);

  function automatic int entry(table_t plan_table, int step, int column);
    return int'(plan_table[entry_index(step, column)*ENTRY_W +: ENTRY_W]);
  endfunction

  // --------------------------------------------------------------------------
  // Partial products
  // --------------------------------------------------------------------------

  logic [entry(OFFSET, 0, SUM_W)-1:0] start;

  for (genvar column = 0; column < SUM_W; column++) begin : g_sign_fix
    if (SIGN_FIX[column]) begin : g_one
      assign start[entry(OFFSET, 0, column)] = 1'b1;
    end
  end

  for (genvar product = 0; product < PRODUCTS; product++) begin : g_product
    logic [ROW_W-1:0] single;
    logic [ROW_W-1:0] double;

    assign single = {coef_i[product][COEF_W-1], coef_i[product]};
    assign double = {coef_i[product], 1'b0};

    for (genvar digit = 0; digit < DIGITS; digit++) begin : g_digit
      localparam int NEGATE_AT = entry(OFFSET, 0, 2*digit) + int'(SIGN_FIX[2*digit]) + product;

      logic [ROW_W-1:0] magnitude;
      logic [ROW_W-1:0] row;

      assign magnitude = ({ROW_W{one_i[product][digit]}} & single) | ({ROW_W{two_i[product][digit]}} & double);
      assign row       = magnitude ^ {ROW_W{negate_i[product][digit]}};

      assign start[NEGATE_AT] = negate_i[product][digit];

      for (genvar position = 0; position < ROW_W; position++) begin : g_bit
        localparam int COLUMN    = 2 * digit + position;
        localparam int NEGATIONS = COLUMN % 2 == 0 && COLUMN / 2 < DIGITS ? PRODUCTS : 0;
        localparam int AT        = entry(OFFSET, 0, COLUMN) + int'(SIGN_FIX[COLUMN]) + NEGATIONS + PRODUCTS * rows_below(COLUMN, digit) + product;

        if (position == ROW_W - 1) begin : g_sign
          assign start[AT] = ~row[position];
        end else begin : g_value
          assign start[AT] = row[position];
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Adder tree
  // --------------------------------------------------------------------------

  // Stage 3 holds the recoding, the coefficient broadcast, the partial
  // products and the steps down to height 9. The last four steps fill
  // stage 4 and the carry-propagate adder stage 5.
  localparam int STAGE3_STEPS = STEPS - 4;

  for (genvar step = 0; step < STEPS; step++) begin : g_step
    logic [entry(OFFSET, step, SUM_W)-1:0]   bits;
    logic [entry(OFFSET, step+1, SUM_W)-1:0] next;

    if (step == 0) begin : g_start
      assign bits = start;
    end else if (step == STAGE3_STEPS) begin : g_register
      always_ff @(posedge clk) begin
        bits <= g_step[step-1].next;
      end
    end else begin : g_chain
      assign bits = g_step[step-1].next;
    end

    // next column: passed bits, half sums, carries in, full sums
    for (genvar column = 0; column < SUM_W; column++) begin : g_column
      localparam int FULLS   = entry(FULL, step, column);
      localparam int HALVES  = entry(HALF, step, column);
      localparam int PASSED  = entry(PASS, step, column);
      localparam int CARRIES = column == 0 ? 0 : entry(FULL, step, column-1) + entry(HALF, step, column-1);
      localparam int FROM    = entry(OFFSET, step, column);
      localparam int TO      = entry(OFFSET, step+1, column);
      localparam int CARRY   = column == SUM_W - 1 ? 0 : entry(OFFSET, step+1, column+1) + entry(PASS, step, column+1) + entry(HALF, step, column+1);

      if (PASSED > 0) begin : g_pass
        assign next[TO +: PASSED] = bits[FROM + 3 * FULLS + 2 * HALVES +: PASSED];
      end

      for (genvar index = 0; index < HALVES; index++) begin : g_half
        localparam int IN = FROM + 3 * FULLS + 2 * index;

        assign next[TO + PASSED + index] = bits[IN] ^ bits[IN + 1];

        if (column < SUM_W - 1) begin : g_carry
          assign next[CARRY + index] = bits[IN] & bits[IN + 1];
        end
      end

      for (genvar index = 0; index < FULLS; index++) begin : g_full
        localparam int IN = FROM + 3 * index;

        assign next[TO + PASSED + HALVES + CARRIES + index] = bits[IN] ^ bits[IN + 1] ^ bits[IN + 2];

        if (column < SUM_W - 1) begin : g_carry
          assign next[CARRY + HALVES + index] = (bits[IN] & bits[IN + 1]) | (bits[IN] & bits[IN + 2]) | (bits[IN + 1] & bits[IN + 2]);
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Carry-propagate adder
  // --------------------------------------------------------------------------

  logic [SUM_W-1:0] upper;
  logic [SUM_W-1:0] lower;
  logic [SUM_W-1:0] upper_q;
  logic [SUM_W-1:0] lower_q;

  for (genvar column = 0; column < SUM_W; column++) begin : g_rows
    localparam int AT = entry(OFFSET, STEPS, column);

    if (entry(HEIGHT, STEPS, column) > 0) begin : g_upper
      assign upper[column] = g_step[STEPS-1].next[AT];
    end else begin : g_upper_zero
      assign upper[column] = 1'b0;
    end

    if (entry(HEIGHT, STEPS, column) > 1) begin : g_lower
      assign lower[column] = g_step[STEPS-1].next[AT + 1];
    end else begin : g_lower_zero
      assign lower[column] = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    upper_q <= upper;
    lower_q <= lower;
  end

  // Kogge-Stone carries. Every level is kept, so that logic optimization
  // cannot fold the prefix tree back into a ripple chain.
  function automatic int prefix_levels();
    int levels;
    levels = 0;
    while ((1 << levels) < SUM_W - 1) begin
      levels++;
    end
    return levels;
  endfunction

  localparam int PREFIX_LEVELS = prefix_levels();

  logic [SUM_W-1:0] propagate_bits;

  assign propagate_bits = upper_q ^ lower_q;

  for (genvar level = 0; level <= PREFIX_LEVELS; level++) begin : g_prefix
    localparam int SPAN = 1 << level;

    (* keep *) logic [SUM_W-2:0] carry;

    if (level == 0) begin : g_start
      assign carry = upper_q[SUM_W-2:0] & lower_q[SUM_W-2:0];
    end else begin : g_merge
      localparam int LOWER = SPAN / 2;

      assign carry[LOWER-1:0] = g_prefix[level-1].carry[LOWER-1:0];

      for (genvar index = LOWER; index < SUM_W - 1; index++) begin : g_bit
        assign carry[index] = g_prefix[level-1].carry[index] | (g_prefix[level-1].g_chain.chain[index] & g_prefix[level-1].carry[index-LOWER]);
      end
    end

    if (SPAN < SUM_W - 1) begin : g_chain
      (* keep *) logic [SUM_W-2:SPAN] chain;

      if (level == 0) begin : g_start
        assign chain = propagate_bits[SUM_W-2:SPAN];
      end else begin : g_merge
        localparam int LOWER = SPAN / 2;

        for (genvar index = SPAN; index < SUM_W - 1; index++) begin : g_bit
          assign chain[index] = g_prefix[level-1].g_chain.chain[index] & g_prefix[level-1].g_chain.chain[index-LOWER];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    sum_o <= propagate_bits ^ {g_prefix[PREFIX_LEVELS].carry, 1'b0};
  end

endmodule
