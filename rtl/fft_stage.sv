// ============================================================================
// fft_stage.sv : radix-2 decimation-in-frequency delay feedback stage
// ============================================================================

module fft_stage #(
  parameter  int STAGE  = 0,
  localparam int IN_W   = (STAGE == 0) ? 8 : 9 + STAGE,
  localparam int DIFF_W = IN_W + 1,
  localparam int OUT_W  = 10 + STAGE
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                valid_i,
  input  logic                first_i,
  input  logic [IN_W-1:0]     re_i,
  input  logic [IN_W-1:0]     im_i,
  output logic [2*DIFF_W-1:0] delay_data_o,
  input  logic [2*DIFF_W-1:0] delay_data_i,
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
  // uses a first-quadrant twiddle. The first sample of a frame stores no
  // difference, so the registered index serves.
  if (STAGE < 5) begin : g_rotate
    assign rotate = index_q[HALF_BIT-1];
  end else begin : g_no_rotate
    assign rotate = 1'b0;
  end

  // --------------------------------------------------------------------------
  // Butterfly
  // --------------------------------------------------------------------------

  logic signed [DIFF_W-1:0] held_re;
  logic signed [DIFF_W-1:0] held_im;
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

  assign held_re  = delay_data_i[DIFF_W-1:0];
  assign held_im  = delay_data_i[2*DIFF_W-1:DIFF_W];
  assign input_re = DIFF_W'($signed(re_i));
  assign input_im = DIFF_W'($signed(im_i));

  assign sum_re = held_re + input_re;
  assign sum_im = held_im + input_im;

  assign minuend_re    = rotate ? held_im : held_re;
  assign subtrahend_re = rotate ? input_im : input_re;
  assign minuend_im    = rotate ? input_re : held_im;
  assign subtrahend_im = rotate ? held_re : input_im;

  assign diff_re = minuend_re - subtrahend_re;
  assign diff_im = minuend_im - subtrahend_im;

  assign delay_data_o = second ? {diff_im, diff_re} : {input_im, input_re};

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
      .data0_i(held_re),
      .one0_i (cos_one_q),
      .two0_i (cos_two_q),
      .neg0_i (cos_neg_q),
      .data1_i(held_im),
      .one1_i (sin_one_q),
      .two1_i (sin_two_q),
      .neg1_i (sin_neg_q),
      .rows_o (re_rows)
    );

    // Negating every Booth digit of the sine gives the product with -sin.
    fft_dot #(
      .DATA_W  (DIFF_W),
      .SUM_W   (SUM_W),
      .CONSTANT(512)
    ) u_im_dot (
      .data0_i(held_im),
      .one0_i (cos_one_q),
      .two0_i (cos_two_q),
      .neg0_i (cos_neg_q),
      .data1_i(held_re),
      .one1_i (sin_one_q),
      .two1_i (sin_two_q),
      .neg1_i (~sin_neg_q),
      .rows_o (im_rows)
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

    // Odd butterflies turn by 724 - j724, which gives 724 (re + im) and
    // 724 (im - re), with 724 = 512 + 128 + 64 + 16 + 4. The -724 re term
    // is 724 times the inverted value plus 724. Even butterflies keep the
    // twiddle 1024. Every sum carries 512 for rounding.
    logic                   scale;
    logic [SUM_W-1:0]       wide_re;
    logic [SUM_W-1:0]       wide_im;
    logic [SUM_W-1:0]       inverted_re;
    logic [10:0][SUM_W-1:0] re_rows;
    logic [10:0][SUM_W-1:0] im_rows;
    logic [1:0][SUM_W-1:0]  re_pair;
    logic [1:0][SUM_W-1:0]  im_pair;

    // A frame start gives a sum, so the product may use the registered
    // position.
    assign scale       = position_q[0];
    assign wide_re     = SUM_W'(held_re);
    assign wide_im     = SUM_W'(held_im);
    assign inverted_re = ~wide_re;

    always_comb begin
      if (scale) begin
        re_rows = {wide_re << 9, wide_re << 7, wide_re << 6, wide_re << 4, wide_re << 2,
                   wide_im << 9, wide_im << 7, wide_im << 6, wide_im << 4, wide_im << 2,
                   SUM_W'(512)};
        im_rows = {wide_im << 9, wide_im << 7, wide_im << 6, wide_im << 4, wide_im << 2,
                   inverted_re << 9, inverted_re << 7, inverted_re << 6, inverted_re << 4,
                   inverted_re << 2, SUM_W'(512 + 724)};
      end else begin
        re_rows = {wide_re << 10, {9{SUM_W'(0)}}, SUM_W'(512)};
        im_rows = {wide_im << 10, {9{SUM_W'(0)}}, SUM_W'(512)};
      end
    end

    fft_csa #(
      .ROWS (11),
      .WIDTH(SUM_W)
    ) u_re_csa (
      .rows_i(re_rows),
      .rows_o(re_pair)
    );

    fft_csa #(
      .ROWS (11),
      .WIDTH(SUM_W)
    ) u_im_csa (
      .rows_i(im_rows),
      .rows_o(im_pair)
    );

    logic [1:0][SUM_W-1:0]    re_pair_q;
    logic [1:0][SUM_W-1:0]    im_pair_q;
    logic signed [DIFF_W-1:0] sum_re_q;
    logic signed [DIFF_W-1:0] sum_im_q;
    logic                     use_sum_q;
    logic                     valid_q;
    logic                     first_q;

    always_ff @(posedge clk) begin
      re_pair_q <= re_pair;
      im_pair_q <= im_pair;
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
    logic [OUT_W-1:0] re_scaled;
    logic [OUT_W-1:0] im_scaled;
    logic [9:0]       re_fraction_unused;
    logic [9:0]       im_fraction_unused;

    assign {re_scaled, re_fraction_unused} = re_pair_q[0] + re_pair_q[1];
    assign {im_scaled, im_fraction_unused} = im_pair_q[0] + im_pair_q[1];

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
