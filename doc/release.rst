=========================
TITLIS-IQC release notes
=========================

1 Release 1.2, in preparation
=============================

Release 1.2 adds one function for software and mends four faults at the
ports. From release 1.2, a write of any value to PERIODS (0x06) or FRAMES
(0x07) returns the register's counts, as every write returns its word, and
takes exactly those counts off both halves, so the returned word and later
readings count every event once. REVISION (0x32) reads 1, where releases
1.0 and 1.1 read 0. ID is unchanged at 0x5449_5104. Software that wrote
0x06 or 0x07 on release 1.1, where such writes were ignored, now clears
the counters. The TITLIS-IQC specification, section 9.3, gives the
function, and the TITLIS-IQC integration notes, section 4, what changes
for software. The change was reviewed before its RTL was written
(TITLIS-IQC design review, section 3).

The four faults are cases in which releases 1.0 and 1.1 break a rule of the
specification or the interface with legal input. Release 1.2 gives the
outcome that the documents state:

============================  ==============================================  ==========================================
Case                          Release 1.1                                     Release 1.2
============================  ==============================================  ==========================================
Monitor stop against a frame  The frame waits in the FFT and is added after   The frame is dropped, and only its bins
inside the FFT                the next start under its old label, and         that left the FFT before the stop stay
                              FRAMES counts it                                added (interface, section 8.3)
ACC_DATA read while the       The read can be performed in the slot's first   The read never returns part of a slot,
addressed slot's frames       frame or between frames and return the sum of   and waits at most one slot (interface,
arrive                        part of the slot                                section 8.1)
core_rst_n during transmit    dac_data carry the vectors left in the          dac_data carry zeros from the first
                              pipeline until cycle 8 to 10 after the pin      cycle after the synchronized reset
                              falls                                           asserts (interface, section 3)
core_rst_n during a register  A transfer acknowledged by the core before the  The access is undone and returns its own
transfer                      reset can return the reset state's word with    word, and is not performed again
                              its write lost                                  (specification, section 9.1)
============================  ==============================================  ==========================================

reg_ack can still rise in the first two cfg_clk cycles of a core_clk
reset, for an access that the core side acknowledged before it, because a
reset of the minimum length is shorter than one cfg_clk cycle. It then
returns the word from before the access.

Release 1.2 is made as an ECO on release 1.1's routed database. The RTL,
bench and flow of release 1.1 stay as they are, the RTL and bench changes
are the patches in ``eco/``, and ``make eco`` brings the changed logic into
the release's final database. The ECO has its own sign-off configuration,
``signoff/titlis_iqc_eco.toml``, with the same limits, a [frozen] table
that keeps ports, pins, pin order, outline, clock tree and placement, and
two goals on the size of the change, derived from the patch before it is
routed. 423 register inputs change: the 64 counter bits of the clearing
writes, 224 FFT control flops, 128 lane launch flops, the accumulator's
read state and open slot flag, the register port's request and acknowledge
flops, the accumulator gate's enable and one read word bit. Their cones
take 819 gates, the apply step's repair adds 183 cells, and the goal
allows 1,100 cells added. The routed nets are the 1,861 whose pins the
patch changes and the 745 that the sweep removes, and the goal allows
2,860 rerouted, a tenth more for held neighbours that the router moves.

Run r17 made the ECO with the four mends on the release database that run
r16 rebuilt in a clean clone, whose sign-off and own checks passed with
run r10's figures (TITLIS-IQC runs, runs r16 and r17). Its ECO sign-off
ended ``SIGNOFF PASS titlis_iqc_eco: 29 passed; not applicable: antenna,
rebuilt, levels, faults, record``. Setup is +10.2 ps at func SS and
+13.3 ps at shift SS, hold +8.3 ps at FF, IR drop 1.06% and power 90.3 mW
at full load, with 1,002 cells added, 745 removed, 1 resized (a lane flop
swapped to LVT for slew), 0 moved and 2,667 nets rerouted. Every own
check passes on its final database: core_clk insertion 283.2 ps and skew
75.2 ps, the east window at SS −17.1 to +18.5 ps and at FF −9.2 to
+7.9 ps, cells, scan shift, idle power and the four-state reset check.
Release 1.2's hand-off views in ``views/release_1_2`` are made from r17's
final database.

Release 1.2 is not yet made: one uninterrupted ``make signoff`` of both
configurations in a clean clone, with ``--release`` on both, is still to
be run, since r17 took the ECO's commits into r16's clone as they landed.

2 Release 1.1
=============

Release 1.1 is the block ``titlis_iqc`` as built by run r08, ``make
signoff`` of commit 627b0d6 in a clean clone with an empty ``build/``,
uninterrupted. It was judged by a whole ``signoff run
signoff/titlis_iqc.toml --record``, by the project's own checks on the
same final database, and by ``signoff run signoff/titlis_iqc.toml
--release`` on the same build, whose last line was ``SIGNOFF PASS titlis_iqc: 29 passed; not applicable: frozen, antenna,
rebuilt, levels, faults``.

