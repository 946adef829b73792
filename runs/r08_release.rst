==================================
r08 Release 1.1, signed-off build
==================================

1 Run
=====

Run r08 is ``make signoff NUM_CORES=8`` of commit 627b0d6 in a clean clone
with an empty ``build/``, uninterrupted. The flow ran from 18:14 to 20:20
(2 h 6 min to GDS, 54 min of it in detailed routing, with other jobs on the
machine), and the whole sign-off run with ``--record`` took 27 min more.
The own checks then ran on the same final database. A second sign-off run
with ``--release`` judged the same build (section 8).

Its flow is that of run r07 (commit c1493dc: inverter trunks to the lane
gates, macro clock buffers at their pins on shared branches, stray registers
moved to leaf nets) with the changes of commit 066471c:

- The implementation constraints repair the hold of the tx, scan, register
  port and monitor inputs 15 ps beyond the budget at the mean clock arrival,
  since r07's routed clock came out later than at global route and left
  scan_in[3] 11.1 ps short at FF.
- The ECO stage times the routed design in sign-off's four views (section
  5) and first trims the clock tree by threshold voltage (section 4).

2 Sign-off
==========

The sign-off run's verdict line was::

    SIGNOFF PASS titlis_iqc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every check passed: lock, placement, size, structure, grid, design,
crossings, parasitics, electrical, bench, slack, macros, corners, equiv,
coverage, lvs, clocks, constrained, exceptions, sdc, power, routing, rtl,
drc, gatesim, ir, mutants and goals. Global routing had no overflow, and
detailed routing ended with 0 violations.

The worst path of each class, as the slack check gives it, is below.

=================  ======  ===========  ===============================================================
Class              Corner  Slack (ps)   Path
=================  ======  ===========  ===============================================================
setup, func        SS      +20.2        u_fft.u_split.sin_one_q[2]_reg/QN to u_fft.u_split.x_rows_q[12]_reg/D
hold, func         FF      +9.6         g_lane[2].u_tx_lane.q_q[14]_reg/QN to g_lane[2].u_tx_lane.q_q[13]_reg/SI
hold, func         SS      +21.5        g_lane[1].u_tx_lane.q_q[10]_reg/QN to g_lane[1].u_tx_lane.dac_data_o[26]_reg/D
output setup       SS      +107.8       u_tx_fir.g_output[7].u_sum.g_step[3].bits[75]_reg/QN to scan_out[5]
output hold        SS      +52.5        g_lane[0].u_tx_lane.dac_data_o[15]_reg/QN to dac_data0[15]
setup, shift       SS      +146.3       u_reg_port.xfer_addr_o[0]_reg/QN to u_regs.tone_mask_o[379]_reg/D
hold, shift        FF      +9.6         g_lane[2].u_tx_lane.q_q[14]_reg/QN to g_lane[2].u_tx_lane.q_q[13]_reg/SI
=================  ======  ===========  ===============================================================

Other sign-off figures: clock pin slew at TT 39.9 ps (limit 60 ps), port
register skew of core_clk 15.0 ps at FF (limit 47.1 ps), IR drop 1.06%
(limit 2.5%), power at full load 89.8 mW at SS, die area 23,063.9 µm²,
76,444 placed cells, standard-cell area 10,648.3 µm², line and branch
coverage 99.3% and 99.2%, mutants caught 93.3% of all and 95% of control.
``runs/signoff.csv`` holds the recorded figures.

3 Clock tree and east window
============================

The project's checks read the final database with the extracted parasitics
of ``6_final.spef``.

=============================  ==========  ===============  ===============  ===============
Check                          Limit       r05              r07              r08
=============================  ==========  ===============  ===============  ===============
core_clk insertion, SS         ≤ 350 ps    303.4 ps         281.2 ps         281.3 ps
core_clk skew, SS              ≤ 80 ps     114.3 ps         78.5 ps          73.3 ps
Late arrival spread, SS        reference   n/a              37.7 ps          20.5 ps
East data to fclk, SS          ±20 ps      −23.0/+18.7 ps   −17.1/+18.4 ps   −17.1/+18.5 ps
East data to fclk, FF          ±20 ps      −4.4/+10.8 ps    −9.2/+7.9 ps     −9.2/+8.1 ps
=============================  ==========  ===============  ===============  ===============

