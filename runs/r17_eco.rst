===========================================================
Run r17: release 1.2 ECO made again from its patch stage
===========================================================

1 Run
=====

Run r17 makes release 1.2's ECO again on run r16's release database, in
r16's clone, at 8 threads. The release's stages were not run again. The
clone took commit b653413 (the patch script that proves each changed
endpoint apart, commit d00262d, and the corner stage that counts cells'
shapes), then the ECO's sign-off configuration of commit 7960878, the
route stage's iteration limit of commit 267cbee and the neighbour stage's
rule for violations between routed nets of commit c46d7d6, each before
the stage that it changes ran again. Like r16 it is therefore not one
uninterrupted ``make signoff`` of both configurations.

2 Patch and apply
=================

The patch now finds 423 changed register inputs among the 1,267 whose
gates differ, 10 more than r16's (u_fft.u_stage0.active_q and the
stages' first_q, first_o and valid flops that a monitor stop must clear),
and their cones take 819 gates. The apply step swept 745 gates of the old
cones, and its repair added 183 cells on the new loads of the reset and
run nets. Worst setup on placement parasitics went from −1,033.9 to
+14.7 ps, and 1,861 nets lost their wires.

3 Routing
=========

The route stage's first attempt ran the router's ten iterations as in
r16. Its tenth, the first stubborn tiles iteration, grew from 18 to 41 GB
in ten minutes and was killed by the kernel for want of memory, with 64
violations left. The stage now ends after nine iterations
(``ECO_FIRST_ITER``), which left 57 violations in 50.6 min, with 75,186
nets held as special wires.

The neighbour stage's first session gave back the 49 held nets that those
violations name and ended with one M2 short between two routed nets
(net6071 and net7232). Its second session had exactly the same nets to
route and would have repeated the first, so it was stopped. A session
whose violations name no held net now gives back the held nets within
300 nm of them (``flow/scripts/eco_give.py``: 18 nets here), and the stage
fails at once where there are none. The neighbour stage then ran again
from its first session:

=======  ==========  ====================  =========  ======================
Session  Held nets   Router violations     Router     Corner check
         given back  left                  time
=======  ==========  ====================  =========  ======================
1        49          1 (a short between    26.0 min   not run
                     two routed nets)
2        67          0                     19.3 min   619 pairs, 4 left
3        70          0                     22.6 min   614 pairs, 1 left
4        71          0                     20.6 min   615 pairs, 0 left
=======  ==========  ====================  =========  ======================

The router changed the wires of 70 of the 1,861 routed nets and of 61 of
the 71 held nets given back. The corner stage, which now also keeps its
extensions clear of cells' pin and obstruction shapes, extended 590 line
ends of 422 nets (615 pairs, none left). Its second session's 4 pairs and
third session's 1 pair could not be extended and named the held nets
given back in the next session. On r16's neighbour database the same
stage now refuses the extension that left r16's corner spacing pair at a
flop's M2 shapes.

The SL stage found −20.5 ps at func SS on the paths into the
accumulator's FRAMES and skipped counters, whose clearing logic the patch
adds, and swapped 11 gates of those paths to SL, which gave +10.2 ps. It
swapped the lane flop g_lane[2].u_tx_lane.q_q[8]_reg to L for slew, as in
r16. The other views had no miss: shift SS +13.3 ps, hold +8.3 ps at FF
in both modes.

.. image:: r17_eco.png
   :width: 300

The picture shows the final database's cells by unit, the ECO's new cells
in magenta.

4 Sign-off
==========

``make eco_signoff`` ran ``signoff run signoff/titlis_iqc_eco.toml
--record`` on the final database, which ended::

    SIGNOFF PASS titlis_iqc_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

===========================  ===============  ============  ============
Figure                       Goal, limit      r16 (1.1)     r17 (ECO)
===========================  ===============  ============  ============
Setup slack, func SS         ≥ 0              +28.3 ps      +10.2 ps
Setup slack, shift SS        ≥ 0              +130.4 ps     +13.3 ps
Hold slack, FF               ≥ 0              +7.2 ps       +8.3 ps
IR drop                      ≤ 2.5%           1.06%         1.06%
Power at full load, SS       for reference    89.8 mW       90.3 mW
Clock pin slew, TT           ≤ 60 ps          39.8 ps       40.2 ps
cells_added                  ≤ 1,100          n/a           1,002
cells_removed, moved         excepted, 0      n/a           745, 0
cells_resized                n/a              n/a           1
nets_rerouted                ≤ 2,860          n/a           2,667
Coverage, lines, branches    ≥ 90%            n/a           99.3%, 99.3%
Mutants, all and control     ≥ 26/30, 14/20   n/a           27/30, 18/20
===========================  ===============  ============  ============

equiv and rtl pass, so the layout's netlist matches the patched RTL, the
10 FFT control flops that r16 left with release 1.1's logic included, and
routing finds no violation. The mutant survivors over all
modules are the accumulator's track_seen_q inversion, the mon_fbuf and
mon_capture ones of the release, and in control logic the est_dither and
est_corr ones (TITLIS-IQC mutants, section 5). ``runs/signoff.csv`` holds
the figures of this run in the rows of titlis_iqc_eco.

5 Own checks and views
======================

``make eco_checks`` ran the scan shift simulation through all ten chains,
the idle power check (5.61% of full load at SS) with its self-test and
the four-state reset check on the patched RTL, and each passed. The clock,
forwarded-clock and cell checks ran as ``make checks`` on the ECO's final
database beside it, and each passed: core_clk insertion 283.2 ps and skew
75.2 ps, the east window at SS −17.1 to +18.5 ps and at FF −9.2 to
+7.9 ps, 76,701 cells (1.02 times the plan) and SLVT 5.1%.

``make eco_views`` made release 1.2's views from this database, and
``make views_check`` on them passed 132 of 132 comparisons within 0.7 ps
of flat timing. They are committed in ``views/release_1_2``, with headers
that name this run.

6 Not done
==========

- Release 1.2 is not made: the clone took the ECO's commits as they
  landed, so r17 is not one uninterrupted ``make signoff`` of both
  configurations, and ``--release`` was not run on the ECO.
- The route stage and the neighbour stage were each run twice, as section
  3 gives. The first neighbour run was stopped in its second session.
- The ECO's track_seen_q mutant has no proof of its equivalence
  (TITLIS-IQC mutants, section 5).
