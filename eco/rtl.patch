--- a/rtl/acc.sv
+++ b/rtl/acc.sv
@@ -9,6 +9,7 @@
   input  logic                   rst,
   input  logic                   scan_mode,
   input  logic                   mon_run_i,
+  input  logic                   aligned_i,
   input  logic                   hold_i,
   input  logic [1:0]             slot_frames_i,
 
@@ -30,6 +31,9 @@
   output logic                   restart_o,
   output logic [15:0]            frames_o,
   output logic [15:0]            skipped_o,
+  input  logic                   clear_i,
+  input  logic                   wake_i,
+  input  logic [31:0]            clear_word_i,
 
   input  logic                   rd_req_i,
   input  logic [3:0]             rd_slot_i,
@@ -86,7 +90,7 @@
   clock_gate u_cg_acc (
     .clk      (clk),
     .rst      (rst),
-    .en_i     (mon_run_i | drain_active | read_pending),
+    .en_i     (mon_run_i | drain_active | read_pending | wake_i),
     .test_en_i(scan_mode),
     .gclk_o   (gclk)
   );
@@ -145,6 +149,10 @@
   assign seen_next  = new_slot ? frame_first : track_seen_q;
   assign slot_ok    = seen_next && count_next == 3'(slot_mask) + 3'd1;
 
+  // The tracked slot stays open from its first added frame until its report
+  // has been written, unless a frame of a later slot starts first.
+  logic slot_closed;
+
   always_ff @(posedge gclk) begin
     if (rst) begin
       track_valid_q <= 1'b0;
@@ -156,6 +164,8 @@
       track_base_q  <= frame_base;
       track_count_q <= count_next;
       track_seen_q  <= seen_next;
+    end else if (slot_closed) begin
+      track_valid_q <= 1'b0;
     end
   end
 
@@ -207,18 +217,32 @@
   // Frame counters and restart
   // --------------------------------------------------------------------------
 
+  // A clear takes off the counts that the clearing write returned, so that
+  // frames counted after the word was taken stay counted. The word holds the
+  // counts of the cycle before the clear, and a counter steps by at most one
+  // a cycle, so that what is left is 0 or 1: 1 where bit 0 differs from the
+  // word's. The clear then selects that count, and no subtraction lies
+  // between the register port and the counters.
+  logic frames_left;
+  logic skipped_left;
+  logic frames_step;
+  logic skipped_step;
+
+  assign frames_left  = frames_o[0] ^ clear_word_i[0];
+  assign skipped_left = skipped_o[0] ^ clear_word_i[16];
+  assign frames_step  = frame_start && !hold_i;
+  assign skipped_step = frame_start && hold_i;
+
   always_ff @(posedge gclk) begin
     if (rst) begin
       frames_o  <= '0;
       skipped_o <= '0;
       restart_o <= 1'b0;
     end else begin
-      if (frame_start && !hold_i) begin
-        frames_o <= frames_o + 16'd1;
-      end
-      if (frame_start && hold_i) begin
-        skipped_o <= skipped_o + 16'd1;
-      end
+      frames_o  <= clear_i ? 16'(frames_left) + 16'(frames_step)
+                           : frames_o + 16'(frames_step);
+      skipped_o <= clear_i ? 16'(skipped_left) + 16'(skipped_step)
+                           : skipped_o + 16'(skipped_step);
       restart_o <= frame_start & restart_i;
     end
   end
@@ -283,13 +307,33 @@
   end
 
   // A register read takes the read port in a cycle without an accumulator
-  // read, so that both share one address and one data select.
+  // read, so that both share one address and one data select. Its result is
+  // kept only when the addressed slot is not open with frames arriving and
+  // none of its last sums is still being written, so that it never returns a
+  // sum from the middle of a slot. Otherwise the read is repeated, which
+  // keeps the slot check off the macros' enable paths. A slot that follows
+  // the previous one at once writes its first sum 4 cycles after its first
+  // bin, and a read in the cycles before that returns the complete sum of
+  // its previous instance.
+  logic [3:0]              track_slot;
+  logic                    report_writing;
+  logic                    slot_busy;
+  logic                    report_busy;
+  logic                    read_blocked;
   logic                    issue_read;
   logic                    register_read;
   logic [MACROS-1:0]       read_enable;
   logic [5:0]              read_address;
   logic [3:0]              read_select;
 
+  always_comb begin
+    case (slot_frames_i)
+      2'd0:    track_slot = track_base_q[3:0];
+      2'd1:    track_slot = track_base_q[4:1];
+      default: track_slot = track_base_q[5:2];
+    endcase
+  end
+
   assign issue_read    = issue_valid_q & !issue_first_q;
   assign register_read = read_state_q == READ_WAIT && rd_req_i && !issue_read;
   assign read_address  = register_read ? rd_bin_i : issue_bin_q;
@@ -598,6 +642,13 @@
   // Register read handshake
   // --------------------------------------------------------------------------
 
