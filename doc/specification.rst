==========================
TITLIS-IQC specification
==========================

1 Design
========

TITLIS-IQC corrects the IQ modulator of one SSB direct-detect transmit
channel. It filters eight complex samples per core cycle on their way from
the DSP to the DAC retimers, watches the image sideband through a monitor
ADC, and closes six lock-in loops that trim modulator bias, I/Q skew, gain
and phase. The block is one flat ASAP7 level, top module ``titlis_iqc``, at
1.0625 GHz.

The units are listed below. Each is one module, and the register map of
section 9 controls them all.

======================  ===========  ==================================================
Unit                    Clock        Function
======================  ===========  ==================================================
tx_in                   core, gated  West input register, zeros while muted or invalid
tx_align                core, gated  Lookahead and integer Q alignment, −8 to +7 samples
tx_fir                  core, gated  Widely linear FIR, NTAPS taps on Q, one I-to-Q tap
tx_coef                 core, gated  Active and shadow coefficient banks, slot swap
tx_lane (4)             core, gated  Round, saturate, launch flops, lane gate, fclk
tx_ctrl                 core         Mute, drain, park and wake sequence
slot_timer              core         Transmit frame number, dither slots
mon_capture             mon_clk      Capture register, word packing, write pointer
mon_fbuf                core, gated  Frame buffer, pointer synchronizer, read side
fft                     core, gated  128-point real FFT and bin power
acc                     core, gated  Bin power sums per dither slot, eight macros
est                     core, gated  Correlation, loop integrators, taps, bias words
regs                    core, gated  Register file, core side of the handshake
reg_port                cfg_clk      Register port, four-phase handshake
======================  ===========  ==================================================

NTAPS is 4. It sizes the design, and 5 or 6 are also supported. The
value was chosen from the first synthesis as the one that comes nearest the
planned 50,000 placed cells. The centre tap is c = floor(NTAPS / 2), which
is 2.

2 Number formats
================

All quantities are two's complement unless stated. A right shift written
``>>>`` is arithmetic and rounds toward minus infinity. ``sat_n(x)`` limits
x to the range of an n-bit signed value.

=================  =====  =========================================
Quantity           Bits   Format
=================  =====  =========================================
Sample I, Q         8     integer, −128 to 127
Tap h[j], cross x  12     10 fractional bits, 1.0 = 1024
Product            20     sample times tap
FIR sum            23     sum of NTAPS + 1 products
Bin power          24     unsigned
Slot sum           32     unsigned
Integrator         24     loop state
Integrator value   12     integrator >>> 12
=================  =====  =========================================

3 Transmit path
===============

3.1 Samples and lanes
---------------------

Sample n of a vector (n = 0 is earliest) is tx_data[16n+7:16n] for I and
tx_data[16n+15:16n+8] for Q. With tx_valid low, or while transmit is muted,
the vector is replaced by zeros. Lane g drives

::

  dac_data{g}[31:0] = {Q'[2g+1], I'[2g+1], Q'[2g], I'[2g]}

so each lane carries two whole output samples.

Samples are numbered across vectors as m = 8t + n, where t counts vectors
at the west pins.

3.2 Alignment
-------------

The ALIGN register holds a, from −8 to +7. The aligned streams are

::

  Ia[m] = I[m − 8]
  Qa[m] = Q[m − 8 − a]

so Q moves a samples later than I for positive a and up to 8 samples
earlier for negative a. The I stream waits one vector, which gives Q one
vector of lookahead. The select takes its Q samples from a window of three
vectors.

3.3 Filter
----------

The output samples are

::

  I'[m] = Ia[m − c]
  Q'[m] = sat_8((S[m] + 512) >>> 10)
  S[m]  = Σ_{j=0}^{NTAPS−1} h[j]·Qa[m − j] + x·Ia[m − c]

Products are exact (20 bits) and the sum is exact (23 bits). The taps h[j]
and the cross tap x are those of the active coefficient bank in the cycle in
which the products of the output vector are formed. After reset the active
bank holds h[c] = 1024, every other tap 0 and x = 0, so Q' equals Qa
delayed by c samples.

3.4 Pipeline and latency
------------------------

The pipeline has eight register stages.

=====  ============================================================
Stage  Content
=====  ============================================================
1      tx_in register
1a     lookahead vector, the I stream's one-vector wait
2      alignment select over the three-vector window
3      partial products and first compression
4      product completion and first adder level
5      remaining adder levels
6      round and saturate
7      lane launch flops
=====  ============================================================

A vector present at the west pins in cycle t leaves the east pins in cycle
t + 8. Output sample m' carries input sample m' − 8 − c, so the last c
samples of each vector leave one vector later, in cycle t + 9. The transmit
latency is therefore 8 cycles plus c samples, 9 cycles for the latest
sample, for every ALIGN setting and every tap set. The data at the east
pins change after a rising edge of dac_fclk{g} and are captured by the
retimer on the next rising edge.

3.5 Coefficient banks
---------------------

tx_coef holds an active bank and a shadow bank, each of NTAPS taps and the
cross tap. The estimator writes the shadow bank one coefficient at a time
and then marks the set complete. At a transmit slot boundary a complete set
is copied into the active bank, and the boundary is then said to swap. A
boundary with no complete set leaves the active bank as it is. A set is
never copied while it is being written.

3.6 Mute, park and wake
-----------------------

CTRL.tx_mute is set at reset. Setting it replaces the input by zeros at
once. After 12 cycles, when zeros have reached the launch flops of every
lane, the lane gates and the datapath gates close, dac_fclk0 to dac_fclk3
stop low and STATUS.tx_parked is set. Clearing tx_mute opens the lane gates
first, so that the parked zeros are launched and captured, then the
datapath gates 2 cycles later, and 2 cycles after that the input is taken
from tx_data again. The first and last vectors at the pins around a park
are therefore zeros.

