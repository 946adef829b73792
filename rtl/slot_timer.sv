// ============================================================================
// slot_timer.sv : transmit frame counter and dither slots
// ============================================================================

module slot_timer
  import titlis_iqc_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic [1:0]             slot_frames_i,
  output logic                   frame_start_o,
  output logic [FRAME_NUM_W-1:0] frame_num_o,
  output logic                   slot_start_o,
  output logic [3:0]             slot_o
);

  localparam int CYCLE_W = 6;

  logic [CYCLE_W-1:0]     cycle_q;
  logic [FRAME_NUM_W-1:0] frame_q;

  // Frame 0 starts in the first cycle after reset
  always_ff @(posedge clk) begin
    if (rst) begin
      cycle_q <= '0;
      frame_q <= '0;
    end else begin
      cycle_q <= cycle_q + 1'b1;
      if (&cycle_q) begin
        frame_q <= frame_q + 1'b1;
      end
    end
  end

  assign frame_start_o = cycle_q == '0;
  assign frame_num_o   = frame_q;

  // slot length of 1, 2 or 4 frames
  always_comb begin
    case (slot_frames_i)
      2'd0: begin
        slot_start_o = frame_start_o;
        slot_o       = frame_q[3:0];
      end
      2'd1: begin
        slot_start_o = frame_start_o & ~frame_q[0];
        slot_o       = frame_q[4:1];
      end
      default: begin
        slot_start_o = frame_start_o & ~(|frame_q[1:0]);
        slot_o       = frame_q[5:2];
      end
    endcase
  end

endmodule
