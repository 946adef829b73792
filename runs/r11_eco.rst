=======================================
Run r11: release 1.2 ECO on r08
=======================================

1 Run
=====

Run r11 brings release 1.2's change (a write to PERIODS or FRAMES takes
off the counts that it returns, and REVISION reads 1 at 0x32) into release
1.1's final database, the ``6_final.odb`` of run r08, by ``make eco`` in
the working repository with ``ECO_START`` set to r08's database. It is the
development run of the ECO stage: each step was run and read before the
next was written, and the routing step was run four times. The stages and
their figures are given below, and section 6 states what was not run.

2 Patch and synthesis
=====================

The RTL patch (``eco/rtl.patch``) changes the modules regs, acc, est,
est_period and titlis_iqc and adds no register. Synthesized with the
release's script alone, the patched RTL renumbers Yosys's identifiers and
maps units far from the change differently: 3,453 register inputs in
lane 0, the FFT, the FIR and the estimator differed in their gates from
the release's netlist although their RTL is unchanged. ``eco_synth.tcl``
therefore runs the release's script with its flatten step taken over.
A run on the release's RTL saves every mapped unit and gives the release's
netlist (all 21,100 register, clock gate, macro and port inputs with the
same gates, ``eco_patch.py --same``), and the run on the patched RTL keeps
131 units from it and maps only acc, est, est_period and regs afresh.

``eco_patch.py`` then compares the two netlists input by input::

    endpoints        21100
    differ in gates  886
    changed          66
    gates to add     729
    leaves           231

Of the 886 inputs whose cones differ in their gates, all in the four
remapped units, Yosys proved 820 equal on the kit's cell functions
(``equiv_simple``, 8 s). The 66 that differ in function are the patch:
the 64 counter bits, the accumulator gate's enable flop and bit 0 of the
read word (REVISION). Their cones take 729 new gates, down to register
outputs, ports and 150 nets of the release whose cones have the same gates
(taken from the database by name).

3 Apply and placement
=====================

``eco_apply.tcl`` took the fill out, added the 729 gates, moved the 66
inputs to the new cones and swept 209 dead gates of the old cones. Each new
gate started at the mean of the cells it connects to and was legalized
with every other cell locked (total displacement 468.9 µm, at most
2.9 µm). The wires of 986 nets whose pins changed were taken off.

The ECO configuration's [frozen] check, run on this placed database with
``--only frozen``, passed its seven items, with the 209 swept gates listed
under except::

    PASS  frozen       7 of 7 items passed, 198 s
    figures: cells_added=729 cells_removed=209 cells_resized=0 cells_moved=0 nets_rerouted=466

Ports, pins, pin order, outline, clock tree and placement are unchanged.
nets_rerouted counts the nets of the start whose wires differ, here those
whose wires were taken off.

4 Routing in place
==================

``eco_route.py`` reads the patched DEF in a scratch session, makes every
net that keeps its wires special, with its shapes as special wires, routes
the changed nets and copies their wiring into the patched database. The
earlier routed ECO rounds (runs r03, r05, r08) ran the detailed router over
the whole routed block and stopped on DRT-1231 or did not converge. The
four attempts of this run are listed below with the router's violation
count after each iteration.

=======  =============================================  ==============================================  ==================
Attempt  Nets routed                                    Violations by iteration                          Result
=======  =============================================  ==============================================  ==================
1        986 of the patch, every other wire held        5778, 1256, 1150, 344, 194, 157, 137, 119,      stopped at 89
                                                        103, 95, 94, 89, 89                             (76 M2 shorts)
2        986, and 601 whose wires cross a new gate on   6860, 1623, 1254, 133, 11, 4, 4, 1, then 1 to   stopped after 53
         M1 or M2                                       5 through iteration 53                          iterations
3        as 2 without clock nets (572), then the held   6938, 1555, 1262, 224, 12, 6, 6, 1 (round 1),   stopped in round 2
         nets named by the last violation, cleared for  1 through round 2                               at 1
         a second round
4        as 3, with every held net within 2 µm of a     as 3 in round 1, then 1 through round 2         stopped at 1
         violation cleared for the next round           (120 nets cleared)
=======  =============================================  ==============================================  ==================

