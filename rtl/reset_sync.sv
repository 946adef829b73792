// ============================================================================
// reset_sync.sv : reset synchronizer without asynchronous clear
// ============================================================================

module reset_sync (
  input  logic clk,
  input  logic rst_ni,
  output logic rst_o
);

  // Assertion is synchronized as well as release, so that the reset reaches
  // clock gate enables only as a clean synchronous signal.
  logic [1:0] sync_q;
  logic       rst_q;

  always_ff @(posedge clk) begin
    sync_q <= {sync_q[0], rst_ni};
    rst_q  <= ~sync_q[1];
  end

  assign rst_o = rst_q;

endmodule
