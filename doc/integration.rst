========================
TITLIS-IQC integration
========================

1 Design
========

TITLIS-IQC, top module ``titlis_iqc``, is a hard block of 138.672 ×
166.320 µm that corrects the IQ modulator of one transmit channel. The chip
places four instances, one for each modulator, and each instance has its
own clock and reset pins, register port, monitor ADC and DAC retimers. The block
takes eight complex samples per core_clk cycle from the DSP on its west
edge and drives four lane groups of 32 data pins, each with its forwarded
clock, to the DAC retimers on its east edge.

Release 1.1 is signed off. The sign-off command passes in both modes at
every corner, and the project's own checks of the targets that it does not
measure pass as well, core_clk skew and the east window included. The
layout and sign-off figures below are those of run r08, ``make signoff`` of
commit 627b0d6 in a clean clone with an empty build folder, uninterrupted,
on the fixed outline. Release 1.0 (run r05) passed the sign-off command but
was not signed off, because its skew and its east window at SS missed, and
its figures are given beside r08's where the comparison helps. The bench
figures come from the testbench's workload run, and the open items are
listed in section 8. Ports, budgets and registers are given in the
TITLIS-IQC interface, and every limit is the TITLIS-IQC specification's.

2 Clocks
========

2.1 Sources
-----------

The block has three clock inputs and four forwarded clock outputs, listed
below. The three inputs are asynchronous to each other, and every crossing
between them is synchronized inside the block.

==============  ==========  ============  =========  ================================
Clock           Pin edge    Frequency     Period     Source
==============  ==========  ============  =========  ================================
core_clk        east        1.0625 GHz    941.18 ps  transmit PLL, master
dac_fclk0..3    east        1.0625 GHz    941.18 ps  generated from core_clk
mon_clk         south       531.25 MHz    1.882 ns   the instance's monitor ADC
cfg_clk         north       125 MHz       8 ns       management controller
==============  ==========  ============  =========  ================================

mon_clk shares the reference of core_clk, but its phase is unknown and the
block treats it as asynchronous. Every clock input is timed with a
BUFx4_ASAP7_75t_R driver. In run r08 the core_clk insertion delay from the
pin to the latest sink is 281.3 ps at SS, with a skew of 73.3 ps against
the specification's 80 ps (303.4 and 114.3 ps in run r05). The launch
flops of the lanes are both the latest and the earliest sinks.

The clock tree differs from that of run r05 in three ways. Each lane gate
is clocked from the core_clk pin by a trunk of inverter pairs of its own
(section 2.2). Every macro clock pin has a BUFx16f buffer of its own
beside it, and the eight accumulator macros share one branch of the tree,
which is balanced with the flops of their gate. The ECO stage trims the
routed tree by moving early branches to a slower threshold voltage of the
same footprint, which changes no wire, and in run r08 it changed 15 clock
cells.

2.2 Forwarded clocks
--------------------

Each lane's clock gate is clocked from the core_clk pin by a trunk of
inverter pairs of its own (28, 28, 26 and 26 INVx4 SLVT stages for lanes 0
to 3), apart from the tree that clocks the rest of the block. The gate
drives the lane's 32 launch flops and, through a replica of the launch
flop and a pin driver, the pin dac_fclk{g}. The data at dac_data{g} change
after a rising edge of dac_fclk{g}, and the retimer captures them on the
next rising edge. The block is timed against the retimer figures below,
with 4 fF on every dac_data and dac_fclk pin.

=====================================================  ===========
Quantity                                               Value
=====================================================  ===========
Retimer setup, maximum output delay                    420 ps
Retimer hold of −80 ps, minimum output delay           +80 ps
Window of every data pin against its fclk pin          ±20 ps
Setup slack with data 20 ps late                       473 ps
Hold slack with data 20 ps early                       52 ps
=====================================================  ===========

The arrival of dac_fclk{g} at its pin after the same edge of core_clk at
its pin is listed below for run r08, early to late with OCV over the four
lanes. The retimers see each lane's clock delayed by that much against the
chip's core_clk.

======  =================  =================
Corner  Rise (ps)          Fall (ps)
======  =================  =================
SS      279.0 to 365.2     269.9 to 354.9
FF      162.8 to 209.9     161.9 to 209.2
======  =================  =================

