--- a/rtl/acc.sv
+++ b/rtl/acc.sv
@@ -30,6 +30,9 @@
   output logic                   restart_o,
   output logic [15:0]            frames_o,
   output logic [15:0]            skipped_o,
+  input  logic                   clear_i,
+  input  logic                   wake_i,
+  input  logic [31:0]            clear_word_i,
 
   input  logic                   rd_req_i,
   input  logic [3:0]             rd_slot_i,
@@ -86,7 +89,7 @@
   clock_gate u_cg_acc (
     .clk      (clk),
     .rst      (rst),
-    .en_i     (mon_run_i | drain_active | read_pending),
+    .en_i     (mon_run_i | drain_active | read_pending | wake_i),
     .test_en_i(scan_mode),
     .gclk_o   (gclk)
   );
@@ -207,18 +210,32 @@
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
@@ -118,6 +121,17 @@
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
@@ -209,6 +223,8 @@
   // Read multiplexer
   // --------------------------------------------------------------------------
 
+  localparam logic [3:0] REVISION = 4'd1;
+
   logic [31:0]     fixed_value;
   logic [2:0]      mask_index;
   logic [BINS-1:0] mask_tone;
@@ -271,6 +287,8 @@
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
@@ -455,6 +461,9 @@
     .restart_o           (mon_restart),
     .frames_o            (frames_accumulated),
     .skipped_o           (frames_skipped),
+    .clear_i             (frames_clear),
+    .wake_i              (frames_wake),
+    .clear_word_i        (xfer_rdata),
     .rd_req_i            (acc_rd_req),
     .rd_slot_i           (acc_rd_slot),
     .rd_bin_i            (acc_rd_bin),
@@ -501,6 +510,8 @@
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
 
