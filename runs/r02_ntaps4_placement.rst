======================
r02 NTAPS 4, placement
======================

1 Run
=====

The RTL of commit d3f69a0, with NTAPS set to 4 as run r01 decided, was
taken through detailed placement with ``make place picture NUM_CORES=8``.
The monitor path and the filter carry their final timing changes of this
round. Settings are those of r01.

2 Cell count
============

Synthesis gives 71,204 cells, 3,060 fewer than r01. The filter went from
18,882 to 16,314 cells and the alignment select from 2,030 to 1,249. The
FFT (30,859) and the estimator (13,082) are unchanged in size. The placed
design holds 74,132 cells, still 48% over the planned 50,000.

3 Timing after placement
========================

The flow's report after detailed placement gives the lines below.

::

  corner ss
  worst slack max -30.16
  tns max -189.80
  corner ff
  worst slack min -4.65
  tns min -136.12

The worst setup paths now end in FFT stage 3 (u_fft.u_stage3 im_pair_q),
30 ps short, within the trial budget of −47 ps (5% of the period). The
filter no longer appears among the worst paths. Fast-corner hold misses by
up to 4.7 ps before any hold repair.

4 Floorplan
===========

The floorplan check passed every item: 54.1% starting utilization, aspect
1.20, 433 pins on their sides, ten macros placed and oriented as planned,
9,560 core_clk scan flops in eight chains of at most 1,195, 84 on mon_clk
and 81 on cfg_clk, and signal layers M2 to M7.

.. image:: r02_placed.png

The colours are as in r01. The placement is much as in r01.

5 CI
====

The same commit passed ``bash .ci/run`` in a fresh clone with an empty
HOME in 17 minutes 50 seconds on 6 threads. The bench stood at 13 of its
15 items, with the two failing runs listed in ``signoff/pending``, and the
early sign-off run on the globally placed database passed lock, placement,
constrained, exceptions and sdc.

6 Not checked
=============

Scan stitching, the clock tree, routing and sign-off timing with
parasitics were not run.
