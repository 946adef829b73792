=======================================
Run r12: release 1.2 ECO to sign-off
=======================================

1 Run
=====

Run r12 takes release 1.2's ECO from routing to sign-off, by ``make`` in
the working repository with ``ECO_START`` set to release 1.1's final
database (run r08), at 8 threads. It was built three times, each build
read before the next was written:

- Build a (commit 9ad06f9): the ECO of run r11 with its route fixed (held
  boxes merged). It routed with no router violation and reached the GDS,
  and the ECO's sign-off failed on setup, slew, corner spacing and one
  goal (section 2).
- Build b (commits 786bd5d and 1f5fdc2): the clear computed as a 0-or-1
  count, the new logic repaired at the apply step, and the route split
  into a route stage and a neighbour stage (section 3).
- Build c: the neighbour stage's selection of held nets narrowed twice
  after the router stopped on pins without access points (section 4).

2 Build a
=========

The route stage of run r11's attempt 5 was repeated by ``make`` with the
same violation counts (6881, 1629, 1280, 144, 25, 15, 15, 0 in 23.0 min).
Fill, final database and GDS took 2 min. ``signoff run`` of the ECO's
configuration, with r08's database as the [frozen] start, ended::

    SIGNOFF FAIL titlis_iqc_eco (not signed off): 24 passed; failed: routing, drc, slack, electrical, goals

- slack: setup −876.3 ps at func SS (−286.5 ps at TT), 64 endpoints, all
  counter bits, from ``u_reg_port.xfer_addr_o[0]_reg`` through the address
  decode and a 16-bit ripple of the subtraction of the returned word.
- electrical: 54 pins over the slew limit (0.669 ns against 0.32 at SS),
  all on one net of the release driven by an INVx1, to which the patch had
  added 32 counter loads, and 47.4 fF against 46.1 on another.
- routing: 364 corner spacing violations (104 on M2, 256 on M3, 4 on M4),
  every one between a routed net and a held one (23 of them a clock net),
  none between two routed nets. drc: M2.S.6 and M3.S.6 (corner to corner,
  20 nm) in the windows drawn.
- goals: nets_rerouted 1,742 against at most 1,700.
- passed: frozen (7 of 7, 209 changes excepted), equiv, lvs, gatesim,
  bench, coverage, mutants, ir, power, sdc, clocks, constrained,
  exceptions, corners, parasitics, crossings.

The router had reported no violation, so it does not judge corner spacing
between its wires and special wires.

3 Build b
=========

The clear now takes what is left after it as 0 or 1, from bit 0 of the
counter against bit 0 of the word (TITLIS-IQC design review, section 3),
and selects it with the increment. The bench (17 of 17), coverage (6 of 6)
and mutants (2 of 2) of the ECO's configuration pass on it. The patch
shrank to 291 gates (66 register inputs changed, 870 differing in gates,
804 proved equal) and 208 swept gates.

The apply step now repairs the new logic as the flow's repair stages do,
on placement parasitics with the flow's margins, with every cell of the
start and every net whose pins the patch leaves alone held: worst setup
−46.5 ps before and +13.7 ps after, with 4 buffers for 2 slew misses and
2 for setup. The 297 new cells were legalized with the start locked (total
displacement 155.8 µm, at most 1.6 µm), and 514 nets lost their wires.

The route stage routed the 514 nets and the 261 over new gates with the
rest held (2993, 511, 439, 30, 12, 12, 4, 4, 4, 4 violations in 21.2 min,
12.0 GB) and left 4 markers at one place: an M2 end of line of a routed
net at a pin of a release OA222x2 gate, next to a held net. A second round
in the same session, with the held nets within 2 µm cleared, kept them
through 64 iterations, and the net that the markers name had no wire in
the database afterwards. This suggests that the router keeps its first
reading of the design within one OpenROAD session, so that nets freed
later are not routed by it; it was not shown further. The script's
rounds were therefore replaced by a second session.