At SS the fall arrives 9.0 to 10.3 ps before the rise, and at FF 0.7 to
1.0 ps before it (section 5). In run r05, whose lane gates hung from the
tree, the fall arrived 12 to 14 ps after the rise at SS.

While transmit is parked, dac_fclk{g} stays low and dac_data{g} holds
zeros, and the first and last vectors around a park are zeros captured by
an fclk rise. While core_clk is in reset, the lane gates are held open, so
dac_fclk{g} runs and dac_data{g} carries zeros. The lanes park within 12
cycles after the reset ends, because transmit is muted at reset.

2.3 Scan shift
--------------

In scan shift every clock pin runs at 100 MHz from the tester, with
scan_mode and scan_en high. scan_mode opens every clock gate, so
dac_fclk0..3 also run at 100 MHz during shift and the retimers see the
launch flops' shift data on dac_data. In the functional mode scan_mode and
scan_en must be held low. The ten chains are listed below, with the
lengths of run r08.

======  ===============  ==========  =======================================
Chain   Pins             Clock       Flops, r08
======  ===============  ==========  =======================================
0 to 7  scan_in[0..7],   core_clk    1,195 each
        scan_out[0..7]
8       scan_in[8],      mon_clk     84
        scan_out[8]
9       scan_in[9],      cfg_clk     81
        scan_out[9]
======  ===============  ==========  =======================================

A chain inverts through the QN outputs of its scan flops, so a bit leaves
scan_out[i] inverted once for each flop of the chain. Twelve lockup latches
stand where a chain passes from one clock branch to another inside the
block. A chip that joins chains of different clocks needs its own lockup
latch between them. Every data and scan pin is timed in shift with 0 to
3 ns of input and output delay against its clock, which is 30% of the
shift period.

3 Resets
========

Each clock has its own active-low reset pin, core_rst_n and cfg_rst_n on
the north edge and mon_rst_n on the south edge. Each is synchronized in its
own domain by three flops without asynchronous clear, so assertion and
release both take effect three or four cycles after the pin changes, and
the clock must run while its reset is low. The pins are timed only as a
delay of at most one core_clk period to their synchronizers. The minimum
lengths are given below.

============  ================  ==============================================
Reset         Minimum length    Effect
============  ================  ==============================================
core_rst_n    8 core_clk        control and state registers and lane launch
                                flops, no reg_ack until released
mon_rst_n     8 mon_clk         capture and write side, the read side realigns
cfg_rst_n     8 cfg_clk         register port, a pending access is cancelled
============  ================  ==============================================

A reset of one domain leaves the others running. At power-up, or whenever
core_rst_n and cfg_rst_n are asserted together, core_rst_n must be
released no earlier than cfg_rst_n, so that no request from the register
port's random start state reaches the core. The effect of each reset alone
is given in the TITLIS-IQC specification, section 11.

After a reset of core_clk, transmit is muted, the monitor is stopped and
the loops hold. Software starts the block by writing CTRL.

4 Register port
===============

The register port is a four-phase request and acknowledge on cfg_clk: the
controller raises reg_req with reg_write, reg_addr and reg_wdata stable,
the block raises reg_ack with reg_rdata valid, the controller drops
reg_req, and the block drops reg_ack. Each instance has its own port. The
handshake is specified in the TITLIS-IQC specification, section 9.1, its
cycle bounds in the TITLIS-IQC interface, section 6.2, and the register
map in the specification, section 9.2, and the interface, section 7.

Release 1.2 changes two registers for software and adds one, as the
table below gives. Software reads REVISION once after reset. On revision
0 it takes the difference of two readings of PERIODS and FRAMES, and on
revision 1 it clears them by a write and takes the write's returned word
as its reading, which counts every event once (specification, section
9.3). The rest of the register map and the handshake's bounds are
unchanged.

Release 1.2 also gives four behaviours at the ports that releases 1.0 and
1.1 miss. An ACC_DATA read never returns the sum of part of a slot. An
access that the core side acknowledged before a core_clk reset returns the
word from before the access and is not performed again. A monitor stop
drops a frame that is inside the FFT. dac_data carry zeros from the first
cycle after a core_clk reset reaches the logic. The TITLIS-IQC release
notes, section 1, list them with the cases that release 1.1 misses.

