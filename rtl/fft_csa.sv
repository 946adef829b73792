// ============================================================================
// fft_csa.sv : carry-save adder tree of full-adder rows
// ============================================================================

module fft_csa #(
  parameter int ROWS    = 3,
  parameter int WIDTH   = 8,
  parameter int OUTPUTS = 2
) (
  input  logic [ROWS-1:0][WIDTH-1:0]    rows_i,
  output logic [OUTPUTS-1:0][WIDTH-1:0] rows_o
);

  function automatic int rows_after(int count);
    return 2 * (count / 3) + count % 3;
  endfunction

  function automatic int level_count(int count);
    int levels;
    levels = 0;
    while (count > OUTPUTS) begin
      count = rows_after(count);
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count(ROWS);

  logic [WIDTH-1:0] tree [LEVELS+1][ROWS];

  // Each level adds groups of three rows into a sum row and a carry row
  always_comb begin
    int count;

    for (int level = 0; level <= LEVELS; level++) begin
      for (int row = 0; row < ROWS; row++) begin
        tree[level][row] = '0;
      end
    end

    for (int row = 0; row < ROWS; row++) begin
      tree[0][row] = rows_i[row];
    end

    count = ROWS;
    for (int level = 0; level < LEVELS; level++) begin
      for (int group = 0; group < ROWS / 3; group++) begin
        if (3 * group + 2 < count) begin
          tree[level+1][2*group] = tree[level][3*group]
                                 ^ tree[level][3*group+1]
                                 ^ tree[level][3*group+2];
          tree[level+1][2*group+1] = ((tree[level][3*group] & tree[level][3*group+1])
                                    | (tree[level][3*group] & tree[level][3*group+2])
                                    | (tree[level][3*group+1] & tree[level][3*group+2])) << 1;
        end
      end

      for (int row = 0; row < ROWS; row++) begin
        if (row >= 3 * (count / 3) && row < count) begin
          tree[level+1][row - count / 3] = tree[level][row];
        end
      end

      count = rows_after(count);
    end
  end

  for (genvar row = 0; row < OUTPUTS; row++) begin : g_out
    assign rows_o[row] = (row < ROWS) ? tree[LEVELS][row] : '0;
  end

endmodule
