// ============================================================================
// est.sv : loop estimator, tap sequence and dither generator
// ============================================================================

module est
  import titlis_iqc_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          scan_mode,
  input  logic                          hold_i,
  input  logic [1:0]                    slot_frames_i,
  input  logic [TONES-1:0][2:0]         tone_freq_i,
  input  logic [TONES-1:0][3:0]         tone_phase_i,
  input  logic [TONES-1:0][5:0]         tone_shift_i,
  input  logic [TONES-1:0][10:0]        tone_amp_i,
  input  logic [TONES-1:0][BINS-1:0]    tone_mask_i,
  input  logic                          integ_wr_i,
  input  logic [2:0]                    integ_wr_index_i,
  input  logic [INTEG_W-1:0]            integ_wr_data_i,
  output logic [TONES-1:0][INTEG_W-1:0] integ_o,

  input  logic                          frame_start_i,
  input  logic [FRAME_NUM_W-1:0]        frame_num_i,
  input  logic                          slot_start_i,
  input  logic [3:0]                    slot_i,

  input  logic                          sum_valid_i,
  input  logic [5:0]                    sum_bin_i,
  input  logic [ACC_W-1:0]              sum_i,
  input  logic                          slot_done_i,
  input  logic [3:0]                    slot_done_slot_i,
  input  logic [FRAME_NUM_W-1:0]        slot_done_frame_i,
  input  logic                          slot_done_ok_i,
  input  logic                          restart_i,

  output logic                          coef_wr_o,
  output logic [2:0]                    coef_wr_index_o,
  output logic [COEF_W-1:0]             coef_wr_data_o,
  output logic                          coef_set_done_o,
  input  logic                          coef_pending_i,
  input  logic                          coef_swap_i,

  output logic [COEF_W-1:0]             bias_i_o,
  output logic [COEF_W-1:0]             bias_q_o,
  output logic [COEF_W-1:0]             bias_phase_o,
  output logic                          bias_strobe_o,

  output logic                          period_busy_o,
  output logic                          busy_o,
  output logic [15:0]                   updates_o,
  output logic [15:0]                   invalid_o
);

  // --------------------------------------------------------------------------
  // Integrator writes
  // --------------------------------------------------------------------------

  // Writes arrive while the datapath clock may be stopped, so they wait one
  // cycle here while the gate opens.
  logic               integ_wr_q;
  logic [2:0]         integ_wr_index_q;
  logic [INTEG_W-1:0] integ_wr_data_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      integ_wr_q <= 1'b0;
    end else begin
      integ_wr_q <= integ_wr_i;
    end
  end

  always_ff @(posedge clk) begin
    if (integ_wr_i) begin
      integ_wr_index_q <= integ_wr_index_i;
      integ_wr_data_q  <= integ_wr_data_i;
    end
  end

  // --------------------------------------------------------------------------
  // Datapath clock gate
  // --------------------------------------------------------------------------

  logic corr_busy;
  logic taps_busy;
  logic set_busy;
  logic gclk;

  clock_gate u_cg_est (
    .clk      (clk),
    .rst      (rst),
    .en_i     (!hold_i | integ_wr_i | corr_busy | taps_busy | set_busy),
    .test_en_i(scan_mode),
    .gclk_o   (gclk)
  );

  // --------------------------------------------------------------------------
  // Period control
  // --------------------------------------------------------------------------

  logic       capture;
  logic [3:0] capture_slot;
  logic       capture_first;
  logic       capture_last;
  logic       capture_ready;
  logic       commit;
  logic       update_ready;
  logic       period_idle;
  logic       set_fresh;
  logic       taps_pending;

  est_period u_period (
    .clk              (clk),
    .rst              (rst),
    .hold_i           (hold_i),
    .slot_frames_i    (slot_frames_i),
    .frame_start_i    (frame_start_i),
    .frame_num_i      (frame_num_i),
    .slot_start_i     (slot_start_i),
    .coef_swap_i      (coef_swap_i),
    .fresh_i          (set_fresh),
    .slot_done_i      (slot_done_i),
    .slot_done_slot_i (slot_done_slot_i),
    .slot_done_frame_i(slot_done_frame_i),
    .slot_done_ok_i   (slot_done_ok_i),
    .restart_i        (restart_i),
    .capture_ready_i  (capture_ready),
    .update_ready_i   (update_ready),
    .capture_o        (capture),
    .capture_slot_o   (capture_slot),
    .capture_first_o  (capture_first),
    .capture_last_o   (capture_last),
    .commit_o         (commit),
    .idle_o           (period_idle),
    .busy_o           (period_busy_o),
    .updates_o        (updates_o),
    .invalid_o        (invalid_o)
  );

  // --------------------------------------------------------------------------
  // Correlation and loop update
  // --------------------------------------------------------------------------

  est_corr u_corr (
    .clk             (clk),
    .gclk            (gclk),
    .rst             (rst),
    .hold_i          (hold_i),
    .tone_freq_i     (tone_freq_i),
    .tone_phase_i    (tone_phase_i),
    .tone_shift_i    (tone_shift_i),
    .tone_mask_i     (tone_mask_i),
    .sum_valid_i     (sum_valid_i),
    .sum_bin_i       (sum_bin_i),
    .sum_i           (sum_i),
    .slot_done_i     (slot_done_i),
    .capture_i       (capture),
    .capture_slot_i  (capture_slot),
    .capture_first_i (capture_first),
    .capture_last_i  (capture_last),
    .capture_ready_o (capture_ready),
    .commit_i        (commit),
    .update_ready_o  (update_ready),
    .integ_wr_i      (integ_wr_q),
    .integ_wr_index_i(integ_wr_index_q),
    .integ_wr_data_i (integ_wr_data_q),
    .integ_o         (integ_o),
    .busy_o          (corr_busy)
  );

  // --------------------------------------------------------------------------
  // Tap sequence
  // --------------------------------------------------------------------------

  logic [NTAPS-1:0][COEF_W-1:0] tap;
  logic [NTAPS-1:0][COEF_W-1:0] tap_skew;
  logic [NTAPS-1:0][COEF_W-1:0] tap_gain;
  logic [COEF_W-1:0]            cross_tap;
  logic                         taps_stale;
  logic                         set_start;

  est_taps u_taps (
    .clk         (clk),
    .gclk        (gclk),
    .rst         (rst),
    .hold_i      (hold_i),
    .request_i   (commit),
    .set_active_i(set_busy | set_start),
    .skew_i      (integ_o[TONE_SKEW][INTEG_W-1:INTEG_W-COEF_W]),
    .gain_i      (integ_o[TONE_GAIN][INTEG_W-1:INTEG_W-COEF_W]),
    .cross_i     (integ_o[TONE_PHASE][INTEG_W-1:INTEG_W-COEF_W]),
    .tap_o       (tap),
    .tap_skew_o  (tap_skew),
    .tap_gain_o  (tap_gain),
    .cross_o     (cross_tap),
    .stale_o     (taps_stale),
    .pending_o   (taps_pending),
    .busy_o      (taps_busy)
  );

  // --------------------------------------------------------------------------
  // Dither sets and bias words
  // --------------------------------------------------------------------------

  est_dither u_dither (
    .clk            (clk),
    .gclk           (gclk),
    .rst            (rst),
    .hold_i         (hold_i),
    .slot_frames_i  (slot_frames_i),
    .frame_start_i  (frame_start_i),
    .frame_num_i    (frame_num_i),
    .slot_i         (slot_i),
    .tone_freq_i    (tone_freq_i),
    .tone_amp_i     (tone_amp_i),
    .integ_i        (integ_o),
    .tap_i          (tap),
    .tap_skew_i     (tap_skew),
    .tap_gain_i     (tap_gain),
    .cross_i        (cross_tap),
    .stale_i        (taps_stale),
    .fresh_i        (period_idle & !taps_pending),
    .coef_wr_o      (coef_wr_o),
    .coef_wr_index_o(coef_wr_index_o),
    .coef_wr_data_o (coef_wr_data_o),
    .coef_set_done_o(coef_set_done_o),
    .coef_pending_i (coef_pending_i),
    .coef_swap_i    (coef_swap_i),
    .bias_i_o       (bias_i_o),
    .bias_q_o       (bias_q_o),
    .bias_phase_o   (bias_phase_o),
    .bias_strobe_o  (bias_strobe_o),
    .start_o        (set_start),
    .fresh_o        (set_fresh),
    .busy_o         (set_busy)
  );

  assign busy_o = corr_busy | taps_busy | set_busy;

endmodule
