======================
TITLIS-IQC interface
======================

1 Design
========

TITLIS-IQC, top module ``titlis_iqc``, has 433 signal pins on four edges.
Samples from the DSP enter on the west edge and leave for the DAC retimers
on the east edge. The monitor ADC and the scan ports are on the south edge,
and the bias words and the register port are on the north edge. Every data
port is captured or launched by a flop of the clock given for it, and the
three resets are asynchronous. The clocks are those of the TITLIS-IQC
specification (section 10), and every budget below is the specification's.

2 Ports
=======

2.1 West edge
-------------

The west edge carries the samples in sample order, sample 0 at the south
end. The inputs are timed against core_clk as it arrives at their
registers (the mean arrival), and the constraints drive them from a
BUFx4_ASAP7_75t_R.

=========  =====  =========  =========  ==============================
Port       Width  Direction  Clock      Budget
=========  =====  =========  =========  ==============================
tx_data    128    in         core_clk   input delay 0 to 425 ps
tx_valid   1      in         core_clk   input delay 0 to 425 ps
=========  =====  =========  =========  ==============================

Sample n of a vector is tx_data[16n+7:16n] for I and tx_data[16n+15:16n+8]
for Q, with n = 0 the earliest. A vector with tx_valid low is replaced by
zeros. There is no backpressure, and a vector is taken in every cycle.

2.2 East edge
-------------

The east edge carries four lane groups of 32 data pins with their
forwarded clocks, group 0 at the south, and the core_clk input below
group 0.

==============  =======  =========  ====================  ==================================
Port            Width    Direction  Clock                 Budget
==============  =======  =========  ====================  ==================================
core_clk        1        in         core_clk              941.18 ps, BUFx4_ASAP7_75t_R driver
dac_data0..3    32 each  out        fclk0..3              output delay 80 to 420 ps against
                                                          dac_fclk{g} at the pin, 4 fF
dac_fclk0..3    1 each   out        generated, core_clk   4 fF, within ±20 ps of its group
==============  =======  =========  ====================  ==================================

2.3 South edge
--------------

The monitor ADC pins are at the south-west corner and the scan pins take
the rest of the south edge.

==========  =====  =========  ============  ==========================================
Port        Width  Direction  Clock         Budget
==========  =====  =========  ============  ==========================================
mon_clk     1      in         mon_clk       1.882 ns, BUFx4_ASAP7_75t_R driver
mon_data    32     in         mon_clk       input delay 0.25 to 0.94 ns against
                                            mon_clk at the pin
mon_rst_n   1      in         asynchronous  low for at least 8 mon_clk cycles
scan_in     10     in         scan shift    tester timing at 100 MHz
scan_out    10     out        scan shift    tester timing at 100 MHz
scan_en     1      in         static        low in the functional mode
scan_mode   1      in         static        low in the functional mode
==========  =====  =========  ============  ==========================================

2.4 North edge
--------------

The north edge carries the bias words over the estimator and the register
port, with its clock and the resets, over the register file.

===========  =====  =========  ============  =========================================
Port         Width  Direction  Clock         Budget
===========  =====  =========  ============  =========================================
bias_i       12     out        core_clk      output delay 0 to 470 ps, 10 fF
bias_q       12     out        core_clk      output delay 0 to 470 ps, 10 fF
bias_phase   12     out        core_clk      output delay 0 to 470 ps, 10 fF
bias_strobe  1      out        core_clk      output delay 0 to 470 ps, 10 fF
cfg_clk      1      in         cfg_clk       8 ns, BUFx4_ASAP7_75t_R driver
cfg_rst_n    1      in         asynchronous  low for at least 8 cfg_clk cycles
core_rst_n   1      in         asynchronous  low for at least 8 core_clk cycles
reg_req      1      in         cfg_clk       input delay 0 to 3.2 ns
reg_write    1      in         cfg_clk       input delay 0 to 3.2 ns
reg_addr     8      in         cfg_clk       input delay 0 to 3.2 ns
reg_wdata    32     in         cfg_clk       input delay 0 to 3.2 ns
reg_rdata    32     out        cfg_clk       output delay 0 to 3.2 ns, 10 fF
reg_ack      1      out        cfg_clk       output delay 0 to 3.2 ns, 10 fF
===========  =====  =========  ============  =========================================

