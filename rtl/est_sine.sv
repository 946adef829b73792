// ============================================================================
// est_sine.sv : sixteen-entry dither sine table
// ============================================================================

module est_sine (
  input  logic [3:0]        index_i,
  output logic signed [7:0] value_o
);

  always_comb begin
    case (index_i)
      4'd0:    value_o = 8'sd0;
      4'd1:    value_o = 8'sd49;
      4'd2:    value_o = 8'sd90;
      4'd3:    value_o = 8'sd117;
      4'd4:    value_o = 8'sd127;
      4'd5:    value_o = 8'sd117;
      4'd6:    value_o = 8'sd90;
      4'd7:    value_o = 8'sd49;
      4'd8:    value_o = 8'sd0;
      4'd9:    value_o = -8'sd49;
      4'd10:   value_o = -8'sd90;
      4'd11:   value_o = -8'sd117;
      4'd12:   value_o = -8'sd127;
      4'd13:   value_o = -8'sd117;
      4'd14:   value_o = -8'sd90;
      default: value_o = -8'sd49;
    endcase
  end

endmodule