At the pins, with t the cycle in which the first west vector replaced by
zeros is present, the last dac_fclk{g} rise ends cycle t + 12. On a wake,
with w the cycle that the first dac_fclk{g} rise ends, the first vector
taken from tx_data is the one present at the west pins in cycle w + 3.

4 Dither timing
===============

slot_timer counts transmit frames of 64 core cycles from reset. The frame
number F is 8 bits and wraps. A dither slot lasts S frames, where S is 1, 2
or 4 (SLOT_CFG), and slot s = (F / S) mod 16 is the dither phase of frame
F. Frame F starts a slot when F mod S = 0. Because 256 is a multiple of 16
S, slot numbers stay continuous across the wrap of F.

Tone k has f_k cycles in 16 slots (TONE_CFG.freq, 1 to 7, where 0 switches
the tone off). The sine table has 16 entries,

::

  SIN16[i] = round(127 · sin(2πi / 16))
           = 0, 49, 90, 117, 127, 117, 90, 49, 0, −49, −90, −117, −127, −117, −90, −49
  COS16[i] = SIN16[(i + 4) mod 16]

and the dither value of tone k in slot s is

::

  d_k[s] = (A_k · SIN16[(f_k · s) mod 16]) >>> 7

where A_k is the tone's 11-bit unsigned amplitude (TONE_CFG.amp). A tone
that is off has d_k[s] = 0.

The six tones are numbered as below.

===  ==========  ==================================
k    Tone        Acts on
===  ==========  ==================================
0    bias I      bias_i
1    bias Q      bias_q
2    bias phase  bias_phase
3    skew        fractional delay of the Q taps
4    gain        gain of the Q taps
5    phase       cross tap
===  ==========  ==================================

5 Monitor path
==============

5.1 Capture and frame buffer
----------------------------

mon_data carries four 8-bit real samples per mon_clk cycle, sample i in
mon_data[8i+7:8i] with i = 0 earliest. The capture register takes every
cycle. While the monitor runs (CTRL.mon_run, synchronized into mon_clk),
two consecutive cycles are packed into one 64-bit word, the first cycle in
bits 31:0, and the word is written into the frame buffer, a ring of 64
words. The word write pointer is held in Gray code and crosses into
core_clk through a two-flop synchronizer. A frame is 128 samples, which is
16 words, 32 mon_clk cycles or exactly 64 core_clk cycles.

The write pointer is cleared only while core_clk is also in reset, as seen
through a synchronizer in mon_clk. A reset of mon_clk alone stops the
writes but keeps the pointer, so the Gray code seen in core_clk never moves
by more than one step.

5.2 Read side and frame alignment
---------------------------------

The read side runs while the monitor runs. It aligns itself at monitor
start and after a reset of either side. It waits for a transmit frame
boundary, waits D = 4 · MON_DELAY core cycles more, and takes the word then
being written as the first word of a frame. It aligns to the first or the
second transmit frame boundary after a start or the end of a reset; which
one is free. The frame takes the number F of that transmit frame as its
label. Frames then follow as consecutive 16-word blocks with labels F + 1,
F + 2 and so on. Each monitor frame thus starts within one word of the point
D cycles after its transmit frame boundary, whatever the phase of mon_clk.
At the mon_data pins the first sample of a frame is captured about 3.0 to
6.4 ns before the core_clk rise D cycles after the boundary, according to
the phase of mon_clk. The window covers the capture register, the word
packing and the pointer synchronizer.

The reader reads one word every four core cycles, at least two words behind
the writer. Each word gives four complex samples, one per cycle,

::

  z[n] = x[2n] + j·x[2n+1]

so that a frame gives z[0] to z[63] in 64 cycles. If the synchronized
pointer shows the reader closer than one word or further than 40 words
behind the writer, the read side drops the frame in progress and aligns
again. The first frame after each alignment is marked as a restart.

6 Spectrum
==========

The FFT computes the power of bins 0 to 63 of the 128-point real DFT of
each frame, X[k] = Σ x[i]·exp(−j2πik/128), through a 64-point complex
transform of z. It runs on the monitor's gated clock. A monitor stop clears
its frame state at the last edge that the gate passes, so a frame inside
the FFT at a stop is dropped like one still being read, and only its bins
that have already left the FFT are added.

6.1 Complex transform
---------------------

The transform is a radix-2 decimation-in-frequency pipeline of six stages
s = 0 to 5 with block length L = 64 / 2^s and half length H = L / 2. For
every block base b and i = 0 to H − 1, stage s maps a = v[b + i] and
e = v[b + i + H] to

::

  v'[b + i]     = a + e
  v'[b + i + H] = R((a − e) · W64^(i · 2^s))

where W64^m = Wr − j·Wi with Wr = round(1024 · cos(2πm / 64)) and
Wi = round(1024 · sin(2πm / 64)), ties away from zero, and R rounds a
complex product to Q.10 per component:

::

  R(p) = ((Re p + 512) >>> 10) + j·((Im p + 512) >>> 10)

After stage 5, v holds Z[k] at position bitrev6(k), which is the order in
which the pipeline delivers it. Components need at most 16 bits. The first
stage's feedback delay of 32 complex words is the 32x46 macro.

6.2 Real split and power
------------------------

For k = 0 to 63, with Z[64] taken as Z[0],

::

  A = Z[k] + conj(Z[64 − k])
  B = Z[k] − conj(Z[64 − k])
  C = R(B · W128^k)
  Xr = (Re A + Im C) >>> 1
  Xi = (Im A − Re C) >>> 1
  P[k] = min(2^24 − 1, (Xr² + Xi²) >> 4)

W128^k is formed like W64^m with 128 in place of 64. Bins leave the FFT at
most one per cycle, in any order, each with its index, the frame's label
and its restart mark. The model in ``model/titlis_model.py`` gives P[k] bit
for bit.

