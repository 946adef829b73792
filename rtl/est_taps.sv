// ============================================================================
// est_taps.sv : tap sequence on one shared multiplier
// ============================================================================

module est_taps
  import titlis_iqc_pkg::*;
(
  input  logic                                clk,
  input  logic                                gclk,
  input  logic                                rst,
  input  logic                                hold_i,
  input  logic                                request_i,
  input  logic                                set_active_i,
  input  logic signed [COEF_W-1:0]            skew_i,
  input  logic signed [COEF_W-1:0]            gain_i,
  input  logic signed [COEF_W-1:0]            cross_i,

  output logic [NTAPS-1:0][COEF_W-1:0]        tap_o,
  output logic [NTAPS-1:0][COEF_W-1:0]        tap_skew_o,
  output logic [NTAPS-1:0][COEF_W-1:0]        tap_gain_o,
  output logic [COEF_W-1:0]                   cross_o,
  output logic                                stale_o,
  output logic                                pending_o,
  output logic                                busy_o
);

  localparam int OPERAND_W = 13;
  localparam int MUL_W     = OPERAND_W + COEF_W;
  localparam int SCALED_W  = MUL_W - 11;
  localparam int WIDE_W     = SCALED_W + 2;
  localparam int TAP_W     = $clog2(NTAPS);
  localparam int LOW_W     = 12;

  // --------------------------------------------------------------------------
  // Interpolator constants
  // --------------------------------------------------------------------------

  function automatic logic signed [COEF_W-1:0] linear_term(input logic [TAP_W-1:0] tap);
    int terms [8];
    case (NTAPS)
      4:       terms = '{171, -1024, 512, 341, 0, 0, 0, 0};
      5:       terms = '{85, -683, 0, 683, -85, 0, 0, 0};
      default: terms = '{-34, 256, -1024, 341, 512, -51, 0, 0};
    endcase
    return COEF_W'(terms[3'(tap)]);
  endfunction

  function automatic logic signed [COEF_W-1:0] square_term(input logic [TAP_W-1:0] tap);
    int terms [8];
    case (NTAPS)
      4:       terms = '{0, 512, -1024, 512, 0, 0, 0, 0};
      5:       terms = '{-43, 683, -1280, 683, -43, 0, 0, 0};
      default: terms = '{0, -43, 683, -1280, 683, -43, 0, 0};
    endcase
    return COEF_W'(terms[3'(tap)]);
  endfunction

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
  // Request and stale base
  // --------------------------------------------------------------------------

  // A hold or a reset may leave new integrators, so the base set is stale
  // and no dither set is written until the sequence has run again.
  typedef enum logic [2:0] {
    TAPS_IDLE,
    TAPS_LOAD,
    TAPS_DIGIT,
    TAPS_WAIT,
    TAPS_RESULT
  } taps_state_t;

  taps_state_t state_q;
  logic        request_q;
  logic        stale_q;
  logic        finishing_q;
  logic        start;
  logic        commit;

  assign start  = request_q && !hold_i && state_q == TAPS_IDLE;
  assign commit = finishing_q && !set_active_i;

  always_ff @(posedge clk) begin
    if (rst) begin
      request_q <= 1'b1;
      stale_q   <= 1'b1;
    end else begin
      if (hold_i || request_i) begin
        request_q <= 1'b1;
      end else if (start) begin
        request_q <= 1'b0;
      end
      if (hold_i) begin
        stale_q <= 1'b1;
      end else if (commit) begin
        stale_q <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  // Each tap takes three dependent products: C2 times skew, then t2 times
  // skew, then u times gain. A product takes six Booth digits and two cycles
  // for the lanes to finish. The result cycle after that also loads the
  // next product.
  logic [TAP_W-1:0] tap_q;
  logic [1:0]       phase_q;
  logic [2:0]       digit_q;
  logic             last_product;
  logic             result;
  logic             load;

  assign last_product = tap_q == TAP_W'(NTAPS - 1) && phase_q == 2'd2;
  assign result       = state_q == TAPS_RESULT && !finishing_q;
  assign load         = state_q == TAPS_LOAD || (result && !last_product);

  always_ff @(posedge clk) begin
    if (rst) begin
      state_q     <= TAPS_IDLE;
      finishing_q <= 1'b0;
      tap_q       <= '0;
      phase_q     <= '0;
      digit_q     <= '0;
    end else begin
      case (state_q)
        TAPS_IDLE: begin
          if (start) begin
            state_q <= TAPS_LOAD;
            tap_q   <= '0;
            phase_q <= '0;
          end
        end
        TAPS_LOAD: begin
          state_q <= TAPS_DIGIT;
          digit_q <= '0;
        end
        TAPS_DIGIT: begin
          digit_q <= digit_q + 3'd1;
          if (digit_q == 3'd5) begin
            state_q <= TAPS_WAIT;
          end
        end
        TAPS_WAIT: begin
          digit_q <= digit_q + 3'd1;
          if (digit_q == 3'd7) begin
            state_q <= TAPS_RESULT;
          end
        end
        default: begin
          if (commit) begin
            state_q     <= TAPS_IDLE;
            finishing_q <= 1'b0;
          end else if (last_product) begin
            finishing_q <= 1'b1;
          end else begin
            state_q <= TAPS_DIGIT;
            digit_q <= '0;
            if (phase_q == 2'd2) begin
              phase_q <= '0;
              tap_q   <= tap_q + TAP_W'(1);
            end else begin
              phase_q <= phase_q + 2'd1;
            end
          end
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Multiply
  // --------------------------------------------------------------------------

  logic [MUL_W-1:0]            multiplicand_q;
  logic [COEF_W:0]             multiplier_q;
  logic [MUL_W-1:0]            addend;
  logic                        negate;
  logic [MUL_W-1:0]            addend_q;
  logic                        negate_q;
  logic                        low_valid_q;
  logic                        low_first_q;
  logic                        high_valid_q;
  logic                        high_first_q;
  logic signed [MUL_W-1:0]     product_q;
  logic signed [SCALED_W-1:0]  scaled;

  est_booth #(
    .WIDTH(MUL_W)
  ) u_booth (
    .digit_i       (multiplier_q[2:0]),
    .multiplicand_i(multiplicand_q),
    .addend_o      (addend),
    .negate_o      (negate)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      low_valid_q  <= 1'b0;
      low_first_q  <= 1'b0;
      high_valid_q <= 1'b0;
      high_first_q <= 1'b0;
    end else begin
      low_valid_q  <= state_q == TAPS_DIGIT;
      low_first_q  <= digit_q == 3'd0;
      high_valid_q <= low_valid_q;
      high_first_q <= low_first_q;
    end
  end

  // The product adds in a low and a high lane, the high lane one cycle
  // later with the carry of the low lane.
  logic [LOW_W-1:0]       low_base;
  logic                   low_carry;
  logic [LOW_W-1:0]       low_sum;
  logic                   carry_q;
  logic [MUL_W-LOW_W-1:0] high_addend_q;
  logic [MUL_W-LOW_W-1:0] high_base;

  assign low_base  = low_first_q ? '0 : product_q[LOW_W-1:0];
  assign {low_carry, low_sum} = (LOW_W + 1)'(low_base) + (LOW_W + 1)'(addend_q[LOW_W-1:0])
                              + (LOW_W + 1)'(negate_q);
  assign high_base = high_first_q ? '0 : product_q[MUL_W-1:LOW_W];

  always_ff @(posedge gclk) begin
    addend_q      <= addend;
    negate_q      <= negate;
    carry_q       <= low_carry;
    high_addend_q <= addend_q[MUL_W-1:LOW_W];
    if (low_valid_q) begin
      product_q[LOW_W-1:0] <= low_sum;
    end
    if (high_valid_q) begin
      product_q[MUL_W-1:LOW_W] <= high_base + high_addend_q + (MUL_W - LOW_W)'(carry_q);
    end
  end

  assign scaled = SCALED_W'(product_q >>> 11);

  // --------------------------------------------------------------------------
  // Tap terms
  // --------------------------------------------------------------------------

  // C1 and the centre term of the current tap wait in registers, so that the
  // result adds start from flops.
  logic signed [WIDE_W-1:0]    linear_q;
  logic signed [WIDE_W-1:0]    centre_q;
  logic signed [WIDE_W-1:0]    partial_sum;
  logic signed [WIDE_W-1:0]    skew_sum;
  logic signed [WIDE_W-1:0]    tap_sum;
  logic signed [OPERAND_W-1:0] partial_q;
  logic [TAP_W-1:0]            next_tap;

  assign next_tap = state_q == TAPS_LOAD ? tap_q : tap_q + TAP_W'(1);
  assign skew_sum = linear_q + (WIDE_W'(scaled) <<< 1);
  assign tap_sum  = WIDE_W'(partial_q) + WIDE_W'(scaled);

  always_comb begin
    if (phase_q == 2'd0) begin
      partial_sum = linear_q + WIDE_W'(scaled);
    end else begin
      partial_sum = centre_q + WIDE_W'(scaled);
    end
  end

  always_ff @(posedge gclk) begin
    if (state_q == TAPS_LOAD || (result && phase_q == 2'd2)) begin
      linear_q <= WIDE_W'(linear_term(next_tap));
      centre_q <= next_tap == TAP_W'(CENTRE) ? WIDE_W'(1024) : '0;
    end
  end

  // --------------------------------------------------------------------------
  // Next operands
  // --------------------------------------------------------------------------

  // The first load takes C2 of tap 0. A result cycle loads the product that
  // follows it: t2 or u from this result, or C2 of the next tap.
  logic signed [OPERAND_W-1:0] operand_a;
  logic signed [COEF_W-1:0]    operand_b;

  always_comb begin
    if (state_q == TAPS_LOAD || phase_q == 2'd2) begin
      operand_a = OPERAND_W'(square_term(next_tap));
      operand_b = skew_i;
    end else begin
      operand_a = OPERAND_W'(partial_sum);
      operand_b = phase_q == 2'd1 ? gain_i : skew_i;
    end
  end

  always_ff @(posedge gclk) begin
    if (load) begin
      multiplicand_q <= MUL_W'(operand_a);
      multiplier_q   <= {operand_b, 1'b0};
    end else if (state_q == TAPS_DIGIT) begin
      multiplicand_q <= multiplicand_q << 2;
      multiplier_q   <= multiplier_q >> 2;
    end
  end

  // --------------------------------------------------------------------------
  // Working set
  // --------------------------------------------------------------------------

  logic [NTAPS-1:0][COEF_W-1:0] work_tap_q;
  logic [NTAPS-1:0][COEF_W-1:0] work_skew_q;
  logic [NTAPS-1:0][COEF_W-1:0] work_gain_q;

  always_ff @(posedge gclk) begin
    if (result) begin
      partial_q <= OPERAND_W'(partial_sum);
      for (int tap = 0; tap < NTAPS; tap++) begin
        if (tap_q == TAP_W'(tap)) begin
          case (phase_q)
            2'd0:    work_skew_q[tap] <= saturate_coef(skew_sum);
            2'd1:    work_gain_q[tap] <= saturate_coef(partial_sum);
            default: work_tap_q[tap]  <= saturate_coef(tap_sum);
          endcase
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Base set
  // --------------------------------------------------------------------------

  always_ff @(posedge gclk) begin
    if (commit) begin
      tap_o      <= work_tap_q;
      tap_skew_o <= work_skew_q;
      tap_gain_o <= work_gain_q;
      cross_o    <= cross_i;
    end
  end

  assign stale_o   = stale_q;
  assign pending_o = request_q | state_q != TAPS_IDLE;
  assign busy_o    = state_q != TAPS_IDLE;

endmodule
