// ============================================================================
// fft_delay.sv : feedback delay line of flops, shifting every cycle
// ============================================================================

module fft_delay #(
  parameter int LENGTH = 16,
  parameter int WIDTH  = 22
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] data_i,
  output logic [WIDTH-1:0] data_o
);

  logic [WIDTH-1:0] line_q [LENGTH];

  always_ff @(posedge clk) begin
    line_q[0] <= data_i;
    for (int tap = 1; tap < LENGTH; tap++) begin
      line_q[tap] <= line_q[tap-1];
    end
  end

  assign data_o = line_q[LENGTH-1];

endmodule
