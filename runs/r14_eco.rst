===========================================================
Run r14: release 1.2 ECO, held wires and line end extension
===========================================================

1 Run
=====

Run r14 takes release 1.2's ECO from run r12's patch (7_1_patch, build c)
to sign-off, by ``make`` in the working repository with ``ECO_START`` set
to release 1.1's final database (run r08), at 8 threads. It changes three
things against run r13:

- The route stage holds every wire that the patch does not change
  (``ECO_PIN_LAYERS`` empty). Runs r12 and r13 also routed again the 261
  held nets whose M2 wires pass over a new gate, which the goal
  nets_rerouted cannot afford (run r13, section 5).
- The neighbour stage gives back to the router only the held nets that a
  violation names (``ECO_NEIGHBOUR`` 0). Runs r12 and r13 gave back every
  held net within 60 nm of a routed one, about 5,300, of which the router
  moved 350 to 390.
- A new corner stage (``flow/scripts/eco_corner.py``, 7_4_corner) ends the
  corner spacing pairs between a routed net and a held net, which the
  router does not judge against special wires, by extending the routed
  net's line end along its track just past the held wire's end (section
  2). A pair that no extension can end names its nets for a further
  neighbour session (``flow/scripts/eco_neighbour.sh``).

The SL stage of run r13 follows as 7_5_vt, then fill (7_6_fill), final
database and GDS.

2 The corner stage on run r13's first build
===========================================

Run r13's first build routed with no router violation and failed sign-off's
routing check on 134 corner spacing violations, each between a net that
the ECO changed and one that it held. Nearly every pair is two wires on
adjacent tracks whose ends are staggered by less than the corner spacing:
on M3, for example, a routed wire ending at y and a held wire starting at
y + 8 nm one track over, whose facing corners lie 19.7 nm apart (20 nm is
the rule), while their edges are a full 18 nm apart across the track. If
the routed wire's end is extended along its track just past the held
wire's end, the two run in parallel at minimum spacing, which the rules
allow, and no corner faces the other. The stage makes the extension only
where no other net's shape lies within minimum spacing of it, in the new
end's end-of-line window within the end-to-end spacing ahead, or in the
end-of-line keepout's side strips. Changed nets are those whose wires
differ from the start database's.

Run on build a's final database (``r13a_final.odb``):

==========================================  ==========
Figure                                      Value
==========================================  ==========
Nets whose wires differ from r08's          1,120
Corner pairs of a changed and a held net    183
Line ends extended (nets)                   177 (152)
Pairs that cannot be extended               0
Pairs left after the extensions             0
Time                                        3.5 min
==========================================  ==========

Sign-off's checks of the result, each run alone with its own ``--out``:

- routing: ``PASS routing 5 of 5 items passed`` (the database with all 177
  extensions). A first form of the stage, which took the M4 keepout's
  side extension (24.25 nm) as reaching the adjacent track, 24 nm away,
  left one M4 pair unextended, and that run of the routing check failed on
  exactly that pair and nothing else. Release 1.1's signed-off database has
  633 M4 line ends with another net's shape on the adjacent track within
  the keepout's length, so the side extensions of M4 to M7 are taken as the
  minimum spacing.
- drc: ``PASS drc 3 of 3 items passed`` on the GDS of the extended
  database, 48 of the die's 238 windows, where build a's own GDS had 39
  markers (M2.S.6 and M3.S.6) in the windows drawn.

With ``ECO_CORNER_EXTEND=0`` the stage only checks, and on the same
database it fails as it must (183 pairs left, exit 1).