Each reset pin is synchronized in its own clock by three flops without
asynchronous clear, so assertion and release both reach the logic three or
four cycles after the pin changes. The clock must run while its reset is
low. The specification's limits give the reset pins no delay budget.

3 Transmit output
=================

Lane g drives

  dac_data{g}[31:0] = {Q'[2g+1], I'[2g+1], Q'[2g], I'[2g]}

with dac_fclk{g}. The data change after a rising edge of dac_fclk{g} and
are captured by the retimer on the next rising edge. A vector present at
the west pins in cycle t leaves the east pins in cycle t + 8, and its last
c samples leave in cycle t + 9 (c = 2 for NTAPS = 4). The latency is the
same for every ALIGN setting and every tap set.

The timing at the pins of one group is given below. The setup and hold
figures are the retimer's, and the window is the skew target that the
retimer's trim range sets.

=====================================================  ===========
Quantity                                               Value
=====================================================  ===========
Period of dac_fclk{g}                                  941.18 ps
Data change around each rise of dac_fclk{g}            ±20 ps
Output delay, maximum (retimer setup)                  420 ps
Output delay, minimum (retimer hold of −80 ps)         +80 ps
Setup slack with data 20 ps late                       473 ps
Hold slack with data 20 ps early                       52 ps
=====================================================  ===========

The setup slack is the period less 28 ps of uncertainty, the 420 ps output
delay and the 20 ps window. The hold slack is the 80 ps minimum output
delay less the 20 ps window and 8 ps of hold uncertainty. The ±20 ps window
holds at SS and FF with OCV, for every data pin against the fclk pin of its
group, measured as output skew on the same edge with equal loads.

While transmit is parked, dac_fclk{g} stays low and dac_data{g} holds
zeros. The first and last vectors around a park are zeros and are captured
by an fclk rise (specification, section 3.6). While core_clk is in reset
the lane gates are held open, so dac_fclk{g} runs and dac_data{g} carries
zeros from the first cycle after the synchronized reset asserts. The lanes
then park within 12 cycles of the reset's end, because CTRL.tx_mute is set
at reset.

4 Monitor input
===============

mon_data carries four 8-bit real samples per mon_clk cycle, sample i in
mon_data[8i+7:8i] with i = 0 the earliest. The data settle 0.94 ns after
the launching rise of mon_clk at the pin and hold for 0.25 ns after the
capturing rise. The capture register takes every cycle, and samples are
used only while CTRL.mon_run is set. mon_clk shares the reference of
core_clk, and its phase is unknown. mon_clk may stop and restart while
mon_rst_n is high. A stop while the monitor runs drops the frame in
progress, and the read side aligns again once the clock runs.

5 Bias outputs
==============

bias_i, bias_q and bias_phase are 12-bit two's complement words. They
change only in the cycle of a transmit slot boundary that swaps a
coefficient set, and bias_strobe is high for that one cycle. A receiver
therefore takes the three words on the core_clk rise at which it sees
bias_strobe high. While the loops hold no set is swapped, so the words stay
constant and bias_strobe stays low. All four outputs are 0 after a reset of
core_clk.

6 Register port
===============

6.1 Handshake
-------------

The register port is a four-phase request and acknowledge, with one
transfer at a time. Its phases are listed below.

=====  ================================================  =================================
Phase  Controller                                        Block
=====  ================================================  =================================
1      raises reg_req, with reg_write, reg_addr and
       reg_wdata stable
2                                                        performs the access once, then
                                                         raises reg_ack with reg_rdata valid
3      drops reg_req
4                                                        drops reg_ack
=====  ================================================  =================================

reg_write, reg_addr and reg_wdata must stay stable while reg_req is high.
After a read, reg_rdata is valid while reg_ack is high. The controller may
raise the next request once it has seen reg_ack low. The block clears
reg_ack only after it has seen reg_req low, and it forwards a request to
core_clk only while reg_req is high, reg_ack is low and the synchronized
core acknowledge is low (specification, section 9.1).

6.2 Timing
----------

