==========================
TITLIS-IQC design review
==========================

1 Findings
==========

The TITLIS-IQC plan was reviewed against its requirements before design
work. Each finding below was shown with a failing case, and its fix is now
part of the TITLIS-IQC specification. A finding is serious when it breaks a
function or a target, and minor otherwise. The last column names the
testbench run, model check, project script or sign-off check that covers
the finding, with the figure of run r03, r05 or r08 where the layout
decides it.
Testbench runs are named as the bench selects them (+test=NAME), and the
project's scripts by their make target.

.. list-table::
   :header-rows: 1
   :widths: 5 33 7 33 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Taken as a minimum output delay of −80 ps, the retimer's hold would
       demand data 88 ps after dac_fclk. The skew target keeps data within
       20 ps of it, so all 128 data pins fail hold by 68 to 108 ps at SS and
       FF.
     - serious
     - The −80 ps is the retimer's hold time, which is a minimum output
       delay of +80 ps, as the specification's limits state. Hold slack is
       then at least 52 ps (specification, section 14.6).
     - Sign-off sdc, which compares the dac_data output delays (80 to 420
       ps against fclk) with the specification's, and sign-off slack, which
       includes output hold at SS and FF. In r03 sdc passes and the worst
       functional output hold slack at FF is +59.5 ps (reg_rdata[13]), so
       every dac_data pin meets hold. The ±20 ps window is checked by make
       check_forwarded (R9).
   * - R2
     - Q can lead I by 8 samples, so I waits one vector, and the centre tap
       carries c = 2 samples into the next vector. The latest sample already
       leaves after 9 cycles, the limit, so the two reserve stages of the
       plan did not exist.
     - serious
     - The latency is stated as 8 cycles plus c samples. A stage added for
       timing is paid for by merging two others or by feeding the
       lookahead vector from the pins (section 3.4).
     - Model check test_latency_of_every_sample_position (make model_test),
       for every ALIGN setting and NTAPS 4 to 6. Bench run transmit, with
       an impulse at each of the 8 sample positions for ALIGN −8, −1, 0, 3
       and 7 and after a wake, and the filter model compared on random
       traffic for ALIGN −5, −4, 1, 2 and 6. Bench run workload, whose
       tx_latency_cycles (9) is a sign-off goal. ALIGN −7, −6, −3, −2, 4
       and 5 are not covered on the RTL.
   * - R3
     - The monitor frame grid followed the unknown mon_clk phase and the
       write side's reset release, so frames could straddle two dither
       slots. At half a frame off with one-frame slots, tone 7's response
       drops to 0.195 and turns by 79 degrees, and beyond 0.6 of a frame the
       loop runs away.
     - serious
     - The frame buffer is a ring of words with a word pointer in Gray
       code. The read side cuts each frame at the word written D cycles
       after a transmit frame boundary, to within one word (section 5.2).
     - Bench run monitor (two seeds), with the slot sums compared with the
       reference model's bin powers for D of 40, 160 and 100 cycles, slots
       of 1, 2 and 4 frames, and a new mon_clk phase after a mon_clk reset.
       Bench run reset_mon, with a mon_clk reset at every third mon_clk
       cycle of a frame and the sums compared after a new phase. Bench run
       loop for convergence.
   * - R4
     - A monitor start in mid-period, a frame lost to a mon_rst_n pulse or
       frames arriving during a hold left stale, unknown or wrapped sums in
       the accumulators, and every integrator stepped on them.
     - serious
     - Frames are counted per slot, and an incomplete slot invalidates the
       period. An invalid period updates nothing. The first period after a
       core_clk reset or a release is invalid, and so is the period running
       when a frame marked as a restart (the first of each alignment)
       reaches the estimator, or, if none runs then, the next period to
       start. Nothing is added during a hold (sections 7 and 8.1).
     - Bench run loop, in which no integrator moves on the first period
       counted after a release, after a monitor start or after a second
       release.
       Bench run reset_mon, in which a mon_clk reset in mid-traffic makes
       the period invalid. Bench run monitor, in which FRAMES accumulates
       nothing while the loops hold, and a mon_clk stop in mid-frame makes
       a period invalid and the next one valid.
   * - R5
     - With 8-frame slots the monitor's period end trails the transmit
       period end by the loop delay and about 160 cycles of pipeline. The
       new taps then miss the first slot boundary and go live 1,025 cycles
       or more after the period end.
     - serious
     - The update is counted from the transmit period end, slots are 1, 2
       or 4 frames, D is at most 252 cycles and the tap sequence at most
       256. Taps are ready at 668 cycles and at the pins at 773 (section
       8.7).
     - Bench run workload, with 4-frame slots and D = 252 cycles (MON_DELAY
       63), whose tap_update_cycles (773) is a sign-off goal against 1,024.
   * - R6
     - The register file's clock gate opened only on a write, so it never
       sampled the synchronous reset, and every register and bias word stayed
       unknown. A lane parked out of reset left dac_data unknown too.
     - serious
     - The gate wrapper ORs the domain's synchronized reset into the
       enable, and each minimum reset length covers the gate latency
       (sections 10 and 11).
     - Four-state check (make xcheck, Icarus), with its failing self-test.
       Bench run regs reads every reset value, and reset_core and reset_cfg
       read them again after resets. reset_core also checks that dac_data
       is zero and dac_fclk low after a reset. Sign-off gatesim from three
       random starts and from all ones, on the synthesized and the final
       netlist (r03: pass).
   * - R7
     - A core_clk reset alone cleared the read pointer but not the write
       pointer, so the reader trailed by one frame and tore every frame. A
       mon_rst_n alone moved the Gray pointer by several bits in one edge,
       which core_clk could sample wrongly.
     - serious
     - The write pointer is cleared only while core_clk is also in reset.
       A reset of either side drops the frame in progress, invalidates the
       period and realigns the read side (sections 5.1, 5.2 and 11).
     - Bench run reset_core, with a core_clk reset at every fifth core
       cycle of a frame while the monitor runs, and bench run reset_mon,
       with a mon_clk reset at every third mon_clk cycle of a frame, each
       followed by slot sums compared with the reference model. Sign-off
       crossings, with the Gray pointer listed (r03: pass).
   * - R8
     - A core reset just after the core acknowledged a write cleared the
       acknowledge while reg_req was still high. The write was repeated
       after the reset and a later read was paired with stale reg_rdata.
     - serious
     - The cfg_clk side owns reg_ack. It clears it only after reg_req is
       seen low and forwards a request only while it is not yet
       acknowledged (section 9.1).
     - Bench run reset_core: a core_clk reset at each of 80 core cycle
       offsets into a write or a read, an access in the first cycle after a
       reset at 9 phases, and no reg_ack during a 300-cycle reset. Bench
       run reset_cfg: a cfg_clk reset at each of 12 offsets into a write
       and a read and a request held through a reset at 14 offsets, each
       followed by a write and a read.
   * - R9
     - With RVT cells the paths after the lane gate are 152 to 171 ps at SS.
       5% OCV between late data and early clock then takes 15 to 17 ps of
       the ±20 ps window on its own.
     - serious
     - Launch flops, port buffers and the fclk chain are SLVT, about
       105 ps, so OCV takes 11 ps and 9 ps remain for mismatch and corner
       tracking (section 14.6).
     - East window script (make check_forwarded) at SS and FF on the final
       database, and the SLVT share in make check_cells. r08 gives −17.1 to
       +18.5 ps at SS and −9.2 to +8.1 ps at FF (both pass), with 4.9% SLVT.
   * - R10
     - With the kit's gate and buffer delays and the flow's clock wire
       values, a trunk from a south-east pin to the west edge gives about
       424 ps of insertion with OCV, over the 350 ps limit.
     - serious
     - The core_clk pin is at the middle of the east edge. Each lane gate
       is clocked from the pin by an SLVT inverter trunk of its own, and an
       SLVT tree on M6 and M7 reaches the other gates, each at its unit's
       centroid (sections 14.3 to 14.5).
     - Clock script (make check_clock) at SS on the final database: r08
       gives an insertion of 281.3 ps and a skew of 73.3 ps (both pass).
       Sign-off clocks, which passes in r08.
   * - R11
     - Two rows of unrotated 28 µm macros need 56 µm, more than the planned
       southern third of 47 µm, and would take the corner planned for lane 0
       and the core_clk pin. Soft blockages would also empty the channels
       meant for the accumulate logic.
     - serious
     - The monitor band is 60 µm tall, the core_clk pin sits above it, and
       channels that hold logic stay open (section 14.2).
     - Floorplan check (make check_floorplan, in CI on the legalized
       placement: macro positions, orientations, halos and pin sides), with
       its two failing cases. Sign-off macros and placement (r03: pass).
   * - R12
     - The last vector before a park was never captured because dac_fclk
       stopped low. The first rise after the wake captured it, followed by
       up to six stale vectors.
     - minor
     - Mute drains zeros through the pipeline before the lanes park, and a
       wake opens the lane gates before the datapath gates (section 3.6).
     - Bench run transmit: mute during traffic, then the last two vectors
       before the park are zeros and dac_fclk stops low, and after the wake
       the vectors match the filter model and the impulse latency holds.
   * - R13
     - With asynchronous assertion, a reset arriving near a core_clk edge
       reached the clock gate enables in mid-cycle. It could put a runt
       pulse on dac_fclk and the gated clocks and start the lanes in
       different cycles, and static timing covers only the release.
     - serious
     - The reset synchronizers have no asynchronous clear, so assertion is
       synchronized too, and the added latency is part of each minimum reset
       length (section 11).
     - Bench runs reset_core, reset_mon and reset_cfg, with resets of the
       minimum length at many offsets, and in reset_cfg all three together
       from a random state. Sign-off crossings, which checks the reset
       synchronizers' structure (r03: pass). A runt pulse itself is not
       covered, since a zero-delay simulation cannot show one.
   * - R14
     - After a cfg_clk reset, an ACC_DATA read could still wait in the core
       domain for up to one slot (256 core cycles). Its late acknowledge
       then completed the next request, so a following write was reported
       done but never performed.
     - serious
     - The core side cancels an access not yet performed when the request
       falls, and the cfg_clk side forwards no new request until the
       synchronized core acknowledge is low (section 9.1).
     - Bench run reset_cfg: in 8 trials a cfg_clk reset 1 to 4 cycles into
       an ACC_DATA read with 4-frame slots running, each followed by a
       write of ALIGN that must read back.
   * - R15
     - A loop update that went live inside a measurement period, such as
       in slot 7 of the next period with one-frame slots, changed the image
       power within that period. The other loops read it as error, and a
       worked case gives a false phase error of 87d and a step of 43d away
       from the correct value, d being the dither amplitude.
     - serious
     - Each measurement period starts at the slot boundary at which the
       previous update goes live and correlates the 16 slots that follow,
       which hold whole cycles of every tone (section 8.1).
     - Bench run loop (the error halves within two updates and ends within
       12 of the target) and bench run workload, whose tap_update_cycles
       counts from the boundary at which the previous update went live, so
       a period started one 4-frame slot late reads 1,029 and fails the
       goal. The period start itself is not covered, since no check
       compares it with that boundary.
   * - R16
     - During a loop hold the coefficient bank kept swapping at every slot
       boundary between the last set and a half-written shadow set.
     - serious
     - A swap takes only a set marked complete. On a hold the estimator
       finishes the set in progress and then writes none (sections 3.5 and
       8.6).
     - Bench run taps: a hold just after the target slot begins with
       4-frame slots, and at 8 points of a 1-frame slot, each followed by a
       check that the active set and the bias words are those of one
       complete set, with at most one bias_strobe after the hold.

