===================================================================
Run r16: release 1.2 ECO with the four port mends, in a clean clone
===================================================================

1 Run
=====

Run r16 builds release 1.2 with the mends of four faults at the ports
(section 2) in one clean clone with an empty ``build/``, at 8 threads. The
clone took commit 14298ab and ran ``make final``, which rebuilt release
1.1's database in 1 h 50 min, and then ``make signoff_release``. The clone
then took the ECO's commits as they landed: ``make eco`` from commit
cd28024, the ECO's sign-off configuration of commit 98c54c6 and the bench
patch of commit 3ec0ef7, then ``make eco_signoff``, and the SL stage's
slew swap of commit 6b4d182 with ``make eco`` and ``make eco_signoff``
again, ``make eco_views`` and ``make eco_views_check``. The release's flow files are the same at every
one of these commits, and no release stage was run again. It is therefore
not the one uninterrupted ``make signoff`` of both configurations that
release 1.2 still needs.

2 The four mends
================

Each fault breaks a rule of the TITLIS-IQC specification or interface with
legal input. The mends are in ``eco/rtl.patch``. Release 1.1's RTL is
unchanged.

================================  ==============================================  ==============================================
Case                              Cause in release 1.2's first RTL                Mend
================================  ==============================================  ==============================================
Monitor stop against a frame in   u_fft runs on the monitor's gated clock and     The FFT's reset is core_rst | ~mon_run. The
the FFT                           was reset only by core_rst, so a stop froze     gate passes one edge after mon_run falls, and
                                  the frame and the next start finished it        that edge clears the FFT's 214 control flops.
                                  under its old label
ACC_DATA read during a slot       the read left READ_WAIT in any cycle without    The tracked slot stays open from its first
                                  an accumulator read, so it could be             added frame until its report is written. A
                                  performed in a slot's first frame or between    register read of the open slot, or of a slot
                                  frames                                          whose last sums are in the write pipeline, is
                                                                                  repeated instead of acknowledged.
dac_data in a core reset          the launch flops had no reset, so the pins      The launch flops clear synchronously. The
                                  carried the pipeline's vectors until it         lane gates are held open in reset.
                                  drained, 5 to 7 cycles late
Register transfer across a core   the reset cleared request_q, so the returned    request_q outlasts the reset while the
reset                             word was reloaded from the resetting            request stays high, unless an ACC_DATA read
                                  registers and a completion on an old            still waits for the accumulator. A performed
                                  acknowledge returned the reset state's word     access is acknowledged after the reset with
                                  for a write that was then lost                  its own word and is not performed again.
================================  ==============================================  ==============================================

The first form of the ACC_DATA mend blocked the register read itself
during the open slot. In the regs run it waited up to 306 cycles, more
than one slot, because with back-to-back frames a slot's first frame is the
only window without accumulator reads. A read now takes the window in the
cycles before the slot's first sum is written, and returns the previous
instance's complete sum there. On run r16's release database that form
also put CTRL, ACC_ADDR and the read side's alignment on the eight macros'
read enables (−394 ps at the apply step), so the slot check now only
decides whether a read's result is kept.

A core reset of the minimum length is shorter than one cfg_clk cycle, and
the cfg_clk side sees the core acknowledge two cfg_clk cycles late, so
reg_ack can still rise in the first two cfg_clk cycles of a core reset,
for an access acknowledged before it. It then returns the word from before
the access (TITLIS-IQC specification, section 9.1). The bench saw this in
16 of 112 transfers, each with outcome A.

3 Bench
=======

``eco/tb.patch`` adds one check for each case to existing runs, since the
bench has its maximum of 12: the monitor stop to both monitor runs, the
ACC_DATA reads to the spectrum run, and the east pins and the register
transfers in a core reset to the reset_core run. On the first RTL each
fails: the monitor stop check's slot sum and FRAMES grow across the
restart, 11 of 64 ACC_DATA reads return one frame's sum, dac_data0 carries
data until cycle 8 after core_rst_n falls in all 12 trials, and 5 of 112
transfers end in neither documented outcome and 16 with reg_ack in the
reset and the reset state's word. On the mended RTL all 12 runs pass, also
with seeds 21 to 26. The transfers ended 85 times in outcome A and 27 times
in outcome B.

The monitor pause check assumed that a frame complete when the read
side's gate closes is added after the next start. With an input of four
tones, trials 5 to 7 showed bin 0 of the last slot with both frames and
bins 5 and 23 with one, and an invalid period: the frame's first bins had
left the FFT before the stop, and the rest was dropped. The check now
accepts either verdict when bin 0 holds all frames, so it no longer tells a
completed last frame from one dropped after its first bins left. The drop
itself is checked by the monitor stop check.

4 Release database
==================

``make final`` gave run r10's figures exactly, and ``signoff run
signoff/titlis_iqc.toml --record`` ended::

    SIGNOFF PASS titlis_iqc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every own check passed: insertion 281.3 ps, skew 73.7 ps, east window at
SS −17.1 to +18.4 ps and at FF −9.2 to +8.0 ps, 76,444 cells (1.02 times
the plan), SLVT 4.9%, scan shift, idle power and the four-state reset
check. The record check renewed the release's rows of
``runs/signoff.csv`` with r10's figures (setup +28.3 ps, hold +7.2 ps).

5 ECO stages
============

The apply step moved 413 register inputs to new cones of 809 gates, swept
722 gates of the old cones, and its repair added 166 cells (162 buffers on
the new loads of the reset and run nets). Worst setup on placement
parasitics went from −1,033.9 to +17.2 ps. 1,829 nets lost their wires.