7 Accumulators
==============

The accumulator adds each bin power into entry (s, k), where s is the slot
of the frame's label. Slot s is stored in accumulator macro s mod 8, word
k, bits 31:0 for s < 8 and bits 63:32 for s ≥ 8, written with the write
mask. The first frame of a slot (F mod S = 0) writes the power, later
frames write the sum plus the power, so no clear pass is needed. Sums are
32-bit unsigned and cannot overflow, since 4 powers of 24 bits fit in 26
bits.

Every frame that reaches the accumulator is added, unless the loops hold.
The accumulator counts the frames of each slot. On the last frame of a slot
(F mod S = S − 1) the completed sums are passed to the estimator as they
are written, bin by bin, and the slot is then reported done with its slot
number, the label of its first frame and an ok mark. The mark is clear if
the slot's first frame was not seen or fewer than S frames were added.

FRAMES.accumulated counts frames added and FRAMES.skipped counts frames
that arrived while the loops hold. Both wrap at 16 bits, and from revision 1
a write to FRAMES clears both (section 9.3).

A register read of ACC_DATA returns the sum of entry (ACC_ADDR.slot,
ACC_ADDR.bin). It waits for a cycle in which the accumulator does not use
the read port. While the monitor runs aligned and the loops run, it also
waits while the slot addressed has frames added and until the sums of its
last frame are written, so it never returns the sum of part of a slot. A
read performed in the cycles before the first sum of the slot's first frame
is written returns the complete sum of the slot's previous instance. The
wait is at most one slot.

8 Estimator
===========

8.1 Measurement period
----------------------

A measurement period is 16 consecutive transmit slots. It starts at the
first slot boundary that swaps a set written after the estimator finished
the previous period. After an update that is the boundary at which the new
taps go live, so that a loop update never lands inside the period that
measures its effect. Because every tone has whole cycles in any
16 consecutive slots, the correlation over such a period needs no phase
correction. The transmit period end is the boundary 16 slots after the
start.

The period is valid when all its 16 slots are reported done with the ok
mark, in order, with first-frame labels F0 + S·i for i = 0 to 15. It is
invalid if a slot is missing or not ok, if a frame marked as a restart
reaches the estimator while it runs, or before it starts while no period
runs, if the loops hold during the period, or if it is the first period
started after a reset of core_clk or after a loop release. An invalid
period updates no integrator and counts in PERIODS.invalid, and a valid
period counts in PERIODS.updates. A valid period is counted when its update
is applied. An invalid period is counted when its last slot is reported,
when a hold ends it, or 16 frames after its transmit end if a slot report
is missing. Both counters wrap at 16 bits, and from revision 1 a write to
PERIODS clears both (section 9.3).

8.2 Correlation
---------------

TONE_MASK selects bins for each tone. While a slot's sums are passed, the
estimator forms

::

  P_k[s] = Σ_{bins b with mask_k[b] = 1} sum[s, b]      (32 bits, unsigned)

and then adds, over the slots of the period,

::

  I_k += P_k[s] · SIN16[(f_k · s) mod 16]
  Q_k += P_k[s] · COS16[(f_k · s) mod 16]               (44 bits)

where s is the slot number (not the index within the period).

8.3 Loop update
---------------

At the end of a valid period, for each tone k that is on,

::

  e_k    = I_k · COS16[p_k] + Q_k · SIN16[p_k]          (52 bits)
  step_k = sat_24(e_k >>> sh_k)
  integ_k = sat_24(integ_k + step_k)

where p_k and sh_k are the tone's phase index and shift (TONE_CFG). A tone
that is off keeps its integrator. The sign of the loop is set by p_k. The
integrator value is v_k = integ_k >>> 12.

8.4 Taps
--------

From τ = v_3, g = v_4 and the constants below, the tap sequence computes
for each tap j

::

  t1   = (C2[j] · τ) >>> 11
  t2   = C1[j] + t1
  t3   = (t2 · τ) >>> 11
  u_j  = C0[j] + t3
  h_j  = sat_12(u_j + ((u_j · g) >>> 11))
  ds_j = sat_12(C1[j] + 2·t1)
  dg_j = sat_12(u_j)

and sets the base cross tap x = v_5. The constants are the Lagrange
interpolator of order NTAPS − 1 at delay c + τ/2048, expanded to second
order in τ and rounded to Q.10.

=====  ======================================================  ================================================
NTAPS  C1[0..NTAPS−1]                                           C2[0..NTAPS−1]
=====  ======================================================  ================================================
4      171, −1024, 512, 341                                     0, 512, −1024, 512
5      85, −683, 0, 683, −85                                    −43, 683, −1280, 683, −43
6      −34, 256, −1024, 341, 512, −51                           0, −43, 683, −1280, 683, −43
=====  ======================================================  ================================================

C0[c] = 1024 and every other C0[j] is 0. The sequence runs on one shared
multiplier and ends within 256 cycles of its start. It works on its own
copies and commits h_j, ds_j, dg_j and x in one cycle at its end, so a
shadow set is always built from one complete base set.

8.5 Dither sets and bias words
------------------------------

For each transmit slot s the estimator writes the shadow bank with

::

  h'_j = sat_12(h_j + ((d_3[s] · ds_j) >>> 11) + ((d_4[s] · dg_j) >>> 11))
  x'   = sat_12(x + d_5[s])

and the bias words

::

  bias_i     = sat_12(v_0 + d_0[s])
  bias_q     = sat_12(v_1 + d_1[s])
  bias_phase = sat_12(v_2 + d_2[s])

The set for slot s is written in the last 48 cycles of slot s − 1, from
the base set committed at that time, and marked complete. At the boundary
of slot s it swaps into the active bank, and in the same cycle the bias
outputs change and bias_strobe is high for one cycle. The dither set has
its own multiplier, so it never waits for the tap sequence. Each bias word
takes its integrator as it stands when the set is written, so after an
update the bias words can change at earlier strobes than the new taps, and
not all at the same strobe.

