// ============================================================================
// reg_port.sv : register port, cfg_clk side of the handshake
// ============================================================================

module reg_port (
  input  logic        clk,
  input  logic        rst,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,
  output logic        reg_ack,
  output logic        xfer_req_o,
  output logic        xfer_write_o,
  output logic [7:0]  xfer_addr_o,
  output logic [31:0] xfer_wdata_o,
  input  logic        xfer_ack_i,
  input  logic [31:0] xfer_rdata_i
);

  // --------------------------------------------------------------------------
  // Input capture
  // --------------------------------------------------------------------------

  logic request_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      request_q <= 1'b0;
    end else begin
      request_q <= reg_req;
    end
  end

  // The capture flops of write, address and data are the forwarded copies.
  // They load while nothing is forwarded, so they settle one cycle before
  // xfer_req_o rises and hold until it falls.
  always_ff @(posedge clk) begin
    if (!xfer_req_o) begin
      xfer_write_o <= reg_write;
      xfer_addr_o  <= reg_addr;
      xfer_wdata_o <= reg_wdata;
    end
  end

  // --------------------------------------------------------------------------
  // Core acknowledge synchronizer
  // --------------------------------------------------------------------------

  logic core_ack;

  sync_bit u_ack_sync (
    .clk(clk),
    .d_i(xfer_ack_i),
    .q_o(core_ack)
  );

  // --------------------------------------------------------------------------
  // Four-phase handshake
  // --------------------------------------------------------------------------

  // The pin itself qualifies the completion, so that a controller that drops
  // reg_req early, as one in reset does, never sees reg_ack rise afterwards.
  logic complete;

  assign complete = reg_req & request_q & xfer_req_o & core_ack;

  always_ff @(posedge clk) begin
    if (rst) begin
      xfer_req_o <= 1'b0;
      reg_ack    <= 1'b0;
    end else begin
      xfer_req_o <= request_q & ~reg_ack & ~core_ack;
      reg_ack    <= complete | (request_q & reg_ack);
    end
  end

  // Read data is stable in core_clk while the core acknowledge is high.
  always_ff @(posedge clk) begin
    if (rst) begin
      reg_rdata <= '0;
    end else if (complete) begin
      reg_rdata <= xfer_rdata_i;
    end
  end

endmodule
