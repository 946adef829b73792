// ============================================================================
// clock_gate.sv : latch-based clock gate with its enable flop
// ============================================================================

module clock_gate (
  input  logic clk,
  input  logic rst,
  input  logic en_i,
  input  logic test_en_i,
  output logic gclk_o
);

  // The synchronized reset opens the gate, so that every gated flop samples
  // its synchronous reset.
  logic enable_q;

  always_ff @(posedge clk) begin
    enable_q <= en_i | rst;
  end

  ICGx2_ASAP7_75t_SL u_icg (
    .CLK (clk),
    .ENA (enable_q),
    .SE  (test_en_i),
    .GCLK(gclk_o)
  );

endmodule