8.6 Loop hold
-------------

CTRL.loop_hold is set at reset. Setting it lets the estimator finish the
shadow set it is writing, which then swaps at the next boundary. After
that no set is written, so the taps, the cross tap and the bias words stay
as they are, the integrators hold, and the accumulator adds nothing.
TONE_CFG, TONE_MASK, INTEG, SLOT_CFG and MON_DELAY are written only while
the loops hold, and writes at other times are ignored. A write of INTEG
takes effect in the taps when the loops are released, because the tap
sequence runs before the first set after a release.

8.7 Tap update time
-------------------

The tap update is counted from the transmit period end to the first
vector with the new taps at the east pins, 5 cycles after the slot boundary
at which they swap into the active bank. The last frame of the period
reaches the accumulator about D + 160 cycles after the period end, the
update and tap sequence take at most 256 cycles more, and the set then
swaps at the next slot boundary whose write window has not yet opened. With
4-frame slots and D = 252 the taps are ready after at most 668 cycles and
reach the pins at 773, against the limit of 1,024 cycles.

9 Register port and register map
================================

9.1 Handshake
-------------

The register port is four-phase. The controller raises reg_req with
reg_write, reg_addr and reg_wdata stable, the block raises reg_ack with
reg_rdata valid, the controller drops reg_req, and the block drops reg_ack.
The cfg_clk side captures every input and launches every output from
cfg_clk flops. It owns reg_ack. It forwards a request to core_clk only
while reg_req is high, reg_ack is low and the synchronized core acknowledge
is low. It sets reg_ack when the synchronized core acknowledge rises, with
the read data captured, then withdraws the forwarded request, and clears
reg_ack only after reg_req is seen low.

The core side performs each forwarded request once, when its synchronized
request rises, and then raises its acknowledge. It drops the acknowledge
when the request falls. If the request falls before the access is done,
which a cfg_clk reset can cause, the access is cancelled. A reset of either
side therefore can neither repeat a transfer nor pair an old acknowledge
with a new request. No acknowledge is given while core_clk is in reset.

A core_clk reset keeps the core side's record that the forwarded request
has been performed while the request stays high. An access performed
before the reset is therefore acknowledged after it, with the word that it
returned before the reset, and is not performed again, while the reset
undoes its effect. A request not yet performed, such as an ACC_DATA read
still waiting for the accumulator, is performed once on the reset state
after the reset. The cfg_clk side sees the core acknowledge two cfg_clk
cycles late, and a core_clk reset of the minimum length is shorter than one
cfg_clk cycle, so no synchronizer can see it in time. reg_ack can therefore
still rise in the first two cfg_clk cycles of a core_clk reset, for an
access that the core side acknowledged before the reset, and it then
returns the word from before that access.
A reg_req that the controller holds high through a cfg_clk reset is a new
request, so the core side performs its access again if it had performed it
before the reset. Only a write to PERIODS or FRAMES shows this (section 9.3).

9.2 Register map
----------------

Addresses are 32-bit word addresses. Unlisted addresses read 0 and ignore
writes, and writes to read-only fields are ignored.

=========  ============  ====  ======================================================
Address    Name          Type  Fields
=========  ============  ====  ======================================================
0x00       ID            RO    0x5449_5100 + NTAPS
0x01       CTRL          RW    [0] tx_mute (1), [1] mon_run (0), [2] loop_hold (1)
0x02       STATUS        RO    [0] tx_parked (1), [1] mon_aligned, [2] period_active,
                               [3] est_busy
0x03       ALIGN         RW    [3:0] a, signed
0x04       SLOT_CFG      RW    [1:0] 0: 1 frame, 1: 2 frames, 2 and 3: 4 frames
0x05       MON_DELAY     RW    [5:0] D / 4
0x06       PERIODS       WC    [15:0] updates, [31:16] invalid
0x07       FRAMES        WC    [15:0] accumulated, [31:16] skipped
0x08-0x0D  TONE_CFG_k    RW    [2:0] freq, [7:4] phase index, [13:8] shift,
                               [26:16] amplitude
0x10-0x1B  TONE_MASK     RW    0x10 + 2k: bins 31:0 of tone k, 0x11 + 2k: bins 63:32
0x20-0x25  INTEG_k       RW    [23:0] integrator, read sign-extended
0x28+j     TAP_j         RO    [11:0] active tap j, read sign-extended
0x2F       CROSS         RO    [11:0] active cross tap, read sign-extended
0x30       ACC_ADDR      RW    [9:6] slot, [5:0] bin
0x31       ACC_DATA      RO    sum of the entry that ACC_ADDR selects
0x32       REVISION      RO    [3:0] revision (1)
=========  ============  ====  ======================================================

Reset values are 0 except where given in parentheses. TAP_j and CROSS
read the active bank, which resets as given in section 3.3. Every access
returns on reg_rdata the addressed word as it was when the core side began
the access, and a write returns it as well. A WC register cannot be
written, and a write of any value to it clears it as section 9.3 gives.

9.3 Counters and revision
-------------------------

PERIODS and FRAMES each hold two 16-bit event counters, which wrap. From
revision 1, a write of any value to PERIODS clears updates and invalid, and
a write to FRAMES clears accumulated and skipped. The write data is
ignored, and the counters of the other register keep counting.

The clear takes off each counter exactly the count that the write returns
on reg_rdata. An event counted after the returned word was taken therefore
stays in the counter, and the returned word and the later readings together
count every event once. Software that needs every event uses the word
returned by the clearing write as its reading. A read followed by a
separate clearing write loses the events counted between the two.

