=========================
TITLIS-IQC release notes
=========================

1 Release 1.0
=============

Release 1.0 is the block ``titlis_iqc`` as built by run r05, ``make signoff``
of commit 40711d6 in a clean clone. The commits after it change documents,
records and the generated views only, so the flow of the release commit
rebuilds the same database. The release was judged by ``signoff run
signoff/titlis_iqc.toml --release`` on run r05's build.

Its last line was ``SIGNOFF PASS titlis_iqc: 29 passed; not applicable:
frozen, antenna, rebuilt, levels, faults``, with the build at commit
249b5c1, whose flow is that of 40711d6. The sign-off command passes in
both modes at every corner, but release 1.0 is not signed off. By the
specification's rule the block is signed off only when the command passes
and the project's own checks of the targets that it does not measure pass
as well, and two of those fail on r05: core_clk skew (114.3 ps against
80 ps) and the east window at SS (−23.0 to +18.7 ps against ±20 ps). Both
stand open in section 4 and in ``signoff/pending``.

2 Contents
==========

The release contains the items below. Views that may not be kept in the
repository are rebuilt by ``make final`` and ``make views``.

=========================  =================================================
Item                       Where
=========================  =================================================
Specification and notes    doc/ (specification, interface, design review,
                           integration notes, mutants, these notes)
RTL and testbench          rtl/, tb/
Constraints                constraints/ (flow), views/sdc/ (hand-off, by
                           mode and corner)
LEF abstract               views/lef/titlis_iqc.lef
Liberty models             views/lib/, func and shift at SS, TT and FF,
                           early and late
Pin orders                 views/pins/, one table per edge
GDS, netlists, SPEF        make views (views/gds, views/netlist,
                           views/spef), not kept in the repository
Sign-off record            runs/signoff.csv, runs/r05_closure.rst
=========================  =================================================

3 Figures
=========

The figures of the release are those of run r05. Sign-off figures are the
worst over both modes and the three corners.

=================================  ==============  =======================
Figure                             Limit           r05
=================================  ==============  =======================
Setup slack                        ≥ 0             +21.9 ps (func SS)
Hold slack                         ≥ 0             +2.6 ps (FF)
Clock pin slew, TT                 ≤ 60 ps         38.7 ps
IR drop                            ≤ 2.5%          1.06%
Power at full load, SS             for reference   89.6 mW
Idle against full load, SS         ≤ 15%           5.5%
Die area                           ≤ 23,200 µm²    23,063.9 µm²
Transmit latency                   ≤ 9 cycles      9
Tap update after period end        ≤ 1,024 cycles  773
core_clk insertion                 ≤ 350 ps        303.4 ps
core_clk skew                      ≤ 80 ps         114.3 ps (open)
East data to fclk, SS              ±20 ps          −23.0 to +18.7 ps (open)
East data to fclk, FF              ±20 ps          −4.4 to +10.8 ps
=================================  ==============  =======================

4 Open items
============

- core_clk skew is 114.3 ps against 80 ps, set by the accumulator clock
  gate's tree (its macros late, one flop early).
- The east window misses at SS by 3.0 ps on the falling pairs. Branch
  lane-trunk (run r06) meets it at both corners but has not been signed off
  and raises the skew.
- The ECO stage records its repair but routes no round, because the
  detailed router crashed on the round.
- The mon_capture mutant survives, argued but not proved unobservable.
- The retimer trim must take each pin's figures from the per-pin table of
  run r05, with the SS falling pairs outside ±20 ps.
