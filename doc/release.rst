=========================
TITLIS-IQC release notes
=========================

1 Release 1.2, in preparation
=============================

Release 1.2 adds one function for software and changes nothing else. From
release 1.2, a write of any value to PERIODS (0x06) or FRAMES (0x07)
returns the register's counts, as every write returns its word, and takes
exactly those counts off both halves, so the returned word and later
readings count every event once. REVISION (0x32) reads 1, where releases
1.0 and 1.1 read 0. ID is unchanged at 0x5449_5104. Software that wrote
0x06 or 0x07 on release 1.1, where such writes were ignored, now clears
the counters. The TITLIS-IQC specification, section 9.3, gives the
function, and the TITLIS-IQC integration notes, section 4, what changes
for software. The change was reviewed before its RTL was written
(TITLIS-IQC design review, section 3).

Release 1.2 is made as an ECO on release 1.1's routed database. The RTL,
bench and flow of release 1.1 stay as they are, the RTL and bench changes
are the patches in ``eco/``, and ``make eco`` brings the changed logic
into r08's final database. The ECO has its own sign-off configuration,
``signoff/titlis_iqc_eco.toml``, with the same limits, a [frozen] table
that keeps ports, pins, pin order, outline, clock tree and placement, and
two goals on the size of the change, derived from the patch before it is
routed. 66 register inputs change: the 64 counter bits, each of which
chooses between its increment and the 0-or-1 count that a clear leaves,
the accumulator gate's enable, and bit 0 of the read word. Their cones
take 291 gates, and the goal allows 320 cells added, a tenth more for the
buffers of the apply step's repair. The routed nets are the 514 whose pins
the patch changes and the 261 whose wires pass over new gates on M1 and
M2 (run r12), and the goal allows 970 rerouted, a quarter more for held
neighbours that the router moves.

The clear's first RTL subtracted the returned word from each counter, and
its timing missed by 876 ps at SS (run r12, build a). The clear now takes
the 0-or-1 count from bit 0, which rests on two facts of the design that
the TITLIS-IQC design review, section 3, states.

The routed round went through runs r11 to r14. Runs r12 and r13 routed the
patch's nets with every other wire held as special wires and then gave
the routed nets and about 5,300 held neighbours back to the router; the
router does not judge corner spacing against special wires, and giving the
held nets back moved the fault from net to net and moved 350 to 390 held
wires, so the goal nets_rerouted (1,327 in r13) was missed. Run r14 holds
every wire that the patch does not change, gives back only the held nets
that a violation names (14), and ends the corner spacing pairs between a
routed and a held wire by extending the routed wire's line end along its
track just past the held wire's end (174 line ends), which leaves the two
in a parallel run at minimum spacing (TITLIS-IQC runs, run r14). The goal
was derived before the sweep's 208 removed nets were known to count; r14
meets it as derived, 736 rerouted against at most 970, with 297 cells
added against at most 320.

Run r14, built in the working repository with the scripts of commit
d0e4794 from run r12's patch stage, gives ``SIGNOFF PASS titlis_iqc_eco:
29 passed; not applicable: antenna, rebuilt, levels, faults, record`` with
``--record``: setup +13.3 ps at func SS (release 1.1: +20.2 ps), +49.5 ps
at shift SS (+146.3 ps), hold +9.6 ps at FF (unchanged), 0 router
violations, DRC and LVS pass, IR drop 1.06%, 89.8 mW. The [frozen] check
keeps ports, pins, pin order, outline, clock tree and placement, with 297
cells added, 208 removed (each listed, with its reason), 0 moved and 736
nets rerouted. Every own check passes on the ECO's final database: core_clk
insertion 281.5 ps and skew 73.5 ps, the east window at SS (−17.1 to
+18.5 ps) and FF (−9.2 to +8.1 ps), placed cells 1.02 times the plan,
SLVT 5.0%, idle power 5.65%, scan shift through all ten chains, and
the four-state reset check on the patched RTL.

``signoff run signoff/titlis_iqc_eco.toml --release`` on the same build
gives ``SIGNOFF PASS titlis_iqc_eco: 30 passed; not applicable: antenna,
rebuilt, levels, faults``. Release 1.2's hand-off views are generated from
r14's final database into ``views/release_1_2`` (``make eco_views``), and
the check of their abstract (``make eco_views_check``) passes all 132
comparisons within 0.7 ps of flat timing, and its self-test rejects the
abstract of an altered netlist as it must.

Release 1.2 is not yet made: one uninterrupted ``make signoff`` of both
configurations in a clean clone, with ``--release`` on both, is still to
be run, since r14 was built in the working repository from r12's patch
stage.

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

- The ECO stage's routed round does not yet route. The stage times
  the routed design in sign-off's four views and agrees with sign-off to
  0.1 ps in each (run r08), but a round that keeps the untouched wires
  stopped twice with the router's DRT-1231 on untouched register pins that
  lie on the edge of a router work area, after 67 violations at its second
  iteration (``runs/r08_release.rst``, section 7). The stage passes the
  database on unchanged when no view misses, as on r08.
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