2 Coverage
==========

Every finding has a test or a run that covers it. The testbench runs
named above are workload, transmit, taps, monitor, loop, reset_core,
reset_mon, reset_cfg and regs. In the sign-off of run r03 every bench run
then in place passed on the sources, and gatesim passed them on the
synthesized and the final netlist. The model check of R2 is one of the
reference model's own tests (make model_test). The four-state check of R6,
the floorplan check of R11 and the clock and east window scripts of R9
and R10 are the project's own scripts, and each has a case on which it
must fail.

Three findings are covered only in part. R2 is checked on the RTL for 10
of the 16 ALIGN settings and for all of them on the model. R13's runt
pulse cannot appear in a zero-delay simulation, so only the synchronized
structure that prevents it is checked. R15's measurement period start is
checked only through the loop's convergence and the tap update figure.

Both layout findings pass in run r08 (release 1.1). The east window is
−17.1 to +18.5 ps at SS, which leaves 1.5 ps of margin, and the skew is
73.3 ps against 80 ps. The record of run r08 gives the clock structure
that met them.

3 Review of the counter clear
=============================

Release 1.2 clears PERIODS and FRAMES on a write and adds REVISION. The
change was reviewed before its RTL patch was written, against the
requirements and the specification, by a reviewer with no part in it. The
review worked the register port, the transfer into core_clk and both
counters cycle by cycle, with core_clk and cfg_clk resets, clears that
meet increments, and the accumulator's gated clock. Its findings and
their fixes are listed below. The counters run is the testbench run added
with the patch (+test=counters).

