// ============================================================================
// tx_align.sv : lookahead vector and integer Q alignment
// ============================================================================

module tx_align
  import titlis_iqc_pkg::*;
(
  input  logic                             clk_lo,
  input  logic                             clk_hi,
  input  logic                             rst,
  input  logic [3:0]                       align_i,
  input  logic [SAMPLES*16-1:0]            vector_i,
  output logic [SAMPLES-1:0][SAMPLE_W-1:0] i_o,
  output logic [SAMPLES-1:0][SAMPLE_W-1:0] q_o
);

  localparam int WINDOW = 3 * SAMPLES - 1;

  logic [SAMPLES-1:0] sample_clk;

  assign sample_clk = {{(SAMPLES / 2){clk_hi}}, {(SAMPLES / 2){clk_lo}}};

  // --------------------------------------------------------------------------
  // Vector window
  // --------------------------------------------------------------------------

  // The window holds Q of the current vector, of the lookahead vector and
  // of samples 1 to 7 of the vector before it. window[w] is Q[8(t-2) + w + 1].
  logic [SAMPLES-1:0][SAMPLE_W-1:0] current_i;
  logic [SAMPLES-1:0][SAMPLE_W-1:0] current_q;
  logic [SAMPLES-1:0][SAMPLE_W-1:0] ahead_i;
  logic [SAMPLES-1:0][SAMPLE_W-1:0] ahead_q;
  logic [SAMPLES-2:0][SAMPLE_W-1:0] older_q;
  logic [WINDOW-1:0][SAMPLE_W-1:0]  window;

  for (genvar sample = 0; sample < SAMPLES; sample++) begin : g_current
    assign current_i[sample] = vector_i[16*sample +: SAMPLE_W];
    assign current_q[sample] = vector_i[16*sample+8 +: SAMPLE_W];
  end

  for (genvar sample = 0; sample < SAMPLES; sample++) begin : g_ahead
    logic [SAMPLE_W-1:0] i_value;
    logic [SAMPLE_W-1:0] q_value;

    always_ff @(posedge sample_clk[sample]) begin
      i_value <= current_i[sample];
      q_value <= current_q[sample];
    end

    assign ahead_i[sample] = i_value;
    assign ahead_q[sample] = q_value;
  end

  // Reset clears the older vector, because it is one register deeper than
  // the pipeline and the gated reset cycles would not flush it.
  for (genvar sample = 1; sample < SAMPLES; sample++) begin : g_older
    logic [SAMPLE_W-1:0] q_value;

    always_ff @(posedge sample_clk[sample]) begin
      if (rst) begin
        q_value <= '0;
      end else begin
        q_value <= ahead_q[sample];
      end
    end

    assign older_q[sample-1] = q_value;
  end

  assign window = {current_q, ahead_q, older_q};

  // --------------------------------------------------------------------------
  // Alignment select
  // --------------------------------------------------------------------------

  // Output sample n takes window[n + 7 - a], and 7 - a is align_i with its
  // three low bits inverted. Four shift levels, largest first.
  logic [3:0] shift;

  assign shift = {align_i[3], ~align_i[2:0]};

  for (genvar level = 0; level < 4; level++) begin : g_shift
    localparam int STEP  = 8 >> level;
    localparam int WIDTH = SAMPLES + STEP - 1;

    logic [WIDTH-1:0][SAMPLE_W-1:0] shifted;

    for (genvar index = 0; index < WIDTH; index++) begin : g_sample
      if (level == 0) begin : g_first
        assign shifted[index] = shift[3] ? window[index+STEP] : window[index];
      end else begin : g_next
        assign shifted[index] = shift[3-level] ? g_shift[level-1].shifted[index+STEP] : g_shift[level-1].shifted[index];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Aligned vector
  // --------------------------------------------------------------------------

  for (genvar sample = 0; sample < SAMPLES; sample++) begin : g_aligned
    logic [SAMPLE_W-1:0] i_value;
    logic [SAMPLE_W-1:0] q_value;

    always_ff @(posedge sample_clk[sample]) begin
      i_value <= ahead_i[sample];
      q_value <= g_shift[3].shifted[sample];
    end

    assign i_o[sample] = i_value;
    assign q_o[sample] = q_value;
  end

endmodule