The specification fixes the order of the phases and the structure of the
port. Every input is captured and every output launched by a cfg_clk flop,
and the request and acknowledge each cross between the clocks through a
two-flop synchronizer. The cycle counts depend on the implementation, so
the bounds below are given instead. They are counted in cfg_clk cycles from
the first cfg_clk rise that samples the named pin change, and every
implementation must keep within them.

=============================================================  ===========
Interval                                                       cfg_clk
=============================================================  ===========
reg_req high to reg_ack high, any register but ACC_DATA        at most 8
reg_req high to reg_ack high, ACC_DATA                         at most 39
reg_req low to reg_ack low                                     at most 2
reg_ack high to the old core acknowledge seen low              at most 5
core_rst_n high to reg_ack high for a waiting request          at most 9
cfg_rst_n high to reg_ack high for a request then raised       at most 12
=============================================================  ===========

An ACC_DATA read can wait for one whole 4-frame slot, which is 256
core_clk cycles or 31 cfg_clk cycles, on top of the 8 cycles of a plain
access. A request that is sampled before the old core acknowledge is seen
low is held, and its bound of 8 cycles counts from that point. A core_clk
reset adds the four cycles of its synchronizer, which are less than one
cfg_clk cycle, and a cfg_clk reset adds four cfg_clk cycles.

Two accesses reach the core at least two cfg_clk periods and two core_clk
periods apart, which is more than 17 core_clk cycles. The acknowledge of
the first must cross into cfg_clk and its withdrawal back into core_clk
before the core acknowledge falls, and that fall must cross again before a
new request is forwarded.

7 Register map
==============

7.1 Map
-------

Addresses are 32-bit word addresses on reg_addr. Unlisted addresses read 0
and ignore writes. Bits that a register does not list read 0, and writes to
them and to RO registers are ignored. A WC register cannot be written, and
a write of any value to it clears it (specification, section 9.3). No read
has a side effect. Every access returns on reg_rdata the addressed word as
it was when the core side began the access, a write included.
The registers are listed below. TONE_CFG, TONE_MASK, INTEG, SLOT_CFG and
MON_DELAY are configuration registers, which take a write only while
CTRL.loop_hold is set.

=================  ============  ====  ================================================
Address            Name          Type  Reset value
=================  ============  ====  ================================================
0x00               ID            RO    0x5449_5100 + NTAPS (0x5449_5104)
0x01               CTRL          RW    0x0000_0005
0x02               STATUS        RO    0x0000_0001
0x03               ALIGN         RW    0
0x04               SLOT_CFG      RW    0
0x05               MON_DELAY     RW    0
0x06               PERIODS       WC    0
0x07               FRAMES        WC    0
0x08 + k           TONE_CFG_k    RW    0 (tone off), k = 0 to 5
0x10 + 2k          TONE_MASK     RW    0, bins 31:0 of tone k
0x11 + 2k          TONE_MASK     RW    0, bins 63:32 of tone k
0x20 + k           INTEG_k       RW    0, k = 0 to 5
0x28 + j           TAP_j         RO    0x400 for j = c, 0 otherwise, j < NTAPS
0x2F               CROSS         RO    0
0x30               ACC_ADDR      RW    0
0x31               ACC_DATA      RO    undefined until the entry is written
0x32               REVISION      RO    0x0000_0001
=================  ============  ====  ================================================

The tones are numbered as in the specification (section 4): 0 bias I,
1 bias Q, 2 bias phase, 3 skew, 4 gain and 5 phase.

7.2 Control and status
----------------------

The fields of CTRL and STATUS are given below with their effects.

==========  ========  =====  ========================================================
Register    Bits      Reset  Meaning and side effects
==========  ========  =====  ========================================================
CTRL        [0]       1      tx_mute. Setting it zeros the input at once, and 12
                             cycles later the lanes park with dac_fclk low. With t
                             the cycle in which the first west vector replaced by
                             zeros is present, the last dac_fclk{g} rise ends cycle
                             t + 12. Clearing it opens the lane gates, the datapath
                             gates 2 cycles later and the input 2 cycles after that.
                             With w the cycle that the first dac_fclk{g} rise ends,
                             the first vector taken from tx_data is the one present
                             at the west pins in cycle w + 3.
