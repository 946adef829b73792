Release 1.2 testbench: the counters run for the clearing writes to
PERIODS and FRAMES and for REVISION, and the regs run adapted to them.
The monitor, spectrum and reset_core runs also check a monitor stop
against a frame in the FFT, ACC_DATA reads during a slot, the east pins
in a core_clk reset and register transfers across one, and the monitor
pause check takes a dropped frame's bins already added into account.

--- a/tb/titlis_iqc_tb.sv
+++ b/tb/titlis_iqc_tb.sv
@@ -25,8 +25,10 @@
   localparam logic [7:0] ADDR_CROSS     = 8'h2F;
   localparam logic [7:0] ADDR_ACC_ADDR  = 8'h30;
   localparam logic [7:0] ADDR_ACC_DATA  = 8'h31;
+  localparam logic [7:0] ADDR_REVISION  = 8'h32;
 
-  localparam logic [31:0] ID_BASE = 32'h5449_5100;
+  localparam logic [31:0] ID_BASE    = 32'h5449_5100;
+  localparam logic [31:0] ID_RELEASE = 32'h5449_5104;
 
   localparam int SAMPLE_HISTORY = 32768;
   localparam int VECTOR_HISTORY = 4096;
@@ -475,7 +477,9 @@
   // ==========================================================================
 
   int access_start_cycle = 0;
+  int access_start_cfg = 0;
   int access_ack_cycle = 0;
+  int access_ack_cfg = 0;
   int access_cycles_last = 0;
 
   task automatic reg_access(input bit write, input logic [7:0] address, input logic [31:0] wdata, output logic [31:0] rdata, output bit done);
@@ -488,6 +492,7 @@
     reg_wdata = wdata;
     reg_req = 1'b1;
     access_start_cycle = core_cycle;
+    access_start_cfg = cfg_cycle;
 
     // acknowledge
     waited = 0;
@@ -506,6 +511,7 @@
     end while (!reg_ack);
     rdata = reg_rdata;
     access_ack_cycle = core_cycle;
+    access_ack_cfg = cfg_cycle;
     access_cycles_last = access_ack_cycle - access_start_cycle;
     reg_req = 1'b0;
 
@@ -708,6 +714,18 @@
     req_previous <= reg_req;
   end
 
+  // Time of the last reg_ack rise and the cfg_clk period
+  real ack_rise_ns = 0.0;
+  real cfg_rise_ns = 0.0;
+  real cfg_period_ns = 8.0;
+
+  always @(posedge reg_ack) ack_rise_ns = $realtime;
+
+  always @(posedge cfg_clk) begin
+    if (cfg_rise_ns > 0.0) cfg_period_ns = $realtime - cfg_rise_ns;
+    cfg_rise_ns = $realtime;
+  end
+
   // ==========================================================================
   // Transmit frame grid and dither slots
   // ==========================================================================
@@ -1458,7 +1476,7 @@
     clear_history();
     mon_offset_ns = core_period_ns * (0.05 + 0.9 * $urandom_range(0, 1000) / 1000.0);
     cfg_start_ns = 8.0 * $urandom_range(1, 1000) / 1000.0;
-    cfg_locked = (test_name == "workload");
+    cfg_locked = (test_name == "workload" || test_name == "counters");
     watchdog_cycles = 200000;
     $display("test %s seed %0d core period %0.5f ns mon_clk delay %0.3f ns", test_name, seed, core_period_ns, mon_offset_ns);
     clocks_on = 1'b1;