Its slew repair first stopped with RSZ-3006, because a buffer ahead of a
load needs the load's pin free and every held cell was dont_touch. During
slew and capacitance repair only the held cells that drive a net of the
patch are now held, the held nets stay dont_touch, and setup repair holds
every cell of the start as before.

The route stage routed the 1,829 nets with 75,214 nets held as special
wires, in 36.7 min (peak 19.3 GB):

=========  ==========
Iteration  Violations
=========  ==========
0          8,656
1          1,017
2          550
3          142
4          98
5          70
6 to 10    67, 66, 63, 63, 62
=========  ==========

=======  ==========  ==============================  =========  ==============
Session  Held nets   Router violations by            Router     Corner check
         given back  iteration                       time
=======  ==========  ==============================  =========  ==============
1        58          167, 167, 167, 2, 2, 0          21.6 min   602 pairs,
                                                                4 left
2        61          167, 167, 167, 2, 2, 0          23.1 min   597 pairs,
                                                                0 left
=======  ==========  ==============================  =========  ==============

The corner stage then extended 578 line ends of 400 nets (597 pairs, none
left). The SL stage swapped 6 new gates to SL on the counter paths at func
SS (−18.4 to +18.3 ps). The other views had no miss: shift SS +46.8 ps,
hold +8.3 ps at FF in both modes.

.. image:: r16_eco.png
   :width: 300

The picture shows the final database's cells by unit, the ECO's new cells
in magenta.

6 Sign-off
==========

The first ``make eco_signoff`` was stopped after its electrical check
failed on one pin (326.2 ps against 320 ps at SS, the input of the new
NOR2 ahead of lane 2's dac_data_o[24] launch flop), and the SL stage then
learned to swap the driver of such a net (commit 6b4d182). On the second
build it swapped g_lane[2].u_tx_lane.q_q[8]_reg from SDFHx1_ASAP7_75t_R to
SDFHx1_ASAP7_75t_L at func SS and the other views had no miss. Sign-off of
that build ended::

    SIGNOFF FAIL titlis_iqc_eco: 26 passed; failed: equiv, rtl, routing; not applicable: antenna, rebuilt, levels, faults, record

===========================  ===============  ============  ============
Figure                       Goal, limit      r16 (1.1)     r16 (ECO)
===========================  ===============  ============  ============
Setup slack, func SS         ≥ 0              +28.3 ps      +18.3 ps
Setup slack, shift SS        ≥ 0              +130.4 ps     +46.8 ps
Hold slack, FF               ≥ 0              +7.2 ps       +8.3 ps
IR drop                      ≤ 2.5%           1.06%         1.06%
Power at full load, SS       for reference    89.8 mW       90.3 mW
Clock pin slew, TT           ≤ 60 ps          39.8 ps       40.1 ps
cells_added                  ≤ 1,070          n/a           975
cells_removed, moved         excepted, 0      n/a           722, 0
cells_resized                n/a              n/a           1
nets_rerouted                ≤ 2,810          n/a           2,612
Coverage, lines, branches    ≥ 90%            n/a           99.3%, 99.3%
===========================  ===============  ============  ============

The failures:

- equiv and rtl: 10 of 9,937 registers' next states differ from the
  patched RTL, all FFT control flops that a monitor stop must clear
  (u_fft.u_stage0.active_q, the stages' first_q and first_o flops and
  others). The patch script had judged them unchanged: it proved every
  endpoint whose gates differ in one Yosys equiv run, and an endpoint
  whose net lies inside another endpoint's cone became that net once
  opt_clean merged it with its port, so its $equiv handed the release's
  value into the other cone and hid the change there. Commit d00262d
  keeps each end apart from its net (an XOR with a shared input); on r16's
  netlists the patch then finds 423 changed endpoints, exactly these 10
  added, and 819 gates. The layout of r16 therefore does not clear those
  10 flops at a monitor stop.
- routing: one M2 corner spacing pair between the pin of
  u_fft.u_stage3.g_eighth.first_q_reg and its own QN net, at (19.273,
  42.831) µm. The corner stage judges pairs of wires of a changed and a
  held net, not a wire against a cell's pin shapes.

Every other check passed, [frozen] (ports, pins, pin order, outline, clock
tree, placement, with the 722 listed removals) and the bench, gate
simulation, DRC, LVS and mutant checks among them. In the ECO's
configuration the mutant checks pass with four survivors in the draw over
all modules: X, a stuck
reset term in mon_fbuf's settle logic, the inversion of acc's
track_seen_q and a stuck count in fft's pending countdown.

``make eco_views`` made release 1.2's views from this database and
``make eco_views_check`` passed 132 of 132 comparisons, but they are not
kept, since the database fails sign-off. ``views/release_1_2`` still
holds run r14's views.

Of the own checks on the ECO's final database (``make eco_checks``),
every check passed: core_clk insertion 283.2 ps and skew 75.3 ps, the east
window at SS (−17.1 to +18.5 ps) and FF (−9.2 to +7.9 ps), cells, scan
shift through all ten chains, idle power (5.61% of full load at SS) and the
four-state reset check on the patched RTL. ``make eco_timing`` had not
ended when this record was written.

7 Not done
==========

- Release 1.2 is not made: the clone took the ECO's commits as they
  landed, so r16 is not one uninterrupted ``make signoff`` of both
  configurations, and ``--release`` was not run on the ECO.
- The mutant survivors of the ECO's configuration that are new to it
  (acc track_seen_q inverted, a stuck count in the FFT's pending countdown)
  have no better test yet.
- The first sign-off of the ECO was stopped after its electrical check
  failed, so its later checks did not run on that build.
- The ECO has not been made again with the patch script of commit
  d00262d, so no layout yet implements the mends in full.
