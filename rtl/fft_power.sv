// ============================================================================
// fft_power.sv : bin power, bin numbering and frame labels
// ============================================================================

module fft_power (
  input  logic        clk,
  input  logic        rst,
  input  logic        valid_i,
  input  logic [29:0] data_i,
  input  logic [7:0]  frame_num_i,
  input  logic        restart_i,
  output logic        bin_valid_o,
  output logic        bin_first_o,
  output logic        bin_last_o,
  output logic [5:0]  bin_o,
  output logic [23:0] power_o,
  output logic [7:0]  frame_num_o,
  output logic        restart_o
);

  // --------------------------------------------------------------------------
  // Squares
  // --------------------------------------------------------------------------

  function automatic logic [29:0] diagonal_row(logic [13:0] magnitude);
    logic [29:0] row;
    row = '0;
    for (int bit_index = 0; bit_index < 14; bit_index++) begin
      row[2*bit_index] = magnitude[bit_index];
    end
    return row;
  endfunction

  function automatic logic [29:0] cross_row(logic [13:0] magnitude, int distance);
    logic [29:0] row;
    row = '0;
    for (int bit_index = 0; bit_index + distance < 14; bit_index++) begin
      row[2*bit_index+distance+1] = magnitude[bit_index] & magnitude[bit_index+distance];
    end
    return row;
  endfunction

  // A negative value is squared through its complement m, since (m + 1)^2
  // is m^2 + 2m + 1. The cross products of odd distance fill even columns
  // and those of even distance fill odd columns, so they pair up into eight
  // rows.
  function automatic logic [8:0][29:0] square_rows(logic [14:0] value);
    logic        negative;
    logic [13:0] magnitude;
    negative  = value[14];
    magnitude = value[13:0] ^ {14{negative}};
    return {
      diagonal_row(magnitude) | cross_row(magnitude, 2),
      cross_row(magnitude, 1) | cross_row(magnitude, 4),
      cross_row(magnitude, 3) | cross_row(magnitude, 6),
      cross_row(magnitude, 5) | cross_row(magnitude, 8),
      cross_row(magnitude, 7) | cross_row(magnitude, 10),
      cross_row(magnitude, 9) | cross_row(magnitude, 12),
      cross_row(magnitude, 11),
      cross_row(magnitude, 13),
      negative ? {15'b0, magnitude, 1'b1} : 30'b0
    };
  endfunction

  logic [17:0][29:0] rows;
  logic [2:0][29:0]  rows_out;
  logic [2:0][29:0]  rows_q;
  logic              valid_q;

  assign rows = {square_rows(data_i[14:0]), square_rows(data_i[29:15])};

  fft_csa #(
    .ROWS   (18),
    .WIDTH  (30),
    .OUTPUTS(3)
  ) u_square_csa (
    .rows_i(rows),
    .rows_o(rows_out)
  );

  always_ff @(posedge clk) begin
    rows_q <= rows_out;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= valid_i;
    end
  end

  // --------------------------------------------------------------------------
  // Sum and saturation
  // --------------------------------------------------------------------------

  // The sum is added in two halves over two cycles, the low half first.
  logic [1:0][29:0] pair;
  logic             low_carry;
  logic [9:0]       low;
  logic [3:0]       fraction_unused;

  fft_csa #(
    .ROWS (3),
    .WIDTH(30)
  ) u_sum_csa (
    .rows_i(rows_q),
    .rows_o(pair)
  );

  assign {low_carry, low, fraction_unused} = {1'b0, pair[0][13:0]} + {1'b0, pair[1][13:0]};

  logic [15:0] high0_q;
  logic [15:0] high1_q;
  logic        low_carry_q;
  logic [9:0]  low_q;
  logic        total_valid_q;
  logic [15:0] high;
  logic        carry_unused;
  logic [25:0] total;
  logic [23:0] power;

  always_ff @(posedge clk) begin
    high0_q     <= pair[0][29:14];
    high1_q     <= pair[1][29:14];
    low_carry_q <= low_carry;
    low_q       <= low;
  end

  assign {high, carry_unused} = {high0_q, 1'b1} + {high1_q, low_carry_q};
  assign total                = {high, low_q};

  always_ff @(posedge clk) begin
    if (rst) begin
      total_valid_q <= 1'b0;
    end else begin
      total_valid_q <= valid_q;
    end
  end

  assign power = (total[25:24] != 2'b00) ? 24'hFF_FFFF : total[23:0];

  // --------------------------------------------------------------------------
  // Bin order
  // --------------------------------------------------------------------------

  // Bins leave in the order of the complex outputs: Z[0] gives bin 0, Z[32]
  // gives bin 32, and each later pair gives k = bitrev(spot) and then 64 - k.
  // The spots of a pair run through the second half of each octave block.
  logic [5:0] count_q;
  logic [5:0] spot_q;
  logic       mirror_q;
  logic [5:0] spot_next;
  logic [5:0] reversed;
  logic [5:0] index;

  assign spot_next = spot_q + 6'd1;
  assign reversed  = {spot_q[0], spot_q[1], spot_q[2], spot_q[3], spot_q[4], spot_q[5]};
  assign index     = mirror_q ? -reversed : reversed;

  always_ff @(posedge clk) begin
    if (rst) begin
      count_q  <= '0;
      spot_q   <= '0;
      mirror_q <= 1'b0;
    end else if (total_valid_q) begin
      count_q <= count_q + 6'd1;
      if (count_q == 6'd63) begin
        spot_q   <= '0;
        mirror_q <= 1'b0;
      end else if (spot_q >= 6'd2 && !mirror_q) begin
        mirror_q <= 1'b1;
      end else if ((spot_next & spot_q) == '0) begin
        spot_q   <= spot_next + (spot_next >> 1);
        mirror_q <= 1'b0;
      end else begin
        spot_q   <= spot_next;
        mirror_q <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Outputs
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      bin_valid_o <= 1'b0;
      bin_first_o <= 1'b0;
      bin_last_o  <= 1'b0;
      bin_o       <= '0;
      power_o     <= '0;
      frame_num_o <= '0;
      restart_o   <= 1'b0;
    end else begin
      bin_valid_o <= total_valid_q;
      bin_first_o <= total_valid_q & (count_q == '0);
      bin_last_o  <= total_valid_q & (count_q == 6'd63);
      if (total_valid_q) begin
        bin_o   <= index;
        power_o <= power;
      end
      if (total_valid_q && count_q == '0) begin
        frame_num_o <= frame_num_i;
        restart_o   <= restart_i;
      end
    end
  end

endmodule
