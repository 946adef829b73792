// ============================================================================
// cells.v : behavioural models of the kit cells in the RTL
// ============================================================================

// ----------------------------------------------------------------------------
// Integrated clock gate
// ----------------------------------------------------------------------------

module ICGx2_ASAP7_75t_SL (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  reg enable_latch;

  // Transparent while CLK is low
  always @(CLK or ENA or SE) begin
    if (CLK == 1'b0) begin
      enable_latch <= ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latch;

endmodule

// ----------------------------------------------------------------------------
// Buffers
// ----------------------------------------------------------------------------

module BUFx2_ASAP7_75t_SL (
  input  A,
  output Y
);

  assign Y = A;

endmodule

module BUFx4_ASAP7_75t_SL (
  input  A,
  output Y
);

  assign Y = A;

endmodule