=========  ==========  ======================================  ======================================
Address    Register    Releases 1.0 and 1.1                    Release 1.2
=========  ==========  ======================================  ======================================
0x06       PERIODS     RO, cleared by a core_clk reset only    WC, a write returns the counts and
                                                               takes them off both halves
0x07       FRAMES      RO, cleared by a core_clk reset only    WC, as PERIODS
0x32       REVISION    unlisted, reads 0                       RO, reads 1
=========  ==========  ======================================  ======================================

5 East window
=============

Every data pin of a lane group must lie within ±20 ps of the group's fclk
pin at SS and at FF with 5% OCV. The figures are taken as output skew,
rising data against rising fclk and falling data against falling fclk,
with equal loads of 4 fF at both pins, on the final database with
extracted parasitics. The window is the retimer's trim range.

Run r08 meets the window at both corners. At SS every pair lies within
−17.1 to +18.5 ps and at FF within −9.2 to +8.1 ps, where run r05 reached
−23.0 ps at SS. The ranges by lane are listed below, early to late over
the 32 data pins of the lane.

====  ==================  ==================  ==================  ==================
Lane  SS, rise (ps)       SS, fall (ps)       FF, rise (ps)       FF, fall (ps)
====  ==================  ==================  ==================  ==================
0     −17.1 to +11.7      −10.1 to +18.2      −9.2 to +6.8        −7.7 to +8.1
1     −17.0 to +11.7      −9.7 to +18.5       −9.2 to +6.7        −7.8 to +7.9
2     −17.1 to +11.2      −10.1 to +17.8      −9.2 to +6.6        −7.7 to +7.9
3     −16.9 to +10.3      −9.8 to +17.2       −9.1 to +6.1        −7.7 to +7.4
====  ==================  ==================  ==================  ==================

Every data edge, rising or falling, is launched by the rise of core_clk,
while the fall of dac_fclk{g} follows the fall of core_clk. In run r05 the
lane gates hung from the clock tree, whose buffers are slower to fall than
to rise at SS, so each pin's falling pair lay 15.6 to 16.0 ps below its
rising pair and reached −23.0 ps. In run r08 both edges reach each lane
gate through the inverter pairs of its trunk, so each edge passes as many
rising as falling stages. Data and forwarded clock share the trunk and the
gate, and the OCV of that shared path (62.3 to 65.0 ps at SS, 32.3 to
34.1 ps at FF) is removed from the figures, so only the paths after the
gate count.

At SS each pin's falling pair now lies 6.5 to 7.3 ps above its rising
pair, and at FF 1.1 to 1.6 ps above it, because the fall of dac_fclk{g}
now leads its rise (section 2.2). Most of that lead comes from the
BUFx4_ASAP7_75t_R driver that the constraints assume at the core_clk pin,
whose fall is faster than its rise, and the rest from the lane gate and
the forwarded clock's stages. The chip's own core_clk driver takes the
place of that model, so a difference between its rise and fall delays, or
a duty cycle away from 50% at the pin, moves every falling pair by the same
amount and leaves the rising pairs as they are. Within a lane the pins
agree within 3 ps, because each lane's launch flops, pin drivers and
forwarded clock stage are placed as one column beside its pins.

The figures of every data pin, early and late for each transition at SS
and at FF, are given in the table East window by pin, run r08, of the run
records. The project's east window check writes them on the final
database, and the table is generated from its output.

The retimer trims each data input against its fclk within ±20 ps. The
offset that a bit's trim must remove is its figure from the per-pin table
plus the difference between the chip's routes of that data pin and of its
fclk pin up to the retimer. The routes of one group must therefore be
matched in layer, length and load, so that this difference stays near zero
and the sum stays within the trim range. The table gives both corners and
both transitions, because a bit's offset moves between them with process,
voltage and temperature, and a trim that is set once must suit the bit in
every case. In run r08 the figures of each pin span 32.5 to 33.3 ps over
both corners and transitions (38.6 to 39.4 ps in run r05). With matched
routes every figure of every pin lies within the trim range, and each
pin's figure nearest the edge of the range lies 1.5 to 3.7 ps inside it.
That figure is the late one of the falling pair or the early one of the
rising pair at SS. A difference of up to 1.5 ps between the routes of a
data pin and of its fclk pin therefore keeps every bit within the range.

