// ============================================================================
// tx_lane.sv : round, saturate, launch flops and forwarded clock
// ============================================================================

module tx_lane
  import titlis_iqc_pkg::*;
(
  input  logic                       clk,
  input  logic                       dp_clk,
  input  logic                       rst,
  input  logic                       scan_mode,
  input  logic                       lane_en_i,
  input  logic [1:0][SAMPLE_W-1:0]   i_i,
  input  logic [1:0][SUM_W-1:0]      q_i,
  output logic [31:0]                dac_data_o,
  output logic                       dac_fclk_o
);

  localparam int SHIFT    = 10;
  localparam int SCALED_W = SUM_W - SHIFT + 1;

  // --------------------------------------------------------------------------
  // Round and saturate
  // --------------------------------------------------------------------------

  // (S + 512) >>> 10 is S >>> 10 plus bit 9 of S, one bit wider than S >>> 10
  logic [1:0][SAMPLE_W-1:0] i_q;
  logic [1:0][SAMPLE_W-1:0] q_q;

  for (genvar sample = 0; sample < 2; sample++) begin : g_sample
    logic [SCALED_W-1:0] scaled;
    logic                fits;
    logic [SAMPLE_W-1:0] limited;

    assign scaled  = {q_i[sample][SUM_W-1], q_i[sample][SUM_W-1:SHIFT]} + SCALED_W'(q_i[sample][SHIFT-1]);
    assign fits    = &scaled[SCALED_W-1:SAMPLE_W-1] | ~(|scaled[SCALED_W-1:SAMPLE_W-1]);
    assign limited = fits ? scaled[SAMPLE_W-1:0] : {scaled[SCALED_W-1], {(SAMPLE_W - 1){~scaled[SCALED_W-1]}}};

    always_ff @(posedge dp_clk) begin
      i_q[sample] <= i_i[sample];
      q_q[sample] <= limited;
    end
  end

  // --------------------------------------------------------------------------
  // Lane gate, launch flops and forwarded clock
  // --------------------------------------------------------------------------

  logic lane_clk;

  clock_gate u_cg_lane (
    .clk      (clk),
    .rst      (rst),
    .en_i     (lane_en_i),
    .test_en_i(scan_mode),
    .gclk_o   (lane_clk)
  );

  always_ff @(posedge lane_clk) begin
    dac_data_o <= {q_q[1], i_q[1], q_q[0], i_q[0]};
  end

  clock_forward u_fclk (
    .clk_i(lane_clk),
    .clk_o(dac_fclk_o)
  );

endmodule
