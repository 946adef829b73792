// ============================================================================
// fft.sv : 128-point real FFT and bin power of monitor frames
// ============================================================================

module fft
  import titlis_iqc_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   z_valid_i,
  input  logic                   z_first_i,
  input  logic [SAMPLE_W-1:0]    z_re_i,
  input  logic [SAMPLE_W-1:0]    z_im_i,
  input  logic [FRAME_NUM_W-1:0] frame_num_i,
  input  logic                   restart_i,
  output logic                   bin_valid_o,
  output logic                   bin_first_o,
  output logic                   bin_last_o,
  output logic [5:0]             bin_o,
  output logic [POWER_W-1:0]     power_o,
  output logic [FRAME_NUM_W-1:0] frame_num_o,
  output logic                   restart_o
);

  // Cycles from the first sample of a frame to its first output of the
  // last stage: the delays add up to 63, and stages 0 to 3 have two
  // register stages, 4 and 5 one.
  localparam int TRANSFORM_LATENCY = 63 + 4 * 2 + 2 * 1;

  // --------------------------------------------------------------------------
  // Frame check
  // --------------------------------------------------------------------------

  // A frame is transformed only if its 64 samples arrived in consecutive
  // cycles. The last stage starts it a fixed time after its first sample,
  // so the check is carried there by a countdown.
  logic [5:0]             sample_q;
  logic                   whole_q;
  logic [FRAME_NUM_W-1:0] label_q;
  logic                   restart_q;
  logic                   complete;

  assign complete = z_valid_i & ~z_first_i & whole_q & (sample_q == 6'd63);

  always_ff @(posedge clk) begin
    if (rst) begin
      sample_q <= '0;
      whole_q  <= 1'b0;
    end else if (z_valid_i && z_first_i) begin
      sample_q <= 6'd1;
      whole_q  <= 1'b1;
    end else if (z_valid_i) begin
      sample_q <= sample_q + 6'd1;
      whole_q  <= whole_q & (sample_q != 6'd63);
    end else begin
      whole_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      label_q   <= '0;
      restart_q <= 1'b0;
    end else if (z_valid_i && z_first_i) begin
      label_q   <= frame_num_i;
      restart_q <= restart_i;
    end
  end

  logic                   pending_q;
  logic [3:0]             countdown_q;
  logic [FRAME_NUM_W-1:0] done_label_q;
  logic                   done_restart_q;
  logic                   keep;

  assign keep = pending_q & (countdown_q == '0);

  always_ff @(posedge clk) begin
    if (rst) begin
      pending_q   <= 1'b0;
      countdown_q <= '0;
    end else if (complete) begin
      pending_q   <= 1'b1;
      countdown_q <= 4'(TRANSFORM_LATENCY - 64);
    end else if (countdown_q != '0) begin
      countdown_q <= countdown_q - 4'd1;
    end else begin
      pending_q <= 1'b0;
    end
  end

  // The label of a complete frame is held until the next frame completes,
  // 64 cycles or more later, which is after the first bin of this frame has
  // left even behind a full rate buffer.
  always_ff @(posedge clk) begin
    if (rst) begin
      done_label_q   <= '0;
      done_restart_q <= 1'b0;
    end else if (complete) begin
      done_label_q   <= label_q;
      done_restart_q <= restart_q;
    end
  end

  // --------------------------------------------------------------------------
  // Stage 0 and its delay macro
  // --------------------------------------------------------------------------

  // The macro is a ring written and read every cycle. A word read two
  // positions ahead of the write pointer was written 30 cycles before, and
  // leaves the read register 32 cycles after it was written.
  logic        valid0;
  logic        first0;
  logic [9:0]  re0;
  logic [9:0]  im0;
  logic [17:0] delay0_in;
  logic [17:0] delay0_out_q;
  logic [17:0] delay0_read;
  logic [27:0] delay0_spare_unused;
  logic [4:0]  ring_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      ring_q <= '0;
    end else begin
      ring_q <= ring_q + 5'd1;
    end
  end

  sram_32x46 u_fft_delay (
    .clk    (clk),
    .wen_i  (z_valid_i),
    .waddr_i(ring_q),
    .wdata_i({28'b0, delay0_in}),
    .ren_i  (1'b1),
    .raddr_i(ring_q + 5'd2),
    .rdata_o({delay0_spare_unused, delay0_read})
  );

  always_ff @(posedge clk) begin
    delay0_out_q <= delay0_read;
  end

  fft_stage #(
    .STAGE(0)
  ) u_stage0 (
    .clk         (clk),
    .rst         (rst),
    .valid_i     (z_valid_i),
    .first_i     (z_first_i),
    .re_i        (z_re_i),
    .im_i        (z_im_i),
    .delay_data_o(delay0_in),
    .delay_data_i(delay0_out_q),
    .valid_o     (valid0),
    .first_o     (first0),
    .re_o        (re0),
    .im_o        (im0)
  );

  // --------------------------------------------------------------------------
  // Stages 1 to 5
  // --------------------------------------------------------------------------

  logic        valid1;
  logic        first1;
  logic [10:0] re1;
  logic [10:0] im1;
  logic [21:0] delay1_in;
  logic [21:0] delay1_out;

  fft_stage #(
    .STAGE(1)
  ) u_stage1 (
    .clk         (clk),
    .rst         (rst),
    .valid_i     (valid0),
    .first_i     (first0),
    .re_i        (re0),
    .im_i        (im0),
    .delay_data_o(delay1_in),
    .delay_data_i(delay1_out),
    .valid_o     (valid1),
    .first_o     (first1),
    .re_o        (re1),
    .im_o        (im1)
  );

  fft_delay #(
    .LENGTH(16),
    .WIDTH (22)
  ) u_delay1 (
    .clk   (clk),
    .data_i(delay1_in),
    .data_o(delay1_out)
  );

  logic        valid2;
  logic        first2;
  logic [11:0] re2;
  logic [11:0] im2;
  logic [23:0] delay2_in;
  logic [23:0] delay2_out;

  fft_stage #(
    .STAGE(2)
  ) u_stage2 (
    .clk         (clk),
    .rst         (rst),
    .valid_i     (valid1),
    .first_i     (first1),
    .re_i        (re1),
    .im_i        (im1),
    .delay_data_o(delay2_in),
    .delay_data_i(delay2_out),
    .valid_o     (valid2),
    .first_o     (first2),
    .re_o        (re2),
    .im_o        (im2)
  );

  fft_delay #(
    .LENGTH(8),
    .WIDTH (24)
  ) u_delay2 (
    .clk   (clk),
    .data_i(delay2_in),
    .data_o(delay2_out)
  );

  logic        valid3;
  logic        first3;
  logic [12:0] re3;
  logic [12:0] im3;
  logic [25:0] delay3_in;
  logic [25:0] delay3_out;

  fft_stage #(
    .STAGE(3)
  ) u_stage3 (
    .clk         (clk),
    .rst         (rst),
    .valid_i     (valid2),
    .first_i     (first2),
    .re_i        (re2),
    .im_i        (im2),
    .delay_data_o(delay3_in),
    .delay_data_i(delay3_out),
    .valid_o     (valid3),
    .first_o     (first3),
    .re_o        (re3),
    .im_o        (im3)
  );

  fft_delay #(
    .LENGTH(4),
    .WIDTH (26)
  ) u_delay3 (
    .clk   (clk),
    .data_i(delay3_in),
    .data_o(delay3_out)
  );

  logic        valid4;
  logic        first4;
  logic [13:0] re4;
  logic [13:0] im4;
  logic [27:0] delay4_in;
  logic [27:0] delay4_out;

  fft_stage #(
    .STAGE(4)
  ) u_stage4 (
    .clk         (clk),
    .rst         (rst),
    .valid_i     (valid3),
    .first_i     (first3),
    .re_i        (re3),
    .im_i        (im3),
    .delay_data_o(delay4_in),
    .delay_data_i(delay4_out),
    .valid_o     (valid4),
    .first_o     (first4),
    .re_o        (re4),
    .im_o        (im4)
  );

  fft_delay #(
    .LENGTH(2),
    .WIDTH (28)
  ) u_delay4 (
    .clk   (clk),
    .data_i(delay4_in),
    .data_o(delay4_out)
  );

  logic        valid5;
  logic        first5;
  logic [14:0] re5;
  logic [14:0] im5;
  logic [29:0] delay5_in;
  logic [29:0] delay5_out;

  fft_stage #(
    .STAGE(5)
  ) u_stage5 (
    .clk         (clk),
    .rst         (rst),
    .valid_i     (valid4),
    .first_i     (first4),
    .re_i        (re4),
    .im_i        (im4),
    .delay_data_o(delay5_in),
    .delay_data_i(delay5_out),
    .valid_o     (valid5),
    .first_o     (first5),
    .re_o        (re5),
    .im_o        (im5)
  );

  fft_delay #(
    .LENGTH(1),
    .WIDTH (30)
  ) u_delay5 (
    .clk   (clk),
    .data_i(delay5_in),
    .data_o(delay5_out)
  );

  // --------------------------------------------------------------------------
  // Real split, rate buffer and power
  // --------------------------------------------------------------------------

  logic        even_wr;
  logic [33:0] even_data;
  logic        odd_wr;
  logic [33:0] odd_data;

  fft_split u_split (
    .clk        (clk),
    .rst        (rst),
    .valid_i    (valid5),
    .first_i    (first5),
    .keep_i     (keep),
    .re_i       (re5),
    .im_i       (im5),
    .even_wr_o  (even_wr),
    .even_data_o(even_data),
    .odd_wr_o   (odd_wr),
    .odd_data_o (odd_data)
  );

  logic        item_valid;
  logic [29:0] item;

  fft_rate u_rate (
    .clk        (clk),
    .rst        (rst),
    .even_wr_i  (even_wr),
    .even_data_i(even_data),
    .odd_wr_i   (odd_wr),
    .odd_data_i (odd_data),
    .valid_o    (item_valid),
    .data_o     (item)
  );

  fft_power u_power (
    .clk        (clk),
    .rst        (rst),
    .valid_i    (item_valid),
    .data_i     (item),
    .frame_num_i(done_label_q),
    .restart_i  (done_restart_q),
    .bin_valid_o(bin_valid_o),
    .bin_first_o(bin_first_o),
    .bin_last_o (bin_last_o),
    .bin_o      (bin_o),
    .power_o    (power_o),
    .frame_num_o(frame_num_o),
    .restart_o  (restart_o)
  );

endmodule