The clear acts at the core_clk edge at which the core side completes the
write and raises its acknowledge, so it has taken effect before reg_ack
rises. The returned word was taken one core_clk edge earlier. A counter
therefore holds 0, 1 or 2 right after a clear, according to whether an
event was counted at either of those two edges. The accumulator's clock
gate opens for a write to FRAMES, so the clear also acts while the monitor
is stopped.

A core_clk reset clears all four counters. No access is performed while
core_clk is in reset, and an access in the first cycle after a reset clears
like any other. When the controller holds reg_req high through a cfg_clk
reset after the core side has performed a clearing write, the core side
performs it again (section 9.1). The second write returns and takes off the
events counted since the first, and the word of the first is lost with its
acknowledge.

REVISION (0x32) holds the revision of the block in bits 3:0. Revision 0
(releases 1.0 and 1.1, where 0x32 is unlisted and reads 0) clears the
counters only by a core_clk reset and ignores writes to them. Revision 1
(release 1.2) clears them as given above. Software reads REVISION once
and, on revision 0, takes the difference of two readings instead of
clearing.

10 Clocks and gating
====================

==========  ============  ==========  =========================================
Clock       Source        Period      Notes
==========  ============  ==========  =========================================
core_clk    east pin      941.18 ps   master
fclk0..3    dac_fclk0..3  941.18 ps   generated from core_clk, edge-aligned
mon_clk     south pin     1.882 ns    asynchronous to core_clk
cfg_clk     north pin     8 ns        asynchronous
==========  ============  ==========  =========================================

Setup uncertainty is 3% of the period and hold uncertainty 8 ps. In scan
shift every clock pin runs at 100 MHz.

Clock gates are latch-based ICG cells behind one wrapper. The gate's enable
flop stands beside it, and the synchronized reset of the domain is ORed
into the enable, so that every gated flop with a reset samples it.
scan_mode drives each gate's test enable. The gates are listed below.

==============  ============================  ===================================
Gate            Clocks                        Enabled
==============  ============================  ===================================
u_cg_tx_lo      tx_in to tx_fir, lanes 0, 1   transmit running or waking
u_cg_tx_hi      tx_in to tx_fir, lanes 2, 3   transmit running or waking
lane gates (4)  launch flops, dac_fclk{g}     lanes running
u_cg_mon        read side and FFT             monitor running
acc gate        accumulator and its macros    monitor running or draining, an
                                              ACC_DATA read, or a FRAMES write
est gate        estimator datapath            loops running, or work pending
regs gate       register file                 a write
coef gate       coefficient banks             a shadow write or a swap
mon gate        word packing, write side      monitor running
==============  ============================  ===================================

11 Resets
=========

Each clock has its own active-low reset pin (core_rst_n, mon_rst_n,
cfg_rst_n). Each is synchronized in its own domain by three plain flops
without asynchronous clear, so that assertion as well as release is
synchronous and a reset can never reach a gate enable in mid-cycle. The flops
that a reset clears use the synchronized reset synchronously, so every flop
can be a scan flop. A clock must run while its reset is asserted.

=============  ================  ===============================================
Reset          Minimum length    Effect
=============  ================  ===============================================
core_rst_n     8 core_clk        clears the control and state registers and
                                 the lane launch flops (dac_data carry zeros
                                 in reset), the read side realigns, the period
                                 in progress is invalid, no reg_ack
mon_rst_n      8 mon_clk         capture and write side stop, the pointer is kept,
                                 the read side realigns
cfg_rst_n      8 cfg_clk         reg_ack low, forwarded request withdrawn,
                                 the core side cancels a pending access
=============  ================  ===============================================

A core_clk reset does not clear the other pipeline data registers: the
filter and lane pipeline before the launch flops, the FFT data path and the
returned-word register of the register file. The core side's record of a
performed register request outlasts it while the request stays high
(section 9.1). The minimum length covers the
three synchronizer stages, the gate enable flop and two more cycles. A reset
of one domain leaves the others running.

When core_rst_n and cfg_rst_n are asserted together, as at power-up,
core_rst_n must be released no earlier than cfg_rst_n. The cfg_clk side
then has withdrawn any request that its random start state held before the
core side leaves reset, and no access with a random address or data is
performed.

12 Memories
===========

All ten macros are ASAP7 fakeregfile macros behind wrappers, with
behavioural models in ``macros/``. Reads are registered, so the data of a
read in one cycle is valid after the next rising edge of the read clock.

============  ==================  ============================  ================================
Instance      Macro               Clocks                        Use
============  ==================  ============================  ================================
u_fbuf        fakeregfile_64x64   write mon_clk, read core_clk  frame buffer, four frames
u_fft_delay   fakeregfile_32x46   core_clk                      first FFT stage delay
u_acc0..7     fakeregfile_64x64   core_clk                      slot sums, two slots a macro
============  ==================  ============================  ================================

The Liberty views are typical only. Sign-off derates them by 10%, and
figures that rest on them are estimates.

13 Modes
========

The functional mode ``func`` has scan_mode and scan_en low. The shift mode
``shift`` has both high and every clock at 100 MHz. There are ten scan
chains, each at most 1,200 flops, from scan_in[i] to scan_out[i]. Chains 0
to 7 shift on core_clk, chain 8 on mon_clk and chain 9 on cfg_clk. Chains
invert through the QN outputs of the scan flops, so a bit leaves scan_out[i]
inverted once for each flop of the chain. A lockup latch, transparent while
the launching flop's clock is low, stands wherever a chain passes from one
clock branch to another. No chain ends on a synchronizer's first stage.

14 Floorplan and clocking
=========================

14.1 Outline
------------

The outline is fixed at RTL freeze from the frozen netlist, at 54%
starting utilization and with the die 1.2 times as high as it is wide. Its
figures are listed below, and the flow configuration holds the same
numbers.