+  assign slot_closed    = write_done_q && report_frame_q == track_base_q;
+  assign report_writing = data_done_q | add_done_q | write_done_q;
+  assign slot_busy      = track_valid_q && mon_run_i && aligned_i && !hold_i
+                       && track_slot == rd_slot_i && !report_writing;
+  assign report_busy    = (issue_done_q | report_writing) && report_slot_q == rd_slot_i;
+  assign read_blocked   = issue_read | slot_busy | report_busy;
+
   always_ff @(posedge clk) begin
     if (rst) begin
       read_state_q <= READ_IDLE;
@@ -613,7 +664,7 @@
         READ_WAIT: begin
           if (!rd_req_i) begin
             read_state_q <= READ_IDLE;
-          end else if (!issue_read) begin
+          end else if (!read_blocked) begin
             read_state_q <= READ_DATA;
           end
         end
--- a/rtl/est.sv
+++ b/rtl/est.sv
@@ -48,6 +48,8 @@
 
   output logic                          period_busy_o,
   output logic                          busy_o,
+  input  logic                          counters_clear_i,
+  input  logic [31:0]                   clear_word_i,
   output logic [15:0]                   updates_o,
   output logic [15:0]                   invalid_o
 );
@@ -133,6 +135,8 @@
     .commit_o         (commit),
     .idle_o           (period_idle),
     .busy_o           (period_busy_o),
+    .clear_i          (counters_clear_i),
+    .clear_word_i     (clear_word_i),
     .updates_o        (updates_o),
     .invalid_o        (invalid_o)
   );
--- a/rtl/est_period.sv
+++ b/rtl/est_period.sv
@@ -30,6 +30,8 @@
   output logic                   commit_o,
   output logic                   idle_o,
   output logic                   busy_o,
+  input  logic                   clear_i,
+  input  logic [31:0]            clear_word_i,
   output logic [15:0]            updates_o,
   output logic [15:0]            invalid_o
 );
@@ -207,8 +209,17 @@
   // Counters
   // --------------------------------------------------------------------------
 
-  logic count_update_q;
-  logic count_invalid_q;
+  logic        count_update_q;
+  logic        count_invalid_q;
+  logic        updates_left;
+  logic        invalid_left;
+
+  // A clear takes off the counts that the clearing write returned. The word
+  // holds the counts of the cycle before the clear and a counter steps by at
+  // most one a cycle, so that 0 or 1 is left: 1 where bit 0 differs from the
+  // word's (as in acc).
+  assign updates_left = updates_o[0] ^ clear_word_i[0];
+  assign invalid_left = invalid_o[0] ^ clear_word_i[16];
 
   always_ff @(posedge clk) begin
     if (rst) begin
@@ -219,12 +230,10 @@
     end else begin
       count_update_q  <= commit_o;
       count_invalid_q <= period_invalid;
-      if (count_update_q) begin
-        updates_o <= updates_o + 16'd1;
-      end
-      if (count_invalid_q) begin
-        invalid_o <= invalid_o + 16'd1;
-      end
+      updates_o       <= clear_i ? 16'(updates_left) + 16'(count_update_q)
+                                 : updates_o + 16'(count_update_q);
+      invalid_o       <= clear_i ? 16'(invalid_left) + 16'(count_invalid_q)
+                                 : invalid_o + 16'(count_invalid_q);
     end
   end
 
--- a/rtl/regs.sv
+++ b/rtl/regs.sv
@@ -49,6 +49,9 @@
   input  logic [15:0]                   invalid_i,
   input  logic [15:0]                   frames_i,
   input  logic [15:0]                   skipped_i,
+  output logic                          periods_clear_o,
+  output logic                          frames_clear_o,
+  output logic                          frames_wake_o,
 
   // accumulator read
   output logic                          acc_rd_req_o,
@@ -101,9 +104,13 @@
   assign acc_done = acc_rd_req_o & acc_rd_ack_i;
 
   // A request that falls before its access is done cancels the access.
+  // request_q outlasts a reset while the request stays high, so that an
+  // access performed before the reset is acknowledged after it with the word
+  // it returned and is not performed again. An ACC_DATA read still waiting
+  // for the accumulator is not yet performed, and is performed after the reset.
   always_ff @(posedge clk) begin
     if (rst) begin
-      request_q    <= 1'b0;
+      request_q    <= request_q & request & ~acc_rd_req_o;
       write_q      <= 1'b0;
       integ_wr_o   <= 1'b0;
       acc_rd_req_o <= 1'b0;
@@ -113,11 +120,23 @@
       write_q      <= start & xfer_write_i;
       integ_wr_o   <= start & integ_write;
       acc_rd_req_o <= request & ((start & acc_data_read) | (acc_rd_req_o & ~acc_rd_ack_i));
-      xfer_ack_o   <= request & (xfer_ack_o | write_q | acc_done | (start & ~xfer_write_i & ~acc_data_read));
+      xfer_ack_o   <= request & (xfer_ack_o | write_q | acc_done | (start & ~xfer_write_i & ~acc_data_read)
+                                 | (request_q & ~acc_rd_req_o));
     end
   end
 
   assign integ_wr_index_o = index;