CTRL        [1]       0      mon_run. Setting it starts the write side and the read
                             side, which aligns to the transmit frames. Clearing it
                             stops both and drops the frame in progress. The period
                             running when the first new frame reaches the
                             estimator, or else the next period, is invalid.
CTRL        [2]       1      loop_hold. Setting it lets the shadow set in progress
                             finish and swap, then writes no set, holds the
                             integrators and stops accumulation. Clearing it runs the
                             tap sequence before the first new set, and the first
                             period started after the release is invalid.
STATUS      [0]       1      tx_parked. Set when the lanes have parked, cleared when
                             a wake begins.
STATUS      [1]       0      mon_aligned. Set while the read side is aligned and
                             cutting frames.
STATUS      [2]       0      period_active. Set from the slot boundary that starts a
                             measurement period until its update is applied or it
                             is found invalid.
STATUS      [3]       0      est_busy. Set while the estimator updates the
                             integrators, runs the tap sequence or writes a shadow
                             set.
==========  ========  =====  ========================================================

STATUS.tx_parked is set by a core_clk reset.

7.3 Transmit and timing configuration
-------------------------------------

The registers below set the alignment and the dither timing.

==========  ========  =====  ========================================================
Register    Bits      Reset  Meaning and side effects
==========  ========  =====  ========================================================
ALIGN       [3:0]     0      a, signed, −8 to +7. Q leaves a samples later than I.
                             Written at any time. The new value applies to whole
                             vectors at the alignment select, so a change by Δ
                             repeats or skips abs(Δ) Q samples once.
SLOT_CFG    [1:0]     0      Frames per slot S. 0 gives 1, 1 gives 2, 2 and 3 give 4.
                             Configuration register.
MON_DELAY   [5:0]     0      D / 4, so D is 0 to 252 core_clk cycles. Applies from
                             the next alignment of the read side. Configuration
                             register.
==========  ========  =====  ========================================================

7.4 Tones and loops
-------------------

The registers below configure the six tones and expose the loop state.

==========  ========  =====  ========================================================
Register    Bits      Reset  Meaning and side effects
==========  ========  =====  ========================================================
TONE_CFG_k  [2:0]     0      f_k, cycles per 16 slots, 1 to 7, 0 switches the tone
                             off. Tones that are on need distinct values, or the
                             correlation cannot tell their loops apart.
TONE_CFG_k  [7:4]     0      p_k, phase index into the sine table.
TONE_CFG_k  [13:8]    0      sh_k, right shift of the loop error.
TONE_CFG_k  [26:16]   0      A_k, unsigned dither amplitude.
TONE_MASK   [31:0]    0      Bin mask of tone k, bins 31:0 at 0x10 + 2k and bins
                             63:32 at 0x11 + 2k.
INTEG_k     [23:0]    0      Integrator of tone k, read sign-extended to 32 bits.
                             A write reaches the taps when the loops are released.
TAP_j       [11:0]    0x400  Active tap j, read sign-extended.
CROSS       [11:0]    0      Active cross tap, read sign-extended.
==========  ========  =====  ========================================================

TAP_j resets to 0x400 for j = c and to 0 otherwise.

TONE_CFG, TONE_MASK and INTEG are configuration registers. The sine table,
the correlation and the loop update are given in the specification
(sections 4 and 8).

7.5 Counters and accumulator access
-----------------------------------

The counters, the revision and the accumulator window are given below.
The counters wrap at 16 bits. They are cleared by a core_clk reset and,
from revision 1, by a write to their register, which takes off both halves
exactly the counts that the write returns (specification, section 9.3).

==========  ========  =====  ========================================================
Register    Bits      Reset  Meaning and side effects
==========  ========  =====  ========================================================
PERIODS     [15:0]    0      Valid periods, each of which updated the integrators.
PERIODS     [31:16]   0      Invalid periods.
FRAMES      [15:0]    0      Frames added into the accumulators.
FRAMES      [31:16]   0      Frames that arrived while the loops held.
REVISION    [3:0]     1      Revision of the block. Releases 1.0 and 1.1 read 0,
                             and their counters ignore writes.
ACC_ADDR    [9:6]     0      Slot s of the entry that ACC_DATA reads.
ACC_ADDR    [5:0]     0      Bin k of the entry that ACC_DATA reads.
ACC_DATA    [31:0]    none   32-bit unsigned sum of entry (s, k). The read waits
                             for the read port of macro s mod 8 and while slot s
                             has frames added, at most one slot (section 8.1).
