// ============================================================================
// titlis_iqc.sv : IQ modulator bias and sideband-suppression tuner
// ============================================================================

module titlis_iqc
  import titlis_iqc_pkg::*;
(
  // west, DSP samples
  input  logic [127:0] tx_data,
  input  logic         tx_valid,

  // east, DAC retimers
  input  logic         core_clk,
  output logic [31:0]  dac_data0,
  output logic [31:0]  dac_data1,
  output logic [31:0]  dac_data2,
  output logic [31:0]  dac_data3,
  output logic         dac_fclk0,
  output logic         dac_fclk1,
  output logic         dac_fclk2,
  output logic         dac_fclk3,

  // south, monitor ADC
  input  logic         mon_clk,
  input  logic         mon_rst_n,
  input  logic [31:0]  mon_data,

  // south, scan
  input  logic [9:0]   scan_in,
  output logic [9:0]   scan_out,
  input  logic         scan_en,
  input  logic         scan_mode,

  // north, bias words
  output logic [11:0]  bias_i,
  output logic [11:0]  bias_q,
  output logic [11:0]  bias_phase,
  output logic         bias_strobe,

  // north, register port and resets
  input  logic         cfg_clk,
  input  logic         cfg_rst_n,
  input  logic         core_rst_n,
  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [7:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic [31:0]  reg_rdata,
  output logic         reg_ack
);

  // --------------------------------------------------------------------------
  // Scan chains are stitched after placement
  // --------------------------------------------------------------------------

  assign scan_out = '0;

  // --------------------------------------------------------------------------
  // Reset synchronizers
  // --------------------------------------------------------------------------

  logic core_rst;
  logic mon_rst;
  logic cfg_rst;

  reset_sync u_core_rst_sync (
    .clk   (core_clk),
    .rst_ni(core_rst_n),
    .rst_o (core_rst)
  );

  reset_sync u_mon_rst_sync (
    .clk   (mon_clk),
    .rst_ni(mon_rst_n),
    .rst_o (mon_rst)
  );

  reset_sync u_cfg_rst_sync (
    .clk   (cfg_clk),
    .rst_ni(cfg_rst_n),
    .rst_o (cfg_rst)
  );

  // --------------------------------------------------------------------------
  // Register port and register file
  // --------------------------------------------------------------------------

  logic        xfer_req;
  logic        xfer_write;
  logic [7:0]  xfer_addr;
  logic [31:0] xfer_wdata;
  logic        xfer_ack;
  logic [31:0] xfer_rdata;

  reg_port u_reg_port (
    .clk        (cfg_clk),
    .rst        (cfg_rst),
    .reg_req    (reg_req),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_rdata  (reg_rdata),
    .reg_ack    (reg_ack),
    .xfer_req_o (xfer_req),
    .xfer_write_o(xfer_write),
    .xfer_addr_o(xfer_addr),
    .xfer_wdata_o(xfer_wdata),
    .xfer_ack_i (xfer_ack),
    .xfer_rdata_i(xfer_rdata)
  );

  logic                          tx_mute;
  logic                          mon_run;
  logic                          loop_hold;
  logic [3:0]                    align;
  logic [1:0]                    slot_frames;
  logic [5:0]                    mon_delay;
  logic [TONES-1:0][2:0]         tone_freq;
  logic [TONES-1:0][3:0]         tone_phase;
  logic [TONES-1:0][5:0]         tone_shift;
  logic [TONES-1:0][10:0]        tone_amp;
  logic [TONES-1:0][BINS-1:0]    tone_mask;
  logic                          integ_wr;
  logic [2:0]                    integ_wr_index;
  logic [INTEG_W-1:0]            integ_wr_data;
  logic [TONES-1:0][INTEG_W-1:0] integ;
  logic [NTAPS-1:0][COEF_W-1:0]  taps;
  logic [COEF_W-1:0]             cross_tap;
  logic                          tx_parked;
  logic                          mon_aligned;
  logic                          period_active;
  logic                          est_busy;
  logic [15:0]                   updates;
  logic [15:0]                   invalid_periods;
  logic [15:0]                   frames_accumulated;
  logic [15:0]                   frames_skipped;
  logic                          acc_rd_req;
  logic [3:0]                    acc_rd_slot;
  logic [5:0]                    acc_rd_bin;
  logic                          acc_rd_ack;
  logic [ACC_W-1:0]              acc_rd_data;

  regs u_regs (
    .clk              (core_clk),
    .rst              (core_rst),
    .scan_mode        (scan_mode),
    .xfer_req_i       (xfer_req),
    .xfer_write_i     (xfer_write),
    .xfer_addr_i      (xfer_addr),
    .xfer_wdata_i     (xfer_wdata),
    .xfer_ack_o       (xfer_ack),
    .xfer_rdata_o     (xfer_rdata),
    .tx_mute_o        (tx_mute),
    .mon_run_o        (mon_run),
    .loop_hold_o      (loop_hold),
    .align_o          (align),
    .slot_frames_o    (slot_frames),
    .mon_delay_o      (mon_delay),
    .tone_freq_o      (tone_freq),
    .tone_phase_o     (tone_phase),
    .tone_shift_o     (tone_shift),
    .tone_amp_o       (tone_amp),
    .tone_mask_o      (tone_mask),
    .integ_wr_o       (integ_wr),
    .integ_wr_index_o (integ_wr_index),
    .integ_wr_data_o  (integ_wr_data),
    .integ_i          (integ),
    .taps_i           (taps),
    .cross_i          (cross_tap),
    .tx_parked_i      (tx_parked),
    .mon_aligned_i    (mon_aligned),
    .period_active_i  (period_active),
    .est_busy_i       (est_busy),
    .updates_i        (updates),
    .invalid_i        (invalid_periods),
    .frames_i         (frames_accumulated),
    .skipped_i        (frames_skipped),
    .acc_rd_req_o     (acc_rd_req),
    .acc_rd_slot_o    (acc_rd_slot),
    .acc_rd_bin_o     (acc_rd_bin),
    .acc_rd_ack_i     (acc_rd_ack),
    .acc_rd_data_i    (acc_rd_data)
  );

  // --------------------------------------------------------------------------
  // Dither slot timing
  // --------------------------------------------------------------------------

  logic                   frame_start;
  logic [FRAME_NUM_W-1:0] frame_num;
  logic                   slot_start;
  logic [3:0]             slot;

  slot_timer u_slot_timer (
    .clk          (core_clk),
    .rst          (core_rst),
    .slot_frames_i(slot_frames),
    .frame_start_o(frame_start),
    .frame_num_o  (frame_num),
    .slot_start_o (slot_start),
    .slot_o       (slot)
  );

  // --------------------------------------------------------------------------
  // Transmit path
  // --------------------------------------------------------------------------

  logic tx_zero;
  logic tx_dp_en;
  logic tx_lane_en;
  logic gclk_tx_lo;
  logic gclk_tx_hi;

  tx_ctrl u_tx_ctrl (
    .clk      (core_clk),
    .rst      (core_rst),
    .mute_i   (tx_mute),
    .zero_o   (tx_zero),
    .dp_en_o  (tx_dp_en),
    .lane_en_o(tx_lane_en),
    .parked_o (tx_parked)
  );

  clock_gate u_cg_tx_lo (
    .clk      (core_clk),
    .rst      (core_rst),
    .en_i     (tx_dp_en),
    .test_en_i(scan_mode),
    .gclk_o   (gclk_tx_lo)
  );

  clock_gate u_cg_tx_hi (
    .clk      (core_clk),
    .rst      (core_rst),
    .en_i     (tx_dp_en),
    .test_en_i(scan_mode),
    .gclk_o   (gclk_tx_hi)
  );

  logic [SAMPLES*16-1:0] tx_vector;

  tx_in u_tx_in (
    .clk_lo  (gclk_tx_lo),
    .clk_hi  (gclk_tx_hi),
    .rst     (core_rst),
    .zero_i  (tx_zero),
    .tx_data (tx_data),
    .tx_valid(tx_valid),
    .vector_o(tx_vector)
  );

  logic [SAMPLES-1:0][SAMPLE_W-1:0] aligned_i;
  logic [SAMPLES-1:0][SAMPLE_W-1:0] aligned_q;

  tx_align u_tx_align (
    .clk_lo  (gclk_tx_lo),
    .clk_hi  (gclk_tx_hi),
    .rst     (core_rst),
    .align_i (align),
    .vector_i(tx_vector),
    .i_o     (aligned_i),
    .q_o     (aligned_q)
  );

  logic                          coef_wr;
  logic [2:0]                    coef_wr_index;
  logic [COEF_W-1:0]             coef_wr_data;
  logic                          coef_set_done;
  logic                          coef_pending;
  logic                          coef_swap;

  tx_coef u_tx_coef (
    .clk          (core_clk),
    .rst          (core_rst),
    .scan_mode    (scan_mode),
    .slot_start_i (slot_start),
    .wr_i         (coef_wr),
    .wr_index_i   (coef_wr_index),
    .wr_data_i    (coef_wr_data),
    .set_done_i   (coef_set_done),
    .pending_o    (coef_pending),
    .swap_o       (coef_swap),
    .taps_o       (taps),
    .cross_o      (cross_tap)
  );

  logic [SAMPLES-1:0][SAMPLE_W-1:0] fir_i;
  logic [SAMPLES-1:0][SUM_W-1:0]    fir_q;

  tx_fir u_tx_fir (
    .clk_lo (gclk_tx_lo),
    .clk_hi (gclk_tx_hi),
    .rst    (core_rst),
    .i_i    (aligned_i),
    .q_i    (aligned_q),
    .taps_i (taps),
    .cross_i(cross_tap),
    .i_o    (fir_i),
    .q_o    (fir_q)
  );

  logic [LANES-1:0][31:0] dac_data;
  logic [LANES-1:0]       dac_fclk;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    tx_lane u_tx_lane (
      .clk        (core_clk),
      .dp_clk     (lane < LANES / 2 ? gclk_tx_lo : gclk_tx_hi),
      .rst        (core_rst),
      .scan_mode  (scan_mode),
      .lane_en_i  (tx_lane_en),
      .i_i        (fir_i[2*lane+1 -: 2]),
      .q_i        (fir_q[2*lane+1 -: 2]),
      .dac_data_o (dac_data[lane]),
      .dac_fclk_o (dac_fclk[lane])
    );
  end

  assign dac_data0 = dac_data[0];
  assign dac_data1 = dac_data[1];
  assign dac_data2 = dac_data[2];
  assign dac_data3 = dac_data[3];
  assign dac_fclk0 = dac_fclk[0];
  assign dac_fclk1 = dac_fclk[1];
  assign dac_fclk2 = dac_fclk[2];
  assign dac_fclk3 = dac_fclk[3];

  // --------------------------------------------------------------------------
  // Monitor capture and frame buffer
  // --------------------------------------------------------------------------

  logic        fbuf_wr_clk;
  logic        fbuf_wr;
  logic [5:0]  fbuf_wr_addr;
  logic [63:0] fbuf_wr_data;
  logic [5:0]  fbuf_wr_gray;

  mon_capture u_mon_capture (
    .clk         (mon_clk),
    .rst         (mon_rst),
    .scan_mode   (scan_mode),
    .mon_data    (mon_data),
    .run_i       (mon_run),
    .core_rst_i  (core_rst),
    .wr_clk_o    (fbuf_wr_clk),
    .wr_o        (fbuf_wr),
    .wr_addr_o   (fbuf_wr_addr),
    .wr_data_o   (fbuf_wr_data),
    .wr_gray_o   (fbuf_wr_gray)
  );

  logic gclk_mon;

  clock_gate u_cg_mon (
    .clk      (core_clk),
    .rst      (core_rst),
    .en_i     (mon_run),
    .test_en_i(scan_mode),
    .gclk_o   (gclk_mon)
  );

  logic                   z_valid;
  logic                   z_first;
  logic [SAMPLE_W-1:0]    z_re;
  logic [SAMPLE_W-1:0]    z_im;
  logic [FRAME_NUM_W-1:0] z_frame_num;
  logic                   z_restart;

  mon_fbuf u_mon_fbuf (
    .clk           (gclk_mon),
    .rst           (core_rst),
    .mon_rst_i     (mon_rst),
    .wr_clk_i      (fbuf_wr_clk),
    .wr_i          (fbuf_wr),
    .wr_addr_i     (fbuf_wr_addr),
    .wr_data_i     (fbuf_wr_data),
    .wr_gray_i     (fbuf_wr_gray),
    .run_i         (mon_run),
    .delay_i       (mon_delay),
    .frame_start_i (frame_start),
    .frame_num_i   (frame_num),
    .z_valid_o     (z_valid),
    .z_first_o     (z_first),
    .z_re_o        (z_re),
    .z_im_o        (z_im),
    .frame_num_o   (z_frame_num),
    .restart_o     (z_restart),
    .aligned_o     (mon_aligned)
  );

  // --------------------------------------------------------------------------
  // Spectrum
  // --------------------------------------------------------------------------

  logic                   bin_valid;
  logic                   bin_first;
  logic                   bin_last;
  logic [5:0]             bin_index;
  logic [POWER_W-1:0]     bin_power;
  logic [FRAME_NUM_W-1:0] bin_frame_num;
  logic                   bin_restart;

  fft u_fft (
    .clk          (gclk_mon),
    .rst          (core_rst),
    .z_valid_i    (z_valid),
    .z_first_i    (z_first),
    .z_re_i       (z_re),
    .z_im_i       (z_im),
    .frame_num_i  (z_frame_num),
    .restart_i    (z_restart),
    .bin_valid_o  (bin_valid),
    .bin_first_o  (bin_first),
    .bin_last_o   (bin_last),
    .bin_o        (bin_index),
    .power_o      (bin_power),
    .frame_num_o  (bin_frame_num),
    .restart_o    (bin_restart)
  );

  // --------------------------------------------------------------------------
  // Accumulators and estimator
  // --------------------------------------------------------------------------

  logic                   sum_valid;
  logic [5:0]             sum_bin;
  logic [ACC_W-1:0]       sum_value;
  logic                   slot_done;
  logic [3:0]             slot_done_slot;
  logic [FRAME_NUM_W-1:0] slot_done_frame;
  logic                   slot_done_ok;
  logic                   mon_restart;

  acc u_acc (
    .clk                 (core_clk),
    .rst                 (core_rst),
    .scan_mode           (scan_mode),
    .mon_run_i           (mon_run),
    .hold_i              (loop_hold),
    .slot_frames_i       (slot_frames),
    .bin_valid_i         (bin_valid),
    .bin_first_i         (bin_first),
    .bin_last_i          (bin_last),
    .bin_i               (bin_index),
    .power_i             (bin_power),
    .frame_num_i         (bin_frame_num),
    .restart_i           (bin_restart),
    .sum_valid_o         (sum_valid),
    .sum_bin_o           (sum_bin),
    .sum_o               (sum_value),
    .slot_done_o         (slot_done),
    .slot_done_slot_o    (slot_done_slot),
    .slot_done_frame_o   (slot_done_frame),
    .slot_done_ok_o      (slot_done_ok),
    .restart_o           (mon_restart),
    .frames_o            (frames_accumulated),
    .skipped_o           (frames_skipped),
    .rd_req_i            (acc_rd_req),
    .rd_slot_i           (acc_rd_slot),
    .rd_bin_i            (acc_rd_bin),
    .rd_ack_o            (acc_rd_ack),
    .rd_data_o           (acc_rd_data)
  );

  est u_est (
    .clk                 (core_clk),
    .rst                 (core_rst),
    .scan_mode           (scan_mode),
    .hold_i              (loop_hold),
    .slot_frames_i       (slot_frames),
    .tone_freq_i         (tone_freq),
    .tone_phase_i        (tone_phase),
    .tone_shift_i        (tone_shift),
    .tone_amp_i          (tone_amp),
    .tone_mask_i         (tone_mask),
    .integ_wr_i          (integ_wr),
    .integ_wr_index_i    (integ_wr_index),
    .integ_wr_data_i     (integ_wr_data),
    .integ_o             (integ),
    .frame_start_i       (frame_start),
    .frame_num_i         (frame_num),
    .slot_start_i        (slot_start),
    .slot_i              (slot),
    .sum_valid_i         (sum_valid),
    .sum_bin_i           (sum_bin),
    .sum_i               (sum_value),
    .slot_done_i         (slot_done),
    .slot_done_slot_i    (slot_done_slot),
    .slot_done_frame_i   (slot_done_frame),
    .slot_done_ok_i      (slot_done_ok),
    .restart_i           (mon_restart),
    .coef_wr_o           (coef_wr),
    .coef_wr_index_o     (coef_wr_index),
    .coef_wr_data_o      (coef_wr_data),
    .coef_set_done_o     (coef_set_done),
    .coef_pending_i      (coef_pending),
    .coef_swap_i         (coef_swap),
    .bias_i_o            (bias_i),
    .bias_q_o            (bias_q),
    .bias_phase_o        (bias_phase),
    .bias_strobe_o       (bias_strobe),
    .period_busy_o       (period_active),
    .busy_o              (est_busy),
    .updates_o           (updates),
    .invalid_o           (invalid_periods)
  );

endmodule