Attempt 1 left shorts on M2 at new gates' pins. The new gates stand where
fill stood, and the held M2 wires that ran over the fill take the pins'
access, so attempt 2 routes those nets again too. From attempt 3 on, clock
nets and nets with a non-default rule always keep their wires, which leaves
572 such nets. Attempt 2 came down to one M2
spacing violation that the router moved about but did not remove in 45
iterations. In attempt 3 it lay between two nets of the patch
(``net6125`` and a net of the read word's cone), next to held wires, and
clearing the one held net that the first round's marker named did not
remove it. The router's peak memory was 11.0, 12.3 and 13.5 GB, and each
early iteration took 11 to 12 min at 4 threads with the release's flow
running beside it.

5 Attempt 4
===========

Attempt 4 ran the script of commit 2350605. Its first round of 10
iterations repeated attempt 3 exactly (6938, 1555, 1262, 224, 12, 6, 6, 1,
1, 1 violations, 40.2 min) and left the same violation::

    violation type: Metal Spacing
        srcs: net:net6125 net:u_regs.xfer_rdata_o\[18\]_reg_D_..._AO221x1_ASAP7_75t_R_Y_A2
        bbox = (41.6200, 137.7900) - (41.6380, 137.7990) on Layer M2

It then cleared the 120 held nets with a shape within 2 µm of it, and the
second round ended after its 64 iterations with the same violation at the
same place (22.3 min, 12.4 GB peak). No held net lay at it any more, so the
script stopped with "the ECO's nets left 1 routing violations".

The two nets are the A1 and A2 inputs of one AO221x1 gate of the release
at (41.364, 137.700) µm. A1's net gained a load from the patch, so its
access to A1 was routed again. A new gate of the patch (an AO21x1 of
REVISION's cone) was legalized directly below it. Attempt 4's record took
that gate's placement for the cause, since every wire near the pins could
be moved in round 2. Attempts 5 and 6 (section 6) show that this was wrong.

6 Attempts 5 and 6
==================

The release's wiring of the A2 net ends in a via whose M2 landing carries
two patch boxes (41.620 to 41.638 and 41.638 to 41.661 µm, both from
137.808 to 137.826 µm). The DEF writes them as two RECTs. The scratch
session made each box a special wire of its own, and the router checks a
special wire's boxes one at a time. Each 18 nm box then has four ends of
line, and the left box's lower end lies 18 nm above net6125's M2 wire, so
M2's end-of-line rules (LEF58_SPACING ENDOFLINE 0.025 and LEF58_EOLKEEPOUT)
were broken by a shape that is not an end in the merged layout. The
violation's box (41.620 to 41.638 µm) is exactly that patch box.
``eco_route.py`` (commit 9ad06f9) now merges each held net's boxes on one
layer where they abut or overlap with the same span, or where one holds
the other (for the unpadded placement, 1,295,717 held shapes became
1,186,885), and writes the shapes
within 300 nm of any violation that is left to ``near_violations.txt``.

=======  ===========================================  ==================================  =================
Attempt  Placement and threads                        Violations by iteration             Result
=======  ===========================================  ==================================  =================
5        padded (commit aeffaaf), 8 threads           6881, 1629, 1280, 144, 25, 15, 15,  0 violations,
                                                      0                                   25.5 min, 13.3 GB
6        unpadded, as attempts 2 to 4, 4 threads      6915, 1528, 1266, 109, 7, 4, 4, 0   0 violations,
                                                      (with attempt 5 running beside it)  36.6 min, 12.7 GB
=======  ===========================================  ==================================  =================

Both routed 1,556 and 1,558 nets (986 of the patch and 570 or 572 over new
gates) to 0 violations in round 1, so the merge cured the fault with and
without the padding. Why the second rounds of attempts 3 and 4, with the
A2 net cleared, kept the violation was not found. Attempt 6's output was
not used, since its patched database was rebuilt while it ran. The stage
keeps the padding, which matches the flow's legalization. Run r12
is the ECO's build from the committed scripts.

7 Not run in this run
=====================

The ECO's sign-off, its [frozen] figures on the routed database, its timing
in the four views and the own checks are recorded in run r12. The bench, coverage and mutant checks of the ECO's
configuration ran on the patched RTL (``make eco_function``)::

    PASS  lock         1 of 1 items passed
    PASS  design       14 of 14 items passed
    PASS  bench        17 of 17 items passed
    PASS  coverage     6 of 6 items passed
    PASS  mutants      2 of 2 items passed

with 28 of 30 mutants caught over all modules and 18 of 20 in control.
