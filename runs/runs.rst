===============
TITLIS-IQC runs
===============

Every run of the flow that decided something is listed below, with its
record beside this file. Slack is at the slow corner (SS) for setup and the
fast corner (FF) for hold, with 5% OCV and the specification's uncertainty,
as the flow's own timing report gives it. Area is the standard-cell area of
the placed design without taps and fill.

=====  ==========  =====  =========  ========  ========  ========  =====  ============  ======================
Run    Commit      NTAPS  Stage      WNS (ps)  TNS (ps)  Hold      Over-  Placed cells  Note
                                                         (ps)      flow
=====  ==========  =====  =========  ========  ========  ========  =====  ============  ======================
r01    f7b1193     5      placement  −25.2     −63.2     −6.6      n/a    76,699        first full synthesis
r02    d3f69a0     4      placement  −30.2     −189.8    −4.7      n/a    74,132        NTAPS 4
r03    4f86649     4      GDS        +27.5     0         −7.4      0      75,139        first pass, sign-off
r04    c896ee4     4      global     +7.3      0         +8.5      0      n/a           SLVT lane columns
                          route
r05    40711d6     4      GDS        +21.9     0         +2.6      0      76,156        drawn lane columns,
                                                                                        fixed outline, sign-off
r06    0169503     4      GDS        n/a       n/a       n/a       0      n/a           lane trunk (branch),
                                                                                        own checks only
r07    c1493dc     4      GDS        +28.0     0         −11.1     0      76,175        lane trunks, macro
                                                                                        branches, own checks only
r08    627b0d6     4      GDS        +20.2     0         +9.6      0      76,444        release 1.1, sign-off
                                                                                        and own checks pass
r09    cc3408a     4      global     +7.7      0         n/a       0      n/a           root buffer at the pin,
                          route                                                         routed run lost
r10    b46ab6d     4      GDS        +28.3     0         +7.2      0      76,444        release 1.1 rebuilt,
                                                                                        sign-off and own checks pass
r11    see record  4      detailed   n/a       n/a       n/a       0      n/a           release 1.2 ECO on r08,
                          route                                                         1 router violation left
r12    see record  4      GDS        −876.3    −30,290   +9.7      0      76,964        release 1.2 ECO, build a:
                                                                                        sign-off fails; later
                                                                                        builds stop at routing
r13    see record  4      GDS        −43.8     −43.8     +9.6      0      76,533        release 1.2 ECO, build a:
                                                                                        sign-off fails; build b
                                                                                        stops at routing
r14    d0e4794     4      GDS        +13.3     0         +9.6      0      76,533        release 1.2 ECO, corner
                                                                                        stage: sign-off and own
                                                                                        checks pass
r15    87936f6     4      GDS        +28.3     0         +7.3      0      76,533        release 1.2 ECO on r10's
                                                                                        database: sign-off passes
r16    6b4d182     4      GDS        +18.3     0         +8.3      0      76,697        release 1.2 ECO with the
                                                                                        four port mends, clean
                                                                                        clone: sign-off fails
                                                                                        (equiv, rtl, routing)
r17    c46d7d6     4      GDS        +10.2     0         +8.3      0      76,701        release 1.2 ECO made
                                                                                        again from its patch
                                                                                        stage: sign-off passes
=====  ==========  =====  =========  ========  ========  ========  =====  ============  ======================

The r03 slack figures are sign-off's, with extracted parasitics, over both
modes and all three corners; its setup and hold are worst at func SS
(+27.5 ps) and at shift TT (−7.4 ps). The r04 figures are the flow's own,
with global-route parasitics and both corners in one session. Run r03 has 0
router violations, and sign-off's DRC check of its GDS passes. Its
standard-cell area is 10,531 um2. The r05 figures are sign-off's, worst
over both modes and three corners, at func SS for setup and at FF for hold.
Its standard-cell area is 10,625.6 um2, and every sign-off check passes once
the three stale pending rows are removed.

The r07 figures are those of the ECO stage's sign-off views on its routed
database (func at SS for setup, func at FF for hold). The r08 figures are
sign-off's, worst over both modes and three corners, and its
standard-cell area is 10,648.3 um2. The r09 figure is the flow's own at
global route. Run r09's routed run was stopped by the kernel for want of
memory during detailed routing (``r09_pin_buffer.rst``).

``runs/signoff.csv`` holds the main figures as ``signoff run --record``
wrote them (``make signoff``): run r08's in the rows of titlis_iqc and run
r17's in those of titlis_iqc_eco. Sign-off's record check compares every
later run with it. ``r05_east_pins.rst`` and ``r08_east_pins.rst`` are written by
``flow/scripts/east_table.py`` from the pin tables of check_forwarded.

The r10 figures are sign-off's, as for r08. Run r11 is the ECO of release
1.2 on r08's final database, made in the working repository while its
scripts were written (commits 4d274ad to 2350605); its record gives the
router's violation counts of each attempt. The r12 figures are sign-off's for run r12's first
build of the ECO (commit 9ad06f9), whose placed cells are r08's with 729
gates added and 209 swept; its record gives the later builds, which stop
at routing. The r13 figures are sign-off's for run r13's first build
(the scripts of commit 2890a21 without its corner check and SL stage, on
r12's patch and route stage), whose placed cells are r08's with 297 gates
added and 208 swept; its record gives build b, which stops at routing.
The r14 figures are sign-off's for run r14 (the scripts of commit d0e4794
from r12's patch stage, in the working repository), whose placed cells are
r13's; its record gives the router's lines of each stage and the own
checks on its final database. The r15 figures are sign-off's for the same
ECO made in a clean clone on run r10's rebuilt release database
(``r15_eco_r10.rst``). The r16 figures are sign-off's for the ECO with the four port mends,
made in a clean clone on its own rebuild of release 1.1, which gave r10's
figures (``r16_eco.rst``). The r17 figures are sign-off's
for the same ECO made again from its patch stage on r16's release
database, with the patch script that proves each changed endpoint apart
(``r17_eco.rst``).