==================================================  ======================
Item                                                Value
==================================================  ======================
Standard cells of the frozen netlist                71,276, 9,517.0 µm²
Macros, 9 of 8.36 × 28.0 µm, 1 of 6.08 × 16.8 µm    10, 2,208.9 µm²
Cells and macros                                    11,725.9 µm²
Core                                                134.352 × 162.000 µm
Core origin                                         (2.16, 2.16) µm
Core area                                           21,765.0 µm²
Starting utilization                                53.9%
Margin from die to core                             2.16 µm
Die                                                 138.672 × 166.320 µm
Die area                                            23,063.9 µm²
Die height over width                               1.1994
==================================================  ======================

At 54% the cells and macros need a core of 21,714.6 µm², which is 134.52
µm wide at 1.2 times as high. The width is rounded to whole groups of 8
sites (0.432 µm), 311 of them, so that the macros flush with the core edge
stay on the site and M5 track grids. The margin of 2.16 µm on each side
holds the outer rails' vias and makes the die 138.672 µm wide. Its height
of 1.2 times that, 166.406 µm, is rounded to 166.320 µm, the nearest
multiple of 2.16 µm, on which rows (0.27 µm) and M4 tracks (0.048 µm) line
up. The core is then 600 rows or 162.000 µm high, the starting
utilization is 53.9%, and the macros take 10.1% of the core.

Run r03 was built before the outline was fixed, on a core of 134.352 ×
161.190 µm (597 rows) and a die of 138.672 × 165.510 µm (22,951.6 µm²) at
54.1%. The fixed outline adds three rows at the top of the core, and the
figures of section 14.2 are those of r03.

14.2 Macros and unit placement
------------------------------

The ten macros stand in the southern 60.4 µm of the core, the monitor
band, which holds two rows of 28 µm macros with a 4.4 µm channel between
them on the 2.16 µm grid. The frame buffer is in the south-west corner,
flush with both edges. The FFT delay stands on the south edge between the
frame buffer and the accumulators, with its pins to the west, where the
read side and the first FFT stage are placed. The accumulators form two
rows at the east end of the band, each of two facing pairs, with the
eastern pair flush with the east edge. In each pair the MY macro has its
M4 pins on its east side and the R0 macro on its west side, so both face
a 12.0 µm channel that holds the pair's accumulate logic. The positions
of run r03, read from its final DEF, are listed below.

=========================  =================  ===========  ================  =================
Instance                   Macro              Orientation  Lower left (µm)   Upper right (µm)
=========================  =================  ===========  ================  =================
u_mon_fbuf.u_fbuf.u_macro  fakeregfile_64x64  MY           2.160, 2.160      10.520, 30.160
u_fft.u_fft_delay.u_macro  fakeregfile_32x46  R0           39.744, 2.160     45.824, 18.960
u_acc.u_acc0.u_macro       fakeregfile_64x64  MY           75.072, 2.160     83.432, 30.160
u_acc.u_acc1.u_macro       fakeregfile_64x64  R0           95.432, 2.160     103.792, 30.160
u_acc.u_acc2.u_macro       fakeregfile_64x64  MY           107.792, 2.160    116.152, 30.160
u_acc.u_acc3.u_macro       fakeregfile_64x64  R0           128.152, 2.160    136.512, 30.160
u_acc.u_acc4.u_macro       fakeregfile_64x64  MY           75.072, 34.560    83.432, 62.560
u_acc.u_acc5.u_macro       fakeregfile_64x64  R0           95.432, 34.560    103.792, 62.560
u_acc.u_acc6.u_macro       fakeregfile_64x64  MY           107.792, 34.560   116.152, 62.560
u_acc.u_acc7.u_macro       fakeregfile_64x64  R0           128.152, 34.560   136.512, 62.560
=========================  =================  ===========  ================  =================

Every macro has a 2.0 µm halo. The 4.4 µm channel between the accumulator
rows and the 4.0 µm gap where the two pairs stand back to back are too
narrow for logic and carry soft placement blockages, while the pair
channels stay open. No macro is rotated by 90 degrees, because their pins
and supply straps are on horizontal M4.

The standard cells are placed by timing- and routability-driven global
placement, with no regions or fences, so each unit lies where its
connections pull it. The placement of r03 by unit is given below. The
centroid is weighted by cell area, the extent holds the middle 80% of the
unit's cells in each direction, and the region is the area of the 5.4 µm
squares in which the unit has the most cell area. Cells are assigned to
units as in section 15.3.

================  ============  ===============  ===============  ==========  ==========
Unit              Centroid      Extent, x (µm)   Extent, y (µm)   Cell area   Region
                  (µm)                                            (µm²)       (µm²)
================  ============  ===============  ===============  ==========  ==========
tx_in             11.0, 134.1   2.9 to 38.3      114.1 to 148.6   66          146
tx_align          21.4, 137.8   9.0 to 43.4      130.3 to 147.8   174         321
tx_fir            80.3, 141.8   34.5 to 120.7    123.3 to 158.6   2,488       4,811
tx_coef           58.7, 131.5   54.2 to 62.6     125.4 to 137.8   87          204
tx_lane 0         133.6, 116.4  132.0 to 135.8   99.0 to 144.0    34          58
tx_lane 1         124.1, 117.3  86.6 to 135.8    111.4 to 121.9   32          87
tx_lane 2         123.4, 141.0  80.1 to 135.6    127.3 to 159.2   32          29
tx_lane 3         115.4, 152.9  38.2 to 134.6    144.3 to 161.1   32          58
mon_capture       17.1, 8.3     13.3 to 20.9     3.6 to 13.6      43          117
mon_fbuf          35.2, 24.6    13.6 to 54.8     5.5 to 41.2      70          117
fft               42.1, 61.8    9.9 to 88.5      17.4 to 108.4    4,331       8,573
acc               82.1, 43.7    60.9 to 118.8    8.8 to 77.9      283         1,196
est               101.9, 94.2   68.8 to 128.8    74.9 to 116.5    1,816       3,324
regs              55.2, 108.6   42.0 to 72.3     94.4 to 125.4    466         1,079
reg_port          56.2, 133.8   39.6 to 72.1     97.1 to 162.4    68          87
================  ============  ===============  ===============  ==========  ==========