check_clock's table by clock gate gives each gate's earliest early and
latest late arrival at SS, in ps. r05 is the tree before this release's
work and r08 the tree after it.

=====================================  ======  ===============  ===============  ===============
Gate                                   Sinks   r05              r07              r08
=====================================  ======  ===============  ===============  ===============
g_lane[0].u_tx_lane.u_cg_lane.u_icg    33      229.7 to 268.9   208.0 to 281.2   208.0 to 273.4
g_lane[1].u_tx_lane.u_cg_lane.u_icg    33      229.7 to 268.9   208.0 to 281.2   214.7 to 281.3
g_lane[2].u_tx_lane.u_cg_lane.u_icg    33      229.7 to 268.9   208.0 to 281.2   210.2 to 274.9
g_lane[3].u_tx_lane.u_cg_lane.u_icg    33      229.7 to 268.9   208.0 to 281.2   214.4 to 280.0
u_acc.u_cg_acc.u_icg                   333     189.1 to 303.4   212.8 to 279.6   219.1 to 278.7
u_cg_mon.u_icg                         3571    208.2 to 276.7   209.8 to 269.2   219.5 to 280.4
u_cg_tx_hi.u_icg                       1305    202.4 to 254.0   205.0 to 262.5   219.7 to 278.6
u_cg_tx_lo.u_icg                       1257    203.2 to 266.6   202.7 to 270.2   217.2 to 280.1
u_est.u_cg_est.u_icg                   1967    214.5 to 267.5   210.9 to 268.2   220.6 to 280.1
u_regs.u_cg_regs.u_icg                 554     205.3 to 251.0   222.6 to 274.3   228.5 to 280.5
u_tx_coef.u_cg_coef.u_icg              121     215.4 to 259.0   218.7 to 266.4   224.5 to 273.1
ungated                                350     227.5 to 276.3   220.4 to 272.8   226.9 to 280.5
=====================================  ======  ===============  ===============  ===============

The r05 and r07 lane rows give the range over the four lanes. The skew
check counts sink pins of flops and macros (9,590, of which 19 are macro
clock pins). The latest sinks are lane 1's launch flops (281.3 ps late)
and the earliest lane 0's (208.0 ps early), so the lanes bound the skew at
both ends. The rest of the tree lies within 217.2 to 280.5 ps. What is left
of the skew is the gap between early and late arrival on the unshared
trunks, about 60 ps on a 280 ps path, since no stage is common to all sinks
(check_clock: ``shared path to core_clk, 0.0 ps of OCV removed``).

The east window per lane, data less fclk for the same transition at both
pins, in ps:

====  =============  =============  =============  =============
Lane  SS rise        SS fall        FF rise        FF fall
====  =============  =============  =============  =============
0     −17.1/+11.7    −10.1/+18.2    −9.2/+6.8      −7.7/+8.1
1     −17.0/+11.7    −9.7/+18.5     −9.2/+6.7      −7.8/+7.9
2     −17.1/+11.2    −10.1/+17.8    −9.2/+6.6      −7.7/+7.9
3     −16.9/+10.3    −9.8/+17.2     −9.1/+6.1      −7.7/+7.4
====  =============  =============  =============  =============

``r08_east_pins.rst`` gives every pin.

4 Clock trim
============

The ECO stage's trim read every sink's late arrival at SS on the routed
design with its extracted parasitics and slowed early branches by moving
their cells to a slower threshold voltage of the same footprint, which
changes no wire. Its report (``clock_trim.txt``):