6 Performance
=============

The figures of one instance are listed below. Power and IR drop are those
of run r08 at SS, on the workload run of the testbench with the parasitics
extracted from the layout. Sign-off gives the total, macro and IR figures,
and the project's idle power check gives the standard-cell figures at full
load and idle. They are estimates, because the register file macros have
typical views only.

=============================================  ====================  ==============
Figure                                         Value                 Source
=============================================  ====================  ==============
Complex samples per core_clk cycle             8                     bench
Transmit latency, west pins to east pins       9 cycles, constant    bench
New taps live after a transmit period ends     773 cycles (≤ 1,024)  bench
Power at full load, SS                         89.8 mW               r08, sign-off
Of which in the ten macros                     62.2 mW               r08, sign-off
Supply current at full load, SS, 0.63 V        143 mA                r08
Standard cells at full load and idle, SS       33.8 mW, 1.905 mW     r08, own check
Idle against full load, standard cells         5.6% (≤ 15%)          r08, own check
Static IR drop, VSS and VDD                    1.06%, 1.04%          r08, sign-off
Power assumed for each macro                   1.5 mW, 2.4 mA        specification
=============================================  ====================  ==============

A vector present at the west pins in cycle t leaves the east pins in cycle
t + 8, and its last two samples in cycle t + 9, for every alignment and
every tap set. The tap update is counted from the end of the transmit
dither period to the first vector with the new taps at the east pins, with
4-frame slots and the largest monitor delay of 252 cycles. Idle means
transmit muted, monitor stopped and loops holding. The macro figure is
the sum of the power that the macros' typical views give for the workload
(47.2 mW) and the 1.5 mW per macro that the specification assumes
(section 14.4).

The IR drop of r08 is 6.7 mV on VSS and 6.6 mV on VDD of the 0.63 V
supply, worst at the FFT delay macro, with ideal supplies at the block's
M6 supply pins. The chip's grid drop up to those pins adds to it. If the
chip holds the specification's 2.5% from its own supply to the cells, its
grid may drop at most 1.44% (9.1 mV) at each instance at the r08 figure.

7 Physical
==========

7.1 Outline
-----------

The outline is fixed at RTL freeze, and run r08 is built on it. It is
listed below.

=======================  =====================================
Item                     Value
=======================  =====================================
Die                      138.672 × 166.320 µm, 23,063.9 µm²
Core                     134.352 × 162.000 µm at (2.16, 2.16)
Die height over width    1.1994
=======================  =====================================

The pin and strap positions below are those of run r08, read from its
final database and its power grid.

7.2 Pins
--------

The 433 signal pins lie on the die boundary, on M4 on the west and east
edges and on M5 on the north and south edges, each 0.096 µm deep and
0.024 µm wide on the 0.048 µm track grid. They are placed by edge as
listed below.

=====  =====  =====  ===================================================  ====================
Edge   Pins   Layer  Order                                                Span in r08 (µm)
=====  =====  =====  ===================================================  ====================
West   129    M4     tx_data[0] at the south end to tx_data[127],         y 63.948 to 162.780
                     tx_valid at the middle
East   133    M4     core_clk at the middle of the edge, then lane        y 83.148 to 162.876
                     groups 0 to 3 northwards, each with dac_fclk{g}
                     between dac_data{g}[0..15] and [16..31]
South  56     M5     mon_clk, mon_rst_n, mon_data[0..31] west to east,    x 12.444 to 29.916,
                     then scan_en, scan_mode, scan_in, scan_out           x 42.492 to 55.836
North  115    M5     cfg_clk, cfg_rst_n, reg_req, reg_write, reg_addr,    x 4.572 to 67.932,
                     reg_wdata, reg_rdata, reg_ack, core_rst_n, then      x 71.196 to 133.644
                     bias_strobe, bias_i, bias_q, bias_phase
=====  =====  =====  ===================================================  ====================

