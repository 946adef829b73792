// ============================================================================
// tx_fir.sv : widely linear filter, Q taps and one I-to-Q cross tap
// ============================================================================

module tx_fir
  import titlis_iqc_pkg::*;
(
  input  logic                             clk_lo,
  input  logic                             clk_hi,
  input  logic                             rst,
  input  logic [SAMPLES-1:0][SAMPLE_W-1:0] i_i,
  input  logic [SAMPLES-1:0][SAMPLE_W-1:0] q_i,
  input  logic [NTAPS-1:0][COEF_W-1:0]     taps_i,
  input  logic [COEF_W-1:0]                cross_i,
  output logic [SAMPLES-1:0][SAMPLE_W-1:0] i_o,
  output logic [SAMPLES-1:0][SUM_W-1:0]    q_o
);

  localparam int HISTORY  = NTAPS - 1;
  localparam int WINDOW   = SAMPLES + HISTORY;
  localparam int PRODUCTS = NTAPS + 1;
  localparam int DIGITS   = SAMPLE_W / 2;

  // samples 0 to 3 run on the low clock, 4 to 7 on the high clock
  logic [SAMPLES-1:0] sample_clk;

  assign sample_clk = {{(SAMPLES / 2){clk_hi}}, {(SAMPLES / 2){clk_lo}}};

  // --------------------------------------------------------------------------
  // Tail of the previous vector
  // --------------------------------------------------------------------------

  // Reset clears the tail, because it is one register deeper than the
  // pipeline and the gated reset cycles would not flush it.
  logic [HISTORY-1:0][SAMPLE_W-1:0] q_history;
  logic [CENTRE-1:0][SAMPLE_W-1:0]  i_history;

  for (genvar index = 0; index < HISTORY; index++) begin : g_q_history
    localparam int SAMPLE = SAMPLES - HISTORY + index;

    logic [SAMPLE_W-1:0] value_q;

    always_ff @(posedge sample_clk[SAMPLE]) begin
      if (rst) begin
        value_q <= '0;
      end else begin
        value_q <= q_i[SAMPLE];
      end
    end

    assign q_history[index] = value_q;
  end

  for (genvar index = 0; index < CENTRE; index++) begin : g_i_history
    localparam int SAMPLE = SAMPLES - CENTRE + index;

    logic [SAMPLE_W-1:0] value_q;

    always_ff @(posedge sample_clk[SAMPLE]) begin
      if (rst) begin
        value_q <= '0;
      end else begin
        value_q <= i_i[SAMPLE];
      end
    end

    assign i_history[index] = value_q;
  end

  // --------------------------------------------------------------------------
  // Booth digits of every sample in the window
  // --------------------------------------------------------------------------

  // q_window[w] is Qa[m + w - HISTORY] and i_window[n] is Ia[m + n - c]
  logic [WINDOW-1:0][SAMPLE_W-1:0]  q_window;
  logic [SAMPLES-1:0][SAMPLE_W-1:0] i_window;

  assign q_window = {q_i, q_history};
  assign i_window = {i_i[SAMPLES-CENTRE-1:0], i_history};

  function automatic logic [2:0] booth(logic [SAMPLE_W-1:0] sample, int digit);
    logic [SAMPLE_W:0] padded;
    logic [2:0]        triple;
    logic              one;
    logic              two;
    logic              negate;
    padded = {sample, 1'b0};
    triple = padded[2*digit +: 3];
    one    = triple[1] ^ triple[0];
    two    = triple[2] ? ~(triple[1] | triple[0]) : triple[1] & triple[0];
    negate = triple[2] & ~(triple[1] & triple[0]);
    return {negate, two, one};
  endfunction

  logic [WINDOW-1:0][DIGITS-1:0]  q_one;
  logic [WINDOW-1:0][DIGITS-1:0]  q_two;
  logic [WINDOW-1:0][DIGITS-1:0]  q_negate;
  logic [SAMPLES-1:0][DIGITS-1:0] i_one;
  logic [SAMPLES-1:0][DIGITS-1:0] i_two;
  logic [SAMPLES-1:0][DIGITS-1:0] i_negate;

  for (genvar index = 0; index < WINDOW; index++) begin : g_q_booth
    for (genvar digit = 0; digit < DIGITS; digit++) begin : g_digit
      assign {q_negate[index][digit], q_two[index][digit], q_one[index][digit]} = booth(q_window[index], digit);
    end
  end

  for (genvar index = 0; index < SAMPLES; index++) begin : g_i_booth
    for (genvar digit = 0; digit < DIGITS; digit++) begin : g_digit
      assign {i_negate[index][digit], i_two[index][digit], i_one[index][digit]} = booth(i_window[index], digit);
    end
  end

  // --------------------------------------------------------------------------
  // Output samples
  // --------------------------------------------------------------------------

  for (genvar sample = 0; sample < SAMPLES; sample++) begin : g_output
    logic [PRODUCTS-1:0][DIGITS-1:0] one;
    logic [PRODUCTS-1:0][DIGITS-1:0] two;
    logic [PRODUCTS-1:0][DIGITS-1:0] negate;
    logic [SAMPLE_W-1:0]             i_stage3;
    logic [SAMPLE_W-1:0]             i_stage4;
    logic [SAMPLE_W-1:0]             i_stage5;

    // product j takes tap j and Qa[m - j], the last takes x and Ia[m - c]
    for (genvar tap = 0; tap < NTAPS; tap++) begin : g_tap
      assign one[tap]    = q_one[sample+HISTORY-tap];
      assign two[tap]    = q_two[sample+HISTORY-tap];
      assign negate[tap] = q_negate[sample+HISTORY-tap];
    end

    assign one[NTAPS]    = i_one[sample];
    assign two[NTAPS]    = i_two[sample];
    assign negate[NTAPS] = i_negate[sample];

    tx_fir_sum u_sum (
      .clk     (sample_clk[sample]),
      .one_i   (one),
      .two_i   (two),
      .negate_i(negate),
      .coef_i  ({cross_i, taps_i}),
      .sum_o   (q_o[sample])
    );

    always_ff @(posedge sample_clk[sample]) begin
      i_stage3 <= i_window[sample];
      i_stage4 <= i_stage3;
      i_stage5 <= i_stage4;
    end

    assign i_o[sample] = i_stage5;
  end

endmodule