The sign-off command passes in both modes at every corner, and every own
check of the targets that it does not measure passes: core_clk insertion
281.3 ps and skew 73.3 ps, the east window at SS (−17.1 to +18.5 ps) and at
FF (−9.2 to +8.1 ps), cells and SLVT share, idle power, scan shift and the
four-state reset check. Release 1.1 is therefore signed off.

Against release 1.0 the clock stage feeds each lane gate from the pin by a
trunk of inverter pairs, so that both edges of the forwarded clock and its
data pass the same stages, gives each macro a clock buffer at its pins on
a branch that is balanced with the flops, and moves stray registers to
leaf nets. The ECO stage trims the tree by threshold voltage on the routed
design and times it in sign-off's four views. The implementation
constraints repair input hold 15 ps beyond the budget. The RTL is
unchanged.

3 Release 1.0
=============

Release 1.0 is the block ``titlis_iqc`` as built by run r05, ``make signoff``
of commit 40711d6 in a clean clone, and stays buildable from that commit.
The release was judged by ``signoff run
signoff/titlis_iqc.toml --release`` on run r05's build.

Its last line was ``SIGNOFF PASS titlis_iqc: 29 passed; not applicable:
frozen, antenna, rebuilt, levels, faults``, with the build at commit
249b5c1, whose flow is that of 40711d6. The sign-off command passes in
both modes at every corner, but release 1.0 is not signed off. By the
specification's rule the block is signed off only when the command passes
and the project's own checks of the targets that it does not measure pass
as well, and two of those fail on r05: core_clk skew (114.3 ps against
80 ps) and the east window at SS (−23.0 to +18.7 ps against ±20 ps).
Release 1.1 meets both.

4 Contents
==========

The release contains the items below. Views that may not be kept in the
repository are rebuilt by ``make final`` and ``make views``.

=========================  =================================================
Item                       Where
=========================  =================================================
Specification and notes    doc/ (specification, interface, design review,
                           integration notes, mutants, these notes)
RTL and testbench          rtl/, tb/
Constraints                constraints/ (flow), views/sdc/ (hand-off, by
                           mode and corner)
LEF abstract               views/lef/titlis_iqc.lef
Liberty models             views/lib/, func and shift at SS, TT and FF,
                           early and late
Pin orders                 views/pins/, one table per edge
GDS, netlists, SPEF        make views (views/gds, views/netlist,
                           views/spef), not kept in the repository
Sign-off record            runs/signoff.csv, runs/r08_release.rst,
                           runs/r08_east_pins.rst
=========================  =================================================

5 Figures
=========

The figures of release 1.1 are those of run r08, with release 1.0's (run
r05) beside them. Sign-off figures are the worst over both modes and the
three corners.

=================================  ==============  =======================  =======================
Figure                             Limit           r08, release 1.1         r05, release 1.0
=================================  ==============  =======================  =======================
Setup slack                        ≥ 0             +20.2 ps (func SS)       +21.9 ps (func SS)
Hold slack                         ≥ 0             +9.6 ps (FF)             +2.6 ps (FF)
Clock pin slew, TT                 ≤ 60 ps         39.9 ps                  38.7 ps
IR drop                            ≤ 2.5%          1.06%                    1.06%
Power at full load, SS             for reference   89.8 mW                  89.6 mW
Idle against full load, SS         ≤ 15%           5.6%                     5.5%
Die area                           ≤ 23,200 µm²    23,063.9 µm²             23,063.9 µm²
Placed cells                       75,100 planned  76,444                   76,156
Transmit latency                   ≤ 9 cycles      9                        9
Tap update after period end        ≤ 1,024 cycles  773                      773
core_clk insertion                 ≤ 350 ps        281.3 ps                 303.4 ps
core_clk skew                      ≤ 80 ps         73.3 ps                  114.3 ps (miss)
East data to fclk, SS              ±20 ps          −17.1 to +18.5 ps        −23.0 to +18.7 ps (miss)
East data to fclk, FF              ±20 ps          −9.2 to +8.1 ps          −4.4 to +10.8 ps
=================================  ==============  =======================  =======================

6 Open items
============

- The mon_capture mutant survives. Its equivalence proof ends undecided.
- The timing abstract shipped with release 1.1 missed its check on five
  port groups, reading input setup and output hold up to 8.9 ps better than
  flat timing, because the core_clk port net was counted twice. The views
  now in ``views/`` are its correction from the same database, and all 132
  comparisons lie within 0.7 ps (TITLIS-IQC hand-off views, section 8).
- The interface document of release 1.1 gave ID as 0x5449_5105. With NTAPS
  4 the block reads 0x5449_5104, which the document now gives.
- Skew has 6.7 ps of margin and the east window at SS 1.5 ps. The root
  buffer at the clock pin, which took 7 ps off the skew at global route,
  has no routed run yet.
- The retimer trim takes each pin's figures from the per-pin table of run
  r08 (``runs/r08_east_pins.rst``).