::

    sinks       9579, 679 tree nodes
    before      late arrivals 242.6 to 281.5 ps
    target      261.5 to 281.5 ps
    hold        +6.8 ps before, floor +2.0 ps
    pass 1      17 moves, 0 held back by hold, late arrivals 260.8 to 281.3 ps
    pass 2      0 moves, 0 held back by hold, late arrivals 260.8 to 281.3 ps
    after       late arrivals 260.8 to 281.3 ps, 15 cells changed

The 15 cells are three BUFx16f and two delay buffers at the top of the
tree, the u_cg_tx_hi, u_cg_tx_lo, u_cg_mon and u_est gates, and branch and
leaf buffers of the accumulator gate and of the two transmit data-path
clocks, each moved from SLVT to LVT or RVT.

5 ECO stage and sign-off's views
================================

On r05 the ECO stage saw 328 hold misses at scan inputs, down to −27.3 ps
at u_est.u_corr.ring_q[132]_reg/SI, where sign-off saw +2.6 ps. The same
endpoint's path was compared in both. Four differences were found, each in
the ECO's view.

- The stage loaded SS and FF in one session. The SDC sets each input's
  budget at the mean clock arrival of a reference register, which it reads
  while it is sourced. With both corners loaded, that reference arrival was
  taken with neither corner's routed tree, so the scan inputs' hold budget
  at FF was tighter than sign-off's by up to about 30 ps.
- extract_parasitics in a session with several corners annotated no net, so
  the stage timed estimated wires. It also rewrites the wires of the
  design's nets (about 76,500), which is why extraction now runs in a
  session of its own (``eco_extract.tcl``) and is read back by read_spef.
- A forwarded clock's generated latency mixed the corners, slow latency at
  the fast corner.
- In the shift mode the clock gates have SE held at 1, and an ICG cell with
  SE or ENA held at 1 passes no rising edge in OpenSTA, so those registers
  were untimed. The stage's libraries drop the cells' clock-gating
  condition (``eco_views.tcl``), as sign-off times them.

The stage now runs one session per view (ss_func, ss_shift, ff_func,
ff_shift), each with the mode's own constraints at one corner and the
extracted parasitics of the database that it is given. On r08 it agreed
with sign-off to 0.1 ps in every view. Sign-off's setup figure is the worse
of its register and output setup items.

=========  ===============  ===============  ================  ================
View       ECO setup (ps)   ECO hold (ps)    Sign-off setup    Sign-off hold
=========  ===============  ===============  ================  ================
ss_func    +20.2            +21.5            +20.2             +21.5
ss_shift   +146.3           +21.5            +146.3            +21.5
ff_func    +265.8           +9.6             +265.8            +9.6
ff_shift   +486.8           +9.6             +486.8            +9.6
=========  ===============  ===============  ================  ================

No view missed, so the stage passed the trimmed database on without a
routed round. The routed round itself is section 7.

6 Own checks
============

``make signoff`` ran each own check on the final database after the
sign-off run.

=====================================  ==========================================  ======
Check                                  Result                                      Verdict
=====================================  ==========================================  ======
check_clock                            insertion 281.3 ps, skew 73.3 ps            pass
check_forwarded, SS and FF             −17.1/+18.5 ps and −9.2/+8.1 ps             pass
check_cells                            placed 1.02 times 75,100, SLVT 4.9%         pass
check_cases_final                      tight limits rejected by both checks        pass
scan_shift_final                       10 chains shifted, 0 errors                 pass
power_idle and its self-test           idle 1.905 of 33.754 mW, 5.6%; 6 bad        pass
                                       inputs rejected
xcheck and its self-test               799 samples, 0 unknown; broken reset        pass
                                       synchronizer detected
=====================================  ==========================================  ======

``make signoff`` exited 0. The hand-off views were then made from the same
final database by ``make views``, and ``make views_check`` failed: 109 of
the 132 comparisons of the timing models with flat timing lie within 5 ps,
and the models read input setup and output hold up to 8.9 ps better than
flat timing. Its self-test failed as it must on the altered netlist
(``tx`` setup −73.1 ps). The TITLIS-IQC hand-off views, section 8, give the
table and the likely cause, and the item is open.

