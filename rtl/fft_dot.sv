// ============================================================================
// fft_dot.sv : sum of two Booth products as carry-save rows
// ============================================================================

module fft_dot #(
  parameter int DATA_W   = 9,
  parameter int SUM_W    = 20,
  parameter int CONSTANT = 0
) (
  input  logic [DATA_W-1:0]     data0_i,
  input  logic [5:0]            one0_i,
  input  logic [5:0]            two0_i,
  input  logic [5:0]            neg0_i,
  input  logic [DATA_W-1:0]     data1_i,
  input  logic [5:0]            one1_i,
  input  logic [5:0]            two1_i,
  input  logic [5:0]            neg1_i,
  output logic [2:0][SUM_W-1:0] rows_o
);

  localparam int ROW_W = DATA_W + 1;

  // Each row keeps only its own bits with the sign bit inverted, which
  // stands for the sign extension minus 2^(top bit). Those terms of both
  // rows of every digit and the caller's constant add up to one constant
  // row.
  function automatic logic [SUM_W-1:0] base_constant();
    logic [SUM_W-1:0] total;
    total = SUM_W'(CONSTANT);
    for (int digit = 0; digit < 6; digit++) begin
      if (2 * digit + ROW_W - 1 < SUM_W) begin
        total = total - (SUM_W'(4) << (2 * digit + ROW_W - 2));
      end
    end
    return total;
  endfunction

  localparam logic [SUM_W-1:0] BASE = base_constant();

  logic [12:0][SUM_W-1:0] rows;

  for (genvar digit = 0; digit < 6; digit++) begin : g_digit
    logic [ROW_W-1:0] pick0;
    logic [ROW_W-1:0] pick1;
    logic [ROW_W-1:0] term0;
    logic [ROW_W-1:0] term1;
    logic [SUM_W-1:0] row0;
    logic [SUM_W-1:0] row1;

    assign pick0 = one0_i[digit] ? ROW_W'($signed(data0_i)) : (two0_i[digit] ? {data0_i, 1'b0} : '0);
    assign pick1 = one1_i[digit] ? ROW_W'($signed(data1_i)) : (two1_i[digit] ? {data1_i, 1'b0} : '0);
    assign term0 = pick0 ^ {ROW_W{neg0_i[digit]}};
    assign term1 = pick1 ^ {ROW_W{neg1_i[digit]}};
    assign row0  = SUM_W'({~term0[ROW_W-1], term0[ROW_W-2:0]}) << (2 * digit);
    assign row1  = SUM_W'({~term1[ROW_W-1], term1[ROW_W-2:0]}) << (2 * digit);

    // The negation bit of each digit sits in the free low bits of the next row.
    if (digit == 0) begin : g_first
      assign rows[digit]     = row0;
      assign rows[6 + digit] = row1;
    end else begin : g_next
      assign rows[digit]     = row0 | (SUM_W'(neg0_i[digit-1]) << (2 * digit - 2));
      assign rows[6 + digit] = row1 | (SUM_W'(neg1_i[digit-1]) << (2 * digit - 2));
    end
  end

  // Negation bits of the top digits
  always_comb begin
    case ({neg0_i[5], neg1_i[5]})
      2'b00:   rows[12] = BASE;
      2'b11:   rows[12] = BASE + (SUM_W'(1) << 11);
      default: rows[12] = BASE + (SUM_W'(1) << 10);
    endcase
  end

  fft_csa #(
    .ROWS   (13),
    .WIDTH  (SUM_W),
    .OUTPUTS(3)
  ) u_csa (
    .rows_i(rows),
    .rows_o(rows_o)
  );

endmodule
