// ============================================================================
// est_mul.sv : pipelined 12 by 12 Booth multiplier
// ============================================================================

module est_mul (
  input  logic               clk,
  input  logic signed [11:0] a_i,
  input  logic signed [11:0] b_i,
  output logic signed [23:0] p_o
);

  localparam int DIGITS = 6;
  localparam int P_W    = 24;

  function automatic logic [2*P_W-1:0] compress(
    input logic [P_W-1:0] x,
    input logic [P_W-1:0] y,
    input logic [P_W-1:0] z
  );
    logic [P_W-1:0] sum;
    logic [P_W-1:0] carry;
    sum   = x ^ y ^ z;
    carry = ((x & y) | (x & z) | (y & z)) << 1;
    return {carry, sum};
  endfunction

  // --------------------------------------------------------------------------
  // Booth rows
  // --------------------------------------------------------------------------

  // Six radix-4 rows and one row of the carries that complete the negative
  // rows
  logic [12:0]                 multiplier;
  logic [DIGITS-1:0][P_W-1:0]  row;
  logic [P_W-1:0]              correction;

  assign multiplier = {b_i, 1'b0};

  for (genvar digit = 0; digit < DIGITS; digit++) begin : g_row
    logic [P_W-1:0] addend;
    logic           negate;

    est_booth #(
      .WIDTH(P_W)
    ) u_booth (
      .digit_i       (multiplier[2*digit +: 3]),
      .multiplicand_i(P_W'(a_i)),
      .addend_o      (addend),
      .negate_o      (negate)
    );

    assign row[digit] = addend << (2 * digit);

    assign correction[2*digit]   = negate;
    assign correction[2*digit+1] = 1'b0;
  end

  assign correction[P_W-1:2*DIGITS] = '0;

  // --------------------------------------------------------------------------
  // Carry-save reduction to two rows
  // --------------------------------------------------------------------------

  logic [2*P_W-1:0] level1_a;
  logic [2*P_W-1:0] level1_b;
  logic [2*P_W-1:0] level2;
  logic [2*P_W-1:0] level3;
  logic [2*P_W-1:0] level4;
  logic [P_W-1:0]   sum_q;
  logic [P_W-1:0]   carry_q;

  assign level1_a = compress(row[0], row[1], row[2]);
  assign level1_b = compress(row[3], row[4], row[5]);
  assign level2   = compress(level1_a[P_W-1:0], level1_a[2*P_W-1:P_W], level1_b[P_W-1:0]);
  assign level3   = compress(level2[P_W-1:0], level2[2*P_W-1:P_W], level1_b[2*P_W-1:P_W]);
  assign level4   = compress(level3[P_W-1:0], level3[2*P_W-1:P_W], correction);

  always_ff @(posedge clk) begin
    sum_q   <= level4[P_W-1:0];
    carry_q <= level4[2*P_W-1:P_W];
  end

  // --------------------------------------------------------------------------
  // Product
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    p_o <= sum_q + carry_q;
  end

endmodule
