// ============================================================================
// boxes.sv : macros as black boxes
// ============================================================================

(* blackbox *)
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
endmodule

(* blackbox *)
module sram_32x46 (
  input  logic        clk,
  input  logic        wen_i,
  input  logic [4:0]  waddr_i,
  input  logic [45:0] wdata_i,
  input  logic        ren_i,
  input  logic [4:0]  raddr_i,
  output logic [45:0] rdata_o
);
endmodule