@@ -2204,6 +2222,7 @@
     frames_counters("monitor running", 1'b1);
     monitor_stall();
     monitor_pause();
+    monitor_stop();
   endtask
 
   // ==========================================================================
@@ -2217,6 +2236,68 @@
     monitor_start(6, "spectrum start");
     calibrate_monitor("spectrum, D 24");
     check_noise_sums(16, "spectrum of full-scale noise, D 24");
+    acc_reads_in_slot("spectrum reads of the arriving slot");
+  endtask
+
+  // ACC_DATA reads of the slot whose frames are arriving, requested at random
+  // points from just before its first frame's bins to about its last. Every
+  // instance of a slot sums the same four noise frames, so each read must
+  // return that sum, and a sum of its first one to three frames shows a read
+  // performed inside the slot.
+  localparam int SLOT_READS = 64;
+
+  task automatic acc_reads_in_slot(input string what);
+    logic [31:0] value;
+    int frame;
+    int slot;
+    int bin;
+    int point;
+    int expected;
+    int partial;
+    int frames_in;
+    int waited;
+    int waited_min;
+    int waited_max;
+    waited_min = 1 << 30;
+    waited_max = 0;
+    mon_mode = MON_NOISE;
+    set_ctrl(ctrl_mute, 1'b1, 1'b0);
+    wait_cycles(64 * 4 * 18 + mon_delay_cycles + 400);
+    for (int read = 0; read < SLOT_READS; read++) begin
+      bin = $urandom_range(0, 63);
+      point = $urandom_range(0, 351) - 32;
+
+      // first frame of a slot far enough ahead for the ACC_ADDR write
+      frame = floor_div(core_cycle + 120 - point - mon_base + 63, 64) - 1;
+      frame = frame + floor_mod(-frame, 4);
+      slot = slot_of_frame(frame);
+      expected = 0;
+      for (int j = 0; j < 4; j++) begin
+        expected += noise_power(frame + j, bin);
+      end
+      wr(ADDR_ACC_ADDR, (slot << 6) | bin);
+
+      // read requested point cycles after the first frame's samples end
+      while (core_cycle < mon_base + 64 * (frame + 1) + point) @(negedge core_clk);
+      rd(ADDR_ACC_DATA, value);
+      waited = access_ack_cfg - access_start_cfg - 1;
+      if (waited < waited_min) waited_min = waited;
+      if (waited > waited_max) waited_max = waited;
+      if (waited > 39) fail($sformatf("%s: ACC_DATA read acknowledged %0d cfg_clk cycles after reg_req, more than 39", what, waited));
+      if (value == expected) continue;
+      frames_in = 0;
+      partial = 0;
+      for (int count = 1; count < 4 && frames_in == 0; count++) begin
+        partial += noise_power(frame + count - 1, bin);
+        if (value == partial) frames_in = count;
+      end
+      if (frames_in > 0) begin
+        fail($sformatf("%s: read %0d cycles after the first frame of slot %0d returns bin %0d summed over %0d frames, 0x%08h, expected 0x%08h", what, point, slot, bin, frames_in, value, expected));
+      end else begin
+        fail($sformatf("%s: read %0d cycles after the first frame of slot %0d returns bin %0d as 0x%08h, expected 0x%08h", what, point, slot, bin, value, expected));
+      end
+    end
+    $display("%s: %0d reads acknowledged %0d to %0d cfg_clk cycles after reg_req was sampled", what, SLOT_READS, waited_min, waited_max);
   endtask
 
   // Waits for STATUS.period_active to rise, so that a period has just begun
@@ -2281,12 +2362,11 @@
   endtask
 
   // The monitor stops for one register write close to the end of the last
-  // frame of a period. A frame that is complete when the gate of the read side
-  // and the FFT closes waits there and reaches the accumulator once the
-  // monitor runs again, and a frame cut short is dropped, so the period is
-  // valid exactly when its last slot holds all of its frames. The samples are
-  // constant, which gives every whole frame the same bin 0 power wherever the
-  // block cuts it.
+  // frame of a period. A frame that has not left the FFT is dropped, and its
+  // bins already added stay, so the period can be valid only when bin 0 of
+  // its last slot holds all of its frames, and is invalid when it holds
+  // fewer. The samples are constant, which gives every whole frame the same
+  // bin 0 power wherever the block cuts it.
   localparam int PAUSE_TRIALS = 8;
 
   task automatic monitor_pause();
@@ -2336,8 +2416,8 @@
       if (value % LEVEL_POWER != 0 || frames_added > slot_frames) begin
         fail($sformatf("%s: bin 0 sum %0d of slot %0d is not the power of 0 to %0d whole frames", what, value, last_slot, slot_frames));
       end else if (frames_added == slot_frames) begin
-        if (updates_after != updates + 1 || invalid_after != invalid) begin
-          fail($sformatf("%s: last slot holds all %0d frames, but PERIODS moved by %0d updates and %0d invalid", what, slot_frames, updates_after - updates, invalid_after - invalid));
+        if ((updates_after != updates + 1 || invalid_after != invalid) && (updates_after != updates || invalid_after != invalid + 1)) begin
+          fail($sformatf("%s: last slot holds all %0d frames in bin 0, but PERIODS moved by %0d updates and %0d invalid", what, slot_frames, updates_after - updates, invalid_after - invalid));
         end
       end else if (updates_after != updates || invalid_after != invalid + 1) begin
         fail($sformatf("%s: last slot holds %0d of %0d frames, but PERIODS moved by %0d updates and %0d invalid", what, frames_added, slot_frames, updates_after - updates, invalid_after - invalid));
@@ -2346,6 +2426,79 @@
     end
   endtask
 
+  // The monitor stops between the end of a frame's samples and the last of
+  // its bins, the frame being the third of a slot of four constant frames.
+  // The frame is dropped, so the slot's bin 0 sum and FRAMES read the same
+  // before and after the next start. Those reads end before a frame of the
+  // new alignment can be complete, D + 64 cycles after the start. Every
+  // third trial sets loop_hold with the stop and clears it before the start.
+  localparam int STOP_TRIALS = 8;
+
+  task automatic monitor_stop();
+    logic [31:0] sum_stopped;
+    logic [31:0] frames_stopped;
+    logic [31:0] sum_later;
+    logic [31:0] frames_later;
+    int frame;
+    int slot;
+    int frame_end;
+    int offset;
+    int start_request;
+    bit hold;
+    string what;
+
+    set_ctrl(ctrl_mute, 1'b0, 1'b1);
+    set_slot_frames(4);
+    set_mon_delay(63);
+    mon_mode = MON_LEVEL;
+    set_ctrl(ctrl_mute, 1'b1, 1'b0);
+    wait_aligned("before the monitor stops");
+    mon_base = core_release_cycle + grid_phase + mon_delay_cycles + delta_measured;
+
+    for (int trial = 0; trial < STOP_TRIALS; trial++) begin
+      hold = (trial % 3 == 2);
+      offset = 25 * trial - 4 + $urandom_range(0, 5);
+      what = $sformatf("monitor stop %0d", trial);
+      if (hold) what = {what, " with loop_hold"};
+      wait_cycles(mon_delay_cycles + 64 * 6);
+
+      // third frame of the first slot that leaves time for the request
+      frame = floor_div(core_cycle + 20 - offset - mon_base + 63, 64) - 1;
+      frame = frame + floor_mod(2 - frame, 4);
+      slot = slot_of_frame(frame);
+      frame_end = mon_base + 64 * (frame + 1);
+
+      // stop, then the slot's sum once everything has settled
+      while (core_cycle < frame_end + offset) @(negedge core_clk);
+      set_ctrl(ctrl_mute, 1'b0, hold);
+      $display("%s: stop performed %0d to %0d cycles after the samples of frame %0d ended", what, access_start_cycle - frame_end, access_ack_cycle - frame_end, frame);
+      wait_cycles(600);
+      acc_read(slot, 0, sum_stopped);
+      rd(ADDR_FRAMES, frames_stopped);
+
+      // loops released with the monitor still stopped
+      if (hold) begin
+        set_ctrl(ctrl_mute, 1'b0, 1'b0);
+        wait_cycles(300);
+        rd(ADDR_ACC_DATA, sum_later);
+        rd(ADDR_FRAMES, frames_later);
+        if (sum_later != sum_stopped) fail($sformatf("%s: slot %0d bin 0 sum moves from 0x%08h to 0x%08h when the loops are released", what, slot, sum_stopped, sum_later));
+        if (frames_later != frames_stopped) fail($sformatf("%s: FRAMES moves from 0x%08h to 0x%08h when the loops are released", what, frames_stopped, frames_later));
+      end
+
+      // start, reads before any frame of the new alignment is complete
+      set_ctrl(ctrl_mute, 1'b1, 1'b0);
+      start_request = access_start_cycle;
+      rd(ADDR_ACC_DATA, sum_later);
+      rd(ADDR_FRAMES, frames_later);
+      if (access_ack_cycle >= start_request + mon_delay_cycles + 64) begin
+        fail($sformatf("bench: %s reads end %0d cycles after the start request, later than D + 64", what, access_ack_cycle - start_request));
+      end
+      if (sum_later != sum_stopped) fail($sformatf("%s: slot %0d bin 0 sum 0x%08h after the stop, 0x%08h after the next start", what, slot, sum_stopped, sum_later));
+      if (frames_later != frames_stopped) fail($sformatf("%s: FRAMES 0x%08h after the stop, 0x%08h after the next start", what, frames_stopped, frames_later));
+    end
+  endtask
+
   // ==========================================================================
   // Test: loop
   // ==========================================================================
@@ -2503,7 +2656,7 @@
     if (address >= 8'h10 && address <= 8'h1B) return 1'b1;
     if (address >= 8'h20 && address <= 8'h25) return 1'b1;
     if (address >= 8'h28 && address < 8'h28 + ntaps) return 1'b1;
-    if (address >= 8'h2F && address <= 8'h31) return 1'b1;
+    if (address >= 8'h2F && address <= 8'h32) return 1'b1;
     return 1'b0;
   endfunction
 
@@ -2515,6 +2668,7 @@
     int durations_max;
     int durations_min;
     int unmapped [];
+    bit done;
     watchdog_cycles = 80000;
 
     // reset values
@@ -2523,7 +2677,7 @@
     if (data[0] != 1'b1) fail("regs: STATUS.tx_parked not set while muted after reset");
 
     // unmapped addresses
-    unmapped = '{8'h0E, 8'h0F, 8'h1C, 8'h1F, 8'h26, 8'h27, 8'h28 + ntaps, 8'h2E, 8'h32, 8'h3F, 8'h40, 8'h7F, 8'h80, 8'hC5, 8'hFF};
+    unmapped = '{8'h0E, 8'h0F, 8'h1C, 8'h1F, 8'h26, 8'h27, 8'h28 + ntaps, 8'h2E, 8'h33, 8'h3F, 8'h40, 8'h7F, 8'h80, 8'hC5, 8'hFF};
     foreach (unmapped[u]) begin
       rd_expect(unmapped[u], 0, "regs: unmapped address");
     end
@@ -2561,12 +2715,15 @@
     rd_expect(ADDR_CTRL, 32'h4, "regs: CTRL read back with unused bits set");
     set_ctrl(1'b1, 1'b0, 1'b1);
 
-    // read-only registers ignore writes
+    // read-only registers ignore writes, and a counter write returns its
+    // word and clears it
     wr(ADDR_ID, 32'h0);
     rd_expect(ADDR_ID, ID_BASE + ntaps, "regs: ID after a write");
-    wr(ADDR_PERIODS, 32'hFFFF_FFFF);
+    reg_access(1'b1, ADDR_PERIODS, 32'hFFFF_FFFF, data, done);
+    if (!done || data != 0) fail($sformatf("regs: PERIODS write returns 0x%08h", data));
     rd_expect(ADDR_PERIODS, 0, "regs: PERIODS after a write");
-    wr(ADDR_FRAMES, 32'hFFFF_FFFF);
+    reg_access(1'b1, ADDR_FRAMES, 32'hFFFF_FFFF, data, done);
+    if (!done || data != 0) fail($sformatf("regs: FRAMES write returns 0x%08h", data));
     rd_expect(ADDR_FRAMES, 0, "regs: FRAMES after a write");
     wr(ADDR_STATUS, 32'hFFFF_FFFF);
     rd(ADDR_STATUS, data);
@@ -2673,6 +2830,156 @@
     end
   endtask
 
+  // core_rst_n falls at a random point of a cycle while random vectors
+  // leave and stays low for 8 to 18 cycles. Counting the cycle of the fall
+  // as 0, the synchronized reset acts from cycle 3 or 4, so every lane
+  // carries zeros from cycle 5 until it parks, and dac_fclk runs on while
+  // the reset lasts.
+  localparam int EAST_TRIALS = 12;
+
+  int east_zero_first = 1 << 30;
+  int east_zero_last = -1;
+
+  task automatic east_pins_in_core_reset(input int trial);
+    int fall;
+    int length;
+    int release_cycle;
+    int index;
+    int zero_from [4];
+    int data_first [4];
+    int data_last [4];
+    logic [31:0] data_word [4];
+    real fall_ns;
+    bit data_before;
+    logic [31:0] word;
+    string data_text;
+    string what;
+    what = $sformatf("reset_core: east pins, trial %0d", trial);
+    set_ctrl(1'b0, 1'b0, 1'b1);
+    tx_valid_percent = 100;
+    tx_mode = TX_RANDOM;
+    wait_cycles(24 + $urandom_range(0, 40));
+
+    // fall inside a cycle, release on a falling edge 8 to 18 cycles later
+    @(posedge core_clk);
+    #(core_period_ns * (0.05 + 0.9 * $urandom_range(0, 1000) / 1000.0));
+    fall = core_cycle;
+    fall_ns = $realtime;
+    core_reset_start();
+    length = $urandom_range(8, 17);
+    while ($realtime < fall_ns + core_period_ns * length) @(negedge core_clk);
+    core_reset_end();
+    release_cycle = core_cycle;
+    wait_cycles(24);
+
+    // every bit of every lane, cycle by cycle
+    data_before = 1'b0;
+    for (int g = 0; g < 4; g++) begin
+      zero_from[g] = -1;
+      data_last[g] = -1;
+    end
+    for (int cycle = fall; cycle <= release_cycle + 20; cycle++) begin
+      index = cycle % VECTOR_HISTORY;
+      for (int g = 0; g < 4; g++) begin
+        word = {out_q[index][2 * g + 1][7:0], out_i[index][2 * g + 1][7:0], out_q[index][2 * g][7:0], out_i[index][2 * g][7:0]};
+        if (word != 0 && cycle - fall < 4) data_before = 1'b1;
+        if (word != 0 && cycle - fall >= 5) begin
+          if (data_last[g] < 0) begin
+            data_first[g] = cycle - fall;
+            data_word[g] = word;
+          end
+          data_last[g] = cycle - fall;
+        end
+        if (word != 0) zero_from[g] = -1;
+        else if (zero_from[g] < 0) zero_from[g] = cycle - fall;
+      end
+      if (cycle > fall && cycle < release_cycle + 3 && !out_live[index]) begin
+        fail($sformatf("%s: dac_fclk stops in cycle %0d after core_rst_n fell, released in cycle %0d", what, cycle - fall, release_cycle - fall));
+      end
+    end
+    if (!data_before) fail($sformatf("bench: %s: no transmit data at the east pins before the reset", what));
+    data_text = "";
+    for (int g = 0; g < 4; g++) begin
+      if (data_last[g] >= 0) data_text = {data_text, $sformatf(" dac_data%0d 0x%08h in cycle %0d, not zero until cycle %0d,", g, data_word[g], data_first[g], data_last[g])};
+      if (zero_from[g] < east_zero_first) east_zero_first = zero_from[g];
+      if (zero_from[g] > east_zero_last) east_zero_last = zero_from[g];
+    end
+    if (data_text != "") fail($sformatf("%s: lanes carry data after cycle 4 of a core_clk reset:%s released in cycle %0d", what, data_text, release_cycle - fall));
+  endtask
+
+  // A write of ACC_ADDR or a read of TONE_MASK_0 meets a core_clk reset of
+  // minimum length that falls offset cycles after reg_req rises. The
+  // transfer is either performed before the reset and undone by it (A: the
+  // old word returned, the reset value left), or performed once after it
+  // (B: the reset value returned, a write's word left). reg_ack may rise in
+  // the first two cfg_clk cycles of the synchronized reset only with A, from
+  // a core acknowledge given before the reset, and never later in it.
+  localparam int TRANSFER_OFFSETS = 56;
+
+  int transfers_before = 0;
+  int transfers_after = 0;
+  int transfers_ack_in_reset = 0;
+
+  task automatic transfer_across_core_reset(input int offset, input bit write);
+    logic [7:0] address;
+    logic [31:0] old_word;
+    logic [31:0] new_word;
+    logic [31:0] data;
+    logic [31:0] after;
+    real fall_ns;
+    real release_ns;
+    real ack_ns;
+    bit done;
+    bit undone;
+    bit performed_after;
+    bit in_reset;
+    bit early;
+    string what;
+    address = write ? ADDR_ACC_ADDR : ADDR_TONE_MASK;
+    old_word = write ? $urandom_range(1, 1022) : ($urandom() | 32'h1);
+    new_word = write ? (~old_word & 32'h3FF) : 0;
+    if (write) what = $sformatf("reset_core: write to 0x%02h with a core_clk reset %0d cycles after reg_req", address, offset);
+    else what = $sformatf("reset_core: read of 0x%02h with a core_clk reset %0d cycles after reg_req", address, offset);
+    wr(address, old_word);
+    fall_ns = 0.0;
+    release_ns = 0.0;
+    fork
+      reg_access(write, address, new_word, data, done);
+      begin
+        @(negedge cfg_clk);
+        wait_cycles(offset);
+        fall_ns = $realtime;
+        core_reset_start();
+        repeat (RESET_MINIMUM) @(negedge core_clk);
+        release_ns = $realtime;
+        core_reset_end();
+      end
+    join
+    ack_ns = ack_rise_ns;
+    if (!done) begin
+      fail($sformatf("%s: the transfer does not complete", what));
+      return;
+    end
+    rd(address, after);
+
+    // outcome, and reg_ack against the synchronized reset
+    undone = (data == old_word && after == 0);
+    performed_after = (data == 0 && after == new_word);
+    in_reset = (ack_ns > fall_ns + 2.5 * core_period_ns && ack_ns <= release_ns + 2.5 * core_period_ns);
+    early = in_reset && ack_ns <= fall_ns + 3.5 * core_period_ns + 2.0 * cfg_period_ns + 0.01;
+    if (undone) transfers_before++;
+    if (performed_after) transfers_after++;
+    if (in_reset) transfers_ack_in_reset++;
+    if (!undone && !performed_after) begin
+      fail($sformatf("%s: returns 0x%08h and leaves 0x%08h, old word 0x%08h, written 0x%08h", what, data, after, old_word, new_word));
+    end
+    if (in_reset && !early) begin
+      fail($sformatf("%s: reg_ack rises %0.1f ns after core_rst_n fell, while core_clk is in reset", what, ack_ns - fall_ns));
+    end else if (early && !undone) begin
+      fail($sformatf("%s: reg_ack rises %0.1f ns after core_rst_n fell, in the reset, returning 0x%08h and not the old word 0x%08h", what, ack_ns - fall_ns, data, old_word));
+    end
+  endtask
+
   task automatic traffic_config(input int frames);
     set_slot_frames(frames);
     set_mon_delay(10);
@@ -2708,6 +3015,12 @@
     if (dac_data0 != 0 || dac_data1 != 0 || dac_data2 != 0 || dac_data3 != 0) fail("reset_core: east pins not zero after reset");
     check_reset_values("reset_core after a reset in mid-traffic");
 
+    // east pins at every point of a cycle
+    for (int trial = 0; trial < EAST_TRIALS; trial++) begin
+      east_pins_in_core_reset(trial);
+    end
+    $display("reset_core: lanes carry zeros from cycle %0d to %0d after core_rst_n fell, over %0d resets", east_zero_first, east_zero_last, EAST_TRIALS);
+
     // access in the first cfg_clk cycle after the reset ends, the release
     // moving one core cycle against cfg_clk each time
     for (int lead = 0; lead < 9; lead++) begin
@@ -2738,6 +3051,13 @@
       core_reset_in_transfer(offset, offset % 2 == 0);
     end
 
+    // documented outcome of a transfer for a core_clk reset at every cycle
+    for (int offset = 0; offset < TRANSFER_OFFSETS; offset++) begin
+      transfer_across_core_reset(offset, 1'b1);
+      transfer_across_core_reset(offset, 1'b0);
+    end
+    $display("reset_core: %0d transfers across a core_clk reset, %0d performed before it, %0d after it, %0d with reg_ack in the reset", 2 * TRANSFER_OFFSETS, transfers_before, transfers_after, transfers_ack_in_reset);
+
     // every cycle of a frame transfer, monitor running
     for (int offset = 0; offset < 64; offset += 5) begin
       set_ctrl(1'b1, 1'b1, 1'b0);
@@ -3023,6 +3343,508 @@
   endtask
 
   // ==========================================================================
+  // Test: counters
+  // ==========================================================================
+
+  localparam int SWEEP_MAX = 200;
+
+  // Spacing of two requests that meet the same point of a 64-cycle frame:
+  // 128 cfg_clk cycles of 8.5 core cycles are exactly 17 frames
+  localparam int FRAME_CFG = 128;
+
+  // Addresses ending in 7 beside FRAMES; one less ends in 6
+  localparam logic [7:0] ALIASES [12] = '{8'h0F, 8'h17, 8'h1F, 8'h27, 8'h2F, 8'h37, 8'h47, 8'h87, 8'hC7, 8'h8F, 8'hF7, 8'hFF};
+
+  int          sweep_cfg  [SWEEP_MAX];
+  logic [31:0] sweep_word [SWEEP_MAX];
+  int          sweep_size = 0;
+
+  // Event trains that give the returned counts of the last sweep, and
+  // those of the PERIODS sweep
+  localparam int FIT_MAX = 1024;
+
+  int fit_period   [FIT_MAX];
+  int fit_rounding [FIT_MAX];
+  int fit_phase    [FIT_MAX];
+  int fit_count = 0;
+  int period_fit_period   [FIT_MAX];
+  int period_fit_rounding [FIT_MAX];
+  int period_fit_phase    [FIT_MAX];
+  int period_fit_count = 0;
+  int period_cycles = 0;
+
+  function automatic int half_of(logic [31:0] word, int half);
+    return (half == 0) ? int'(word[15:0]) : int'(word[31:16]);
+  endfunction
+
+  // Access whose request rises at the falling cfg_clk edge of cycle target
+  task automatic access_at(input int target, input bit write, input logic [7:0] address, output logic [31:0] word);
+    bit done;
+    if (cfg_cycle >= target) fail($sformatf("bench: access to 0x%02h planned for cfg cycle %0d starts late", address, target));
+    do @(negedge cfg_clk); while (cfg_cycle < target - 1);
+    reg_access(write, address, $urandom(), word, done);
+    if (!done) fail($sformatf("register access to 0x%02h did not complete", address));
+    if (access_start_cfg != target) fail($sformatf("bench: access to 0x%02h started at cfg cycle %0d, planned %0d", address, access_start_cfg, target));
+  endtask
+
+  task automatic clear(input logic [7:0] address, output logic [31:0] word);
+    bit done;
+    reg_access(1'b1, address, $urandom(), word, done);
+    if (!done) fail($sformatf("clearing write to 0x%02h did not complete", address));
+  endtask
+
+  function automatic int next_cfg();
+    return cfg_cycle + 4;
+  endfunction
+
+  // Core cycle of the edge at which an access raised in cfg cycle c takes
+  // its word, up to a constant phase. A cfg_clk cycle is 8.5 core cycles, so
+  // rounding says which way the odd cycles fall.
+  function automatic int sample_edge(int c, int rounding, int phase);
+    return floor_div(17 * c + rounding, 2) + phase;
+  endfunction
+
+  function automatic int events_between(int from_cfg, int to_cfg, int period, int rounding, int phase);
+    return floor_div(sample_edge(to_cfg, rounding, phase), period) - floor_div(sample_edge(from_cfg, rounding, phase), period);
+  endfunction
+
+  // One periodic event train must give every returned count of the sweep,
+  // which fails when a clear loses an event or leaves one to be counted
+  // twice. Every train that fits is kept.
+  function automatic void sweep_fit(int half, int period_low, int period_high);
+    bit match;
+    fit_count = 0;
+    for (int t = period_low; t <= period_high; t += 64) begin
+      for (int r = 0; r < 2; r++) begin
+        for (int q = 0; q < t; q++) begin
+          match = 1'b1;
+          for (int k = 1; k < sweep_size && match; k++) begin
+            if (events_between(sweep_cfg[k - 1], sweep_cfg[k], t, r, q) != half_of(sweep_word[k], half)) match = 1'b0;
+          end
+          if (match && fit_count < FIT_MAX) begin
+            fit_period[fit_count] = t;
+            fit_rounding[fit_count] = r;
+            fit_phase[fit_count] = q;
+            fit_count++;
+          end
+        end
+      end
+    end
+  endfunction
+
+  // Fewest and most periods that the PERIODS trains give between two accesses
+  function automatic void periods_between(int from_cfg, int to_cfg, output int fewest, output int most);
+    int count;
+    fewest = 1 << 30;
+    most = -1;
+    for (int f = 0; f < period_fit_count; f++) begin
+      count = events_between(from_cfg, to_cfg, period_fit_period[f], period_fit_rounding[f], period_fit_phase[f]);
+      if (count < fewest) fewest = count;
+      if (count > most) most = count;
+    end
+  endfunction
+
+  // Clearing writes stride cfg cycles apart from first on, and one at last
+  task automatic clear_sweep(input logic [7:0] address, input int first, input int stride, input int last);
+    logic [31:0] word;
+    int target;
+    sweep_size = 0;
+    target = first;
+    forever begin
+      access_at(target, 1'b1, address, word);
+      sweep_cfg[sweep_size] = target;
+      sweep_word[sweep_size] = word;
+      sweep_size++;
+      if (target == last || sweep_size == SWEEP_MAX) break;
+      target = (target + stride > last - 12) ? last : target + stride;
+    end
+  endtask
+
+  // Returned counts of a sweep: their sum, the other half, and one event
+  // train behind them. The clears that meet an event within one core_clk
+  // edge of their own edge are counted for the log.
+  task automatic check_sweep(input string what, input int half, input int period_low, input int period_high, input int total_expected);
+    int total;
+    int near;
+    int clear_edge;
+    int distance;
+    string words;
+    total = 0;
+    near = 0;
+    for (int k = 1; k < sweep_size; k++) begin
+      total += half_of(sweep_word[k], half);
+      if (half_of(sweep_word[k], 1 - half) != 0) fail($sformatf("%s: clear %0d returns %0d in the other half", what, k, half_of(sweep_word[k], 1 - half)));
+    end
+    if (total_expected >= 0 && total != total_expected) begin
+      fail($sformatf("%s: the returned counts add up to %0d, but %0d events happened between the first and the last clear", what, total, total_expected));
+    end
+    sweep_fit(half, period_low, period_high);
+    if (fit_count == 0) begin
+      words = "";
+      for (int k = 1; k < sweep_size && k < 48; k++) words = {words, $sformatf(" %0d", half_of(sweep_word[k], half))};
+      fail($sformatf("%s: no event train every %0d to %0d cycles gives the returned counts%s", what, period_low, period_high, words));
+      return;
+    end
+    for (int k = 1; k < sweep_size; k++) begin
+      clear_edge = sample_edge(sweep_cfg[k], fit_rounding[0], fit_phase[0]) + 1;
+      distance = floor_mod(clear_edge + fit_period[0] / 2, fit_period[0]) - fit_period[0] / 2;
+      if (distance >= -1 && distance <= 1) near++;
+    end
+    if (period_low == period_high) begin
+      $display("%s: %0d clears returned %0d events, %0d clears within one core_clk edge of an event (%0d fitting phases)", what, sweep_size - 1, total, near, fit_count);
+      if (near < 2) fail($sformatf("%s: the sweep met an event at only %0d clears", what, near));
+    end else begin
+      $display("%s: %0d clears returned %0d events, one every %0d core cycles (%0d fitting trains)", what, sweep_size - 1, total, fit_period[0], fit_count);
+    end
+  endtask
+
+  task automatic counters_start(input bit hold);
+    set_slot_frames(1);
+    set_mon_delay(10);
+    mon_mode = MON_RANDOM;
+    set_ctrl(1'b1, 1'b1, hold);
+    wait_aligned("counters");
+  endtask
+
+  // Identity
+  task automatic counters_identity();
+    logic [31:0] word;
+    bit done;
+    rd_expect(ADDR_ID, ID_RELEASE, "counters: ID");
+    rd_expect(ADDR_REVISION, 1, "counters: REVISION");
+    reg_access(1'b1, ADDR_REVISION, 32'hFFFF_FFF0, word, done);
+    if (word != 1) fail($sformatf("counters: write to REVISION returns 0x%08h", word));
+    rd_expect(ADDR_REVISION, 1, "counters: REVISION after a write");
+    rd_expect(ADDR_REVISION + 1, 0, "counters: address after REVISION");
+  endtask
+
+  // Counters that stand still while the monitor is stopped: writes to
+  // every other address with bits 2:0 of 6 or 7 leave them, and the
+  // clear acts although the accumulator's clock gate is closed.
+  task automatic counters_stopped();
+    logic [31:0] frames;
+    logic [31:0] periods;
+    logic [31:0] held;
+    logic [31:0] word;
+    logic [31:0] value;
+    bit done;
+    int address;
+
+    counters_start(1'b0);
+    wait_cycles(64 * 16 * 4);
+    set_ctrl(1'b1, 1'b1, 1'b1);
+    wait_cycles(64 * 12);
+    set_ctrl(1'b1, 1'b0, 1'b1);
+    wait_cycles(64 * 16 * 3);
+    rd(ADDR_FRAMES, frames);
+    rd(ADDR_PERIODS, periods);
+    if (frames[15:0] == 0 || frames[31:16] == 0) fail($sformatf("counters: FRAMES reads 0x%08h after frames were added and skipped", frames));
+    if (periods == 0) fail("counters: PERIODS reads 0 after four periods of running loops");
+
+    // aliases, the loops holding
+    for (int upper = 0; upper < 32; upper++) begin
+      for (int low = 6; low < 8; low++) begin
+        address = 8 * upper + low;
+        if (address == ADDR_PERIODS || address == ADDR_FRAMES) continue;
+        rd(address, held);
+        value = $urandom();
+        reg_access(1'b1, address, value, word, done);
+        if (!done) fail($sformatf("counters: write to 0x%02h did not complete", address));
+        if (word != held) fail($sformatf("counters: write to 0x%02h returns 0x%08h, the register read 0x%08h", address, word, held));
+        if (address == ADDR_TONE_MASK + 6 || address == ADDR_TONE_MASK + 7) rd_expect(address, value, "counters: TONE_MASK written at an address ending in 6 or 7");
+      end
+    end
+    set_mask(3, 0);
+    rd_expect(ADDR_FRAMES, frames, "counters: FRAMES after writes to addresses ending in 7");
+    rd_expect(ADDR_PERIODS, periods, "counters: PERIODS after writes to addresses ending in 6");
+
+    // clear while stopped
+    clear(ADDR_FRAMES, word);
+    if (word != frames) fail($sformatf("counters: FRAMES write with the monitor stopped returns 0x%08h, FRAMES held 0x%08h", word, frames));
+    rd_expect(ADDR_FRAMES, 0, "counters: FRAMES after a write with the monitor stopped");
+    rd_expect(ADDR_PERIODS, periods, "counters: PERIODS after a FRAMES write");
+    clear(ADDR_PERIODS, word);
+    if (word != periods) fail($sformatf("counters: PERIODS write returns 0x%08h, PERIODS held 0x%08h", word, periods));
+    rd_expect(ADDR_PERIODS, 0, "counters: PERIODS after a write");
+    rd_expect(ADDR_FRAMES, 0, "counters: FRAMES after a PERIODS write");
+    clear(ADDR_FRAMES, word);
+    if (word != 0) fail($sformatf("counters: write to a cleared FRAMES returns 0x%08h", word));
+  endtask
+
+  // Clearing write as the first access after a core_clk reset of minimum
+  // length. A request raised in the core cycle before the reset reaches the
+  // core side only once the reset has begun, so it waits through it.
+  task automatic counters_core_reset(input logic [7:0] address, input int lead);
+    logic [31:0] word;
+    logic [31:0] data;
+    bit done;
+    string what;
+    what = $sformatf("counters: %s write %s", (address == ADDR_FRAMES) ? "FRAMES" : "PERIODS", (lead >= 0) ? $sformatf("raised %0d cycles before a core_clk reset", lead) : "right after a core_clk reset");
+    counters_start(1'b0);
+    wait_cycles(64 * 16 * ((address == ADDR_FRAMES) ? 1 : 3));
+    rd(address, data);
+    if (data == 0) fail($sformatf("%s: the counter reads 0 before the reset", what));
+    fork
+      begin
+        if (lead < 0) begin
+          wait (!core_rst_n);
+          wait (core_rst_n);
+        end
+        reg_access(1'b1, address, $urandom(), word, done);
+      end
+      begin
+        if (lead >= 0) begin
+          @(negedge cfg_clk);
+          wait_cycles(lead);
+        end
+        core_reset(RESET_MINIMUM);
+      end
+    join
+    if (!done) fail($sformatf("%s: the write did not complete", what));
+    if (word != 0) fail($sformatf("%s: returns 0x%08h, expected the reset value 0", what, word));
+    wait_cycles(300);
+    rd_expect(ADDR_FRAMES, 0, what);
+    rd_expect(ADDR_PERIODS, 0, what);
+  endtask
+
+  // PERIODS: sweep over several periods, FRAMES read a whole number of
+  // frames apart around it, then writes to its aliases between two clears
+  task automatic counters_periods();
+    logic [31:0] first;
+    logic [31:0] last;
+    logic [31:0] word;
+    int start;
+    int read_first;
+    int read_last;
+    int fewest;
+    int most;
+    start = next_cfg() + 20;
+    read_first = start - 12;
+    access_at(read_first, 1'b0, ADDR_FRAMES, first);
+    clear_sweep(ADDR_PERIODS, start, 15, start + 2400);
+    read_last = read_first + FRAME_CFG * ((2400 + 24 + FRAME_CFG - 1) / FRAME_CFG);
+    access_at(read_last, 1'b0, ADDR_FRAMES, last);
+    check_sweep("counters: PERIODS updates", 0, 1024, 4096, -1);
+    period_fit_count = fit_count;
+    for (int f = 0; f < fit_count; f++) begin
+      period_fit_period[f] = fit_period[f];
+      period_fit_rounding[f] = fit_rounding[f];
+      period_fit_phase[f] = fit_phase[f];
+    end
+    period_cycles = (fit_count > 0) ? fit_period[0] : 0;
+    if (((last[15:0] - first[15:0]) & 16'hFFFF) != 17 * (read_last - read_first) / FRAME_CFG || last[31:16] != first[31:16]) begin
+      fail($sformatf("counters: FRAMES moves by %0d accumulated, %0d skipped while PERIODS is cleared, expected %0d", (last[15:0] - first[15:0]) & 16'hFFFF, (last[31:16] - first[31:16]) & 16'hFFFF, 17 * (read_last - read_first) / FRAME_CFG));
+    end
+    if (period_fit_count == 0) return;
+
+    // aliases between two clears
+    start = next_cfg();
+    access_at(start, 1'b1, ADDR_PERIODS, word);
+    foreach (ALIASES[a]) begin
+      wr(ALIASES[a] - 1, $urandom());
+    end
+    access_at(start + 6 * FRAME_CFG, 1'b1, ADDR_PERIODS, word);
+    periods_between(start, start + 6 * FRAME_CFG, fewest, most);
+    if (word[31:16] != 0 || word[15:0] < fewest || word[15:0] > most) begin
+      fail($sformatf("counters: PERIODS returns 0x%08h after writes to addresses ending in 6, expected %0d to %0d updates", word, fewest, most));
+    end
+  endtask
+
+  // FRAMES: sweep with the loops running, PERIODS read around it, then
+  // writes to the aliases between two clears a whole number of frames apart
+  task automatic counters_frames();
+    logic [31:0] first;
+    logic [31:0] last;
+    logic [31:0] word;
+    int start;
+    int read_first;
+    int read_last;
+    int fewest;
+    int most;
+    start = next_cfg() + 20;
+    read_first = start - 12;
+    access_at(read_first, 1'b0, ADDR_PERIODS, first);
+    clear_sweep(ADDR_FRAMES, start, 15, start + 15 * FRAME_CFG);
+    read_last = start + 15 * FRAME_CFG + 12;
+    access_at(read_last, 1'b0, ADDR_PERIODS, last);
+    check_sweep("counters: FRAMES accumulated", 0, 64, 64, 17 * 15);
+    if (period_fit_count > 0) begin
+      periods_between(read_first, read_last, fewest, most);
+      if (((last[15:0] - first[15:0]) & 16'hFFFF) < fewest || ((last[15:0] - first[15:0]) & 16'hFFFF) > most || last[31:16] != first[31:16]) begin
+        fail($sformatf("counters: PERIODS moves by %0d updates, %0d invalid while FRAMES is cleared, expected %0d to %0d updates", (last[15:0] - first[15:0]) & 16'hFFFF, (last[31:16] - first[31:16]) & 16'hFFFF, fewest, most));
+      end
+    end
+
+    // aliases between two clears
+    start = next_cfg();
+    access_at(start, 1'b1, ADDR_FRAMES, word);
+    foreach (ALIASES[a]) begin
+      wr(ALIASES[a], $urandom());
+    end
+    access_at(start + 2 * FRAME_CFG, 1'b1, ADDR_FRAMES, word);
+    if (word != 34) fail($sformatf("counters: FRAMES returns 0x%08h after writes to addresses ending in 7, expected 34 frames", word));
+  endtask
+
+  // Clearing write as the first access after a cfg_clk reset of minimum
+  // length, raised in the cycle that the reset ends
+  task automatic counters_cfg_reset();
+    logic [31:0] word;
+    logic [31:0] later;
+    int start;
+    int waited;
+    start = next_cfg();
+    access_at(start, 1'b1, ADDR_FRAMES, word);
+    do @(negedge cfg_clk); while (cfg_cycle < start + FRAME_CFG - 10);
+    cfg_rst_n = 1'b0;
+    repeat (RESET_MINIMUM) @(negedge cfg_clk);
+    cfg_rst_n = 1'b1;
+    reg_write = 1'b1;
+    reg_addr = ADDR_FRAMES;
+    reg_wdata = $urandom();
+    reg_req = 1'b1;
+    waited = 0;
+    do begin
+      @(negedge cfg_clk);
+      waited++;
+    end while (!reg_ack && waited < 14);
+    word = reg_rdata;
+    if (!reg_ack) fail("counters: no reg_ack for a FRAMES write in the first cycle after a cfg_clk reset");
+    reg_req = 1'b0;
+    while (reg_ack) @(negedge cfg_clk);
+    access_at(start + 2 * FRAME_CFG, 1'b1, ADDR_FRAMES, later);
+    if (word[15:0] < 16 || word[15:0] > 18 || word[31:16] != 0) fail($sformatf("counters: FRAMES write right after a cfg_clk reset returns 0x%08h, expected 16 to 18 frames", word));
+    if (word[15:0] + later[15:0] != 34 || later[31:16] != 0) fail($sformatf("counters: FRAMES write after a cfg_clk reset returns %0d and the next clear %0d, together not the 34 frames between", word[15:0], later[15:0]));
+  endtask
+
+  // Clearing write as the first access after a mon_clk reset of minimum
+  // length. The read side drops frames while it aligns again, so only
+  // bounds hold until frames flow, and then every frame counts once.
+  task automatic counters_mon_reset();
+    logic [31:0] word;
+    logic [31:0] later;
+    int start;
+    int start_cycle;
+    int reset_cycle;
+    clear(ADDR_FRAMES, word);
+    start_cycle = access_start_cycle;
+    wait_cycles(300 + $urandom_range(0, 63));
+    reset_cycle = core_cycle;
+    mon_reset(RESET_MINIMUM);
+    clear(ADDR_FRAMES, word);
+    if (word[31:16] != 0 || word[15:0] > (access_start_cycle - start_cycle) / 64 + 2 || word[15:0] + 2 < (reset_cycle - start_cycle) / 64) begin
+      fail($sformatf("counters: FRAMES write right after a mon_clk reset returns 0x%08h, %0d cycles after the last clear and %0d after the reset began", word, access_start_cycle - start_cycle, access_start_cycle - reset_cycle));
+    end
+    wait_aligned("after a mon_clk reset");
+    wait_cycles(600);
+    start = next_cfg();
+    access_at(start, 1'b1, ADDR_FRAMES, word);
+    access_at(start + FRAME_CFG, 1'b1, ADDR_FRAMES, later);
+    if (later != 17) fail($sformatf("counters: FRAMES returns 0x%08h over 17 frames after a mon_clk reset", later));
+
+    // the period in progress at the reset is invalid
+    clear(ADDR_PERIODS, word);
+    start_cycle = access_start_cycle;
+    wait_cycles(500);
+    mon_reset(RESET_MINIMUM);
+    clear(ADDR_PERIODS, word);
+    wait_cycles((period_cycles > 0) ? 3 * period_cycles : 5000);
+    rd(ADDR_PERIODS, later);
+    if (word[31:16] + later[31:16] == 0) fail("counters: no invalid period after a mon_clk reset");
+    if (period_cycles > 0 && word[15:0] + later[15:0] > (access_start_cycle - start_cycle) / period_cycles + 1) begin
+      fail($sformatf("counters: %0d valid periods counted around a mon_clk reset in %0d cycles", word[15:0] + later[15:0], access_start_cycle - start_cycle));
+    end
+  endtask
+
+  // reg_req held high through a cfg_clk reset: the write is performed again
+  // and returns what was counted since its first performance, whose word
+  // the bench sees only when reg_ack rose before the reset.
+  task automatic counters_held_request(input int offset);
+    logic [31:0] first_word;
+    logic [31:0] second_word;
+    logic [31:0] last_word;
+    bit first_seen;
+    int start;
+    int start_cycle;
+    int reset_cycle;
+    int waited;
+    int sum;
+    string what;
+    what = $sformatf("counters: FRAMES write held through a cfg_clk reset %0d cycles in", offset);
+    start = next_cfg();
+    access_at(start, 1'b1, ADDR_FRAMES, first_word);
+    start_cycle = access_start_cycle;
+    @(negedge cfg_clk);
+    reg_write = 1'b1;
+    reg_addr = ADDR_FRAMES;
+    reg_wdata = $urandom();
+    reg_req = 1'b1;
+    first_seen = 1'b0;
+    first_word = 0;
+    for (int cycle = 0; cycle < offset; cycle++) begin
+      @(negedge cfg_clk);
+      if (reg_ack && !first_seen) begin
+        first_seen = 1'b1;
+        first_word = reg_rdata;
+      end
+    end
+    reset_cycle = core_cycle;
+    cfg_reset(RESET_MINIMUM);
+    waited = 0;
+    while (!reg_ack && waited < 14) begin
+      @(negedge cfg_clk);
+      waited++;
+    end
+    if (!reg_ack) fail($sformatf("%s: no reg_ack after the reset", what));
+    second_word = reg_rdata;
+    reg_req = 1'b0;
+    while (reg_ack) @(negedge cfg_clk);
+    access_at(start + FRAME_CFG, 1'b1, ADDR_FRAMES, last_word);
+    sum = first_word[15:0] + second_word[15:0] + last_word[15:0];
+    if (first_seen && sum != 17) begin
+      fail($sformatf("%s: the three words give %0d, %0d and %0d frames, not the 17 between the clears", what, first_word[15:0], second_word[15:0], last_word[15:0]));
+    end
+    if (!first_seen && (sum > 17 || sum + 1 + (reset_cycle - start_cycle) / 64 < 17)) begin
+      fail($sformatf("%s: the repeated write and the next clear give %0d and %0d frames of 17", what, second_word[15:0], last_word[15:0]));
+    end
+    if (first_seen) begin
+      $display("%s: words %0d, %0d and %0d frames", what, first_word[15:0], second_word[15:0], last_word[15:0]);
+    end else begin
+      $display("%s: first word not seen, then %0d and %0d frames", what, second_word[15:0], last_word[15:0]);
+    end
+  endtask
+
+  task automatic test_counters();
+    int start;
+    watchdog_cycles = 300000;
+    counters_identity();
+    counters_stopped();
+
+    // first access after a core_clk reset
+    for (int lead = -1; lead < 1; lead++) begin
+      counters_core_reset(ADDR_FRAMES, lead);
+      counters_core_reset(ADDR_PERIODS, lead);
+    end
+
+    // steady loops and monitor, the first period after the release counted
+    counters_start(1'b0);
+    wait_cycles(64 * 16 * 5);
+    counters_periods();
+    counters_frames();
+    counters_cfg_reset();
+    for (int offset = 0; offset < 12; offset++) begin
+      counters_held_request(offset);
+    end
+    counters_mon_reset();
+
+    // skipped frames, the loops holding
+    set_ctrl(1'b1, 1'b1, 1'b1);
+    wait_cycles(600);
+    start = next_cfg();
+    clear_sweep(ADDR_FRAMES, start, 15, start + 15 * FRAME_CFG);
+    check_sweep("counters: FRAMES skipped", 1, 64, 64, 17 * 15);
+  endtask
+
+  // ==========================================================================
   // Run
   // ==========================================================================
 
@@ -3039,6 +3861,7 @@
       "reset_core": test_reset_core();
       "reset_mon":  test_reset_mon();
       "reset_cfg":  test_reset_cfg();
+      "counters":   test_counters();
       default:      fail($sformatf("unknown test %s", test_name));
     endcase
     if (test_name != "workload" && transmit_mismatches == 0 && vectors_checked == 0 && (test_name == "transmit" || test_name == "taps")) begin
