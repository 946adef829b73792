// ============================================================================
// cells.v : clock gate and latch models for gate-level power runs
// ============================================================================

// ----------------------------------------------------------------------------
// Shared behaviour
// ----------------------------------------------------------------------------

// The enable latch is transparent while CLK is low, as in the Liberty state
// table, so an enable that changes on the rising edge reaches GCLK one cycle
// later.
module power_icg (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  reg enable;

  always @(CLK or ENA or SE) begin
    if (!CLK) enable <= ENA | SE;
  end

  assign GCLK = CLK & enable;

endmodule

module power_latch #(
  parameter bit OPEN = 1'b1
) (
  input  CLK,
  input  D,
  output Q
);

  reg state;

  always @(CLK or D) begin
    if (CLK == OPEN) state <= D;
  end

  assign Q = state;

endmodule

// ----------------------------------------------------------------------------
// Clock gates
// ----------------------------------------------------------------------------

`define POWER_ICG(name) \
  module name (input CLK, input ENA, input SE, output GCLK); \
    power_icg gate (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK)); \
  endmodule

`POWER_ICG(ICGx1_ASAP7_75t_R)
`POWER_ICG(ICGx2_ASAP7_75t_R)
`POWER_ICG(ICGx2p67DC_ASAP7_75t_R)
`POWER_ICG(ICGx3_ASAP7_75t_R)
`POWER_ICG(ICGx4_ASAP7_75t_R)
`POWER_ICG(ICGx4DC_ASAP7_75t_R)
`POWER_ICG(ICGx5_ASAP7_75t_R)
`POWER_ICG(ICGx5p33DC_ASAP7_75t_R)
`POWER_ICG(ICGx6p67DC_ASAP7_75t_R)
`POWER_ICG(ICGx8DC_ASAP7_75t_R)

`POWER_ICG(ICGx1_ASAP7_75t_L)
`POWER_ICG(ICGx2_ASAP7_75t_L)
`POWER_ICG(ICGx2p67DC_ASAP7_75t_L)
`POWER_ICG(ICGx3_ASAP7_75t_L)
`POWER_ICG(ICGx4_ASAP7_75t_L)
`POWER_ICG(ICGx4DC_ASAP7_75t_L)
`POWER_ICG(ICGx5_ASAP7_75t_L)
`POWER_ICG(ICGx5p33DC_ASAP7_75t_L)
`POWER_ICG(ICGx6p67DC_ASAP7_75t_L)
`POWER_ICG(ICGx8DC_ASAP7_75t_L)

`POWER_ICG(ICGx1_ASAP7_75t_SL)
`POWER_ICG(ICGx2_ASAP7_75t_SL)
`POWER_ICG(ICGx2p67DC_ASAP7_75t_SL)
`POWER_ICG(ICGx3_ASAP7_75t_SL)
`POWER_ICG(ICGx4_ASAP7_75t_SL)
`POWER_ICG(ICGx4DC_ASAP7_75t_SL)
`POWER_ICG(ICGx5_ASAP7_75t_SL)
`POWER_ICG(ICGx5p33DC_ASAP7_75t_SL)
`POWER_ICG(ICGx6p67DC_ASAP7_75t_SL)
`POWER_ICG(ICGx8DC_ASAP7_75t_SL)

// ----------------------------------------------------------------------------
// Latches
// ----------------------------------------------------------------------------

`define POWER_LATCH(name, open) \
  module name (input CLK, input D, output Q); \
    power_latch #(.OPEN(open)) latch (.CLK(CLK), .D(D), .Q(Q)); \
  endmodule

`POWER_LATCH(DHLx1_ASAP7_75t_R, 1'b1)
`POWER_LATCH(DHLx2_ASAP7_75t_R, 1'b1)
`POWER_LATCH(DHLx3_ASAP7_75t_R, 1'b1)
`POWER_LATCH(DLLx1_ASAP7_75t_R, 1'b0)
`POWER_LATCH(DLLx2_ASAP7_75t_R, 1'b0)
`POWER_LATCH(DLLx3_ASAP7_75t_R, 1'b0)

`POWER_LATCH(DHLx1_ASAP7_75t_L, 1'b1)
`POWER_LATCH(DHLx2_ASAP7_75t_L, 1'b1)
`POWER_LATCH(DHLx3_ASAP7_75t_L, 1'b1)
`POWER_LATCH(DLLx1_ASAP7_75t_L, 1'b0)
`POWER_LATCH(DLLx2_ASAP7_75t_L, 1'b0)
`POWER_LATCH(DLLx3_ASAP7_75t_L, 1'b0)

`POWER_LATCH(DHLx1_ASAP7_75t_SL, 1'b1)
`POWER_LATCH(DHLx2_ASAP7_75t_SL, 1'b1)
`POWER_LATCH(DHLx3_ASAP7_75t_SL, 1'b1)
`POWER_LATCH(DLLx1_ASAP7_75t_SL, 1'b0)
`POWER_LATCH(DLLx2_ASAP7_75t_SL, 1'b0)
`POWER_LATCH(DLLx3_ASAP7_75t_SL, 1'b0)

`undef POWER_ICG
`undef POWER_LATCH