.. list-table::
   :header-rows: 1
   :widths: 5 33 7 33 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - A revision field in ID[7:4] makes release 1.2 read 0x5449_5114.
       Software and the release's own bench take NTAPS from ID[7:0], read
       20, and reach CROSS, ACC_ADDR and ACC_DATA as taps.
     - serious
     - ID stays 0x5449_5100 + NTAPS. The revision is a new read-only
       register at 0x32, which releases 1.0 and 1.1 read as 0 (section
       9.3).
     - Counters run: ID reads 0x5449_5104, REVISION reads 1 and ignores a
       write, 0x33 reads 0. The run fails on release 1.1's RTL (REVISION
       reads 0).
   * - E2
     - FRAMES counts on the accumulator's gated clock, whose enable flop
       acts one edge late. With the monitor stopped, a clear decoded from
       the write alone never sees a clock edge, and a FRAMES write followed
       by a read returns the old count.
     - serious
     - The accumulator's gate enable takes the write's start, one edge
       ahead of the edge at which the clear acts (section 10). No register
       is added.
     - Counters run: a FRAMES write with the monitor stopped returns the
       held count, and FRAMES then reads 0.
   * - E3
     - Software reads a counter in one access and clears it in a later
       one, at least 17 core_clk cycles after. Frames counted in between
       are in neither reading, and the rule for an event at the clear's
       edge cannot be seen at the port.
     - serious
     - The clearing write returns the count, taken one edge before the
       clear, and the clear takes off exactly that count. The returned
       word and later readings count every event once (section 9.3).
     - Counters run: 128 FRAMES clears swept over every core_clk phase of
       the frame return exactly 255 frames in all, 6 of them within one
       edge of a frame, and the same with the loops held for skipped.
       PERIODS is swept with 160 clears.
   * - E4
     - A clear or revision decode that reuses the index bits [2:0] of the
       read multiplexer also clears on writes to 0x0E, 0x16, 0x17, 0x1E and
       every other address ending in 6 or 7.
     - serious
     - The clears compare all eight address bits.
     - Counters run: writes to all 62 other addresses ending in 6 or 7,
       with the counters still and while they count, clear nothing.
   * - E5
     - The clock gate table still gave the accumulator gate as enabled by
       a running monitor or a register read.
     - minor
     - The table lists the drain and the FRAMES write (section 10).
     - Counters run, as for E2.
   * - E6
     - Section 9.1 said a reset can never repeat a transfer, while a
       request held through a cfg_clk reset is performed again, which a
       clearing write shows.
     - minor
     - Section 9.1 states when the core side performs an access again, and
       section 9.3 gives the outcome.
     - Counters run: reg_req held high through a cfg_clk reset at 12
       points of a FRAMES write, with no frame counted twice.
   * - E7
     - The interface called a WC register read-only, whose writes are
       ignored, and gave ID as 0x5449_5105 where NTAPS 4 gives 0x5449_5104.
     - minor
     - WC registers are defined apart from RO ones, and the ID value is
       corrected. The release notes list the change of 0x06 and 0x07.
     - Regs run, which reads ID and checks that RO registers ignore
       writes.

The review found no fault for a clear during a core_clk reset, an access
in the first cycle after one, a clear of one register while the other
counts, counter wrap, scan shift and capture, or the handshake bounds of
the interface.

The first RTL of the change subtracted the returned word from each counter
behind the register port's address decode, and run r12's first build
missed setup at SS by 876 ps on that path. The RTL now takes what is left
after the clear as 0 or 1, from bit 0 of the counter against bit 0 of the
word. This rests on two facts of the design, not on a check in hardware:
the word is taken exactly one core_clk cycle before the clear (the
register port loads the read word at the start of the access and raises
the write in the next cycle), and each counter steps by at most one a
cycle. A later change that breaks either fact breaks the clear. The
counters run covers a clear in mid-count and a clear that meets an
increment on both registers; no formal proof of the equivalence with the
subtraction was made.
