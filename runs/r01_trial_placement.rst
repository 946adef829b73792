=============================
r01 First synthesis and trial
=============================

1 Run
=====

The first synthesis of the whole RTL was taken through detailed placement
with ``make place NUM_CORES=8``, on the RTL of commit f7b1193 with an
intermediate copy of the filter's adder tree that differs from that commit
by a few lines. Global placement was timing-driven and detailed placement
ran repair_design only. Scan flops were swapped in but not stitched, and
clocks were ideal.

2 Cell count by unit
====================

The synthesized cells by unit are given below, against the plan's
estimates.

================  ==========  ===========
Unit              Planned     Synthesized
================  ==========  ===========
tx_fir            13,000      18,882
tx_in, tx_align   1,800       2,458
tx_coef           600         762
tx_lane (4)       1,200       997
fft               9,000       30,077
acc               1,500       2,324
est               6,000       13,434
regs, reg_port    3,400       4,386
monitor           1,000       784
other             300         161
total             38,000      74,264
================  ==========  ===========

The placed design holds 76,699 cells, against the plan's 50,000. One tap
adds about 3,100 synthesized cells (eight 8 x 12 products and their adder
inputs), so NTAPS = 4 comes nearest to 50,000 of the accepted values 4 to 6,
at an expected 73,500 placed cells. NTAPS is set to 4 from the next run.

The FFT is three times its estimate. Its four general twiddle stages take
about 3,000 cells each in carry-save dot products, and the real split, the
rate buffer and the squarer take 10,000 more. The estimator is twice its
estimate, mostly in the six masked sums, the error accumulators and the
tap sets that the specification asks for. Both are open items for the
area review before RTL freeze.

3 Timing after placement
========================

The flow's report after detailed placement gives the lines below.

::

  corner ss
  worst slack max -25.23
  tns max -63.23
  corner ff
  worst slack min -6.64
  tns min -171.61

The worst setup paths end in the FFT's squarer (u_fft.u_power.rows_q),
25 ps short, within the trial budget of −47 ps. Hold at FF misses by up to
6.6 ps at the register file macros' inputs, which are not repaired before
the clock tree.

4 Floorplan
===========

The core is 136.5 µm by 163.9 µm (aspect 1.20) at 54.1% starting
utilization. The floorplan check passed every item: pin sides of 433 pins,
ten macros in their planned places and orientations, 9,579 core_clk scan
flops in eight chains of at most 1,198, 84 on mon_clk and 81 on cfg_clk, and
signal layers M2 to M7.

.. image:: r01_placed.png

The picture colours cells by unit: transmit red, monitor and FFT green,
accumulator yellow, estimator purple and registers blue. The FFT fills the
west of the monitor band and rises into the middle of the die, and the
register file sits between the FIR and the FFT rather than along the north
edge. Some FFT cells fill one accumulator channel.

5 Not checked
=============

Scan stitching, the clock tree, routing and sign-off timing with
parasitics were not run.