==========  ========  =====  ========================================================

8 Requests that meet
====================

8.1 Register port
-----------------

The cases in which a register access meets other work are listed below
with their outcome.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Case
     - Outcome
   * - Two register requests
     - They cannot meet. The handshake carries one transfer at a time, so
       an ACC_ADDR write always completes before the ACC_DATA read that
       follows it.
   * - ACC_DATA read while the accumulator adds frames
     - The read waits for a cycle in which the accumulator does not use the
       read port and, if the slot addressed is the one whose frames are
       being added, until the sums of its last frame are written. The wait
       is at most one slot (256 core_clk cycles). The read therefore never
       returns a slot sum in the middle of a slot. It returns the complete
       sum of the slot just ended if that is the slot addressed, the
       complete sum of the slot's previous instance if it is performed
       before the first sum of the slot's first frame is written, and the
       older sum otherwise.
   * - ACC_DATA read while the macro is idle, the monitor is stopped or the
       loops hold
     - The read is performed at once. After a monitor stop or an invalid
       period the entry can hold a partial sum.
   * - TAP_j or CROSS read against a swap
     - The order is free. The read returns one coefficient of the active
       bank from before or after the swap. While the loops run, reads of
       several taps can return coefficients of different sets. While they
       hold, the bank is constant.
   * - INTEG_k or STATUS read against a loop update
     - The order is free. The read returns the value from before or after
       the update.
   * - Write to a configuration register while the loops run
     - The write is acknowledged and ignored. A later read returns the old
       value.
   * - PERIODS or FRAMES write against an event of the same counter
     - The write returns the counts as they were when the access began,
       and the clear takes off exactly those. An event counted after that,
       up to and including the clear's own edge, stays in the counter, so
       no event is lost or counted twice.
   * - PERIODS write while FRAMES counts, or FRAMES write while PERIODS
       counts
     - They do not interact. Only the written register is cleared.
   * - FRAMES write while the monitor is stopped
     - The accumulator's clock gate opens for the write and the counters
       are cleared.
   * - INTEG_k write against a loop update
     - They cannot meet. INTEG takes a write only while the loops hold, and
       no integrator changes while they hold, including the update of a
       period that ended before the hold was set.

8.2 Transmit and coefficients
-----------------------------

The cases on the transmit side are listed below.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Case
     - Outcome
   * - Shadow set write against a swap
     - They cannot meet. The set for slot s is written in the last 48
       cycles of slot s − 1 and marked complete, and no set is written
       while a complete set waits. A boundary swaps only a complete set
       and leaves the active bank as it is otherwise.
   * - Loop hold during a shadow set write
     - The set in progress is finished and swaps at the next boundary with
       a bias_strobe. No set and no strobe follow until the loops are
       released.
   * - CTRL.tx_mute change against a park or wake in progress
     - They cannot meet through the register port, because two accesses
       reach the core more than 17 cycles apart, while a park takes 12
       cycles and a wake 4. A park or wake that follows a core_clk reset
       runs to its end before a change of tx_mute takes effect.
   * - ALIGN write while transmitting
     - The write takes effect on a whole vector at the alignment select.
       The latency is unchanged, and a change of a by Δ repeats or skips
       abs(Δ) Q samples at that vector.

8.3 Monitor and loops
---------------------

The cases on the monitor side are listed below.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Case
     - Outcome
   * - Monitor stop against a frame in progress
     - The frame is dropped and its slot is never completed, so the period
       in progress updates no integrator. This holds for a frame still
       being read from the frame buffer and for one inside the FFT. Bins of
       that frame already added stay in the slot's entry, and
       FRAMES.accumulated counts the frame if its first bin was added. The
       next start aligns afresh (see monitor start).
   * - Monitor start in the middle of a dither period
     - The read side aligns to the first or the second transmit frame
       boundary after the start, plus D. The period running when the first
       frame of the new alignment reaches the estimator updates no
       integrator, or, if none runs then, the next period to start.
   * - Frames arriving while the loops hold
     - They are counted in FRAMES.skipped and not added.
   * - MON_DELAY write while the monitor runs and the loops hold
     - The running alignment is kept. The new D applies from the next
       monitor start or reset of either side.

