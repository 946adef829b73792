// ============================================================================
// sync_bit.sv : two-stage synchronizer for one level signal
// ============================================================================

module sync_bit (
  input  logic clk,
  input  logic d_i,
  output logic q_o
);

  logic [1:0] sync_q;

  always_ff @(posedge clk) begin
    sync_q <= {sync_q[0], d_i};
  end

  assign q_o = sync_q[1];

endmodule
