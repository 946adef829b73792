// ============================================================================
// fft_booth.sv : radix-4 Booth digits of a twiddle factor
// ============================================================================

module fft_booth (
  input  logic [11:0] value_i,
  output logic [5:0]  one_o,
  output logic [5:0]  two_o,
  output logic [5:0]  neg_o
);

  logic [12:0] bits;

  assign bits = {value_i, 1'b0};

  for (genvar digit = 0; digit < 6; digit++) begin : g_digit
    logic high;
    logic middle;
    logic low;

    assign high   = bits[2*digit+2];
    assign middle = bits[2*digit+1];
    assign low    = bits[2*digit];

    assign one_o[digit] = middle ^ low;
    assign two_o[digit] = (high & ~middle & ~low) | (~high & middle & low);
    assign neg_o[digit] = high & ~(middle & low);
  end

endmodule
