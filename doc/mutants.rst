=====================
TITLIS-IQC mutants
=====================

1 Mutant check
==============

The sign-off mutant check draws 30 mutants over all modules and 20 more in
control logic, and runs the eleven testbench runs against each. The draw
comes from the text of each expression with the command's default seed, so
the same mutants return as long as the RTL is unchanged. A mutant that the
command proves equivalent within its time limit is replaced by another, and
that proof can end either way from run to run, which is why a mutant may be
a survivor in one run and absent from the next.

With the testbench of commit 0f7df3c, six mutants survived the check, five
in both runs of it and the est_dither one only in the run in which the
command's own proof of it did not finish. Each is settled below either by a testbench check
written from the TITLIS-IQC specification or by a proof that it is
equivalent under every legal input. The figures of the mutant check are
given in section 4.

2 Survivors
===========

The table lists the six survivors by the module they sit in. A mutant is
named as the mutant check reports it, and its effect is read from the
mutated netlist of the check. The proofs are run by ``make formal``, except
an open proof, whose invariant is not yet shown to be inductive. It is run
by ``make formal_open``, which fails as long as any proof there is
undecided.

.. list-table::
   :header-rows: 1
   :widths: 11 30 37 22

   * - Module
     - Mutant
     - Settled by
     - Result
   * - acc
     - acc.sv:148, track_seen_q inverted. The flop toggles in every cycle
       in which it is not loaded, so its value is right only when the frames
       of a slot are a multiple of 64 cycles apart.
     - Bench run monitor (seeds 4 and 10), check monitor pause. The monitor
       stops for one register write close to the end of the last frame of a
       period, and the complete frame waits in the FFT behind its gate. The
       period must be valid exactly when its last slot holds all its frames
       (specification, sections 7, 8.1 and 10).
     - Caught: a period whose last slot holds both frames is counted
       invalid, in 4 of 8 trials of seed 4 and 3 of 8 of seed 10.
   * - mon_fbuf
     - mon_fbuf.sv:99, rst stuck at 0 in ``rst || stop`` of settle_q. A
       core reset no longer presets the settle count while the monitor runs.
     - Proof fbuf_settle: mon_fbuf against the mutant, frame buffer macro
       boxed, with a core reset of at least 8 cycles (section 11) and run low
       from the fourth cycle of a reset (CTRL.mon_run resets to 0, behind the
       register file's gate, sections 9.2 and 10).
     - Proved equivalent. Self-test with ``if (rst)`` alone refuted.
   * - fft
     - fft.sv:86, the next value of pending_q after the countdown stuck at
       1. pending_q stays set after reset, so a frame whose samples did not
       arrive in consecutive cycles is also transformed.
     - Bench run monitor, check monitor pause. When the gate closes in the
       middle of a frame, the broken frame must not be added.
     - Caught: three frames in a 2-frame slot, in 3 trials of each seed.
   * - mon_capture
     - mon_capture.sv:82, ``~rst`` stuck at 1 in wr_o. The write side
       completes the word in progress in the first cycle of a monitor
       reset, and the write pointer moves on by one.
     - Proof capture_write. The read side realigns after every monitor
       reset and reads only words written after the new alignment,
       relative to the synchronized write pointer, so no port shows the
       extra word (specification, sections 5.2 and 11). The proof takes
       mon_capture, the frame buffer model, the read side and both reset
       synchronizers against the mutant, compares the read side outputs,
       and carries an invariant that relates the two write pointers,
       pointer stages, read addresses and frame buffer words by the
       mutant's offset.
     - Open. The invariant is inductive on a copy with 2-bit frame
       buffer words, but not yet shown so on the 64-bit model, so the proof
       ends undecided. It is run by ``make formal_open``, which fails on it,
       and is left out of ``make formal``. Self-test with the two halves of the
       word swapped refuted in cycle 16.
   * - est_dither
     - est_dither.sv:107, frame_start_i stuck at 0 in ``!frame_start_i`` of
       window_open. The window opens 16 cycles into the last frame of a
       slot, never at a frame start.
     - Proof dither_window: est against the mutant, the other estimator
       units boxed, frames and slots from slot_timer, which counts frames of
       64 cycles from the core reset (section 4).
     - Proved equivalent. Self-test with ``window_next_q || frame_start_i``
       refuted.
   * - est_corr
     - est_corr.sv:388, ``state_q == CORR_DIGIT`` stuck at 1. The mutant
       shifts the multiplicand and the multiplier in every cycle without a
       load, the original only in the digit state.
     - Proof corr_multiplicand: est against the mutant, the other estimator
       units boxed, with an invariant: both are loaded in the cycle before
       the first digit and agree in the digit state, and the Booth carry,
       addends and lane carries agree whenever their lane takes them.
     - Proved equivalent. Self-test with lane_valid_q fed by the load state
       refuted.

3 Proofs
========

Each proof builds a miter of the original module and the mutated copy with
Yosys. The copy is made from the RTL by ``tests/formal/prove.py``, which
checks that each edited line still holds the expected text, so a change of
the RTL stops the proof instead of proving another design. Instances named
as boxed leave both sides: their outputs become one input shared by both,
and their inputs are compared like outputs. Each latch-based clock gate
becomes an enable on the flops behind it, which gives every proof one
clock. Flops start at zero in both copies, and the core reset is asserted
in the first cycle, as at power-up. Every other input is free in every
cycle unless the harness states an assumption with its reason.

ABC first merges all flop pairs that induction proves equal (signal
correspondence), then decides what is left. A proof passes only on a
proved miter. A counterexample, an undecided engine, a time-out or a
missing verdict fails it. The est_corr proof adds its invariant as extra
assertions, which signal correspondence then proves together with the
outputs.

The capture_write proof spans two clocks. Its top in ``tests/formal``
wires mon_capture and the read side as the block does, with the frame
buffer's behavioural model unboxed, and makes mon_clk from core_clk
through a clock gate whose enable is a free input. A mon_clk edge
therefore falls on a core_clk edge, in any pattern that includes the
half-rate clock, and a mon_clk edge between two core_clk edges is taken
as the later one. A gate behind that gate takes the product of both
enables. Both resets are
held for their minimum length (specification, section 11), and every
other input is free. The invariant keeps, beside the miter, the offset
between the two write pointers, the offset seen by each pointer stage of
the read side, and the window of words that the mutant holds at that
offset. Its self-test goes to BMC without signal correspondence, because
the two frame buffers give 8,192 flops that it cannot merge.

The capture_write proof is still open. Induction of one step from a state
that meets every lemma first found states of the power-up sequence, in
which the read side gate has never opened while the reset synchronizers of
both domains have already moved, and lemmas for the first three cycles
after power-up were added for them.

The step was then checked on its own, outside ``make formal_open``. The
step model is the capture_write model with every flop free in the first
cycle, every lemma and the miter assumed in that cycle and asserted in the
next, and the harness assumptions kept in both. BMC over these two cycles
finds a counterexample to induction exactly when one exists. On a copy of
the model whose frame buffer model stores 2 bits of each word (bits 0 and
32) it found none. The same check with one false lemma added
(window_words never 5) was refuted in the second cycle, so the step model
does find such states. The runs are listed in the table below.

.. list-table::
   :header-rows: 1
   :widths: 34 28 38

   * - Check (ABC, one thread)
     - Model
     - Result
   * - Step, ``bmc3 -F 2``
     - 2-bit words, 642 flops
     - No failing lemma, 8.5 s
   * - Step, ``bmc3 -c -F 2`` (CaDiCaL)
     - 2-bit words, 642 flops
     - No failing lemma, 84.9 s
   * - Step with a false lemma, ``bmc3 -F 2``
     - 2-bit words, 642 flops
     - Refuted in cycle 1, 9.3 s
   * - Base, ``bmc3 -F 40``, outputs ORed
     - 2-bit words, 637 flops
     - No failing lemma in cycles 0 to 20, stopped at 300 s
   * - ``pdr``, outputs ORed
     - 2-bit words, 637 flops
     - Undecided, frame 21 at 500 s
   * - Step, ``bmc3 -F 2``
     - 64-bit words, 8,702 flops, 200,984 AND nodes
     - No verdict within 15 minutes
   * - Step, ``yosys-smtbmc -s yices -i -t 1``
     - 2-bit words
     - No verdict within 20 minutes

No counterexample to induction is therefore known. On the 2-bit copy the
lemmas hold in cycle 0 and are inductive, so that copy is proved
equivalent by one-step induction. The proof of the block is open for two
reasons. First, the verdict of ``make formal_open`` comes from ``scorr``
and ``dprove`` on the 137 outputs of the wrapper, and neither they nor
``pdr`` on the outputs ORed have proved the conjunction of the lemmas
(``make formal_open`` was run in this attempt only with a 120 s limit,
which it reached). Second, the step check has not finished on the model
with 64-bit words, and the 2-bit copy is not the frame buffer's model, so
it proves nothing about the block by itself. The same step check finished
on the 64-bit model would close the proof, with the base already shown by
BMC. The proof therefore stays out of ``make formal`` and ends undecided in
``make formal_open``.

Each proof has a self-test, run by ``make formal_selftest``, in which a
non-equivalent change in the same module replaces the mutant and the
invariant is left out. It passes only when BMC finds a trace in which the
outputs differ.

4 Results
=========

The figures below come from the sign-off command run as ``signoff run
signoff/titlis_iqc.toml --only lock,design,bench,mutants`` on commit
0f7df3c, first with its testbench and then with the monitor pause check
added. The est_dither mutant was proved equivalent by the command in the
first run and survived the second, which changes the control figure by one.

=============================  ===========  ===========  ==================
Mutants caught                 Bar          Before       After
=============================  ===========  ===========  ==================
All modules                    ≥ 26 of 30   26 of 30     28 of 30
Control logic                  ≥ 14 of 20   19 of 20     18 of 20
=============================  ===========  ===========  ==================

In the second run the survivors are the mon_fbuf, est_dither and est_corr
mutants, which the proofs of section 3 show to be equivalent, and the
mon_capture mutant, which stays open. The capture_write proof was run
after these figures and ended undecided (time-out), so the mutant check
was not run again and the figures stand. The proofs start from flops at zero
in both copies, as the command's own proofs do, so a power-up state that
differs from zero in a flop without reset is not covered. The boxed
instances are proved to see the same inputs in both copies, but their own
contents are not part of the proofs.

5 Release 1.2
=============

The ECO's configuration draws its mutants from the patched RTL, so its
draw differs from the release's. The figures below come from ``signoff run
signoff/titlis_iqc_eco.toml --only lock,design,bench,coverage,mutants``
with the bench patch of commit 72e90de: 27 of 30 caught over all modules
(bar 26) and 18 of 20 in control logic (bar 14).

The table lists the five survivors and how each is settled. The proofs of
section 3 are run on the patched RTL by ``make eco_formal``, with their
self-tests. Their modules are unchanged by the patch, while est and
est_period, which hold the estimator's two, are patched.

.. list-table::
   :header-rows: 1
   :widths: 11 30 37 22

   * - Module
     - Mutant
     - Settled by
     - Result
   * - acc
     - acc.sv:156, track_seen_q inverted, as in the release.
     - Argued only. The accumulator's gate is open in every cycle while
       CTRL.mon_run is set, and frames of one alignment reach the
       accumulator exactly 64 cycles apart, so the flop has its right
       value at every load. A monitor stop now clears the FFT, and every
       stop, mon_rst_n or mon_clk stall makes the read side align again
       and mark its first frame as a restart, which begins a new count.
       The release's catch needed a frame waiting in the FFT behind a
       closed gate, which the patch removes.
     - Open: no proof, and no legal input found that shows it.
   * - fft
     - fft.sv:86, the next value of pending_q after the countdown stuck
       at 1.
     - Bench run monitor, check monitor reset in frame. A mon_clk reset
       of the minimum length 44 to 59 cycles into the third frame of a
       four-frame slot of constant samples, then bin 0 of that slot must
       hold exactly its first two frames.
     - Caught in run monitor, seed 4.
   * - mon_fbuf
     - mon_fbuf.sv:99, as in the release.
     - Proof fbuf_settle on the patched RTL.
     - Proved equivalent.
   * - mon_capture
     - mon_capture.sv:82, as in the release.
     - Proof capture_write, as in the release.
     - Open.
   * - est_dither, est_corr
     - est_dither.sv:107 and est_corr.sv:388, as in the release (control
       draw).
     - Proofs dither_window and corr_multiplicand on the patched RTL.
     - Proved equivalent.

The monitor pause check of the ECO's bench feeds samples that repeat every
128, so that each bin's power per frame is known wherever a stop cuts the
frame. It reads the bins of the period's last slot and requires the period
to be valid exactly when every bin holds all of the slot's frames.
