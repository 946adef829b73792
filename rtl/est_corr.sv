// ============================================================================
// est_corr.sv : masked sums, correlation, loop update and integrators
// ============================================================================

module est_corr
  import titlis_iqc_pkg::*;
(
  input  logic                          clk,
  input  logic                          gclk,
  input  logic                          rst,
  input  logic                          hold_i,
  input  logic [TONES-1:0][2:0]         tone_freq_i,
  input  logic [TONES-1:0][3:0]         tone_phase_i,
  input  logic [TONES-1:0][5:0]         tone_shift_i,
  input  logic [TONES-1:0][BINS-1:0]    tone_mask_i,

  input  logic                          sum_valid_i,
  input  logic [5:0]                    sum_bin_i,
  input  logic [ACC_W-1:0]              sum_i,
  input  logic                          slot_done_i,

  input  logic                          capture_i,
  input  logic [3:0]                    capture_slot_i,
  input  logic                          capture_first_i,
  input  logic                          capture_last_i,
  output logic                          capture_ready_o,
  input  logic                          commit_i,
  output logic                          update_ready_o,

  input  logic                          integ_wr_i,
  input  logic [2:0]                    integ_wr_index_i,
  input  logic [INTEG_W-1:0]            integ_wr_data_i,
  output logic [TONES-1:0][INTEG_W-1:0] integ_o,
  output logic                          busy_o
);

  localparam int HALF_W      = ACC_W / 2;
  localparam int ERROR_LANES = 4;
  localparam int LANE_W      = ERROR_W / ERROR_LANES;
  localparam int WEIGHT_W    = 16;
  localparam int DIGITS      = WEIGHT_W / 2;
  localparam int LEAD        = 3;

  // --------------------------------------------------------------------------
  // Sum stream
  // --------------------------------------------------------------------------

  // The first sum after each slot report starts new masked sums. The bin
  // is registered, then looked up in the masks.
  logic                    stream_valid_q;
  logic                    stream_clear_q;
  logic [5:0]              stream_bin_q;
  logic [ACC_W-1:0]        stream_sum_q;
  logic                    addend_valid_q;
  logic                    addend_clear_q;
  logic [ACC_W-1:0]        addend_sum_q;
  logic [TONES-1:0]        addend_hit_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      stream_valid_q <= 1'b0;
      stream_clear_q <= 1'b1;
      addend_valid_q <= 1'b0;
      addend_clear_q <= 1'b1;
    end else begin
      stream_valid_q <= sum_valid_i;
      stream_clear_q <= hold_i | slot_done_i | (stream_clear_q & !stream_valid_q);
      addend_valid_q <= stream_valid_q;
      addend_clear_q <= stream_clear_q;
    end
  end

  always_ff @(posedge gclk) begin
    stream_bin_q <= sum_bin_i;
    stream_sum_q <= sum_i;
    addend_sum_q <= stream_sum_q;
  end

  for (genvar tone = 0; tone < TONES; tone++) begin : g_hit
    logic [BINS-1:0] mask;

    assign mask = tone_mask_i[tone];

    always_ff @(posedge gclk) begin
      addend_hit_q[tone] <= mask[stream_bin_q];
    end
  end

  // --------------------------------------------------------------------------
  // Masked sums
  // --------------------------------------------------------------------------

  // Each masked sum adds in two halves of 16 bits. The upper half adds one
  // cycle after the lower half, with its carry, and is captured one cycle
  // later.
  logic [TONES-1:0][HALF_W-1:0] masked_low_q;
  logic [TONES-1:0][HALF_W-1:0] masked_high_q;
  logic [TONES-1:0]             masked_carry_q;
  logic                         upper_valid_q;
  logic                         upper_clear_q;
  logic [TONES-1:0]             upper_hit_q;
  logic [HALF_W-1:0]            upper_sum_q;

  // Upper half delay
  always_ff @(posedge clk) begin
    if (rst) begin
      upper_valid_q <= 1'b0;
      upper_clear_q <= 1'b1;
    end else begin
      upper_valid_q <= addend_valid_q;
      upper_clear_q <= addend_clear_q;
    end
  end

  always_ff @(posedge gclk) begin
    upper_hit_q <= addend_hit_q;
    upper_sum_q <= addend_sum_q[ACC_W-1:HALF_W];
  end

  for (genvar tone = 0; tone < TONES; tone++) begin : g_masked
    logic [HALF_W:0]   low_sum;
    logic [HALF_W-1:0] high_sum;

    assign low_sum  = (HALF_W + 1)'(masked_low_q[tone]) + (HALF_W + 1)'(addend_sum_q[HALF_W-1:0]);
    assign high_sum = masked_high_q[tone] + upper_sum_q + HALF_W'(masked_carry_q[tone]);

    always_ff @(posedge gclk) begin
      if (addend_valid_q) begin
        masked_carry_q[tone] <= addend_hit_q[tone] && !addend_clear_q && low_sum[HALF_W];
        if (addend_hit_q[tone]) begin
          masked_low_q[tone] <= addend_clear_q ? addend_sum_q[HALF_W-1:0] : low_sum[HALF_W-1:0];
        end else if (addend_clear_q) begin
          masked_low_q[tone] <= '0;
        end
      end
    end

    always_ff @(posedge gclk) begin
      if (upper_valid_q) begin
        if (upper_hit_q[tone]) begin
          masked_high_q[tone] <= upper_clear_q ? upper_sum_q : high_sum;
        end else if (upper_clear_q) begin
          masked_high_q[tone] <= '0;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  // The loop error of tone k is e_k = I_k COS16[p_k] + Q_k SIN16[p_k], which
  // equals the sum over the slots of P_k[s] times the weight
  // w = SIN16[f_k s] COS16[p_k] + COS16[f_k s] SIN16[p_k]. Each slot therefore
  // takes one product per tone, P_k[s] times w, added into e_k, and the
  // period end needs no further products.
  typedef enum logic [2:0] {
    CORR_IDLE,
    CORR_LEAD,
    CORR_LOAD,
    CORR_DIGIT,
    CORR_DRAIN,
    CORR_UPDATE,
    CORR_FINISH
  } corr_state_t;

  corr_state_t state_q;
  logic [2:0]  tone_q;
  logic [2:0]  digit_q;
  logic [1:0]  lead_q;
  logic [3:0]  slot_q;
  logic        first_slot_q;
  logic        last_slot_q;
  logic        last_digit;
  logic        load_q;
  logic        lanes_busy;
  logic        update_busy;

  assign last_digit = state_q == CORR_DIGIT && digit_q == 3'(DIGITS - 1);

  // Loads are known a cycle ahead, so the strobe comes from a flop.
  always_ff @(posedge clk) begin
    if (rst) begin
      load_q <= 1'b0;
    end else begin
      load_q <= (state_q == CORR_LEAD && lead_q == 2'(LEAD - 1))
             || (state_q == CORR_DIGIT && digit_q == 3'(DIGITS - 2) && tone_q != 3'(TONES - 1));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state_q        <= CORR_IDLE;
      tone_q         <= '0;
      digit_q        <= '0;
      lead_q         <= '0;
      slot_q         <= '0;
      first_slot_q   <= 1'b0;
      last_slot_q    <= 1'b0;
      update_ready_o <= 1'b0;
    end else begin
      update_ready_o <= 1'b0;
      case (state_q)
        CORR_IDLE: begin
          if (capture_i) begin
            state_q      <= CORR_LEAD;
            lead_q       <= '0;
            slot_q       <= capture_slot_i;
            first_slot_q <= capture_first_i;
            last_slot_q  <= capture_last_i;
          end
        end
        CORR_LEAD: begin
          lead_q <= lead_q + 2'd1;
          if (lead_q == 2'(LEAD - 1)) begin
            state_q <= CORR_LOAD;
          end
        end
        CORR_LOAD: begin
          state_q <= CORR_DIGIT;
          tone_q  <= '0;
          digit_q <= '0;
        end
        CORR_DIGIT: begin
          digit_q <= digit_q + 3'd1;
          if (last_digit) begin
            tone_q <= tone_q + 3'd1;
            if (tone_q == 3'(TONES - 1)) begin
              state_q <= CORR_DRAIN;
            end
          end
        end
        CORR_DRAIN: begin
          tone_q <= '0;
          if (!lanes_busy && last_slot_q) begin
            state_q <= CORR_UPDATE;
          end else if (!lanes_busy) begin
            state_q <= CORR_IDLE;
          end
        end
        CORR_UPDATE: begin
          tone_q <= tone_q + 3'd1;
          if (tone_q == 3'(TONES - 1)) begin
            state_q <= CORR_FINISH;
          end
        end
        default: begin
          if (!update_busy) begin
            state_q        <= CORR_IDLE;
            update_ready_o <= 1'b1;
          end
        end
      endcase
    end
  end

  assign capture_ready_o = state_q == CORR_IDLE;

  // --------------------------------------------------------------------------
  // Weights
  // --------------------------------------------------------------------------

  // The weight of the tone after the one being multiplied is formed in three
  // stages: table codes and signs, products of table magnitudes, and their
  // sum or difference. With both terms signed, w = s1 (m1 + s1 s2 m2), so the
  // weight is kept as that sum and its sign s1.
  logic [2:0]          weight_tone_q;
  logic [3:0]          angle;
  logic [3:0]          angle_cosine;
  logic [3:0]          phase;
  logic [3:0]          phase_cosine;
  logic [2:0]          sine_code_q;
  logic [2:0]          cosine_code_q;
  logic [2:0]          phase_cosine_code_q;
  logic [2:0]          phase_sine_code_q;
  logic                first_negate_q;
  logic                second_negate_q;
  logic [13:0]         first_product_q;
  logic [13:0]         second_product_q;
  logic                product_negate_q;
  logic                product_subtract_q;
  logic [WEIGHT_W-1:0] weight_sum;
  logic [WEIGHT_W-1:0] weight_q;
  logic                weight_negate_q;

  // Tone of the next weight
  always_ff @(posedge clk) begin
    if (rst) begin
      weight_tone_q <= '0;
    end else if (capture_i && state_q == CORR_IDLE) begin
      weight_tone_q <= '0;
    end else if (load_q && weight_tone_q != 3'(TONES - 1)) begin
      weight_tone_q <= weight_tone_q + 3'd1;
    end
  end

  assign angle        = {1'b0, tone_freq_i[weight_tone_q]} * slot_q;
  assign angle_cosine = angle + 4'd4;
  assign phase        = tone_phase_i[weight_tone_q];
  assign phase_cosine = phase + 4'd4;

  // A table value is negative in the second half of the table.
  always_ff @(posedge gclk) begin
    sine_code_q         <= magnitude_code(angle[2:0]);
    cosine_code_q       <= magnitude_code(angle_cosine[2:0]);
    phase_cosine_code_q <= magnitude_code(phase_cosine[2:0]);
    phase_sine_code_q   <= magnitude_code(phase[2:0]);
    first_negate_q      <= angle[3] ^ phase_cosine[3];
    second_negate_q     <= angle_cosine[3] ^ phase[3];
  end

  // Magnitude products
  always_ff @(posedge gclk) begin
    first_product_q    <= magnitude_product(sine_code_q, phase_cosine_code_q);
    second_product_q   <= magnitude_product(cosine_code_q, phase_sine_code_q);
    product_negate_q   <= first_negate_q;
    product_subtract_q <= first_negate_q ^ second_negate_q;
  end

  assign weight_sum = WEIGHT_W'(first_product_q)
                    + (WEIGHT_W'(second_product_q) ^ {WEIGHT_W{product_subtract_q}})
                    + WEIGHT_W'(product_subtract_q);

  always_ff @(posedge gclk) begin
    weight_q        <= weight_sum;
    weight_negate_q <= product_negate_q;
  end

  // --------------------------------------------------------------------------
  // Slot sums
  // --------------------------------------------------------------------------

  // held_q keeps the masked sums of the slot being correlated, one taken per
  // product. During the update it collects the new integrator values, which
  // are then committed together.
  logic [ACC_W-1:0] held_q [TONES];
  logic             capture_high_q;
  logic             integ_valid_q;
  logic [INTEG_W:0] integ_sum_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      capture_high_q <= 1'b0;
    end else begin
      capture_high_q <= capture_i;
    end
  end

  always_ff @(posedge gclk) begin
    if (capture_i) begin
      for (int tone = 0; tone < TONES; tone++) begin
        held_q[tone][HALF_W-1:0] <= masked_low_q[tone];
      end
    end else if (capture_high_q) begin
      for (int tone = 0; tone < TONES; tone++) begin
        held_q[tone][ACC_W-1:HALF_W] <= masked_high_q[tone];
      end
    end else if (load_q || integ_valid_q) begin
      for (int tone = 0; tone < TONES - 1; tone++) begin
        held_q[tone] <= held_q[tone + 1];
      end
      held_q[TONES-1] <= ACC_W'(saturate_integ(ERROR_W'($signed(integ_sum_q))));
    end
  end

  // --------------------------------------------------------------------------
  // Booth digit select
  // --------------------------------------------------------------------------

  // A negative weight negates every Booth digit.
  logic [ERROR_W-1:0]     multiplicand_q;
  logic [WEIGHT_W:0]      multiplier_q;
  logic                   flip_q;
  logic [ERROR_W-1:0]     addend;
  logic                   negate;
  logic                   carry_in_q;
  logic [ERROR_LANES-1:0] lane_valid_q;
  logic [ERROR_LANES-1:0] lane_zero_q;
  logic [ERROR_LANES-1:0] lane_last_q;
  logic [ERROR_LANES-2:0] lane_carry_q;

  always_ff @(posedge gclk) begin
    if (load_q) begin
      multiplicand_q <= ERROR_W'(held_q[0]);
      multiplier_q   <= {weight_q, 1'b0};
      flip_q         <= weight_negate_q;
    end else if (state_q == CORR_DIGIT) begin
      multiplicand_q <= multiplicand_q << 2;
      multiplier_q   <= multiplier_q >> 2;
    end
  end

  est_booth #(
    .WIDTH(ERROR_W)
  ) u_booth (
    .digit_i       (multiplier_q[2:0]),
    .multiplicand_i(multiplicand_q),
    .addend_o      (addend),
    .negate_o      (negate)
  );

  always_ff @(posedge gclk) begin
    carry_in_q <= negate ^ flip_q;
  end

  // Lane control
  always_ff @(posedge clk) begin
    if (rst) begin
      lane_valid_q <= '0;
      lane_zero_q  <= '0;
      lane_last_q  <= '0;
    end else begin
      lane_valid_q <= {lane_valid_q[ERROR_LANES-2:0], state_q == CORR_DIGIT};
      lane_zero_q  <= {lane_zero_q[ERROR_LANES-2:0], digit_q == 3'd0 && first_slot_q};
      lane_last_q  <= {lane_last_q[ERROR_LANES-2:0], last_digit};
    end
  end

  // --------------------------------------------------------------------------
  // Error accumulators
  // --------------------------------------------------------------------------

  // Each e_k is kept in four lanes of 13 bits. A lane adds one cycle after
  // the lane below it, with that lane's carry, so its part of the addend
  // waits one cycle more. Every lane ring turns by one entry after each
  // product, and once per tone in the update.
  logic                                          turn_update;
  logic [ERROR_LANES-1:0][TONES-1:0][LANE_W-1:0] ring_q;
  logic [ERROR_W-1:0]                            error;

  assign turn_update = state_q == CORR_UPDATE;

  for (genvar lane = 0; lane < ERROR_LANES; lane++) begin : g_lane
    logic [lane:0][LANE_W-1:0] addend_q;
    logic                      carry_in;
    logic [LANE_W-1:0]         base;
    logic [LANE_W-1:0]         result;

    // Addend delay
    always_ff @(posedge gclk) begin
      addend_q[0] <= addend[lane*LANE_W +: LANE_W] ^ {LANE_W{flip_q}};
      for (int stage = 1; stage <= lane; stage++) begin
        addend_q[stage] <= addend_q[stage - 1];
      end
    end

    if (lane == 0) begin : g_first
      assign carry_in = carry_in_q;
    end else begin : g_next
      assign carry_in = lane_carry_q[lane - 1];
    end

    // The first product of each tone in the first slot starts from zero.
    assign base = lane_zero_q[lane] ? '0 : ring_q[lane][0];

    // The top lane drops its carry.
    if (lane < ERROR_LANES - 1) begin : g_carry
      logic carry_out;

      assign {carry_out, result} = (LANE_W + 1)'(base) + (LANE_W + 1)'(addend_q[lane])
                                 + (LANE_W + 1)'(carry_in);

      always_ff @(posedge gclk) begin
        lane_carry_q[lane] <= carry_out;
      end
    end else begin : g_top
      assign result = base + addend_q[lane] + LANE_W'(carry_in);
    end

    // Ring entries
    always_ff @(posedge gclk) begin
      if (lane_valid_q[lane] && lane_last_q[lane]) begin
        for (int tone = 0; tone < TONES - 1; tone++) begin
          ring_q[lane][tone] <= ring_q[lane][tone + 1];
        end
        ring_q[lane][TONES-1] <= result;
      end else if (lane_valid_q[lane]) begin
        ring_q[lane][0] <= result;
      end else if (turn_update) begin
        for (int tone = 0; tone < TONES - 1; tone++) begin
          ring_q[lane][tone] <= ring_q[lane][tone + 1];
        end
        ring_q[lane][TONES-1] <= ring_q[lane][0];
      end
    end

    assign error[lane*LANE_W +: LANE_W] = ring_q[lane][0];
  end

  assign lanes_busy = |lane_valid_q;

  // --------------------------------------------------------------------------
  // Update pipeline
  // --------------------------------------------------------------------------

  // One tone a cycle: shift, saturation, add to the integrator, then
  // saturation into the collected values.
  logic                      shifted_valid_q;
  logic [2:0]                shifted_tone_q;
  logic signed [ERROR_W-1:0] shifted_q;
  logic                      step_valid_q;
  logic signed [INTEG_W-1:0] step_q;
  logic [INTEG_W-1:0]        integ_value_q;
  logic [5:0]                shift;

  assign shift = tone_shift_i[tone_q];

  always_ff @(posedge clk) begin
    if (rst) begin
      shifted_valid_q <= 1'b0;
      shifted_tone_q  <= '0;
      step_valid_q    <= 1'b0;
      integ_valid_q   <= 1'b0;
    end else begin
      shifted_valid_q <= turn_update;
      shifted_tone_q  <= tone_q;
      step_valid_q    <= shifted_valid_q;
      integ_valid_q   <= step_valid_q;
    end
  end

  always_ff @(posedge gclk) begin
    shifted_q     <= $signed(error) >>> shift;
    step_q        <= saturate_integ(shifted_q);
    integ_value_q <= integ_o[shifted_tone_q];
    integ_sum_q   <= (INTEG_W + 1)'($signed(integ_value_q)) + (INTEG_W + 1)'(step_q);
  end

  assign update_busy = shifted_valid_q | step_valid_q | integ_valid_q;

  // --------------------------------------------------------------------------
  // Integrators
  // --------------------------------------------------------------------------

  always_ff @(posedge gclk) begin
    if (rst) begin
      integ_o <= '0;
    end else if (integ_wr_i) begin
      for (int tone = 0; tone < TONES; tone++) begin
        if (integ_wr_index_i == 3'(tone)) begin
          integ_o[tone] <= integ_wr_data_i;
        end
      end
    end else if (commit_i) begin
      for (int tone = 0; tone < TONES; tone++) begin
        if (tone_freq_i[tone] != 3'd0) begin
          integ_o[tone] <= held_q[tone][INTEG_W-1:0];
        end
      end
    end
  end

  assign busy_o = state_q != CORR_IDLE || lanes_busy || update_busy;

  // --------------------------------------------------------------------------
  // Functions
  // --------------------------------------------------------------------------

  // Magnitude codes 0 to 4 stand for 0, 49, 90, 117 and 127.
  function automatic logic [2:0] magnitude_code(input logic [2:0] index);
    case (index)
      3'd0:    return 3'd0;
      3'd1:    return 3'd1;
      3'd2:    return 3'd2;
      3'd3:    return 3'd3;
      3'd4:    return 3'd4;
      3'd5:    return 3'd3;
      3'd6:    return 3'd2;
      default: return 3'd1;
    endcase
  endfunction

  // Products of two magnitudes, as a table so that it maps to a small
  // function of the two codes.
  function automatic logic [13:0] magnitude_product(input logic [2:0] first, input logic [2:0] second);
    case ({first, second})
      {3'd1, 3'd1}: return 14'd2401;
      {3'd1, 3'd2}: return 14'd4410;
      {3'd1, 3'd3}: return 14'd5733;
      {3'd1, 3'd4}: return 14'd6223;
      {3'd2, 3'd1}: return 14'd4410;
      {3'd2, 3'd2}: return 14'd8100;
      {3'd2, 3'd3}: return 14'd10530;
      {3'd2, 3'd4}: return 14'd11430;
      {3'd3, 3'd1}: return 14'd5733;
      {3'd3, 3'd2}: return 14'd10530;
      {3'd3, 3'd3}: return 14'd13689;
      {3'd3, 3'd4}: return 14'd14859;
      {3'd4, 3'd1}: return 14'd6223;
      {3'd4, 3'd2}: return 14'd11430;
      {3'd4, 3'd3}: return 14'd14859;
      {3'd4, 3'd4}: return 14'd16129;
      default:      return 14'd0;
    endcase
  endfunction

  function automatic logic signed [INTEG_W-1:0] saturate_integ(
    input logic signed [ERROR_W-1:0] value
  );
    logic signed [ERROR_W-1:0] limit_high;
    logic signed [ERROR_W-1:0] limit_low;
    limit_high = ERROR_W'((1 << (INTEG_W - 1)) - 1);
    limit_low  = -ERROR_W'(1 << (INTEG_W - 1));
    if (value > limit_high) begin
      return INTEG_W'(limit_high);
    end else if (value < limit_low) begin
      return INTEG_W'(limit_low);
    end else begin
      return INTEG_W'(value);
    end
  endfunction

endmodule