+
+  // --------------------------------------------------------------------------
+  // Counter clears
+  // --------------------------------------------------------------------------
+
+  // The clear acts with the write, a cycle after the read word was taken.
+  // The accumulator's gate takes its enable a cycle ahead, so that its
+  // gated clock passes that edge.
+  assign periods_clear_o = write_q & (xfer_addr_i == REG_PERIODS);
+  assign frames_clear_o  = write_q & (xfer_addr_i == REG_FRAMES);
+  assign frames_wake_o   = start & xfer_write_i & (xfer_addr_i == REG_FRAMES);
   assign integ_wr_data_o  = xfer_wdata_i[INTEG_W-1:0];
 
   // --------------------------------------------------------------------------
@@ -209,6 +228,8 @@
   // Read multiplexer
   // --------------------------------------------------------------------------
 
+  localparam logic [3:0] REVISION = 4'd1;
+
   logic [31:0]     fixed_value;
   logic [2:0]      mask_index;
   logic [BINS-1:0] mask_tone;
@@ -271,6 +292,8 @@
       REG_ACC_ADDR[7:3]: begin
         if (index == REG_ACC_ADDR[2:0]) begin
           read_value = {22'd0, acc_address};
+        end else if (index == REG_REVISION[2:0]) begin
+          read_value = {28'd0, REVISION};
         end
       end
 
--- a/rtl/titlis_iqc.sv
+++ b/rtl/titlis_iqc.sv
@@ -134,6 +134,9 @@
   logic [15:0]                   invalid_periods;
   logic [15:0]                   frames_accumulated;
   logic [15:0]                   frames_skipped;
+  logic                          periods_clear;
+  logic                          frames_clear;
+  logic                          frames_wake;
   logic                          acc_rd_req;
   logic [3:0]                    acc_rd_slot;
   logic [5:0]                    acc_rd_bin;
@@ -175,6 +178,9 @@
     .invalid_i        (invalid_periods),
     .frames_i         (frames_accumulated),
     .skipped_i        (frames_skipped),
+    .periods_clear_o  (periods_clear),
+    .frames_clear_o   (frames_clear),
+    .frames_wake_o    (frames_wake),
     .acc_rd_req_o     (acc_rd_req),
     .acc_rd_slot_o    (acc_rd_slot),
     .acc_rd_bin_o     (acc_rd_bin),
@@ -400,9 +406,16 @@
   logic [FRAME_NUM_W-1:0] bin_frame_num;
   logic                   bin_restart;
 
+  // The gate passes one edge after mon_run falls, and that edge clears the
+  // FFT, so that a frame inside it at a stop is dropped instead of finished
+  // after the next start.
+  logic fft_rst;
+
+  assign fft_rst = core_rst | ~mon_run;
+
   fft u_fft (
     .clk          (gclk_mon),
-    .rst          (core_rst),
+    .rst          (fft_rst),
     .z_valid_i    (z_valid),
     .z_first_i    (z_first),
     .z_re_i       (z_re),
@@ -436,6 +449,7 @@
     .rst                 (core_rst),
     .scan_mode           (scan_mode),
     .mon_run_i           (mon_run),
+    .aligned_i           (mon_aligned),
     .hold_i              (loop_hold),
     .slot_frames_i       (slot_frames),
     .bin_valid_i         (bin_valid),
@@ -455,6 +469,9 @@
     .restart_o           (mon_restart),
     .frames_o            (frames_accumulated),
     .skipped_o           (frames_skipped),
+    .clear_i             (frames_clear),
+    .wake_i              (frames_wake),
+    .clear_word_i        (xfer_rdata),
     .rd_req_i            (acc_rd_req),
     .rd_slot_i           (acc_rd_slot),
     .rd_bin_i            (acc_rd_bin),
@@ -501,6 +518,8 @@
     .bias_strobe_o       (bias_strobe),
     .period_busy_o       (period_active),
     .busy_o              (est_busy),
+    .counters_clear_i    (periods_clear),
+    .clear_word_i        (xfer_rdata),
     .updates_o           (updates),
     .invalid_o           (invalid_periods)
   );
--- a/rtl/titlis_iqc_pkg.sv
+++ b/rtl/titlis_iqc_pkg.sv
@@ -63,6 +63,7 @@
   localparam logic [7:0] REG_CROSS     = 8'h2F;
   localparam logic [7:0] REG_ACC_ADDR  = 8'h30;
   localparam logic [7:0] REG_ACC_DATA  = 8'h31;
+  localparam logic [7:0] REG_REVISION  = 8'h32;
 
   localparam logic [31:0] ID_VALUE = 32'h5449_5100;
 
--- a/rtl/tx_lane.sv
+++ b/rtl/tx_lane.sv
@@ -56,8 +56,14 @@
     .gclk_o   (lane_clk)
   );
 
+  // The lane gate is held open in reset, so the launch flops clear at once
+  // while the pipeline ahead of them still holds data.
   always_ff @(posedge lane_clk) begin
-    dac_data_o <= {q_q[1], i_q[1], q_q[0], i_q[0]};
+    if (rst) begin
+      dac_data_o <= '0;
+    end else begin
+      dac_data_o <= {q_q[1], i_q[1], q_q[0], i_q[0]};
+    end
   end
 
   clock_forward u_fclk (
