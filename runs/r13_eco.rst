=================================================
Run r13: release 1.2 ECO, neighbour sessions
=================================================

1 Run
=====

Run r13 takes release 1.2's ECO from run r12's route stage to sign-off,
by ``make`` in the working repository with ``ECO_START`` set to release
1.1's final database (run r08), at 8 threads. The patch (7_1_patch) and
the route stage (7_2_route) are r12's build c. The route stage was kept,
since the changes to its script touch only the neighbour stage's code
path, and its stamp was renewed after each change without running it. It was built twice, each build read before the next was
written:

- Build a (the scripts of commit 2890a21 without its corner check and its
  SL stage): the neighbour stage in sessions, each giving back the held
  nets that violations name. It routed with no router violation, reached
  the GDS, and the ECO's sign-off failed on one setup path, corner spacing
  and one goal (section 2).
- Build b (commit 2890a21): the neighbour sessions check corner spacing
  against held nets themselves, and a new stage repairs setup by swapping
  new gates to SL (section 3).

2 Build a
=========

Run r12's neighbour stage ended with 10 router violations at two places,
each between a routed net and a held net that the stage had held because
its other pin is a scan flop's SI, drawn on M2. A report written at every
iteration (``ECO_DRC_STEP``) showed them; r12's run had stopped before the
router wrote its report. The stage now runs in sessions of at most 12
iterations, and each session gives back every held net that the route
stage's or an earlier session's violations name, whatever its pins:

=========  ==================  =================================================
Session    Named, given back   Router violations after each iteration
=========  ==================  =================================================
1          1 of 2              756, 755, 755, 29, 10, 10, 6, 6, 6, 6, 6 (14.6 min)
2          3 of 4              751, 750, 750, 23, 4, 4, 0 (13.5 min)
=========  ==================  =================================================

Session 2 changed the wires of 14 of the 775 routed nets and of 352 of
the 5,307 held neighbours, at 13.5 GB peak. Fill, final database and GDS
took 2 min. ``signoff run`` of the ECO's configuration ended::

    SIGNOFF FAIL titlis_iqc_eco (not signed off): 25 passed; failed: routing, drc, slack, goals

- slack: setup −43.8 ps at func SS and shift SS, one endpoint
  (``u_acc.skipped_o[1]_reg/D``), on the cfg_clk to core_clk max-delay
  path from ``u_reg_port.xfer_addr_o[0]_reg`` through the address decode,
  the clear's AND and five new gates. The apply step had estimated +13.7 ps
  on placement parasitics. Hold +9.6 ps at FF, as in r08.
- routing: 134 corner spacing violations (29 on M2, 104 on M3, 1 on M4),
  each between a net that the stage changed and one that it held. drc:
  M2.S.6 (6) and M3.S.6 (33) in the windows drawn.
- goals: nets_rerouted 1,327 against at most 970.
- passed: electrical (the apply step's repair holds), frozen (7 of 7), equiv,
  lvs, gatesim, bench, coverage, mutants, rtl, ir, power, clocks, sdc,
  constrained, exceptions, corners, parasitics, crossings.

A comparison of the nets of r08's and build a's final databases, by their
wire data, counted 297 new nets, 208 removed and 823 whose wires differ:
1,328, one more than sign-off's figure. The 208 nets of the swept gates are
counted as rerouted, and the goal's derivation had left them out (section 5).

The ECO's timing in sign-off's four views (``make eco_timing``, extracted
parasitics) gave the same −43.8 ps at SS and +9.6 ps at FF. Idle power
(``make eco_power_idle``) passed on build a: 5.65% of full load at SS,
limit 15%.

3 Build b
=========

After the router converges, each session now checks the changed nets'
convex corners against the held nets' (the kit's CORNERSPACING, 20 nm
on M2 and above), and a pair found names the held net for the next
session. Run on build a's final database, with the nets that differ from
r08's taken as changed, the check named 132 of sign-off's 133 corner
spacing pairs, and 45 pairs that sign-off did not flag. Two earlier forms,
which compared boxes rather than corners (both gaps under 20 nm; distance
under 20 nm), named 2,771 pairs at the end of the second session of a
first start of the stage, which was stopped, and 1,905 on build a, and
were replaced. The final form was put in while the first session of the
run below was routing; the first session never reaches the check.

=========  ==================  ==================  ============  =============  ========
Session    Held nets given     Router violations   Router time   Neighbours     Corner
           back (named)        at the end          (min)         changed        pairs
=========  ==================  ==================  ============  =============  ========
1          5,306 (1 of 2)      6                   14.6          not counted    not run
2          5,307 (3 of 4)      0                   15.0          352            154
3          5,452 (222 of 285)  5                   18.4          not counted    not run
4          5,453 (223 of 286)  0                   12.8          383            11
5          5,464 (234 of 297)  0                   14.4          379            2
6          5,466 (236 of 299)  0                   15.7          383            1
7          5,467 (237 of 300)  0                   16.6          385            1
8          5,468 (238 of 301)  0                   17.6          387            1
=========  ==================  ==================  ============  =============  ========

