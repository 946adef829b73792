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

Release 1.2 is not yet made. Its patch is placed and repaired on r08's
database, and its nets are routed with the rest held, but no routed result
yet passes sign-off. In run r13's first build, whose neighbour stage gives
back in each session the held nets that violations name, the router ended
with no violation and sign-off failed on 134 corner spacing violations
between changed and held nets, one setup path (−43.8 ps at SS, on the
max-delay path from the register port's address into a counter bit) and
the goal nets_rerouted (1,327). The goal was derived from the 775 routed
nets alone, but sign-off also counts the 208 nets that the sweep removes,
and the neighbour sessions move about 350 held nets; the goal stays as
derived and is missed. The sessions now check corner spacing against held
nets, which named 132 of sign-off's 133 pairs on that build, and a new
stage swaps new gates on failing paths to SL, keeping every wire, which
took that build's setup to +11.6 ps. With both, eight sessions ended with
no router violation but with one to eleven corner pairs at a new place
each time, and the run was stopped before a GDS (TITLIS-IQC runs, run
r13). Neither the ECO's sign-off nor the own checks on its database have
passed. The bench, coverage and mutants of the ECO's configuration pass
on the patched RTL.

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