8.4 Resets
----------

A reset of one clock domain leaves the others running, and no port accepts
a transfer while the logic behind it is in reset. A core_clk reset clears
the control and state registers and the lane launch flops, so dac_data
carry zeros in reset. The other pipeline data registers (the filter and
lane pipeline before the launch flops, the FFT data path and the
returned-word register of the register file) are not cleared, and the
core side's record of a performed register request outlasts the reset
while the request stays high. The outcomes are listed below.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Case
     - Outcome
   * - core_rst_n during a register transfer
     - No core acknowledge is given while core_clk is in reset. An access
       performed before the reset is undone by it and is not performed
       again. Its reg_ack returns the word from before the access, whether
       it rises before, during or after the reset. It can rise during the
       reset only in its first two cfg_clk cycles, for an access that the
       core side acknowledged before the reset. A request still waiting
       when the reset ends is performed once on the reset state and then
       acknowledged (specification, section 9.1).
   * - cfg_rst_n during a register transfer
     - reg_ack falls, the forwarded request is withdrawn, and the core side
       cancels an access not yet performed, such as an ACC_DATA read
       waiting for the accumulator. An access already performed stays done.
       After the reset no request is forwarded until the old core
       acknowledge is seen low, so it cannot complete a new request. A
       reg_req held high through the reset is taken as a new request, and
       because no access has a side effect beyond its own write, a repeat
       leaves the same state. The exception is a write to PERIODS or
       FRAMES, which is performed again and returns the events counted
       since its first performance, whose word is lost with its
       acknowledge.
   * - Access in the first cycle after a reset ends
     - It is performed and acknowledged within the bounds of section 6.2.
       After a core_clk reset it sees the reset values of section 7. A
       write to PERIODS or FRAMES then returns the events counted since the
       reset and takes them off.
   * - mon_rst_n during a frame transfer
     - The capture and write side stop and the write pointer keeps its
       value. The read side drops the frame in progress, marks the period
       invalid and aligns again after the reset. Samples of the torn frame
       that reached the FFT are discarded there, since a frame must arrive
       as 64 consecutive samples, so nothing of it reaches the accumulator.
       The register port is not affected.
   * - core_rst_n during a frame transfer
     - CTRL.mon_run is cleared, so the write side stops once it sees
       mon_run low and the pointer keeps its value.
       The monitor stays stopped until CTRL.mon_run is set again, and then
       aligns afresh.
   * - core_rst_n and mon_rst_n together
     - The write pointer is cleared while both are in reset, and the read
       side aligns afresh after both have ended.
   * - core_rst_n during transmit
     - dac_data{g} go to zeros while dac_fclk{g} keeps running, then the
       lanes park within 12 cycles of the reset's end. The bias words go to
       0 without a bias_strobe. The active bank returns to h[c] = 1024 with
       every other tap and the cross tap at 0.

The minimum length of each reset is 8 cycles of its own clock (three
synchronizer stages, the gate enable flop and two more cycles).

9 Integration
=============

The chip holds four instances of the block, one for each modulator. Every
instance needs its own set of 433 pins, with its own core_clk, four
forwarded clocks, monitor ADC, register port, resets and ten scan chains,
and the instances share no logic.

The bias words of an instance change only together with its bias_strobe,
at transmit slot boundaries, so the bias DAC loads them on that strobe.
Between strobes they hold, and while the loops hold there is no strobe.

Budgets on core_clk ports are referred to the mean arrival of core_clk at
the block's port registers, so the chip's timing takes the block's
insertion delay from the timing abstract. The east-edge budgets and the
mon_data budget are referred to the clock at the block's pins. Each
retimer trims out a static offset of up to ±20 ps between its data and its
forwarded clock.

In scan shift every clock pin runs at 100 MHz and scan_mode holds every
clock gate open, so dac_fclk0 to dac_fclk3, dac_data and the bias outputs
toggle with the chain contents. The chip keeps the DAC retimers and the
bias DACs from acting on them while scan_mode is high.

The block's static IR drop of 2.5% per rail is counted from its own supply
pins, and the chip's grid adds its own drop to it.