Each session took 16 to 23 minutes in all, with the router's peak between
13.4 and 15.1 GB, and its router went to 750 to 806 violations in its
first three iterations and to 29 or fewer in its fourth. The fifth and sixth
sessions left pairs at one place on M2, where a routed net meets a new
held neighbour in each session, and the seventh left one pair on M3 at
another place (``net8170`` against ``u_tx_coef.shadow_taps[40]_reg_QN``
at 83.835, 136.826 µm). The eighth, with that held net given back, left one pair at the same place
between it and the next held net (``taps[38]``). The make stage allowed
five sessions when the run began; the sixth to eighth were run outside
make, with the arguments that the stage's loop passes, and
``ECO_SESSIONS`` is now 8. The run was stopped there, so build b has no
routed database, GDS or sign-off.

The new stage 7_4_vt times each of sign-off's four views with extracted
parasitics and, while the worst setup slack is under the flow's 10 ps
margin, swaps every new gate on the worst path to its SL twin, which keeps the
footprint, the pins and so every wire. Its script was first run on build
a's routed database, before the rest of build b existed:

=========  ==================  ==================  =====================
View       Setup before        Setup after         Gates swapped to SL
=========  ==================  ==================  =====================
ss_func    −43.8 ps            +11.6 ps            5 (one path)
ss_shift   +40.9 ps            +40.9 ps            0
ff_func    +266.8 ps           +266.8 ps           0
ff_shift   +460.1 ps           +460.1 ps           0
=========  ==================  ==================  =====================

Each view starts from the database that the view before it wrote, so
ss_shift was timed with ss_func's swaps in place (sign-off had found the
same −43.8 ps path in both modes). Hold stayed at +21.5 ps at SS and
+9.6 ps at FF. The five gates are the clear's AND2 and four of the counter bit's next-state gates;
the first pass swapped only the AND2, because the script looked cells up
by their escaped names, and was corrected before this result. Sign-off has
not timed a database with the swaps, since build b was not routed to the
end.

4 Figures of build a
====================

.. image:: r13_eco.png
   :width: 300

The picture shows build a's final database by unit, as the README's does,
with the 297 new gates in magenta. The table gives build a's sign-off
figures beside r08's and r12's build a.

=================================  ==============  ============  ============  ============
Figure                             Limit           r08           r12 build a   r13 build a
=================================  ==============  ============  ============  ============
Setup slack, func SS               ≥ 0             +20.2 ps      −876.3 ps     −43.8 ps
Hold slack, FF                     ≥ 0             +9.6 ps       +9.7 ps       +9.6 ps
Router violations (sign-off)       0               0             364           134
DRC markers judged                 0               0             not kept      39
Standard-cell area                 for reference   10,648.3 µm²  10,709 µm²    10,654.8 µm²
Power at full load, SS             for reference   89.8 mW       89.9 mW       89.8 mW
cells_added                        ≤ 320           n/a           729           297
cells_removed, cells_moved         excepted, 0     n/a           209, 0        208, 0
nets_rerouted                      ≤ 970           n/a           1,742         1,327
=================================  ==============  ============  ============  ============

r12 build a was judged against the goals of its larger patch (cells_added
at most 800, nets_rerouted at most 1,700).

5 Goals
=======

nets_rerouted misses its goal in build a, 1,327 against at most 970, and
build b's sessions changed more neighbours (352 in build a's last session,
387 in build b's eighth). The goal was derived from the 775 routed nets
with a quarter more for moved neighbours, but sign-off also counts the
208 nets that the sweep removes (section 2), and the neighbour sessions
move about half as many held nets as they route. The nets that the change
itself fixes are 297 new, 208 removed and about 217 existing nets whose
pins change (the 514 less the new ones), about 722 in all, so the goal
leaves about 248, fewer than the 261 nets over new gates, and none for
moved neighbours. The goal stays as derived; the miss is open.

6 Not run and weaknesses
========================

- Build b was not routed to the end, so its SL stage, fill, GDS, sign-off,
  the ECO's timing in the four views, and the own checks on its database
  were not run. On build a, only sign-off, the four views' timing and idle
  power were run; scan shift, insertion, skew, east window, cells, the
  four-state reset check and the hand-off views were not.
- A session whose router ends with violations does not run the corner
  check (sessions 1 and 3), so it names only the router's nets.
- The corner check was compared with sign-off on build a alone. It takes
  shapes that touch across a horizontal line and not across a vertical
  one because sign-off flagged them so there; the rule behind that
  difference was not found.
- The seventh and eighth sessions' pairs show the sessions moving the
  fault along a chain of held nets rather than ending it. The figure to reduce is the number of held neighbours
  that the router moves, which the nets_rerouted goal also needs.
