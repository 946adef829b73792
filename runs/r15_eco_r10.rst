==============================================================
Run r15: release 1.2 ECO on run r10's rebuilt release database
==============================================================

1 Run
=====

Run r15 checks that the ECO method of run r14 does not depend on r08's
routes. A clean clone of commit f73d5bd ran ``make eco`` with
``ECO_START`` set to the final database of run r10, the rebuild of release
1.1, whose placement is r08's and whose routes differ in places
(``r10_rebuild.rst``), at 8 threads. The clone had no release build: the
flow synthesized the release's RTL for the patch and then ran every ECO
stage. Its SL stage stopped on the first try, because its script wrote the
SDC's reading log into the release's report folder, which a build of the
ECO alone does not have; commit 87936f6 sends that log to the ECO's
reports, and ``make eco`` resumed at the SL stage with every earlier stage
kept. The ECO's configuration was judged with its [frozen] start set to
r10's database (a copy of ``signoff/titlis_iqc_eco.toml`` with that one
line changed), without ``--record``, so its record check compared the run
with r14's recorded figures.

2 Stages
========

The patch placed the same 297 gates, removed the same 208, and took off the
wires of the same 514 nets as in r14.

Route stage (514 nets, 76,365 nets held as special wires, 10 iterations,
18.5 min, peak 11.1 GB): 2,028, 461, 350, 79, 46, 45, 45, 25, 23, 23, 23
violations.

========  ==========  ============================  =========  ==============  ==================
Session   Held nets   Router violations by          Router     Changed nets    Corner check
          given back  iteration                     time       (routed, held)
========  ==========  ============================  =========  ==============  ==================
1         19          61, 61, 61, 7, 7, 0           8.6 min    36, 19          152 pairs, 2 left
2         20          61, 61, 61, 6, 6, 0           7.9 min    34, 20          151 pairs, 0 left
========  ==========  ============================  =========  ==============  ==================

The corner stage then extended 150 line ends of 106 nets (151 pairs, none
left). The SL stage swapped eight new gates on two paths to SL at func SS
(−44.8 to +28.3 ps); the other views had no miss.

3 Sign-off
==========

``signoff run`` of the configuration ended::

    SIGNOFF PASS titlis_iqc_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

===========================  ===========  ============  ============
Figure                       Goal, limit  r14 (on r08)  r15 (on r10)
===========================  ===========  ============  ============
Setup slack, worst           ≥ 0          +13.3 ps      +28.3 ps
Setup slack, shift SS        ≥ 0          +49.5 ps      +55.2 ps
Hold slack, worst            ≥ 0          +9.6 ps       +7.3 ps
cells_added                  ≤ 320        297           297
cells_removed, cells_moved   excepted, 0  208, 0        208, 0
nets_rerouted                ≤ 970        736           742
IR drop                      ≤ 2.5%       1.06%         1.06%
Power at full load, SS       reference    89.8 mW       89.8 mW
===========================  ===========  ============  ============

The record check passed all 24 comparisons with r14's figures. r10's own
hold was +7.2 ps, against r08's +9.6 ps, so the ECO leaves hold where each
start has it.

4 Not run
=========

The own checks, the hand-off views and ``--release`` were not run on r15's
database; it is a check of the method, not a release build. Release 1.2
still needs one uninterrupted ``make signoff`` of both configurations in a
clean clone.
