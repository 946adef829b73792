// ============================================================================
// est_booth.sv : radix-4 Booth digit times a multiplicand
// ============================================================================

module est_booth #(
  parameter int WIDTH = 52
) (
  input  logic [2:0]       digit_i,
  input  logic [WIDTH-1:0] multiplicand_i,
  output logic [WIDTH-1:0] addend_o,
  output logic             negate_o
);

  // The digit is bits 2i+1, 2i and 2i-1 of the multiplier. A negative digit
  // gives the inverted magnitude, and negate_o is the carry that completes
  // the two's complement.
  logic single;
  logic double;

  assign single   = digit_i[0] ^ digit_i[1];
  assign double   = digit_i == 3'b011 || digit_i == 3'b100;
  assign negate_o = digit_i[2] & ~(digit_i[1] & digit_i[0]);

  always_comb begin
    if (single) begin
      addend_o = multiplicand_i;
    end else if (double) begin
      addend_o = multiplicand_i << 1;
    end else begin
      addend_o = '0;
    end
    if (negate_o) begin
      addend_o = ~addend_o;
    end
  end

endmodule
