================================
r09 Root buffer at the clock pin
================================

1 Change
========

Commit cc3408a puts one BUFx16f SLVT at the core_clk pin after the tree is
built and moves every load of the port net to it: the tree's root buffer
and the first inverters of the four lane trunks. In r08 the port's driving
cell drives those long nets itself, and no stage is common to all sinks, so
check_clock removes no OCV from the skew. With the buffer, its stage is
shared by every sink.

2 Global route
==============

The stage was judged on r08's legalized placement (same commit inputs up to
detailed placement, copied from r08's build), with the clock stage and
global routing of cc3408a on 4 threads. Both columns are check_clock and
check_forwarded on the globally routed database with parasitics estimated
from placement, the same estimate for both.

=============================  ==========  ===============  ===============
Check                          Limit       r08              cc3408a
=============================  ==========  ===============  ===============
core_clk insertion, SS         ≤ 350 ps    241.0 ps         237.5 ps
OCV removed, shared path       reference   0.0 ps           5.4 ps
core_clk skew, SS              ≤ 80 ps     96.8 ps          89.9 ps
East data to fclk, SS          ±20 ps      −16.1/+16.5 ps   −16.1/+13.7 ps
East data to fclk, FF          ±20 ps      −8.6/+7.3 ps     −8.6/+7.4 ps
Worst setup, flow's view       ≥ 0         +7.7 ps          +7.7 ps
=============================  ==========  ===============  ===============

The placement estimate puts the lanes 30 to 40 ps after the rest of the
tree in both, where the routed r08 has them inside the tree's range, so only
the difference between the columns is read from it.

3 Routed run
============

Run r09 was ``make signoff NUM_CORES=8`` of cc3408a in a clean clone. It
was stopped at 20:41 in detailed routing, iteration 1, when the kernel ran
out of memory while another job on the machine was running, and killed the
router (23.4 GB). It is not a fault of the flow, but the run produced no
routed figure. With the time left for release 1.1, the change was returned
by commit 86fb22b, so that the flow on main is r08's, and it is the next
run's first change.
