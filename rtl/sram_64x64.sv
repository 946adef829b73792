// ============================================================================
// sram_64x64.sv : 64-word by 64-bit 1R1W register file wrapper
// ============================================================================

module sram_64x64 (
  input  logic        wclk,
  input  logic        wen_i,
  input  logic [5:0]  waddr_i,
  input  logic [63:0] wdata_i,
  input  logic [63:0] wmask_i,
  input  logic        rclk,
  input  logic        ren_i,
  input  logic [5:0]  raddr_i,
  output logic [63:0] rdata_o
);

  fakeregfile_64x64 u_macro (
    .wclk     (wclk),
    .wen_in   (wen_i),
    .waddr_in (waddr_i),
    .wdata_in (wdata_i),
    .wmask_in (wmask_i),
    .rclk     (rclk),
    .ren_in   (ren_i),
    .raddr_in (raddr_i),
    .rdata_out(rdata_o)
  );

endmodule
