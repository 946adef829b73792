// ============================================================================
// fft_stage.sv : radix-2 decimation-in-frequency delay feedback stage
// ============================================================================

module fft_stage #(
  parameter  int STAGE  = 0,
  localparam int IN_W   = (STAGE == 0) ? 8 : 9 + STAGE,
  localparam int DIFF_W = IN_W + 1,
  localparam int HELD_W = (STAGE == 3) ? DIFF_W + 1 : DIFF_W,
  localparam int OUT_W  = 10 + STAGE
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                valid_i,
  input  logic                first_i,
  input  logic [IN_W-1:0]     re_i,
  input  logic [IN_W-1:0]     im_i,
  output logic [2*HELD_W-1:0] delay_data_o,
  input  logic [2*HELD_W-1:0] delay_data_i,
  output logic                valid_o,
  output logic                first_o,
  output logic [OUT_W-1:0]    re_o,
  output logic [OUT_W-1:0]    im_o
);

  localparam int HALF     = 32 >> STAGE;
  localparam int HALF_BIT = 5 - STAGE;

  // --------------------------------------------------------------------------
  // Input position
  // --------------------------------------------------------------------------

  logic [5:0] index;
  logic [5:0] index_q;
  logic       second;
  logic       rotate;

  assign index  = first_i ? '0 : index_q;
  assign second = index[HALF_BIT];

  always_ff @(posedge clk) begin
    if (rst) begin
      index_q <= '0;
    end else if (valid_i) begin
      index_q <= index + 6'd1;
    end
  end

  // The difference of the second half of each block is stored turned by -j
  // where its twiddle lies in the second quadrant, so that every product
  // uses a first-quadrant twiddle.
  if (STAGE < 5) begin : g_rotate
    assign rotate = index[HALF_BIT-1];
  end else begin : g_no_rotate
    assign rotate = 1'b0;
  end

  // --------------------------------------------------------------------------
  // Butterfly
  // --------------------------------------------------------------------------

  logic signed [HELD_W-1:0] held_re;
  logic signed [HELD_W-1:0] held_im;
  logic signed [DIFF_W-1:0] first_re;
  logic signed [DIFF_W-1:0] first_im;
  logic signed [DIFF_W-1:0] input_re;
  logic signed [DIFF_W-1:0] input_im;
  logic signed [DIFF_W-1:0] sum_re;
  logic signed [DIFF_W-1:0] sum_im;
  logic signed [DIFF_W-1:0] minuend_re;
  logic signed [DIFF_W-1:0] minuend_im;
  logic signed [DIFF_W-1:0] subtrahend_re;
  logic signed [DIFF_W-1:0] subtrahend_im;
  logic signed [DIFF_W-1:0] diff_re;
  logic signed [DIFF_W-1:0] diff_im;

  assign held_re  = delay_data_i[HELD_W-1:0];
  assign held_im  = delay_data_i[2*HELD_W-1:HELD_W];
  assign first_re = DIFF_W'(held_re);
  assign first_im = DIFF_W'(held_im);
  assign input_re = DIFF_W'($signed(re_i));
  assign input_im = DIFF_W'($signed(im_i));

  assign sum_re = first_re + input_re;
  assign sum_im = first_im + input_im;

  assign minuend_re    = rotate ? first_im : first_re;
  assign subtrahend_re = rotate ? input_im : input_re;
  assign minuend_im    = rotate ? input_re : first_im;
  assign subtrahend_im = rotate ? first_re : input_im;

  assign diff_re = minuend_re - subtrahend_re;
  assign diff_im = minuend_im - subtrahend_im;

  logic signed [HELD_W-1:0] stored_re;
  logic signed [HELD_W-1:0] stored_im;

  // Stage 3 stores the odd differences already as (re + im, im - re), the
  // factors of the eighth-circle twiddle 724 - j724.
  if (STAGE == 3) begin : g_store_eighth
    logic scale;

    assign scale     = index[0];
    assign stored_re = scale ? HELD_W'(diff_re) + HELD_W'(diff_im) : HELD_W'(diff_re);
    assign stored_im = scale ? HELD_W'(diff_im) - HELD_W'(diff_re) : HELD_W'(diff_im);
  end else begin : g_store
    assign stored_re = diff_re;
    assign stored_im = diff_im;
  end

  assign delay_data_o = second ? {stored_im, stored_re} : {HELD_W'(input_im), HELD_W'(input_re)};

  // --------------------------------------------------------------------------
  // Output position
  // --------------------------------------------------------------------------

  // The output of a frame starts with its first butterfly and runs for 64
  // cycles, so the last block's products leave after the input has ended.
  logic [5:0] position;
  logic [5:0] position_q;
  logic       start;
  logic       active;
  logic       active_q;
  logic       use_sum;

  assign start    = valid_i & (index == 6'(HALF));
  assign position = start ? '0 : position_q;
  assign active   = start | active_q;
  assign use_sum  = ~position[HALF_BIT];

  always_ff @(posedge clk) begin
    if (rst) begin
      position_q <= '0;
      active_q   <= 1'b0;
    end else begin
      position_q <= position + 6'd1;
      active_q   <= active & (position != 6'd63);
    end
  end

  // --------------------------------------------------------------------------
  // Twiddle products
  // --------------------------------------------------------------------------

  if (STAGE <= 2) begin : g_general
    localparam int SUM_W = OUT_W + 10;

    // Twiddle of the next output
    logic [4:0]  twiddle_index;
    logic [10:0] cos;
    logic [10:0] sin;
    logic [5:0]  cos_one;
    logic [5:0]  cos_two;
    logic [5:0]  cos_neg;
    logic [5:0]  sin_one;
    logic [5:0]  sin_two;
    logic [5:0]  sin_neg;
    logic [5:0]  cos_one_q;
    logic [5:0]  cos_two_q;
    logic [5:0]  cos_neg_q;
    logic [5:0]  sin_one_q;
    logic [5:0]  sin_two_q;
    logic [5:0]  sin_neg_q;

    assign twiddle_index = 5'((position + 6'd1) << (STAGE + 1));

    fft_twiddle u_twiddle (
      .index_i(twiddle_index),
      .cos_o  (cos),
      .sin_o  (sin)
    );

    fft_booth u_cos_booth (
      .value_i({1'b0, cos}),
      .one_o  (cos_one),
      .two_o  (cos_two),
      .neg_o  (cos_neg)
    );

    fft_booth u_sin_booth (
      .value_i({1'b0, sin}),
      .one_o  (sin_one),
      .two_o  (sin_two),
      .neg_o  (sin_neg)
    );

    always_ff @(posedge clk) begin
      cos_one_q <= cos_one;
      cos_two_q <= cos_two;
      cos_neg_q <= cos_neg;
      sin_one_q <= sin_one;
      sin_two_q <= sin_two;
      sin_neg_q <= sin_neg;
    end

    // Products with rounding, carry-save
    logic [2:0][SUM_W-1:0] re_rows;
    logic [2:0][SUM_W-1:0] im_rows;

    fft_dot #(
      .DATA_W  (DIFF_W),
      .SUM_W   (SUM_W),
      .CONSTANT(512)
    ) u_re_dot (
      .data0_i   (held_re),
      .one0_i    (cos_one_q),
      .two0_i    (cos_two_q),
      .neg0_i    (cos_neg_q),
      .data1_i   (held_im),
      .one1_i    (sin_one_q),
      .two1_i    (sin_two_q),
      .neg1_i    (sin_neg_q),
      .rows_o    (re_rows)
    );

    // Negating every Booth digit of the sine gives the product with -sin.
    fft_dot #(
      .DATA_W  (DIFF_W),
      .SUM_W   (SUM_W),
      .CONSTANT(512)
    ) u_im_dot (
      .data0_i   (held_im),
      .one0_i    (cos_one_q),
      .two0_i    (cos_two_q),
      .neg0_i    (cos_neg_q),
      .data1_i   (held_re),
      .one1_i    (sin_one_q),
      .two1_i    (sin_two_q),
      .neg1_i    (~sin_neg_q),
      .rows_o    (im_rows)
    );

    logic [2:0][SUM_W-1:0]    re_rows_q;
    logic [2:0][SUM_W-1:0]    im_rows_q;
    logic signed [DIFF_W-1:0] sum_re_q;
    logic signed [DIFF_W-1:0] sum_im_q;
    logic                     use_sum_q;
    logic                     valid_q;
    logic                     first_q;

    always_ff @(posedge clk) begin
      re_rows_q <= re_rows;
      im_rows_q <= im_rows;
      sum_re_q  <= sum_re;
      sum_im_q  <= sum_im;
      use_sum_q <= use_sum;
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        valid_q <= 1'b0;
        first_q <= 1'b0;
      end else begin
        valid_q <= active;
        first_q <= active & (position == '0);
      end
    end

    // Carry-propagate add
    logic [1:0][SUM_W-1:0] re_pair;
    logic [1:0][SUM_W-1:0] im_pair;
    logic [OUT_W-1:0]      re_product;
    logic [OUT_W-1:0]      im_product;
    logic [9:0]            re_fraction_unused;
    logic [9:0]            im_fraction_unused;

    fft_csa #(
      .ROWS (3),
      .WIDTH(SUM_W)
    ) u_re_csa (
      .rows_i(re_rows_q),
      .rows_o(re_pair)
    );

    fft_csa #(
      .ROWS (3),
      .WIDTH(SUM_W)
    ) u_im_csa (
      .rows_i(im_rows_q),
      .rows_o(im_pair)
    );

    assign {re_product, re_fraction_unused} = re_pair[0] + re_pair[1];
    assign {im_product, im_fraction_unused} = im_pair[0] + im_pair[1];

    always_ff @(posedge clk) begin
      re_o <= use_sum_q ? OUT_W'(sum_re_q) : re_product;
      im_o <= use_sum_q ? OUT_W'(sum_im_q) : im_product;
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        valid_o <= 1'b0;
        first_o <= 1'b0;
      end else begin
        valid_o <= valid_q;
        first_o <= first_q;
      end
    end

  end else if (STAGE == 3) begin : g_eighth
    localparam int SUM_W = OUT_W + 10;

    // 724 = 512 + 128 + 64 + 16 + 4 for odd butterflies, 1024 for even
    // ones, with 512 for rounding
    logic                  scale;
    logic [SUM_W-1:0]      wide_re;
    logic [SUM_W-1:0]      wide_im;
    logic [5:0][SUM_W-1:0] re_rows;
    logic [5:0][SUM_W-1:0] im_rows;
    logic [1:0][SUM_W-1:0] re_pair;
    logic [1:0][SUM_W-1:0] im_pair;

    // A frame start gives a sum, so the product may use the registered
    // position.
    assign scale   = position_q[0];
    assign wide_re = SUM_W'(held_re);
    assign wide_im = SUM_W'(held_im);

    always_comb begin
      if (scale) begin
        re_rows = {wide_re << 9, wide_re << 7, wide_re << 6, wide_re << 4, wide_re << 2, SUM_W'(512)};
        im_rows = {wide_im << 9, wide_im << 7, wide_im << 6, wide_im << 4, wide_im << 2, SUM_W'(512)};
      end else begin
        re_rows = {wide_re << 10, SUM_W'(0), SUM_W'(0), SUM_W'(0), SUM_W'(0), SUM_W'(512)};
        im_rows = {wide_im << 10, SUM_W'(0), SUM_W'(0), SUM_W'(0), SUM_W'(0), SUM_W'(512)};
      end
    end

    fft_csa #(
      .ROWS (6),
      .WIDTH(SUM_W)
    ) u_re_csa (
      .rows_i(re_rows),
      .rows_o(re_pair)
    );

    fft_csa #(
      .ROWS (6),
      .WIDTH(SUM_W)
    ) u_im_csa (
      .rows_i(im_rows),
      .rows_o(im_pair)
    );

    // The rounding fraction is added first, and only its carry is kept.
    logic                     re_carry;
    logic                     im_carry;
    logic [9:0]               re_fraction_unused;
    logic [9:0]               im_fraction_unused;

    assign {re_carry, re_fraction_unused} = {1'b0, re_pair[0][9:0]} + {1'b0, re_pair[1][9:0]};
    assign {im_carry, im_fraction_unused} = {1'b0, im_pair[0][9:0]} + {1'b0, im_pair[1][9:0]};

    logic [1:0][OUT_W-1:0]    re_pair_q;
    logic [1:0][OUT_W-1:0]    im_pair_q;
    logic                     re_carry_q;
    logic                     im_carry_q;
    logic signed [DIFF_W-1:0] sum_re_q;
    logic signed [DIFF_W-1:0] sum_im_q;
    logic                     use_sum_q;
    logic                     valid_q;
    logic                     first_q;

    always_ff @(posedge clk) begin
      re_pair_q  <= {re_pair[1][SUM_W-1:10], re_pair[0][SUM_W-1:10]};
      im_pair_q  <= {im_pair[1][SUM_W-1:10], im_pair[0][SUM_W-1:10]};
      re_carry_q <= re_carry;
      im_carry_q <= im_carry;
      sum_re_q   <= sum_re;
      sum_im_q   <= sum_im;
      use_sum_q  <= use_sum;
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        valid_q <= 1'b0;
        first_q <= 1'b0;
      end else begin
        valid_q <= active;
        first_q <= active & (position == '0);
      end
    end

    // Carry-propagate add of the integer part
    logic [OUT_W-1:0] re_scaled;
    logic [OUT_W-1:0] im_scaled;
    logic             re_carry_unused;
    logic             im_carry_unused;

    assign {re_scaled, re_carry_unused} = {re_pair_q[0], 1'b1} + {re_pair_q[1], re_carry_q};
    assign {im_scaled, im_carry_unused} = {im_pair_q[0], 1'b1} + {im_pair_q[1], im_carry_q};

    always_ff @(posedge clk) begin
      re_o <= use_sum_q ? OUT_W'(sum_re_q) : re_scaled;
      im_o <= use_sum_q ? OUT_W'(sum_im_q) : im_scaled;
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        valid_o <= 1'b0;
        first_o <= 1'b0;
      end else begin
        valid_o <= valid_q;
        first_o <= first_q;
      end
    end

  end else begin : g_exact

    // Only the twiddle 1024 is left after the turn by -j.
    always_ff @(posedge clk) begin
      re_o <= use_sum ? OUT_W'(sum_re) : OUT_W'(held_re);
      im_o <= use_sum ? OUT_W'(sum_im) : OUT_W'(held_im);
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        valid_o <= 1'b0;
        first_o <= 1'b0;
      end else begin
        valid_o <= active;
        first_o <= active & (position == '0);
      end
    end

  end

endmodule
