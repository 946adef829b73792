// ============================================================================
// tx_ctrl.sv : transmit mute, drain, park and wake sequence
// ============================================================================

module tx_ctrl (
  input  logic clk,
  input  logic rst,
  input  logic mute_i,
  output logic zero_o,
  output logic dp_en_o,
  output logic lane_en_o,
  output logic parked_o
);

  // Zeros take 12 cycles from the input register to the launch flops of
  // every lane. On a wake the lane gates open 2 cycles before the datapath
  // gates, which open 2 cycles before the input is taken again.
  localparam logic [3:0] DRAIN_LAST = 4'd11;
  localparam logic [3:0] DP_OPEN    = 4'd2;
  localparam logic [3:0] WAKE_LAST  = 4'd3;

  typedef enum logic [1:0] {
    PARKED,
    WAKE,
    RUN,
    DRAIN
  } state_t;

  state_t     state_q;
  logic [3:0] count_q;

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  // A mute during the wake drains at once. An unmute during the drain takes
  // effect after the park.
  always_ff @(posedge clk) begin
    if (rst) begin
      state_q <= PARKED;
      count_q <= '0;
    end else begin
      case (state_q)
        PARKED: begin
          if (!mute_i) begin
            state_q <= WAKE;
            count_q <= '0;
          end
        end
        WAKE: begin
          count_q <= count_q + 1'b1;
          if (mute_i) begin
            state_q <= DRAIN;
            count_q <= '0;
          end else if (count_q == WAKE_LAST) begin
            state_q <= RUN;
          end
        end
        RUN: begin
          if (mute_i) begin
            state_q <= DRAIN;
            count_q <= '0;
          end
        end
        default: begin
          count_q <= count_q + 1'b1;
          if (count_q == DRAIN_LAST) begin
            state_q <= PARKED;
          end
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Outputs
  // --------------------------------------------------------------------------

  assign zero_o    = state_q != RUN;
  assign lane_en_o = state_q != PARKED;
  assign dp_en_o   = state_q == RUN || state_q == DRAIN || (state_q == WAKE && count_q >= DP_OPEN);
  assign parked_o  = state_q == PARKED;

endmodule
