==========================
TITLIS-IQC design review
==========================

1 Findings
==========

The TITLIS-IQC plan was reviewed against its requirements before design
work. Each finding below was shown with a failing case, and its fix is now
part of the TITLIS-IQC specification. A finding is serious when it breaks a
function or a target, and minor otherwise. The last column names the
testbench run, project script or sign-off check that is planned to cover
the finding. None of them has been run yet.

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
     - Sign-off sdc and slack checks (output hold of dac_data at SS and
       FF), and the east skew script.
   * - R2
     - Q can lead I by 8 samples, so I waits one vector, and the centre tap
       carries c = 2 samples into the next vector. The latest sample already
       leaves after 9 cycles, the limit, so the two reserve stages of the
       plan did not exist.
     - serious
     - The latency is stated as 8 cycles plus c samples. A stage added for
       timing is paid for by merging two others or by feeding the
       lookahead vector from the pins (section 3.4).
     - transmit run with an impulse at every sample position and ALIGN
       setting, and the tx_latency_cycles figure of the workload run.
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
     - monitor run at several mon_clk phases, with slot labels checked
       against the reference model, reset_mon run at several points, and
       loop run for convergence.
   * - R4
     - A monitor start in mid-period, a frame lost to a mon_rst_n pulse or
       frames arriving during a hold left stale, unknown or wrapped sums in
       the accumulators, and every integrator stepped on them.
     - serious
     - Frames are counted per slot, and an incomplete slot invalidates the
       period. An invalid period updates nothing, the first period after any
       reset, monitor start or release is invalid, and nothing is added
       during a hold (sections 7 and 8.1).
     - monitor run with a start in mid-period, reset_mon run in mid-slot
       and loop run with hold and release, each checking that no
       integrator moves on an invalid period.
   * - R5
     - With 8-frame slots the monitor's period end trails the transmit
       period end by the loop delay and about 160 cycles of pipeline. The
       new taps then miss the first slot boundary and go live 1,025 cycles
       or more after the period end.
     - serious
     - The update is counted from the transmit period end, slots are 1, 2
       or 4 frames, D is at most 252 cycles and the tap sequence at most
       256. Taps are ready at 668 cycles and live at 768 (section 8.7).
     - loop run with 4-frame slots and D = 252, and the tap_update_cycles
       figure of the workload run.
   * - R6
     - The register file's clock gate opened only on a write, so it never
       sampled the synchronous reset, and every register and bias word stayed
       unknown. A lane parked out of reset left dac_data unknown too.
     - serious
     - The gate wrapper ORs the domain's synchronized reset into the
       enable, and each minimum reset length covers the gate latency
       (sections 10 and 11).
     - Four-state Icarus simulation (no control output unknown after
       reset), and regs run reading every reset value.
   * - R7
     - A core_clk reset alone cleared the read pointer but not the write
       pointer, so the reader trailed by one frame and tore every frame. A
       mon_rst_n alone moved the Gray pointer by several bits in one edge,
       which core_clk could sample wrongly.
     - serious
     - The write pointer is cleared only while core_clk is also in reset.
       A reset of either side drops the frame in progress, invalidates the
       period and realigns the read side (sections 5.1, 5.2 and 11).
     - reset_core and reset_mon runs, each reset alone at minimum length in
       every cycle of a frame transfer, with the FFT output checked against
       the reference model afterwards.
   * - R8
     - A core reset just after the core acknowledged a write cleared the
       acknowledge while reg_req was still high. The write was repeated
       after the reset and a later read was paired with stale reg_rdata.
     - serious
     - The cfg_clk side owns reg_ack. It clears it only after reg_req is
       seen low and forwards a request only while it is not yet
       acknowledged (section 9.1).
     - reset_core and reset_cfg runs with a reset in every cycle of a write
       and a read, and an access in the first cycle after each reset ends.
   * - R9
     - With RVT cells the paths after the lane gate are 152 to 171 ps at SS.
       5% OCV between late data and early clock then takes 15 to 17 ps of
       the ±20 ps window on its own.
     - serious
     - Launch flops, port buffers and the fclk chain are SLVT, about
       105 ps, so OCV takes 11 ps and 9 ps remain for mismatch and corner
       tracking (section 14.6).
     - East skew script at SS and FF with OCV, after clock tree synthesis
       and after routing.
   * - R10
     - With the kit's gate and buffer delays and the flow's clock wire
       values, a trunk from a south-east pin to the west edge gives about
       424 ps of insertion with OCV, over the 350 ps limit.
     - serious
     - SLVT clock buffers and gates, a double-width trunk on M6 and M7 to
       the die centre, an H-tree to the unit gates and the pin at the middle
       of the east edge, for a budget of 260 ps (section 14.5).
     - Insertion and skew script after clock tree synthesis and after
       routing, and the sign-off clocks check.
   * - R11
     - Two rows of unrotated 28 µm macros need 56 µm, more than the planned
       southern third of 47 µm, and would take the corner planned for lane 0
       and the core_clk pin. Soft blockages would also empty the channels
       meant for the accumulate logic.
     - serious
     - The monitor band is 60 µm tall, the core_clk pin sits above it, and
       channels that hold logic stay open (section 14.2).
     - Floorplan check of the flow in CI (macro positions, orientations,
       keep-outs and pin sides), and the sign-off macros check.
   * - R12
     - The last vector before a park was never captured because dac_fclk
       stopped low. The first rise after the wake captured it, followed by
       up to six stale vectors.
     - minor
     - Mute drains zeros through the pipeline before the lanes park, and a
       wake opens the lane gates before the datapath gates (section 3.6).
     - transmit run with mute and wake, checking the first and last
       vectors at the pins.
   * - R13
     - With asynchronous assertion, a reset arriving near a core_clk edge
       reached the clock gate enables in mid-cycle. It could put a runt
       pulse on dac_fclk and the gated clocks and start the lanes in
       different cycles, and static timing covers only the release.
     - serious
     - The reset synchronizers have no asynchronous clear, so assertion is
       synchronized too, and the added latency is part of each minimum reset
       length (section 11).
     - reset_core, reset_mon and reset_cfg runs at minimum length in every
       cycle offset, and the sign-off crossings check of the reset
       synchronizer structure.
   * - R14
     - After a cfg_clk reset, an ACC_DATA read could still wait in the core
       domain for up to one slot (256 core cycles). Its late acknowledge
       then completed the next request, so a following write was reported
       done but never performed.
     - serious
     - The core side cancels an access not yet performed when the request
       falls, and the cfg_clk side forwards no new request until the
       synchronized core acknowledge is low (section 9.1).
     - reset_cfg run.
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
     - loop run, and the tap_update_cycles figure.
   * - R16
     - During a loop hold the coefficient bank kept swapping at every slot
       boundary between the last set and a half-written shadow set.
     - serious
     - A swap takes only a set marked complete. On a hold the estimator
       finishes the set in progress and then writes none (sections 3.5 and
       8.6).
     - taps run.

2 Coverage
==========

The testbench runs named above are workload, transmit, taps, monitor,
loop, reset_core, reset_mon, reset_cfg and regs. The layout findings are
covered outside the testbench. R9 and R10 rest on the project's own east
skew and insertion scripts, R11 on the floorplan check that CI runs on the
placed design, and R1 and R10 also on the sign-off run. The four-state
simulation of R6 is one of the project's own scripts.

In run r03, the first routed design, core_clk insertion is 284.8 ps at SS,
inside the limit that R10 protects, but skew is 107.9 ps and the east data
lie 12.6 to 105.3 ps after their forwarded clocks, because the launch
columns were not yet SLVT and the lane gates were clocked early. R9 is
therefore still open, and the clock stage has changed since that run.
