===================================
r06 Inverter trunk to the lane gates
===================================

1 Run
=====

Run r06 is ``make final`` of branch lane-trunk (commit 0169503 for its
flow stages) in a clean clone, on 8 threads, while sign-off judged r05.
That commit was not kept in the repository, so this record cannot be
rebuilt. The trunk was written again on main for release 1.1 (run r07). It
has no sign-off run, and its figures are those of the project's own checks
on the final database with the extracted parasitics of ``6_final.spef``.
The branch changes three things against main.

- Each lane gate is fed from the core_clk pin by a trunk of 26 INVx4 SLVT
  inverters, in place of a buffer on a leaf of the tree, so that a rising
  and a falling edge pass the same stages before the lane column.
- The forwarded clock's replica is INVxp67, BUFx2 and HB2xp67, about 9 ps
  slower at SS than r05's, chosen on r05's placement at global route.
- Each macro's clock buffer hangs one tree level higher than in r05.

2 Figures
=========

The table compares r06 with r05. Global routing had no overflow, setup was
+2.1 ps and hold +8.6 ps after repair at global route, and detailed routing
ended with no violations. The ECO stage saw −33.7 ps of hold at scan inputs
and passed the routed database on, as in r05.

=============================  ==========  ===============  ===============
Check                          Limit       r05              r06
=============================  ==========  ===============  ===============
East data to fclk, SS          ±20 ps      −23.0/+18.7 ps   −17.6/+18.8 ps
East data to fclk, FF          ±20 ps      −4.4/+10.8 ps    −9.8/+9.4 ps
core_clk insertion, SS         ≤ 350 ps    303.4 ps         340.1 ps
core_clk skew, SS              ≤ 80 ps     114.3 ps         145.5 ps
=============================  ==========  ===============  ===============

3 Finding
=========

The trunk removes the difference between the rising and the falling pairs
(at SS the falling pairs now lie about 6 ps after the rising ones, against
16 ps before them in r05), and the east window passes at both corners for
every pin. Skew got worse for two reasons. The trunk clocks the lanes
early, from 194.6 ps (lane 0) to 209.0 ps (lane 3), so 26 stages are too
few and the lanes differ by the trunk's length. Hanging the macro buffers
one level higher put two of them on the accumulator gate's own output net,
whose flops then arrive at up to 340.1 ps. The next run keeps the trunk and
the replica, lengthens the trunk to match the tree's mean arrival at the
lanes, and returns the macro buffers to r05's level with a stronger macro
buffer. The branch is not merged, because its skew is worse than r05's and
it has no sign-off run.
