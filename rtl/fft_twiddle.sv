// ============================================================================
// fft_twiddle.sv : first-quadrant twiddle factors of the 128-point transform
// ============================================================================

module fft_twiddle (
  input  logic [4:0]  index_i,
  output logic [10:0] cos_o,
  output logic [10:0] sin_o
);

  logic [21:0] factor;

  // Cosine and sine of 2 pi k / 128, scaled by 1024
  always_comb begin
    case (index_i)
      5'd0  : factor = {11'd1024, 11'd0   };
      5'd1  : factor = {11'd1023, 11'd50  };
      5'd2  : factor = {11'd1019, 11'd100 };
      5'd3  : factor = {11'd1013, 11'd150 };
      5'd4  : factor = {11'd1004, 11'd200 };
      5'd5  : factor = {11'd993,  11'd249 };
      5'd6  : factor = {11'd980,  11'd297 };
      5'd7  : factor = {11'd964,  11'd345 };
      5'd8  : factor = {11'd946,  11'd392 };
      5'd9  : factor = {11'd926,  11'd438 };
      5'd10 : factor = {11'd903,  11'd483 };
      5'd11 : factor = {11'd878,  11'd526 };
      5'd12 : factor = {11'd851,  11'd569 };
      5'd13 : factor = {11'd822,  11'd610 };
      5'd14 : factor = {11'd792,  11'd650 };
      5'd15 : factor = {11'd759,  11'd688 };
      5'd16 : factor = {11'd724,  11'd724 };
      5'd17 : factor = {11'd688,  11'd759 };
      5'd18 : factor = {11'd650,  11'd792 };
      5'd19 : factor = {11'd610,  11'd822 };
      5'd20 : factor = {11'd569,  11'd851 };
      5'd21 : factor = {11'd526,  11'd878 };
      5'd22 : factor = {11'd483,  11'd903 };
      5'd23 : factor = {11'd438,  11'd926 };
      5'd24 : factor = {11'd392,  11'd946 };
      5'd25 : factor = {11'd345,  11'd964 };
      5'd26 : factor = {11'd297,  11'd980 };
      5'd27 : factor = {11'd249,  11'd993 };
      5'd28 : factor = {11'd200,  11'd1004};
      5'd29 : factor = {11'd150,  11'd1013};
      5'd30 : factor = {11'd100,  11'd1019};
      5'd31 : factor = {11'd50,   11'd1023};
    endcase
  end

  assign cos_o = factor[21:11];
  assign sin_o = factor[10:0];

endmodule