The neighbour stage reads the route stage's DEF in a new session, keeps
the 775 routed nets and every held net with a shape within 60 nm of theirs
as regular wires (held ones made guides for with their wires set aside,
since the global router skips nets with wires), and runs the router to
64 iterations. Its first run stopped at once with DRT-1231 (a pin without
access point) at an SE pin of a scan flop in the FFT, on a held neighbour
whose other pins lay far from the patch.

4 Build c
=========

The neighbour stage now gives back only held nets whose pins all lie on
cells within 3 µm of a routed shape and are drawn on M1 alone, since the
scan flops' D, SI and SE pins are drawn on M2 under held M2 and M3 wires.
The second run under the first of these rules stopped with DRT-1231 at
the same SE pin; the third, with both, ran (commit a42ffb4; the route
stage's database was kept, since its code path did not change)::

    held as special: 70799 nets, 1083796 shapes; regular: the 775 routed nets and 5305 held nets within 60 nm of their shapes

The router reported 756 violations after iteration 0, 755 after 1, 29
after 3 and 10 from iteration 4 on.

The counts after each iteration were 756, 755, 755, 29, then between 10
and 29 through iteration 50 (10, 10, 10, 10, 10, 10, 10, 12, 12, 10, ...,
27, 23, 12, 12, 10, 10), at about a minute an iteration and 13.9 GB peak.
The run was stopped there as not converging, before the router wrote its
violation report, so the places of the last 10 are not known. Neither the
routed ECO database nor its GDS was made from build c. The route stage's
leftover markers (4, at one release OA222x2 gate, with the shapes within
300 nm written by the route stage) are the smallest case recorded. An
excerpt, with names unescaped: the markers, the gate's pins and the
routed net's wire::

    violation 55.899 115.434 55.903 115.452   (M2; Metal Spacing and three Lef58EolKeepOut here)
    inst u_est.u_corr.held_q[3][2]_reg_D_INVx1_ASAP7_75t_R_Y_A_OA222x2_ASAP7_75t_R_Y OA222x2_ASAP7_75t_R MX 55.674 115.290
      pin A1 M1 55.746 115.360 55.764 115.454 u_est.u_corr.held_q[4][2]_reg_QN
      pin B2 M1 55.854 115.360 55.872 115.454 u_est.u_corr.held_q[3][2]_reg_QN
      pin B1 M1 55.908 115.360 55.926 115.454 net5835
    net net5835 (routed; it crosses a new gate)
      wire M2 55.908 115.434 55.962 115.452
      wire VIA12 at 55.917 115.443
      wire M2 55.967 115.434 55.972 115.452

The markers name held_q[4][2]_reg_QN as the other net, but no shape of it
lies within 300 nm in the scratch database.

5 Figures of build a
====================

.. image:: r12_eco.png
   :width: 300

The picture shows build a's final database by unit, as the README's does,
with the 729 new gates in magenta, in the register file and estimator
area. The table gives build a's sign-off figures beside r08's.

=================================  ==============  ============  ============
Figure                             Limit           r08           r12 build a
=================================  ==============  ============  ============
Setup slack, func SS               ≥ 0             +20.2 ps      −876.3 ps
Setup slack, func TT               ≥ 0             n/a           −286.5 ps
Hold slack, FF                     ≥ 0             +9.6 ps       +9.7 ps
Standard-cell area                 for reference   10,648.3 µm²  10,709 µm²
Power at full load, SS             for reference   89.8 mW       89.9 mW
cells_added                        ≤ 800 (then)    n/a           729
cells_removed, cells_moved         excepted, 0     n/a           209, 0
nets_rerouted                      ≤ 1,700 (then)  n/a           1,742
=================================  ==============  ============  ============

6 Not run
=========

No build of this run has a final database that passes sign-off's routing
rules, so the ECO's sign-off on builds b and c, its timing in the four
views with extracted parasitics, the own checks on its database (insertion,
skew, east window at SS and FF, cells and SLVT share, idle power, scan
shift, four-state reset), the ECO's hand-off views and their abstract
check were not run on a routed ECO. Build a's own checks were started and
stopped when its sign-off failed.
