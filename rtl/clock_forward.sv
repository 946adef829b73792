// ============================================================================
// clock_forward.sv : forwarded clock driver, matched to the launch flops
// ============================================================================

module clock_forward (
  input  logic clk_i,
  output logic clk_o
);

  logic clk_mid;

  // Two stages stand in for the launch flop's clock-to-output delay and the
  // data port buffer, so that the forwarded edge tracks the data edge.
  BUFx2_ASAP7_75t_SL u_delay (
    .A(clk_i),
    .Y(clk_mid)
  );

  BUFx4_ASAP7_75t_SL u_drive (
    .A(clk_mid),
    .Y(clk_o)
  );

endmodule
