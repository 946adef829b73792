// ============================================================================
// est_period.sv : measurement period control and period counters
// ============================================================================

module est_period
  import titlis_iqc_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   hold_i,
  input  logic [1:0]             slot_frames_i,
  input  logic                   frame_start_i,
  input  logic [FRAME_NUM_W-1:0] frame_num_i,
  input  logic                   slot_start_i,
  input  logic                   coef_swap_i,
  input  logic                   fresh_i,

  input  logic                   slot_done_i,
  input  logic [3:0]             slot_done_slot_i,
  input  logic [FRAME_NUM_W-1:0] slot_done_frame_i,
  input  logic                   slot_done_ok_i,
  input  logic                   restart_i,
  input  logic                   capture_ready_i,
  input  logic                   update_ready_i,

  output logic                   capture_o,
  output logic [3:0]             capture_slot_o,
  output logic                   capture_first_o,
  output logic                   capture_last_o,
  output logic                   commit_o,
  output logic                   idle_o,
  output logic                   busy_o,
  output logic [15:0]            updates_o,
  output logic [15:0]            invalid_o
);

  // Reports of a period that has not ended by this many frames after its
  // transmit end are taken as lost.
  localparam int LATE_FRAMES = 16;

  typedef enum logic [1:0] {
    PERIOD_IDLE,
    PERIOD_RUN,
    PERIOD_UPDATE
  } period_state_t;

  period_state_t          state_q;
  logic [FRAME_NUM_W-1:0] start_frame_q;
  logic [3:0]             slot_index_q;
  logic                   invalid_q;
  logic                   first_q;

  // --------------------------------------------------------------------------
  // Frame offsets
  // --------------------------------------------------------------------------

  logic [FRAME_NUM_W-1:0] report_offset;
  logic [FRAME_NUM_W-1:0] frame_offset;
  logic [FRAME_NUM_W-1:0] expected_offset;
  logic [FRAME_NUM_W-1:0] last_offset;
  logic [FRAME_NUM_W-1:0] late_offset;

  assign report_offset = slot_done_frame_i - start_frame_q;
  assign frame_offset  = frame_num_i - start_frame_q;

  always_comb begin
    case (slot_frames_i)
      2'd0: begin
        expected_offset = FRAME_NUM_W'(slot_index_q);
        last_offset     = 8'd15;
        late_offset     = 8'd16 + 8'(LATE_FRAMES);
      end
      2'd1: begin
        expected_offset = FRAME_NUM_W'({slot_index_q, 1'b0});
        last_offset     = 8'd30;
        late_offset     = 8'd32 + 8'(LATE_FRAMES);
      end
      default: begin
        expected_offset = FRAME_NUM_W'({slot_index_q, 2'b00});
        last_offset     = 8'd60;
        late_offset     = 8'd64 + 8'(LATE_FRAMES);
      end
    endcase
  end

  // --------------------------------------------------------------------------
  // Report check
  // --------------------------------------------------------------------------

  // Each report is checked against the period in the cycle it arrives, and
  // acted on in the next, when the masked sums of its slot are complete. A
  // report labelled before the start frame belongs to an earlier period. The
  // capture decision is mostly taken in the first cycle, because it loads
  // the slot sums.
  logic       report_q;
  logic       report_good_q;
  logic       report_match_q;
  logic       report_final_q;
  logic [3:0] report_slot_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      report_q       <= 1'b0;
      report_good_q  <= 1'b0;
      report_match_q <= 1'b0;
      report_final_q <= 1'b0;
      report_slot_q  <= '0;
    end else begin
      report_q       <= slot_done_i && state_q == PERIOD_RUN
                     && !report_offset[FRAME_NUM_W-1];
      report_good_q  <= slot_done_i && state_q == PERIOD_RUN && report_offset == expected_offset
                     && slot_done_ok_i && !invalid_q;
      report_match_q <= report_offset == expected_offset;
      report_final_q <= report_offset >= last_offset;
      report_slot_q  <= slot_done_slot_i;
    end
  end

  logic report_ahead;
  logic report_match;
  logic report_final;
  logic report_good;
  logic period_late;
  logic period_start;

  assign report_ahead = report_q && state_q == PERIOD_RUN;
  assign report_match = report_ahead && report_match_q;
  assign report_final = report_ahead && report_final_q;
  assign report_good  = report_good_q && state_q == PERIOD_RUN && !invalid_q && !restart_i
                     && capture_ready_i;

  assign period_late  = state_q == PERIOD_RUN && frame_start_i && frame_offset == late_offset;
  assign period_start = state_q == PERIOD_IDLE && slot_start_i && coef_swap_i && fresh_i
                     && !hold_i;

  // The capture itself is registered, since it loads every slot sum.
  always_ff @(posedge clk) begin
    if (rst) begin
      capture_o       <= 1'b0;
      capture_first_o <= 1'b0;
      capture_last_o  <= 1'b0;
    end else begin
      capture_o       <= report_good && !hold_i;
      capture_first_o <= slot_index_q == 4'd0;
      capture_last_o  <= report_final;
    end
  end

  assign capture_slot_o = report_slot_q;

  assign commit_o = state_q == PERIOD_UPDATE && update_ready_i && !hold_i;

  // --------------------------------------------------------------------------
  // Period state
  // --------------------------------------------------------------------------

  logic period_abandon;
  logic period_invalid;

  assign period_abandon = hold_i && state_q != PERIOD_IDLE;
  assign period_invalid = period_abandon
                       || (!hold_i && report_final && !report_good)
                       || (!hold_i && !report_final && period_late);

  always_ff @(posedge clk) begin
    if (rst) begin
      state_q       <= PERIOD_IDLE;
      start_frame_q <= '0;
      slot_index_q  <= '0;
      invalid_q     <= 1'b0;
    end else if (period_invalid) begin
      state_q <= PERIOD_IDLE;
    end else if (period_start) begin
      state_q       <= PERIOD_RUN;
      start_frame_q <= frame_num_i;
      slot_index_q  <= '0;
      invalid_q     <= first_q | restart_i;
    end else if (state_q == PERIOD_RUN) begin
      if (report_final) begin
        state_q <= PERIOD_UPDATE;
      end
      if (report_match) begin
        slot_index_q <= slot_index_q + 4'd1;
      end
      if ((report_ahead && !report_good) || restart_i) begin
        invalid_q <= 1'b1;
      end
    end else if (commit_o) begin
      state_q <= PERIOD_IDLE;
    end
  end

  // The first period started after a reset or a release is invalid. A
  // restart invalidates the period that collects reports, or else the next
  // period to start.
  always_ff @(posedge clk) begin
    if (rst) begin
      first_q <= 1'b1;
    end else if (period_start) begin
      first_q <= 1'b0;
    end else if (hold_i || (restart_i && state_q != PERIOD_RUN)) begin
      first_q <= 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Counters
  // --------------------------------------------------------------------------

  logic count_update_q;
  logic count_invalid_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      count_update_q  <= 1'b0;
      count_invalid_q <= 1'b0;
      updates_o       <= '0;
      invalid_o       <= '0;
    end else begin
      count_update_q  <= commit_o;
      count_invalid_q <= period_invalid;
      if (count_update_q) begin
        updates_o <= updates_o + 16'd1;
      end
      if (count_invalid_q) begin
        invalid_o <= invalid_o + 16'd1;
      end
    end
  end

  assign idle_o = state_q == PERIOD_IDLE;
  assign busy_o = state_q != PERIOD_IDLE;

endmodule