7 ECO routed round
==================

The routed round (``ECO_ROUTE = 1``) was run on a copy of r08's routed and
trimmed database. No sign-off view missed on r08, so the change is the
example edit of ``eco_edits_delay.tcl``: two BUFx2 SLVT delay buffers,
eco_trim_013301 and eco_trim_113302, on the accumulator clock leaves
clknet_leaf_0_u_acc.gclk and clknet_leaf_2_u_acc.gclk, whose 24 registers
each are that gate's earliest (219.1 and 220.0 ps late). The edit changed
4 nets. After the incremental global route those 4 had no wires and new
guides, and 76,788 nets kept their wires and guides.

The earlier round on r05's routed database cleared the guides of every
routed net, so that only the new nets would be routed. Its iteration 0
took 26 min at 23.7 GB and left 368 violations, and iteration 1 the same
368. Those iterations route only nets without wires, so the unchanged count
said nothing about convergence, and without guides the router could not
repair the untouched wires in later iterations. The stage now keeps every
net's guides. Its routed round on r08 gave these lines:

=========  ==========  ====================================  =========  ========
Round      Iteration   Violations                            Time       Memory
=========  ==========  ====================================  =========  ========
1          0           stopped at 13.7 min by DRT-1231 on    13.7 min   25.7 GB
                       u_fft.u_rate.even_q[5][8]_reg/SE                 peak
2          0           85 (M1 and M2 spacing 68, shorts 7,   19.7 min   24.6 GB
                       end of line 8, cut spacing 1)
2          1           67 (M1 and M2 spacing)                16.8 min   25.0 GB
2          2           stopped at 40% by DRT-1231 on                    25.7 GB
                       u_regs.tone_mask_o[361]_reg/SE                   peak
=========  ==========  ====================================  =========  ========

Round 2 unrouted the net of round 1's failing pin before it began. Neither
failing pin belongs to a net of the edit. Both are scan enable pins of
SDFHx1 registers about 20 µm from it, and each lies exactly on the edge of
one of the router's work areas. On a routed database the router finds a
routed net's pin from the wires in each work area, so where the wire lies
on one side of the edge and all access points on the other, it stops. The
work areas move in every iteration, so new pins can fail in each one, and
each failure discards the whole route. The retry in the stage (unroute the
named net and route again, at most three times) therefore costs a whole
route each time. The violations of iterations 0 and 1 are not yet placed:
the router writes its markers only when it ends, and a check of the
unchanged database read back (``check_drc``) found 14 violations in
untouched M3 and M5 wires in a 30 × 20 µm box around the edit, so some may
come from reading the database back rather than from the edit.

No round routed, so there is no timing after it. The stage stays as it was
in r08: it times the four views and passes the database on unchanged when
none misses, with ``ECO_ROUTE = 0`` by default, and the routed round is
open in ``signoff/pending``. Its next tries are the router's repair
iterations from the fourth on (about 80 min to reach them on this block),
and a round that routes only a window around the edit.

8 Release run
=============

``signoff run signoff/titlis_iqc.toml --release --out
build/signoff/release`` judged the same build, in the clone at commit
627b0d6, from 20:52 to 21:23. Its last line was::

    SIGNOFF PASS titlis_iqc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record check, which compares the run with ``runs/signoff.csv`` as the
``--record`` run had written it, passed as the 29th check. Every figure of
section 2 was the same in both runs.

9 Layout
========

.. image:: r08_routed.png

The picture shows the placed cells of the final database by unit: transmit
path red, FFT and monitor green, accumulator amber, estimator purple,
register file and register port blue, macros dark grey and other cells
grey. The FFT fills the west half and the monitor band, the filter the
north-east, the estimator the middle and the register file the north-west.
The drawn lane columns are the thin red strip along the east edge. The
accumulator's eight macros and its logic lie in the south-east.