The transmit path runs west to east across the north of the die. Its
centroids move east along the data flow, from tx_in at x = 11.0 µm and
tx_align at 21.4 µm, which each pass about 150 nets to the next unit, to
the filter at 80.3 µm and the lanes at 115 to 134 µm beside their pins.
The filter fills the northern 40 µm of the die, and the coefficient bank
sits inside it, 24 µm south-west of its centroid.

The monitor path starts in the south-west corner and runs through the FFT
to the accumulators and the estimator. Its centroids are the capture
register at (17.1, 8.3) µm, the frame buffer's logic at (35.2, 24.6), the
FFT at (42.1, 61.8), the accumulate logic at (82.1, 43.7) and the
estimator at (101.9, 94.2), so each step between units is 24 to 54 µm
long on a die of 139 × 166 µm. The estimator lies between the accumulator
rows and the filter, in the east of the die.

The FFT is the largest unit, with 4,331 µm² of cells, and it spreads
beyond the monitor band over the west half of the die. 87% of its cell
area lies west of the die's centre line and 48% above the monitor band,
and its region takes 40% of the core. The band west of the accumulators
holds about 3,780 µm² of rows after the frame buffer, the FFT delay and
their halos. At the global placement's target density of 0.76 that is room
for about 2,870 µm² of cells, so only about two thirds of the FFT could
fit in the band, and the rest rises into the west of the die, below the
input and alignment units.

The register file does not form a strip along the north edge. It lies
between the filter and the FFT, with its centroid at (55.2, 108.6) µm,
because its widest connections run to the units around that point: 543
nets to the estimator, 189 to and from the register port, 139 to and from
the alignment, and 54 to and from the accumulators. Its centroid is 49 µm
from the estimator's and 25 µm from the register port's. Centred at the
same x on the north edge, it would be about 77 µm from the estimator.
The register port itself reaches from the register file to its pins on
the west half of the north edge.

14.3 Pins
---------

The pins are placed by edge as listed below, 433 in all.

=====  =====  ================================================================
Edge   Pins   Placement
=====  =====  ================================================================
West   129    tx_data over the transmit band, sample 0 at the south end,
              tx_valid at the middle
East   133    core_clk at the middle of the edge, then lane groups 0 to 3
              northwards, each of dac_data{g}[0..15], dac_fclk{g} and
              dac_data{g}[16..31]
South  56     mon_data, mon_clk and mon_rst_n at the south-west, the scan
              ports along the rest of the edge
North  115    bias words above the estimator, register port, cfg_clk,
              cfg_rst_n and core_rst_n above the register file
=====  =====  ================================================================

The core_clk pin is placed at y = 83.148 µm of the die's 166.32 µm, 20.6 µm
above the monitor band. The four lane groups share the 78 µm north of it
from y = 85.45 µm. Each group of 33 pins spans about 19 µm at a pitch of
about 0.59 µm, beside the column of its 32 launch flops.

14.4 Power grid and routing
---------------------------

VDD and VSS run as M1 and M2 rails along the rows and as M5 and M6 straps
over the core. Macro grids join the macros' M4 straps to the M5 straps
above them. Signals use M1 to M7, and the core_clk trunk uses M6 and M7.

The static IR drop limit is 2.5% per rail at SS, which is 15.75 mV of the
0.63 V supply on each of VDD and VSS. The ten macros are taken at 1.5 mW
each, or 2.4 mA, and 23.8 mA together. The strap width and pitch are set
from the first IR drop run on the first synthesized netlist.

14.5 core_clk tree
------------------

Each lane gate is clocked from the core_clk pin by a trunk of SLVT
inverter stages of its own, 28, 28, 26 and 26 stages for lanes 0 to 3,
placed evenly on the line from the pin to the gate. The counts are even, so
a rising and a falling edge pass the same stages before the lane column.
The rest of the block is clocked by a buffered tree from the same pin,
which reaches one clock gate per unit and runs on from each gate to its
flops. Each gate is placed at the centroid of its flops with its enable
flop beside it, and the ungated leaves of section 10 hang from the tree
directly. Every macro has a BUFx16f clock buffer of its own beside its
clock pins. Clock buffers, gates and trunk inverters are SLVT, except the
early branches that the clock trim after routing moves to a slower
threshold voltage of the same footprint. The TITLIS-IQC integration notes,
section 2, give the tree in detail with its measured figures.

Insertion and skew are measured at SS with 5% OCV by the project's clock
script after clock tree synthesis and after routing, against the limits of
section 15.1.

The mon_clk tree runs from the south-west pin to the capture register, the
mon gate with the write side and the write port of u_fbuf, and the cfg_clk
tree runs from the north pin to the register port. The mon_data budget is
taken at the pin, so the mon_clk insertion to the capture register, plus
that register's hold time, must stay below 242 ps plus the input path
delay (the 0.25 ns hold less 8 ps of uncertainty). The capture register
therefore sits beside the mon pins.

14.6 East edge
--------------

Each lane's gate drives the lane's 32 launch flops and, through a
delay-matched buffer chain, the driver of dac_fclk{g}. The launch flops,
the port buffers and the fclk chain are SLVT, which keeps the paths after
the gate near 105 ps at SS. The ±20 ps window between every data pin and
the fclk pin of its group is divided as below.

======================================================  ==========
Share                                                   Skew
======================================================  ==========
OCV, 5% late data against 5% early clock, 0.1 × 105 ps  ±11 ps
Cell and wire mismatch, corner tracking                 ±9 ps
Total                                                   ±20 ps
======================================================  ==========

