// ============================================================================
// tx_in.sv : west input register, zeros while muted or invalid
// ============================================================================

module tx_in
  import titlis_iqc_pkg::*;
(
  input  logic                    clk_lo,
  input  logic                    clk_hi,
  input  logic                    rst,
  input  logic                    zero_i,
  input  logic [SAMPLES*16-1:0]   tx_data,
  input  logic                    tx_valid,
  output logic [SAMPLES*16-1:0]   vector_o
);

  localparam int HALF_W = SAMPLES * 8;

  logic              drop;
  logic [HALF_W-1:0] low_q;
  logic [HALF_W-1:0] high_q;

  assign drop = rst | zero_i | ~tx_valid;

  // samples 0 to 3
  always_ff @(posedge clk_lo) begin
    if (drop) begin
      low_q <= '0;
    end else begin
      low_q <= tx_data[HALF_W-1:0];
    end
  end

  // samples 4 to 7
  always_ff @(posedge clk_hi) begin
    if (drop) begin
      high_q <= '0;
    end else begin
      high_q <= tx_data[2*HALF_W-1:HALF_W];
    end
  end

  assign vector_o = {high_q, low_q};

endmodule
