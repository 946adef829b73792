// ============================================================================
// fft_split.sv : real split of the complex spectrum into bin pairs
// ============================================================================

module fft_split (
  input  logic        clk,
  input  logic        rst,
  input  logic        valid_i,
  input  logic        first_i,
  input  logic        keep_i,
  input  logic [14:0] re_i,
  input  logic [14:0] im_i,
  output logic        even_wr_o,
  output logic [33:0] even_data_o,
  output logic        odd_wr_o,
  output logic [33:0] odd_data_o
);

  localparam int SUM_W = 26;

  // --------------------------------------------------------------------------
  // Position in the bit-reversed order
  // --------------------------------------------------------------------------

  logic [5:0] position;
  logic [5:0] position_q;
  logic       keep;
  logic       keep_q;

  assign position = first_i ? '0 : position_q;
  assign keep     = first_i ? keep_i : keep_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      position_q <= '0;
      keep_q     <= 1'b0;
    end else if (valid_i) begin
      position_q <= position + 6'd1;
      keep_q     <= keep;
    end
  end

  // Z[k] and Z[64-k] sit mirrored within each octave block of positions. The
  // first half of a block is pushed, and the second half meets its partner
  // in reverse order. Positions 0 and 1 hold Z[0] and Z[32], each its own
  // partner.
  typedef struct packed {
    logic       self;
    logic       upper;
    logic [3:0] mask;
  } place_t;

  function automatic place_t place(logic [5:0] spot);
    place_t result;
    result.self  = 1'b0;
    result.upper = 1'b0;
    result.mask  = 4'b0000;
    if (spot[5]) begin
      result.upper = spot[4];
      result.mask  = 4'b1111;
    end else if (spot[4]) begin
      result.upper = spot[3];
      result.mask  = 4'b0111;
    end else if (spot[3]) begin
      result.upper = spot[2];
      result.mask  = 4'b0011;
    end else if (spot[2]) begin
      result.upper = spot[1];
      result.mask  = 4'b0001;
    end else if (spot[1]) begin
      result.upper = spot[0];
    end else begin
      result.self = 1'b1;
    end
    return result;
  endfunction

  // The push is decoded one position ahead. The partner is read one cycle
  // early, so its entry is decoded two positions ahead.
  logic [5:0] next_position;
  logic [5:0] after_position;
  place_t     next_place;
  place_t     after_place;
  logic       after_mirror;
  logic [3:0] after_offset;

  assign next_position  = position + 6'd1;
  assign after_position = position + 6'd2;
  assign next_place     = place(next_position);
  assign after_place    = place(after_position);
  assign after_mirror   = ~after_place.self & after_place.upper;
  assign after_offset   = after_position[3:0] & after_place.mask;

  logic        push_q;
  logic        self_q;
  logic        rotate_q;
  logic [3:0]  push_address_q;
  logic [15:0] pop_select_q;
  logic        meet_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      push_q   <= 1'b0;
      self_q   <= 1'b1;
      rotate_q <= 1'b0;
    end else begin
      push_q   <= ~next_place.self & ~next_place.upper;
      self_q   <= next_place.self;
      rotate_q <= next_position[0];
    end
  end

  // The partner of offset k in the second half sits at offset h - 1 - k of
  // the first half, which is the inverse of k within the half.
  always_ff @(posedge clk) begin
    push_address_q <= next_position[3:0] & next_place.mask;
    pop_select_q   <= after_mirror ? 16'b1 << (~after_offset & after_place.mask) : '0;
    meet_q         <= after_mirror & (after_offset == '0);
  end

  logic push;
  logic self;
  logic rotate;

  assign push   = valid_i & ~first_i & push_q;
  assign self   = first_i | self_q;
  assign rotate = ~first_i & rotate_q;

  // --------------------------------------------------------------------------
  // Partner store
  // --------------------------------------------------------------------------

  logic [29:0] stack_q [16];
  logic [29:0] popped;
  logic [29:0] popped_q;
  logic [29:0] partner;

  always_ff @(posedge clk) begin
    if (push) begin
      stack_q[push_address_q] <= {im_i, re_i};
    end
  end

  always_comb begin
    popped = '0;
    for (int entry = 0; entry < 16; entry++) begin
      popped = popped | (stack_q[entry] & {30{pop_select_q[entry]}});
    end
  end

  // The first partner of a second half is the value pushed in this cycle.
  always_ff @(posedge clk) begin
    popped_q <= meet_q ? {im_i, re_i} : popped;
  end

  assign partner = self ? {im_i, re_i} : popped_q;

  // --------------------------------------------------------------------------
  // Sum and difference
  // --------------------------------------------------------------------------

  // A = Z[k] + conj(Z[64-k]) and B = Z[k] - conj(Z[64-k]). For k >= 32 the
  // twiddle W128^k is -j W128^(k-32), so B is formed turned by -j instead.
  logic signed [15:0] current_re;
  logic signed [15:0] current_im;
  logic signed [15:0] partner_re;
  logic signed [15:0] partner_im;
  logic signed [15:0] sum_im;
  logic signed [15:0] diff_re;
  logic signed [15:0] diff_re_turned;

  assign current_re = 16'($signed(re_i));
  assign current_im = 16'($signed(im_i));
  assign partner_re = 16'($signed(partner[14:0]));
  assign partner_im = 16'($signed(partner[29:15]));

  assign sum_im         = current_im + partner_im;
  assign diff_re        = current_re - partner_re;
  assign diff_re_turned = partner_re - current_re;

  // Twiddle of bin k = bitrev(position), modulo 32
  logic [4:0]  twiddle_index;
  logic [10:0] cos;
  logic [10:0] sin;
  logic [5:0]  cos_one;
  logic [5:0]  cos_two;
  logic [5:0]  cos_neg;
  logic [5:0]  sin_one;
  logic [5:0]  sin_two;
  logic [5:0]  sin_neg;

  assign twiddle_index = {position[1], position[2], position[3], position[4], position[5]};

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

  logic signed [15:0] a_re_q;
  logic signed [15:0] a_im_q;
  logic signed [15:0] b_re_q;
  logic signed [15:0] b_im_q;
  logic [5:0]         cos_one_q;
  logic [5:0]         cos_two_q;
  logic [5:0]         cos_neg_q;
  logic [5:0]         sin_one_q;
  logic [5:0]         sin_two_q;
  logic [5:0]         sin_neg_q;
  logic               even_q;
  logic               odd_q;

  always_ff @(posedge clk) begin
    a_re_q    <= current_re + partner_re;
    a_im_q    <= current_im - partner_im;
    b_re_q    <= rotate ? sum_im : diff_re;
    b_im_q    <= rotate ? diff_re_turned : sum_im;
    cos_one_q <= cos_one;
    cos_two_q <= cos_two;
    cos_neg_q <= cos_neg;
    sin_one_q <= sin_one;
    sin_two_q <= sin_two;
    sin_neg_q <= sin_neg;
  end

  // Bin k goes to the even bank, bin 64-k to the odd bank. Position 0
  // gives bin 0 only and position 1 gives bin 32 only.
  always_ff @(posedge clk) begin
    if (rst) begin
      even_q <= 1'b0;
      odd_q  <= 1'b0;
    end else begin
      even_q <= valid_i & keep & (first_i | (~self_q & ~push_q));
      odd_q  <= valid_i & keep & ~first_i & ~push_q;
    end
  end

  // --------------------------------------------------------------------------
  // Products
  // --------------------------------------------------------------------------

  // x = Re(B W) + 512 and y = Im(B W) + 512, carry-save
  logic [2:0][SUM_W-1:0] x_rows;
  logic [2:0][SUM_W-1:0] y_rows;

  fft_dot #(
    .DATA_W  (16),
    .SUM_W   (SUM_W),
    .CONSTANT(512)
  ) u_x_dot (
    .data0_i(b_re_q),
    .one0_i (cos_one_q),
    .two0_i (cos_two_q),
    .neg0_i (cos_neg_q),
    .data1_i(b_im_q),
    .one1_i (sin_one_q),
    .two1_i (sin_two_q),
    .neg1_i (sin_neg_q),
    .rows_o (x_rows)
  );

  fft_dot #(
    .DATA_W  (16),
    .SUM_W   (SUM_W),
    .CONSTANT(512)
  ) u_y_dot (
    .data0_i(b_im_q),
    .one0_i (cos_one_q),
    .two0_i (cos_two_q),
    .neg0_i (cos_neg_q),
    .data1_i(b_re_q),
    .one1_i (sin_one_q),
    .two1_i (sin_two_q),
    .neg1_i (~sin_neg_q),
    .rows_o (y_rows)
  );

  logic [2:0][SUM_W-1:0] x_rows_q;
  logic [2:0][SUM_W-1:0] y_rows_q;
  logic signed [15:0]    a_re_d;
  logic signed [15:0]    a_im_d;
  logic                  even_d;
  logic                  odd_d;

  always_ff @(posedge clk) begin
    x_rows_q <= x_rows;
    y_rows_q <= y_rows;
    a_re_d   <= a_re_q;
    a_im_d   <= a_im_q;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      even_d <= 1'b0;
      odd_d  <= 1'b0;
    end else begin
      even_d <= even_q;
      odd_d  <= odd_q;
    end
  end

  // --------------------------------------------------------------------------
  // Rounded product
  // --------------------------------------------------------------------------

  // C = R(B W), added in two cycles: the 10 fraction bits first, keeping
  // their carry, then the integer part. The rounding of -y for the mirrored
  // bin differs from -Im C only where y + 512 is a multiple of 1024, which
  // the tie flag marks.
  logic [1:0][SUM_W-1:0] x_pair;
  logic [1:0][SUM_W-1:0] y_pair;
  logic                  x_carry;
  logic                  y_carry;
  logic [9:0]            x_fraction_unused;
  logic [9:0]            y_fraction;

  fft_csa #(
    .ROWS (3),
    .WIDTH(SUM_W)
  ) u_x_csa (
    .rows_i(x_rows_q),
    .rows_o(x_pair)
  );

  fft_csa #(
    .ROWS (3),
    .WIDTH(SUM_W)
  ) u_y_csa (
    .rows_i(y_rows_q),
    .rows_o(y_pair)
  );

  assign {x_carry, x_fraction_unused} = {1'b0, x_pair[0][9:0]} + {1'b0, x_pair[1][9:0]};
  assign {y_carry, y_fraction}        = {1'b0, y_pair[0][9:0]} + {1'b0, y_pair[1][9:0]};

  logic [1:0][15:0]   x_high_q;
  logic [1:0][15:0]   y_high_q;
  logic               x_carry_q;
  logic               y_carry_q;
  logic               tie_d;
  logic signed [15:0] a_re_f;
  logic signed [15:0] a_im_f;
  logic               even_f;
  logic               odd_f;

  always_ff @(posedge clk) begin
    x_high_q  <= {x_pair[1][SUM_W-1:10], x_pair[0][SUM_W-1:10]};
    y_high_q  <= {y_pair[1][SUM_W-1:10], y_pair[0][SUM_W-1:10]};
    x_carry_q <= x_carry;
    y_carry_q <= y_carry;
    tie_d     <= y_fraction == '0;
    a_re_f    <= a_re_d;
    a_im_f    <= a_im_d;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      even_f <= 1'b0;
      odd_f  <= 1'b0;
    end else begin
      even_f <= even_d;
      odd_f  <= odd_d;
    end
  end

  logic signed [15:0] c_re;
  logic signed [15:0] c_im;
  logic               x_carry_unused;
  logic               y_carry_unused;

  assign {c_re, x_carry_unused} = {x_high_q[0], 1'b1} + {x_high_q[1], x_carry_q};
  assign {c_im, y_carry_unused} = {y_high_q[0], 1'b1} + {y_high_q[1], y_carry_q};

  logic signed [15:0] c_re_q;
  logic signed [15:0] c_im_q;
  logic               tie_q;
  logic signed [15:0] a_re_e;
  logic signed [15:0] a_im_e;
  logic               even_e;
  logic               odd_e;

  always_ff @(posedge clk) begin
    c_re_q <= c_re;
    c_im_q <= c_im;
    tie_q  <= tie_d;
    a_re_e <= a_re_f;
    a_im_e <= a_im_f;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      even_e <= 1'b0;
      odd_e  <= 1'b0;
    end else begin
      even_e <= even_f;
      odd_e  <= odd_f;
    end
  end

  // --------------------------------------------------------------------------
  // Bin pair
  // --------------------------------------------------------------------------

  //   X[k]    = ((Re A + Im C) >>> 1, (Im A - Re C) >>> 1)
  //   X[64-k] = ((Re A - Im C + tie) >>> 1, (-Im A - Re C) >>> 1)
  // The three-term sums are reduced to two rows first.
  logic [2:0][17:0]   odd_re_rows;
  logic [2:0][17:0]   odd_im_rows;
  logic [1:0][17:0]   odd_re_pair;
  logic [1:0][17:0]   odd_im_pair;
  logic signed [16:0] even_re;
  logic signed [16:0] even_im;
  logic signed [16:0] odd_re;
  logic signed [16:0] odd_im;
  logic [3:0]         halved_unused;

  assign odd_re_rows = {18'(a_re_e), ~18'(c_im_q), tie_q ? 18'd2 : 18'd1};
  assign odd_im_rows = {~18'(a_im_e), ~18'(c_re_q), 18'd2};

  fft_csa #(
    .ROWS (3),
    .WIDTH(18)
  ) u_odd_re_csa (
    .rows_i(odd_re_rows),
    .rows_o(odd_re_pair)
  );

  fft_csa #(
    .ROWS (3),
    .WIDTH(18)
  ) u_odd_im_csa (
    .rows_i(odd_im_rows),
    .rows_o(odd_im_pair)
  );

  assign {even_re, halved_unused[0]} = 18'(a_re_e) + 18'(c_im_q);
  assign {even_im, halved_unused[1]} = 18'(a_im_e) - 18'(c_re_q);
  assign {odd_re, halved_unused[2]}  = odd_re_pair[0] + odd_re_pair[1];
  assign {odd_im, halved_unused[3]}  = odd_im_pair[0] + odd_im_pair[1];

  always_ff @(posedge clk) begin
    even_data_o <= {even_im, even_re};
    odd_data_o  <= {odd_im, odd_re};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      even_wr_o <= 1'b0;
      odd_wr_o  <= 1'b0;
    end else begin
      even_wr_o <= even_e;
      odd_wr_o  <= odd_e;
    end
  end

endmodule