The west pins lie above the monitor band, which holds the macros in the
southern 60.4 µm of the core. Each lane group spans about 19 µm at a
pitch of about 0.59 µm, beside the column of its launch flops.

7.3 Supplies and layers
-----------------------

VDD and VSS leave the block as horizontal M6 straps, 0.288 µm wide, across
the whole core width (x 2.16 to 136.512 µm). Each net has 30 straps at a
pitch of 5.4 µm, VSS from y = 2.673 µm and VDD 0.384 µm above each VSS
strap. Inside the block they join M5 straps of the same pitch, the
M1 and M2 rails of the rows and the macros' M4 straps.

The block routes signals on M2 to M7 and its clocks on M4 to M7, with the
core_clk trunk on M6 and M7. In r08 it uses 2,334 µm of M7 wire, 1.1% of
the layer at global routing, and nothing above M7. The chip may route over
the block on M8 and M9 only, and it reaches the M6 supply straps through
vias in M7, which must land where the block's own M7 wiring leaves room.

7.4 Four instances
------------------

Each instance has pins on all four edges, so the four instances cannot
abut, and the chip needs routing space on every side of each. Between
them, the chip must provide the following:

- core_clk, mon_clk, cfg_clk and the three resets at each instance's
  pins, and a register port, a monitor ADC and DAC retimers for each,
- the east edge of each instance beside its retimers, with the routes of
  each lane group matched as section 5 describes,
- a supply grid on M8 and M9 that reaches every instance's M6 straps,
  for about 143 mA each at full load at SS (r08) and an IR drop within
  the share that section 6 leaves,
- placement in the R0, MX, MY or R180 orientation only, because a turn of
  90 degrees would lay the M6 supply pins and the M4 and M5 signal pins
  across their layers' preferred directions,
- the 10 scan chains of every instance, 40 in all, brought out or joined
  with lockup latches where clocks differ.

8 Open items
============

Sign-off of run r08's build gives SIGNOFF PASS in both modes at every
corner, both in the whole run with ``--record`` and with ``--release``,
which judges release 1.1. Every own check of the targets that sign-off
does not measure passes on the same final database, so release 1.1 is
signed off. Run r08 closes the two misses of release 1.0, core_clk skew and
the east window at SS. The items below stay open.

- Release 1.2's ECO with the four port mends routes in place: its run
  r17, made on run r16's clean-clone rebuild of release 1.1, passes
  sign-off at every corner in both modes and every own check on its final
  database (TITLIS-IQC runs, run r17), but
  release 1.2 is not yet made, since one uninterrupted ``make signoff`` of
  both configurations in a clean clone is still to be run. What release
  1.2 changes for software is in section 4.
- The mon_capture mutant survives. It is argued to change no output that a
  legal input reaches, but its equivalence proof with an invariant ends
  undecided, because the invariant is not yet inductive (TITLIS-IQC
  mutants, section 3). The other survivors of run r08's mutant check, in
  mon_fbuf, est_dither and est_corr, are proved equivalent by the
  project's own proofs (TITLIS-IQC mutants, section 3).
- The timing abstract first shipped with release 1.1 counted the core_clk
  port net twice and read input setup and output hold up to 8.9 ps better
  than flat timing. The views in the repository are its correction, made
  from the same database of run r08, and every one of the 132 comparisons
  of ``make views_check`` now lies within 0.7 ps of flat timing (TITLIS-IQC
  hand-off views, section 8). A chip that took the first models should
  take these.
- The routed design of run r08 holds 76,444 placed cells by sign-off's
  count, 1.53 times the requirements' estimate of 50,000 at NTAPS 4, the
  nearest of the accepted values, because the FFT and the estimator came
  out at 3.4 and 2.2 times their first estimates. The specification's
  planned size of 75,100 is the measured one (TITLIS-IQC specification,
  section 15.3), which r08 meets at 1.02 times, and an area recovery is
  later work.
- The margins are small. In run r08 core_clk skew passes with 6.7 ps of
  margin (73.3 ps against 80 ps) and the east window at SS with 1.5 ps
  (+18.5 ps against +20 ps). The lanes' launch flops set both ends of the
  skew, and no stage of the tree is shared by every sink, so no OCV is
  removed from it. The SS window's margin is that of the falling pairs'
  late figures (section 5).
