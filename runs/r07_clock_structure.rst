==========================================
r07 Lane trunks and macro branches, routed
==========================================

1 Run
=====

Run r07 is ``make final`` of commit c1493dc in a clean clone with an empty
``build/``, on 8 threads, uninterrupted (1 h 46 min, 55 min of it in
detailed routing). It is a trial for release 1.1 and has no sign-off run.
Its figures are those of the project's own checks on the final database
with the extracted parasitics of ``6_final.spef``, and of the ECO stage's
sign-off views, run by hand on its routed database at commit 066471c.

The commit changes the clock stage in four ways against r05.

- Each lane gate is clocked from the clock pin by an inverter trunk of its
  own (28, 28, 26 and 26 INVx4 SLVT stages for lanes 0 to 3), built after
  the tree, in place of a buffer on a leaf of the tree. Both edges pass the
  same rising and falling stages, and the forwarded clock's replica is that
  of run r06 (INVxp67, BUFx2 and HB2xp67).
- Each macro's clock buffer (BUFx16f) stands beside its clock pins, and
  the macros of one region share a branch buffer that taps the tree two
  levels above their nearest leaf.
- A register left by the tree builder on a net that also feeds buffers is
  moved to the nearest leaf net below it (one, u_acc.issue_power_q[6]).
- The stage counts were set on r05's placement with the clock tree
  estimated from placement, where 34 stages clocked the lanes 20 to 40 ps
  after the latest flop.

2 Figures
=========

The table compares r07 with r05. Global routing had no overflow, and
detailed routing ended with no violations.

=============================  ==========  ===============  ===============
Check                          Limit       r05              r07
=============================  ==========  ===============  ===============
core_clk insertion, SS         ≤ 350 ps    303.4 ps         281.2 ps
core_clk skew, SS              ≤ 80 ps     114.3 ps         78.5 ps
East data to fclk, SS          ±20 ps      −23.0/+18.7 ps   −17.1/+18.4 ps
East data to fclk, FF          ±20 ps      −4.4/+10.8 ps    −9.2/+7.9 ps
Placed cells                   75,100      76,156           76,175
=============================  ==========  ===============  ===============

check_clock's table by clock gate gives each gate's earliest early and
latest late arrival at SS, in ps.

=====================================  ======  ===============  ===============
Gate                                   Sinks   r05              r07
=====================================  ======  ===============  ===============
g_lane[0] to g_lane[3] (each)          33      229.7 to 268.9   208.0 to 281.2
u_acc.u_cg_acc.u_icg                   333     189.1 to 303.4   212.8 to 279.6
u_cg_mon.u_icg                         3571    208.2 to 276.7   209.8 to 269.2
u_cg_tx_hi.u_icg                       1305    202.4 to 254.0   205.0 to 262.5
u_cg_tx_lo.u_icg                       1257    203.2 to 266.6   202.7 to 270.2
u_est.u_cg_est.u_icg                   1967    214.5 to 267.5   210.9 to 268.2
u_regs.u_cg_regs.u_icg                 554     205.3 to 251.0   222.6 to 274.3
u_tx_coef.u_cg_coef.u_icg              121     215.4 to 259.0   218.7 to 266.4
ungated                                350     227.5 to 276.3   220.4 to 272.8
=====================================  ======  ===============  ===============

3 Findings
==========

The macros' clock pins and the stray accumulator register no longer set
the skew: the accumulator gate now spans 212.8 to 279.6 ps, inside the
other gates' range. The latest sinks are the launch flops of lane 1
(281.2 ps) and the earliest the u_cg_tx_lo registers (202.7 ps early), so
skew passes by 1.5 ps, which is too little to survive another placement.
The trunks remove the difference between the rising and the falling pairs
at SS, and the east window passes at both corners for every pin.

The ECO stage's sign-off views, run by hand on the routed database, found
hold misses in the functional mode at one scan input,
u_regs.tone_shift_o[24]_reg/SI from scan_in[3]: −3.9 ps at SS and
−11.1 ps at FF (setup +28.0 and +267.5 ps). The flow had met that hold
by its 10 ps margin at global route, but the routed clock of the register
file's gate came out later against the mean arrival, from which the port's
budget counts. Release 1.1 repairs such inputs 15 ps beyond their budget.

The clock trim on the routed database moves no cell while any hold slack
is below its floor of +2 ps, so on r07's routed database, with the miss
above, the stage as committed made no change. To see what the trim does
without that guard, it was run once more on r07's routed database with the
floor set to -100 ps (build folder dev_r07trim, not a flow setting): it
changed the threshold voltage of 18 clock cells, the latest late arrivals
went from 243.5 to 281.2 ps to 260.5 to 281.1 ps, the worst SS setup slack
from +28.0 to +27.2 ps, and check_clock on r07's extracted parasitics read
a skew of 73.2 ps (late spread 37.7 ps down to 20.6 ps), with the east
window at SS unchanged and passing. The rest of the skew is the gap between
early and late arrivals, about 15% of insertion, which the trim cannot
reach: the port's driving cell drives a long net to the root buffer and
the four trunk inputs, 55.8 ps late against 43.8 ps early with a 105 ps
slew, and that stage is shared by no sink group. The next run is
therefore the release run with the port hold margin and the trim together.
