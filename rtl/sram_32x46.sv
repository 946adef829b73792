// ============================================================================
// sram_32x46.sv : 32-word by 46-bit 1R1W register file wrapper
// ============================================================================

module sram_32x46 (
  input  logic        clk,
  input  logic        wen_i,
  input  logic [4:0]  waddr_i,
  input  logic [45:0] wdata_i,
  input  logic        ren_i,
  input  logic [4:0]  raddr_i,
  output logic [45:0] rdata_o
);

  fakeregfile_32x46 u_macro (
    .wclk     (clk),
    .wen_in   (wen_i),
    .waddr_in (waddr_i),
    .wdata_in (wdata_i),
    .wmask_in ({46{1'b1}}),
    .rclk     (clk),
    .ren_in   (ren_i),
    .raddr_in (raddr_i),
    .rdata_out(rdata_o)
  );

endmodule
