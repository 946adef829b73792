// ============================================================================
// est_dither.sv : dither sets, shadow writes and bias words
// ============================================================================

module est_dither
  import titlis_iqc_pkg::*;
(
  input  logic                          clk,
  input  logic                          gclk,
  input  logic                          rst,
  input  logic                          hold_i,
  input  logic [1:0]                    slot_frames_i,
  input  logic                          frame_start_i,
  input  logic [FRAME_NUM_W-1:0]        frame_num_i,
  input  logic [3:0]                    slot_i,
  input  logic [TONES-1:0][2:0]         tone_freq_i,
  input  logic [TONES-1:0][10:0]        tone_amp_i,
  input  logic [TONES-1:0][INTEG_W-1:0] integ_i,

  input  logic [NTAPS-1:0][COEF_W-1:0]  tap_i,
  input  logic [NTAPS-1:0][COEF_W-1:0]  tap_skew_i,
  input  logic [NTAPS-1:0][COEF_W-1:0]  tap_gain_i,
  input  logic [COEF_W-1:0]             cross_i,
  input  logic                          stale_i,
  input  logic                          fresh_i,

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

  output logic                          start_o,
  output logic                          fresh_o,
  output logic                          busy_o
);

  localparam int TAP_W  = $clog2(NTAPS);
  localparam int WIDE_W = COEF_W + 3;
  localparam int CROSS  = 7;
  localparam int WINDOW = 48;
  localparam int STAGES = 4;

  // Issue kinds
  localparam logic [2:0] KIND_SKEW       = 3'd0;
  localparam logic [2:0] KIND_GAIN       = 3'd1;
  localparam logic [2:0] KIND_BIAS_I     = 3'd2;
  localparam logic [2:0] KIND_BIAS_Q     = 3'd3;
  localparam logic [2:0] KIND_BIAS_PHASE = 3'd4;
  localparam logic [2:0] KIND_CROSS      = 3'd5;
  localparam logic [2:0] KIND_TAP_SKEW   = 3'd6;
  localparam logic [2:0] KIND_TAP_GAIN   = 3'd7;

  function automatic logic signed [COEF_W-1:0] saturate_coef(input logic signed [WIDE_W-1:0] value);
    if (value > WIDE_W'(2047)) begin
      return 12'sd2047;
    end else if (value < -WIDE_W'(2048)) begin
      return -12'sd2048;
    end else begin
      return COEF_W'(value);
    end
  endfunction

  // --------------------------------------------------------------------------
  // Write window
  // --------------------------------------------------------------------------

  // The window is the last 48 cycles of a slot, from position 16 of its last
  // frame. It is decoded one cycle ahead.
  logic [5:0]             position_q;
  logic [FRAME_NUM_W-1:0] slot_mask;
  logic                   last_frame;
  logic                   window_next_q;
  logic                   window_open;
  logic                   active_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      position_q    <= '0;
      window_next_q <= 1'b0;
    end else begin
      if (frame_start_i) begin
        position_q <= 6'd1;
      end else begin
        position_q <= position_q + 6'd1;
      end
      window_next_q <= last_frame && !frame_start_i
                    && position_q == 6'(FRAME_CYCLES - WINDOW - 1);
    end
  end

  always_comb begin
    case (slot_frames_i)
      2'd0:    slot_mask = 8'd0;
      2'd1:    slot_mask = 8'd1;
      default: slot_mask = 8'd3;
    endcase
  end

  assign last_frame  = (frame_num_i & slot_mask) == slot_mask;
  assign window_open = window_next_q && !frame_start_i;

  assign start_o = window_open && !hold_i && !stale_i && !coef_pending_i && !active_q;

  // --------------------------------------------------------------------------
  // Issue sequence
  // --------------------------------------------------------------------------

  // Order: d3, d4, d0, d1, d2, d5, then d3 times ds and d4 times dg for each
  // tap. Every issue carries its kind and tap down the pipeline.
  logic [2:0]       kind_q;
  logic [TAP_W-1:0] issue_tap_q;
  logic [3:0]       set_slot_q;
  logic             issuing_q;
  logic             last_issue;
  logic [2:0]       next_kind;

  assign last_issue = kind_q == KIND_TAP_GAIN && issue_tap_q == TAP_W'(NTAPS - 1);

  always_comb begin
    case (kind_q)
      KIND_SKEW:       next_kind = KIND_GAIN;
      KIND_GAIN:       next_kind = KIND_BIAS_I;
      KIND_BIAS_I:     next_kind = KIND_BIAS_Q;
      KIND_BIAS_Q:     next_kind = KIND_BIAS_PHASE;
      KIND_BIAS_PHASE: next_kind = KIND_CROSS;
      KIND_TAP_SKEW:   next_kind = KIND_TAP_GAIN;
      default:         next_kind = KIND_TAP_SKEW;
    endcase
  end

  logic [STAGES-1:0]            stage_valid_q;
  logic [STAGES-1:0][2:0]       stage_kind_q;
  logic [STAGES-1:0][TAP_W-1:0] stage_tap_q;
  logic                         result;
  logic [2:0]                   result_kind;
  logic [TAP_W-1:0]             result_tap;

  assign result      = stage_valid_q[STAGES-1];
  assign result_kind = stage_kind_q[STAGES-1];
  assign result_tap  = stage_tap_q[STAGES-1];

  always_ff @(posedge clk) begin
    if (rst) begin
      active_q      <= 1'b0;
      issuing_q     <= 1'b0;
      kind_q        <= KIND_SKEW;
      issue_tap_q   <= '0;
      set_slot_q    <= '0;
      fresh_o       <= 1'b0;
      stage_valid_q <= '0;
      stage_kind_q  <= '0;
      stage_tap_q   <= '0;
    end else begin
      if (start_o) begin
        active_q    <= 1'b1;
        issuing_q   <= 1'b1;
        kind_q      <= KIND_SKEW;
        issue_tap_q <= '0;
        set_slot_q  <= slot_i + 4'd1;
      end else if (issuing_q) begin
        kind_q <= next_kind;
        if (kind_q == KIND_TAP_GAIN) begin
          issue_tap_q <= issue_tap_q + TAP_W'(1);
        end
        if (last_issue) begin
          issuing_q <= 1'b0;
        end
      end else if (coef_set_done_o) begin
        active_q <= 1'b0;
      end
      if (hold_i) begin
        fresh_o <= 1'b0;
      end else if (start_o) begin
        fresh_o <= fresh_i;
      end
      stage_valid_q <= {stage_valid_q[STAGES-2:0], issuing_q};
      stage_kind_q  <= {stage_kind_q[STAGES-2:0], kind_q};
      stage_tap_q   <= {stage_tap_q[STAGES-2:0], issue_tap_q};
    end
  end

  // --------------------------------------------------------------------------
  // Operand select
  // --------------------------------------------------------------------------

  // The first stage picks the tone or tap terms and the second forms the
  // operands. The multiplier takes two more stages.
  logic [2:0]               issue_tone;
  logic [3:0]               angle_q;
  logic [10:0]              amp_q;
  logic [COEF_W-1:0]        skew_term_q;
  logic [COEF_W-1:0]        gain_term_q;
  logic signed [7:0]        sine_value;
  logic signed [COEF_W-1:0] dither_skew_q;
  logic signed [COEF_W-1:0] dither_gain_q;
  logic signed [COEF_W-1:0] operand_a_q;
  logic signed [COEF_W-1:0] operand_b_q;

  always_comb begin
    case (kind_q)
      KIND_SKEW:       issue_tone = 3'(TONE_SKEW);
      KIND_GAIN:       issue_tone = 3'(TONE_GAIN);
      KIND_BIAS_I:     issue_tone = 3'(TONE_BIAS_I);
      KIND_BIAS_Q:     issue_tone = 3'(TONE_BIAS_Q);
      KIND_BIAS_PHASE: issue_tone = 3'(TONE_BIAS_PHASE);
      default:         issue_tone = 3'(TONE_PHASE);
    endcase
  end

  always_ff @(posedge gclk) begin
    angle_q     <= {1'b0, tone_freq_i[issue_tone]} * set_slot_q;
    amp_q       <= tone_amp_i[issue_tone];
    skew_term_q <= tap_skew_i[issue_tap_q];
    gain_term_q <= tap_gain_i[issue_tap_q];
  end

  est_sine u_sine (
    .index_i(angle_q),
    .value_o(sine_value)
  );

  always_ff @(posedge gclk) begin
    case (stage_kind_q[0])
      KIND_TAP_SKEW: begin
        operand_a_q <= dither_skew_q;
        operand_b_q <= skew_term_q;
      end
      KIND_TAP_GAIN: begin
        operand_a_q <= dither_gain_q;
        operand_b_q <= gain_term_q;
      end
      default: begin
        operand_a_q <= COEF_W'($signed({1'b0, amp_q}));
        operand_b_q <= COEF_W'(sine_value);
      end
    endcase
  end

  // --------------------------------------------------------------------------
  // Multiplier
  // --------------------------------------------------------------------------

  logic signed [2*COEF_W-1:0] product;
  logic signed [COEF_W-1:0]   dither;
  logic signed [COEF_W:0]     term;

  est_mul u_mul (
    .clk(gclk),
    .a_i(operand_a_q),
    .b_i(operand_b_q),
    .p_o(product)
  );

  assign dither = COEF_W'(product >>> 7);
  assign term   = (COEF_W + 1)'(product >>> 11);

  // --------------------------------------------------------------------------
  // Results
  // --------------------------------------------------------------------------

  logic signed [COEF_W-1:0] tap_term_q;
  logic signed [WIDE_W-1:0] tap_partial_q;
  logic [COEF_W-1:0]        bias_i_next_q;
  logic [COEF_W-1:0]        bias_q_next_q;
  logic [COEF_W-1:0]        bias_phase_next_q;
  logic signed [WIDE_W-1:0] cross_sum;
  logic signed [WIDE_W-1:0] tap_sum;

  assign cross_sum = WIDE_W'($signed(cross_i)) + WIDE_W'(dither);
  assign tap_sum   = tap_partial_q + WIDE_W'(term);

  // The base tap of a result is read one stage ahead.
  always_ff @(posedge gclk) begin
    tap_term_q <= tap_i[stage_tap_q[STAGES-2]];
  end

  always_ff @(posedge gclk) begin
    if (result) begin
      case (result_kind)
        KIND_SKEW:       dither_skew_q     <= dither;
        KIND_GAIN:       dither_gain_q     <= dither;
        KIND_BIAS_I:     bias_i_next_q     <= bias_word(integ_i[TONE_BIAS_I][INTEG_W-1:INTEG_W-COEF_W], dither);
        KIND_BIAS_Q:     bias_q_next_q     <= bias_word(integ_i[TONE_BIAS_Q][INTEG_W-1:INTEG_W-COEF_W], dither);
        KIND_BIAS_PHASE: bias_phase_next_q <= bias_word(integ_i[TONE_BIAS_PHASE][INTEG_W-1:INTEG_W-COEF_W], dither);
        KIND_TAP_SKEW:   tap_partial_q     <= WIDE_W'(tap_term_q) + WIDE_W'(term);
        default:         ;
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Shadow writes
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      coef_wr_o       <= 1'b0;
      coef_wr_index_o <= '0;
      coef_wr_data_o  <= '0;
      coef_set_done_o <= 1'b0;
    end else begin
      coef_wr_o       <= result && (result_kind == KIND_CROSS || result_kind == KIND_TAP_GAIN);
      coef_set_done_o <= coef_wr_o && coef_wr_index_o == 3'(NTAPS - 1);
      if (result && result_kind == KIND_CROSS) begin
        coef_wr_index_o <= 3'(CROSS);
        coef_wr_data_o  <= saturate_coef(cross_sum);
      end else if (result && result_kind == KIND_TAP_GAIN) begin
        coef_wr_index_o <= 3'(result_tap);
        coef_wr_data_o  <= saturate_coef(tap_sum);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Bias words
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      bias_i_o      <= '0;
      bias_q_o      <= '0;
      bias_phase_o  <= '0;
      bias_strobe_o <= 1'b0;
    end else begin
      bias_strobe_o <= coef_swap_i;
      if (coef_swap_i) begin
        bias_i_o     <= bias_i_next_q;
        bias_q_o     <= bias_q_next_q;
        bias_phase_o <= bias_phase_next_q;
      end
    end
  end

  assign busy_o = active_q;

  // --------------------------------------------------------------------------
  // Integrator value plus dither
  // --------------------------------------------------------------------------

  function automatic logic [COEF_W-1:0] bias_word(
    input logic signed [COEF_W-1:0] integ_value,
    input logic signed [COEF_W-1:0] value
  );
    return saturate_coef(WIDE_W'(integ_value) + WIDE_W'(value));
  endfunction

endmodule