The first form of the pair search also took pairs of two changed nets,
which the router had judged; it found 209 pairs, of which 32 could not be
extended, mostly on M2, where a held net's second box (a via's landing)
seemed to end ahead of the extension. The search now takes only pairs with
a held net (and, after the extensions, pairs whose corner is an
extension's), and an edge inside another box of the same net is not taken
as an end.

3 Build
=======

3.1 Route stage
---------------

The route stage routed the 514 nets whose pins the patch changes, with
76,365 nets (1,231,658 shapes) held as special wires, for 10 iterations:

=========  ==========  =========  ===============
Iteration  Violations  Time       Memory, peak
=========  ==========  =========  ===============
0          2,105       3 min 43   8.1 GB, 9.3 GB
1          379         3 min 58   9.2 GB, 10.5 GB
2          349         1 min 55   8.7 GB, 10.6 GB
3          67          1 min 31   8.7 GB, 10.6 GB
4          32          1 min 25   8.7 GB, 10.6 GB
5          31          1 min 00   8.7 GB, 10.6 GB
6          31          0 min 37   8.7 GB, 10.6 GB
7          16          6 min 56   9.7 GB, 11.5 GB
8          16          0 min 33   9.7 GB, 11.5 GB
9          15          5 min 36   10.2 GB, 11.7 GB
10         15          0 min 26   10.2 GB, 11.7 GB
=========  ==========  =========  ===============

The router took 28.1 min and left 15 shorts on M2, each between a routed
net and a held one; the report names 28 nets, 12 of them held.

3.2 Neighbour sessions
----------------------

Each session starts again from the route stage's database, with the 514
routed nets and the held nets named so far as regular wires, and ends with
the corner check once its router has no violation left:

=======  ==========  ==============================  =========  ===============  =================
Session  Held nets   Router violations by            Router     Changed nets     Corner check
         given back  iteration                       time       (routed, held)   
=======  ==========  ==============================  =========  ===============  =================
1        12          50, 50, 50, 9, 9, 1 to 11: 1    9.6 min    not counted      not run
2        13          50, 50, 50, 8, 8, 0             8.4 min    22, 13           185 pairs, 2 left
3        14          53, 53, 53, 8, 8, 0             9.1 min    23, 14           183 pairs, 0 left
=======  ==========  ==============================  =========  ===============  =================

The router's peak memory stayed between 10.1 and 10.4 GB. Session 1 left
one short between a held net and a net that it had given back, on the pin
of a new OA21x2; session 2 gave that held net back too. In session 2's
database two routed nets lay end to end on one M3 track, 34 nm apart, each
with its end facing a corner of the held ``net7804`` one track over, 18.2 nm
away; neither end can be extended past the other within the end-to-end
spacing, so the check named ``net7804`` and session 3 gave it back. Each
session took 9 to 10 min in all and its corner check 2.1 to 2.2 min. The
three sessions ran twice: the first time the corner check was a separate
stage after the sessions, which failed on session 2's two pairs, and the
check then moved into the sessions (``eco_neighbour.sh``). The second
time gave the same figures for sessions 1 and 2.

The 14 held nets that session 3 moved include one clock leaf net,
``clknet_leaf_29_u_est.gclk``, which a route stage short named; the route
stage itself never routes a clock net again, but a named net is given back
whatever it carries.

3.3 Corner stage
----------------

On session 3's database, the corner stage found 528 nets whose wires differ
from r08's (the 514 routed and 14 held that the router moved), 183 corner
pairs of a changed net and a held one, and extended 174 line ends of 115
nets, leaving no pair, in 2.1 min.

4 Sign-off
==========

Fill, final database and GDS followed the SL stage, which swapped five new
gates on the one failing path to SL (ss_func −39.9 to +13.3 ps; the other
three views had no miss). ``signoff run`` of the ECO's configuration with
``--record``, with r08's final database as the [frozen] start, ended::

    SIGNOFF PASS titlis_iqc_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The record check wrote the configuration's first 22 figures to
``runs/signoff.csv``. The [frozen] check passed on ports, pins, pin order,
outline, clock tree and placement, with every listed removal matched:

=================  ===========  ============
Figure             Goal         r14
=================  ===========  ============
cells_added        ≤ 320        297
cells_removed      excepted     208
cells_resized      n/a          0
cells_moved        n/a          0
nets_rerouted      ≤ 970        736
=================  ===========  ============

The 736 rerouted nets are the 297 new nets, the 208 that the sweep
removes, 217 existing nets whose pins the patch changes, and the 14 held
nets that the neighbour sessions gave back and the router moved.

Timing in sign-off's four views, worst over register and output checks,
before (run r08, sign-off) and after (run r14, sign-off; ``make
eco_timing`` gave the same figures to 0.1 ps):

==========  =================  ===================================  ========  ========  =====================
View        Check              Path after the ECO                   r08 (ps)  r14 (ps)  Note
==========  =================  ===================================  ========  ========  =====================
func SS     setup              u_regs.loop_hold_o_reg to            +20.2     +13.3     new counter logic,
                               u_acc.skipped_o[15]_reg/D                                after the SL stage
func SS     hold               lane q_q to dac_data_o               +21.5     +21.5     unchanged
func FF     hold               lane q_q[14] to q_q[13]/SI           +9.6      +9.6      unchanged
shift SS    setup              u_reg_port.xfer_addr_o[0]_reg to     +146.3    +49.5     new clear logic
                               u_acc.frames_o[1]_reg/D                                  behind the decode
shift FF    hold               lane q_q[14] to q_q[13]/SI           +9.6      +9.6      unchanged
func SS     output setup       FIR bits[75] to scan_out[5]          +107.8    +108.3
func SS     output hold        dac_data_o[15] to dac_data0[15]      +52.5     +52.5     unchanged
==========  =================  ===================================  ========  ========  =====================

Other figures of the same run: 0 router violations, opens and shorts;
drc passes (48 of 238 windows); LVS, equivalence with the patched RTL's
netlist (9,737 registers), gatesim (24 items), bench, coverage and mutants
pass; IR drop 1.04% (VDD) and 1.06% (VSS); power at full load 89.8 mW at
SS; no slew or capacitance miss; standard-cell area 10,654.8 µm², placed
cells 76,533.

The own checks on the ECO's final database, beside release 1.1's (run r08):

====================================  ==============  ====================  ====================
Check                                 Limit           r08                   r14 (ECO)
====================================  ==============  ====================  ====================
core_clk insertion, SS                ≤ 350 ps        281.3 ps              281.5 ps
core_clk skew, SS                     ≤ 80 ps         73.3 ps               73.5 ps
East data to fclk, SS                 ±20 ps          −17.1 to +18.5 ps     −17.1 to +18.5 ps
East data to fclk, FF                 ±20 ps          −9.2 to +8.1 ps       −9.2 to +8.1 ps
Placed cells against plan             0.90 to 1.10    1.02                  1.02
SLVT share of cells                   ≤ 25%           4.9%                  5.0%
Idle against full-load power, SS      ≤ 15%           5.6%                  5.65%
Scan shift, ten chains                pass            pass                  pass
Four-state reset check (RTL)          pass            pass                  pass (patched RTL)
====================================  ==============  ====================  ====================

The clock, forwarded-clock and cell checks ran by ``make checks
check_cases_final`` with the ECO's final database and SPEF, and their
failing cases failed as they must; scan shift by ``make eco_scan_shift``
on the ECO's final netlist with r08's chain report (no register is
added); the four-state check by ``make eco_xcheck`` on the patched RTL,
whose self-test failed as it must.

The layout picture of this build is byte for byte that of run r13's first
build (``r13_eco.png``), since the patch and its placement are the same;
the 297 new gates are in magenta.

5 Not run and weaknesses
========================

- The build is not a clean-clone ``make signoff``: it ran in the working
  repository from r12's patch stage, and the route stage ran with the
  scripts before shared code moved into ``eco_geometry.py`` and the M4 to
  M7 keepout widths were set (its stamp was renewed after those changes;
  the functions that it uses did not change). The neighbour, corner, SL,
  fill, final and GDS stages ran by ``make`` from commit d0e4794.
- A clock leaf net (``clknet_leaf_29_u_est.gclk``) was given back to the
  router because a route stage short named it, and the router moved its
  wire. The [frozen] clock_tree check, the clock check (skew 73.5 ps
  against 73.3 ps in r08) and sign-off's clocks passed; the neighbour
  stage does not keep clock nets held.
- The corner stage's rule figures are read from the technology LEF and
  its pair search was compared with sign-off on two databases only (run
  r13's first build and this one); the extension is judged by sign-off's
  routing and drc checks, not by an own DRC.
- The drc check judges 48 of the die's 238 windows, as for release 1.1.
- The hand-off views of release 1.2 (``make eco_views``, into
  ``views/release_1_2``) were made from this build's final database, and
  the check of their abstract (``make eco_views_check``) passed all 132
  comparisons within 0.7 ps of flat timing, and its self-test rejects the
  abstract of an altered netlist as it must.
- ``signoff run --release`` of the ECO's configuration on this build gave
  ``SIGNOFF PASS titlis_iqc_eco: 30 passed; not applicable: antenna,
  rebuilt, levels, faults``.