The data and the forwarded clock are compared as output skew (same edge,
equal loads) at SS and FF with OCV by a project script, after clock tree
synthesis and after routing. The sign-off budget is the retimer's 420 ps
and +80 ps of output delay, which gives at least 473 ps of setup slack and
52 ps of hold slack within the window.

15 Budgets
==========

15.1 Targets
------------

The main budgets are collected below. Figures marked as estimates are
replaced by the measured figures from the first synthesis and the runs
that follow it.

=========================================  ===================================  ==================
Item                                       Budget                               Limit
=========================================  ===================================  ==================
Transmit latency, latest sample            8 cycles plus c samples, 9 cycles,   ≤ 9 cycles
                                           constant
Tap update after the transmit period end   ready at 668 cycles, at the pins     ≤ 1,024 cycles
                                           at 773
Placed slow-corner WNS, trial netlist      ≥ −47 ps, 5% of the period           ≥ 0 at sign-off
core_clk insertion                         260 ps                               ≤ 350 ps
core_clk skew                              60 ps                                ≤ 80 ps
East data to fclk                          ±11 ps OCV plus ±9 ps mismatch       ±20 ps
Idle standard-cell power                   10% of full load (estimate)          ≤ 15%
SLVT share of cells                        16% with the clock tree and the      ≤ 25%
                                           east edge (estimate)
Static IR drop, each rail                  from the first IR run                ≤ 2.5%
=========================================  ===================================  ==================

The tap update budget holds for every slot length. With 4-frame slots the
write window of the boundary at 768 cycles opens at 720, so the estimator
can end up to 52 cycles later than planned and still meet it. Later than
that the update would miss the limit.
Shorter slots have nearer boundaries and more margin.

Idle means transmit muted, monitor stopped and loops holding. In idle the
tree up to the clock gates, the lane trunks, the ungated leaves and leakage
draw power, so the figure is taken from the testbench's idle phase. Power
is taken at SS, where leakage is largest, so most cells are RVT and SLVT is
kept for the clock tree, the east edge and critical paths.

15.2 Ports
----------

The port budgets leave the block the time below. Each is the period less
the setup uncertainty and the external delay.

=============  ====================  =================================================
Ports          External delay        Left for the block
=============  ====================  =================================================
tx_*           425 ps input          488 ps to the setup of the input registers
bias_*         470 ps output         443 ps from the clock at the output registers
dac_data*      420 ps output         493 ps, or 473 ps with data 20 ps late
mon_data*      0.94 ns input         886 ps to the setup of the capture register
reg_*          3.2 ns in and out     4.56 ns
=============  ====================  =================================================

15.3 Size
---------

The requirements estimate the block at about 50,000 placed cells, and the
first estimate by unit came to about 38,000 synthesized cells. With NTAPS
at 4, the nearest accepted value, the frozen design synthesizes to 71,276
standard cells and places to 75,139 in run r03. The FFT and the estimator
came out at 3.4 and 2.2 times their first estimates, and the filter at 1.5
times its estimate for NTAPS 4 (13,000 were estimated for NTAPS 5, and one
tap is about 2,000 cells). The planned size is therefore the measured one,
given below beside the requirements' estimate. Nothing is padded to reach
a size and no function is cut. An area recovery of the FFT and the
estimator is later work.

=======================================  ======================  ========================
Item                                     Estimate                Plan, measured
=======================================  ======================  ========================
Standard cells, about 75,100 placed      50,000, requirements    75,139, run r03
Standard cells synthesized               37,800, first estimate  71,276, frozen netlist
Standard-cell area placed                                        10,531.0 µm², run r03
=======================================  ======================  ========================

The cells are counted by unit below. Synthesized cells are those of the
synthesis report by unit, less the ten macros, before the netlist is
flattened, and the flattened netlist holds ten fewer. Placed cells are the
standard cells of the final database of r03, without taps, fill and
decaps, counted by the hierarchical prefix of each instance name. The
cells that the flow adds carry the tool's names and have rows of their
own.

=====================================  =========  ===========  ========  ============
Unit                                   First      Synthesized  Placed,   Placed area,
                                       estimate                r03       r03 (µm²)
=====================================  =========  ===========  ========  ============
tx_in                                  300        428          399       66.4
tx_align                               1,500      1,249        1,025     174.2
tx_fir                                 13,000     16,314       15,397    2,487.6
tx_coef                                600        655          535       87.4
tx_lane (4)                            1,200      817          728       130.1
tx_ctrl, slot_timer                               125          110       15.8
mon_capture                            500        280          271       43.2
mon_fbuf                               500        549          553       70.3
fft                                    9,000      30,946       33,298    4,331.0
acc                                    1,500      2,316        2,083     282.5
est                                    6,000      13,082       12,014    1,815.5
regs                                   3,000      4,128        3,323     465.9
reg_port                               400        370          505       68.0
Reset synchronizers, gate wrappers     300        27           30        6.1
Clock tree buffers                                             558       107.3
Hold buffers                                                   606       44.2
Repair buffers                                                 3,230     299.7
Port buffers                                                   429       31.5
Scan lockup latches                                            12        2.6
Not assigned to a unit                                         33        1.9
Total                                  37,800     71,286       75,139    10,531.0
=====================================  =========  ===========  ========  ============

Synthesis names 3,299 cells after a net between units, so they carry no
prefix. Each of them is counted with the unit that drives its inputs, or,
where only pins and tie cells drive it, with the unit of its loads, and 33
are left with neither. A unit can place fewer cells than it synthesizes,
because repair during placement removes most synthesis buffers and
inserts its own, which fall in the repair row. The placed counts include
3,879 tie cells, one for each constant input, where the synthesized
netlist has two, and 3,795 of them are in the FFT.
