#!/usr/bin/env python3
# ==============================================================================
# prove.py : equivalence proofs of surviving RTL mutants
# ==============================================================================

import argparse
import json
import os
import re
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
HERE = "tests/formal"

# Folder that the sources named rtl/ are read from: the release's RTL, or a
# patched copy of it (--rtl)
RTL_DIR = "rtl"


def source_path(path):
    if path.startswith("rtl/"):
        return os.path.join(ROOT, RTL_DIR, path[len("rtl/"):])
    return os.path.join(ROOT, path)


PACKAGE = ["rtl/titlis_iqc_pkg.sv"]

FBUF_FILES = PACKAGE + ["rtl/sync_bit.sv", HERE + "/boxes.sv", HERE + "/icg_box.sv"]

EST_FILES = PACKAGE + [
    "rtl/clock_gate.sv", "rtl/est_booth.sv", "rtl/est_corr.sv", "rtl/est_dither.sv",
    "rtl/est_mul.sv", "rtl/est_period.sv", "rtl/est_sine.sv", "rtl/est_taps.sv",
    "rtl/slot_timer.sv", HERE + "/boxes.sv", HERE + "/icg_box.sv",
]

PATH_FILES = PACKAGE + [
    "rtl/sync_bit.sv", "rtl/reset_sync.sv", "rtl/clock_gate.sv", "rtl/mon_fbuf.sv", "rtl/sram_64x64.sv",
    "macros/fakeregfile_64x64.v", HERE + "/icg_box.sv",
]

CLOCK_GATE = "ICGx2_ASAP7_75t_SL"

# ------------------------------------------------------------------------------
# Invariant of the est_corr proof
# ------------------------------------------------------------------------------

# The mutated condition selects the shift of both the multiplicand and the
# multiplier, so the mutant shifts both in every cycle without a load, the
# original only in the digit state. Both load them in the cycle before the
# first digit, so the two agree wherever they are used, and so do the Booth
# carry, the addends and the lane carries that lag them by one to four
# cycles. Every other flop pair is equal. The control facts below belong to
# the original alone: the load strobe and the state agree, and the
# estimator's gate is open for every load and shift. The state codes are
# those of the enum in est_corr.sv. Every fact is proved with the outputs,
# never assumed, so a wrong one fails the proof.
CORR_SIGNALS = {
    "state": "gold.u_corr.state_q",
    "digit": "gold.u_corr.digit_q",
    "tone": "gold.u_corr.tone_q",
    "load": "gold.u_corr.load_q",
    "lane_valid": "gold.u_corr.lane_valid_q",
    "gate_open": "gold.u_cg_est.enable_q",
}

CORR_LEMMAS = [
    "load == (state == 3'd2 || (state == 3'd3 && digit == 3'd7 && tone != 3'd5))",
    "!(state == 3'd2 || state == 3'd3 || lane_valid != 4'd0) || gate_open",
    "state != 3'd3 || (same_multiplicand && same_multiplier)",
    "!lane_valid[0] || same_carry_in",
] + [
    f"!lane_valid[{stage}] || same_addend_{lane}_{stage}" for lane in range(4) for stage in range(lane + 1)
] + [
    f"!lane_valid[{lane + 1}] || same_carry_{lane}" for lane in range(3)
]

CORR_CONDITIONAL = {
    "same_multiplicand": r"u_corr.$driver$multiplicand_q",
    "same_multiplier": r"u_corr.$driver$multiplier_q",
    "same_carry_in": r"u_corr.$driver$carry_in_q",
    **{f"same_addend_{lane}_{stage}": rf"u_corr.$driver$g_lane[{lane}].addend_q[{stage}]"
       for lane in range(4) for stage in range(lane + 1)},
    **{f"same_carry_{lane}": rf"u_corr.$driver$lane_carry_q[{lane}:{lane}]" for lane in range(3)},
}

# ------------------------------------------------------------------------------
# Invariant of the capture_write proof
# ------------------------------------------------------------------------------

# After the mutant's extra write its write pointer, the pointer stages of the
# read side and the read address run ahead of the original's by an offset,
# and its frame buffer holds each word of the original written since then at
# that offset. The lemmas, with the offset and the window of matching words
# kept beside the miter, are in the lemma file. Every other flop pair is
# equal.
CAPTURE = "u_mon_capture."
FBUF = "u_mon_fbuf."
MACRO = "u_mon_fbuf.u_fbuf.u_macro."
GRAY_STAGES = [f"u_mon_fbuf.g_gray_sync[{bit}].u_gray_sync.$driver$sync_q" for bit in range(6)]

CAPTURE_SIGNALS = {
    **{f"{alias}_{copy}": f"{copy}.{suffix}" for copy in ("gold", "gate") for alias, suffix in [
        ("ptr", CAPTURE + "$driver$pointer_q"), ("wgray", CAPTURE + "$driver$wr_gray_o"),
        ("writer", FBUF + "$driver$writer_q"), ("read", FBUF + "$driver$read_address_q"),
        ("rdata", MACRO + "$driver$rdata_out")]},
    **{f"gray{stage + 1}_{copy}": [f"{copy}.{name}[{stage}]" for name in GRAY_STAGES]
       for copy in ("gold", "gate") for stage in range(2)},
    **{f"mem_{copy}": [f"{copy}.{MACRO}mem[{word}]" for word in range(64)] for copy in ("gold", "gate")},
    "second": "gold." + CAPTURE + "$driver$second_q",
    "rst_mon": "gold.u_mon_rst_sync.$driver$rst_q",
    "core_rst_mon": "gold." + CAPTURE + "u_core_rst_sync.$driver$sync_q[1]",
    "core_rst_mon_0": "gold." + CAPTURE + "u_core_rst_sync.$driver$sync_q[0]",
    "mon_sync": "gold.u_mon_rst_sync.$driver$sync_q",
    "core_sync": "gold.u_core_rst_sync.$driver$sync_q",
    "core_rst": "gold.u_core_rst_sync.$driver$rst_q",
    "run_sync": "gold." + CAPTURE + "u_run_sync.$driver$sync_q",
    "capture_enable": "gold." + CAPTURE + "u_cg_capture.$driver$enable_q",
    "core_enable": "gold.u_cg_mon.$driver$enable_q",
    "state": "gold." + FBUF + "$driver$state_q",
    "seen": "gold." + FBUF + "$driver$seen_q",
    "settle": "gold." + FBUF + "$driver$settle_q",
    "read": "gold." + FBUF + "$driver$read_q",
    "count": "gold." + FBUF + "$driver$count_q",
    "r1": "gold." + FBUF + "u_mon_rst_sync.$driver$sync_q[0]",
    "r2": "gold." + FBUF + "u_mon_rst_sync.$driver$sync_q[1]",
}

CAPTURE_CONDITIONAL = {
    "same_pointer": CAPTURE + "$driver$pointer_q",
    "same_gray": CAPTURE + "$driver$wr_gray_o",
    "same_writer": FBUF + "$driver$writer_q",
    "same_read_address": FBUF + "$driver$read_address_q",
    "same_rdata": MACRO + "$driver$rdata_out",
    **{f"same_gray_stage_{bit}": name for bit, name in enumerate(GRAY_STAGES)},
    **{f"same_word_{word}": f"{MACRO}mem[{word}]" for word in range(64)},
}

# ------------------------------------------------------------------------------
# Mutants
# ------------------------------------------------------------------------------

# The capture_write miter holds both frame buffers, 8,192 flops that signal
# correspondence cannot merge, so its self-test goes to BMC directly.

# Each edit is (file, line, text, replacement) and must match the line exactly
# once, so that a changed source stops the proof instead of proving another
# design. The modules named in rename, and their instances, are given the
# suffix _mutant in the copies. Boxed instances leave both copies: their
# outputs become one shared input and their inputs are compared like
# outputs, so each proof also shows that every boxed instance sees the same
# inputs in both.

PROOFS = {
    "fbuf_settle": {
        "gold": "mon_fbuf",
        "files": FBUF_FILES + ["rtl/mon_fbuf.sv"],
        "rename": {"rtl/mon_fbuf.sv": ["mon_fbuf"]},
        "edits": [("rtl/mon_fbuf.sv", 99, "if (rst || stop) begin", "if (1'b0 || stop) begin")],
        "selftest": [("rtl/mon_fbuf.sv", 99, "if (rst || stop) begin", "if (rst) begin")],
        "boxes": ["u_fbuf"],
        "harness": HERE + "/fbuf_settle.sv",
    },
    "dither_window": {
        "gold": "est",
        "files": EST_FILES + ["rtl/est.sv"],
        "rename": {"rtl/est.sv": ["est", "est_dither"], "rtl/est_dither.sv": ["est_dither"]},
        "edits": [("rtl/est_dither.sv", 107, "window_next_q && !frame_start_i", "window_next_q && !1'b0")],
        "selftest": [("rtl/est_dither.sv", 107, "window_next_q && !frame_start_i", "window_next_q || frame_start_i")],
        "boxes": ["u_corr", "u_taps", "u_period"],
        "harness": HERE + "/est_timed.sv",
        "harness_modules": ["slot_timer"],
    },
    "corr_multiplicand": {
        "gold": "est",
        "files": EST_FILES + ["rtl/est.sv"],
        "rename": {"rtl/est.sv": ["est", "est_corr"], "rtl/est_corr.sv": ["est_corr"]},
        "edits": [("rtl/est_corr.sv", 388, "end else if (state_q == CORR_DIGIT) begin", "end else if (1'b1) begin")],
        "selftest": [("rtl/est_corr.sv", 414, "state_q == CORR_DIGIT}", "state_q == CORR_LOAD}")],
        "boxes": ["u_dither", "u_taps", "u_period"],
        "harness": HERE + "/est_timed.sv",
        "harness_modules": ["slot_timer"],
        "invariant": (CORR_SIGNALS, CORR_CONDITIONAL, CORR_LEMMAS),
    },
    "capture_write": {
        "gold": "mon_path",
        "files": PATH_FILES + ["rtl/mon_capture.sv", HERE + "/mon_path.sv"],
        "rename": {HERE + "/mon_path.sv": ["mon_path", "mon_capture"], "rtl/mon_capture.sv": ["mon_capture"]},
        "edits": [("rtl/mon_capture.sv", 82, "second_q & ~rst", "second_q & 1'b1")],
        "selftest": [("rtl/mon_capture.sv", 83, "{capture_q, first_half_q}", "{first_half_q, capture_q}")],
        "boxes": [],
        "harness": HERE + "/capture_reset.sv",
        "refute": "read_aiger miter.aig; fold; strash; print_stats; bmc3 -F {depth}",
        "open": True,
        "invariant": (CAPTURE_SIGNALS, CAPTURE_CONDITIONAL, [], HERE + "/capture_write_lemmas.v"),
    },
}

# ------------------------------------------------------------------------------
# Mutated copies
# ------------------------------------------------------------------------------


def mutate(proof, edits, folder):
    copies = {}
    for path in proof["rename"]:
        with open(source_path(path)) as source:
            copies[path] = source.read().split("\n")

    for path, line, text, replacement in edits:
        lines = copies[path]
        if lines[line - 1].count(text) != 1:
            sys.exit(f"prove: {path}:{line} does not hold '{text}' exactly once")
        lines[line - 1] = lines[line - 1].replace(text, replacement)

    written = []
    for path, names in proof["rename"].items():
        body = "\n".join(copies[path])
        for name in names:
            body, count = re.subn(rf"^(\s*module\s+|\s*){name}(\s*(#|\(|\n|\s[a-z_]+\s*\())",
                                  rf"\g<1>{name}_mutant\g<2>", body, flags=re.M)
            if count == 0:
                sys.exit(f"prove: no module or instance {name} in {path}")
        target = os.path.join(folder, os.path.basename(path).replace(".sv", "_mutant.sv"))
        with open(target, "w") as copy:
            copy.write(body)
        written.append(target)
    return written


# ------------------------------------------------------------------------------
# Miter
# ------------------------------------------------------------------------------


def miter_script(proof, mutants):
    gold = proof["gold"]
    gate = gold + "_mutant"
    sources = " ".join([source_path(path) for path in proof["files"]] + mutants)
    tops = " ".join(f"--top {top}" for top in [gold, gate] + proof.get("harness_modules", []))
    lines = [f"read_slang --keep-hierarchy {sources} {tops}"]
    for box in proof["boxes"]:
        lines.append(f"expose -evert {gold}/{box} {gate}/{box}")
    lines += [
        f"miter -equiv -flatten {gold} {gate} miter",
        "memory_map",
        "opt_clean",
        "write_json miter.json",
    ]
    return "\n".join(lines) + "\n"


def model_script(proof):
    lines = [
        "read_json miter.json",
        "rename miter miter_core" if proof.get("invariant") else "",
        "read_verilog -sv -formal invariant.v" if proof.get("invariant") else "",
        f"read_verilog -sv -formal {os.path.join(ROOT, proof['harness'])}",
        "hierarchy -top harness",
        "proc",
        "flatten",
        "opt_clean",
        "setundef -zero -init",
        "async2sync",
        "chformal -assume -early",
        "opt_clean",
        "formalff -clk2ff",
        "setundef -undriven -anyseq",
        "opt -fast",
        "techmap",
        "opt -fast",
        "simplemap",
        "dffunmap",
        "aigmap",
        "opt_clean",
        "stat",
        "write_aiger -zinit -B -I miter.aig",
    ]
    return "\n".join(line for line in lines if line) + "\n"


# ------------------------------------------------------------------------------
# Clock gates as enables
# ------------------------------------------------------------------------------

# A flop behind a latch-based gate takes its data at exactly those edges of
# the gate's clock at which the latched enable (ENA or SE) is high. Each such
# flop becomes an enable flop on the gate's clock, so that every proof has one
# clock. The gate output still drives whatever else it drove.


def next_bit(module):
    top = 1
    for net in module["netnames"].values():
        top = max([top] + [bit for bit in net["bits"] if isinstance(bit, int)])
    for cell in module["cells"].values():
        for bits in cell["connections"].values():
            top = max([top] + [bit for bit in bits if isinstance(bit, int)])
    return top + 1


def binary(value, width=32):
    return format(value, f"0{width}b")


def gates_to_enables(module):
    fresh = next_bit(module)
    gates = {name: cell for name, cell in module["cells"].items() if cell["type"] == CLOCK_GATE}

    # A gate whose clock is another gate's output takes that gate's clock and
    # the product of both enables, so gates are taken outermost first.
    outputs = {tuple(cell["connections"]["GCLK"]): name for name, cell in gates.items()}
    order = []
    while len(order) < len(gates):
        for name, cell in gates.items():
            parent = outputs.get(tuple(cell["connections"]["CLK"]))
            if name not in order and (parent is None or parent in order):
                order.append(name)

    roots = {}
    for name in order:
        gate = module["cells"].pop(name)
        clock = gate["connections"]["CLK"]
        enable = [fresh]
        fresh += 1
        module["cells"][name + "$enable"] = {
            "type": "$or", "hide_name": 1, "attributes": {},
            "parameters": {"A_SIGNED": binary(0), "B_SIGNED": binary(0), "A_WIDTH": binary(1),
                           "B_WIDTH": binary(1), "Y_WIDTH": binary(1)},
            "port_directions": {"A": "input", "B": "input", "Y": "output"},
            "connections": {"A": gate["connections"]["ENA"], "B": gate["connections"]["SE"], "Y": enable},
        }
        module["cells"][name + "$clock"] = {
            "type": "$and", "hide_name": 1, "attributes": {},
            "parameters": {"A_SIGNED": binary(0), "B_SIGNED": binary(0), "A_WIDTH": binary(1),
                           "B_WIDTH": binary(1), "Y_WIDTH": binary(1)},
            "port_directions": {"A": "input", "B": "input", "Y": "output"},
            "connections": {"A": clock, "B": enable, "Y": gate["connections"]["GCLK"]},
        }
        parent = outputs.get(tuple(clock))
        if parent is not None:
            clock, outer = roots[parent]
            combined = [fresh]
            fresh += 1
            module["cells"][name + "$nested"] = {
                "type": "$and", "hide_name": 1, "attributes": {},
                "parameters": {"A_SIGNED": binary(0), "B_SIGNED": binary(0), "A_WIDTH": binary(1),
                               "B_WIDTH": binary(1), "Y_WIDTH": binary(1)},
                "port_directions": {"A": "input", "B": "input", "Y": "output"},
                "connections": {"A": outer, "B": enable, "Y": combined},
            }
            enable = combined
        roots[name] = (clock, enable)
        for cell in module["cells"].values():
            if cell["connections"].get("CLK") != gate["connections"]["GCLK"] or cell["type"] == CLOCK_GATE:
                continue
            if cell["type"] != "$dff":
                sys.exit(f"prove: a {cell['type']} behind clock gate {name} has no enable model")
            cell["type"] = "$dffe"
            cell["parameters"]["EN_POLARITY"] = binary(1, 1)
            cell["port_directions"]["EN"] = "input"
            cell["connections"]["CLK"] = clock
            cell["connections"]["EN"] = enable

    clocks = {tuple(cell["connections"]["CLK"]) for cell in module["cells"].values()
              if cell["type"].startswith("$") and "CLK" in cell["connections"]}
    if len(clocks) > 1:
        sys.exit(f"prove: flops on {len(clocks)} clocks after the gates became enables")


# ------------------------------------------------------------------------------
# Invariant wrapper
# ------------------------------------------------------------------------------

# The miter becomes miter_core, and a wrapper of the old name adds the
# invariant: every gold and mutant flop pair equal, except the pairs named as
# conditional, plus the lemmas. Induction then needs no deeper search.


def add_port(module, name, bits):
    module["ports"][name] = {"direction": "output", "bits": bits}
    module["netnames"][name] = {"hide_name": 0, "bits": bits, "attributes": {}}


def escaped(name):
    return "\\" + name + " "


def signal_bits(module, flops, net):
    parts = net if isinstance(net, list) else [net]
    bits = []
    for part in parts:
        match = re.match(r"^(.*?)(?:\[(\d+)\])?$", part)
        name, index = match.group(1), match.group(2)
        if part in module["netnames"]:
            bits += module["netnames"][part]["bits"]
        elif "$flatten\\" + part in flops:
            bits += flops["$flatten\\" + part]
        elif "$memory\\" + part in flops:
            bits += flops["$memory\\" + part]
        elif index is not None and "$flatten\\" + name in flops:
            bits.append(flops["$flatten\\" + name][int(index)])
        else:
            sys.exit(f"prove: no net {part} for the invariant")
    return bits


def invariant_wrapper(module, invariant):
    signals, conditional, lemmas = invariant[:3]
    body = []
    if len(invariant) > 3:
        with open(os.path.join(ROOT, invariant[3])) as handle:
            body = ["", handle.read()]
    flops = {}
    for name, cell in module["cells"].items():
        if cell["type"] in ("$dff", "$dffe"):
            flops[re.sub(r"\$\d+$", "", name)] = cell["connections"]["Q"]

    pairs = []
    found = set()
    for name, bits in sorted(flops.items()):
        match = re.match(r"^\$(flatten|memory)\\gold\.(.*)$", name)
        if not match:
            continue
        partner = f"${match.group(1)}\\gate.{match.group(2)}"
        if partner not in flops:
            continue
        label = None
        for alias, suffix in conditional.items():
            if match.group(2) == suffix:
                label = alias
                found.add(alias)
        pairs.append((label, bits, flops[partner], match.group(2)))
    if found != set(conditional):
        sys.exit(f"prove: conditional flops not found: {sorted(set(conditional) - found)}")

    ports = []
    for index, (label, gold_bits, gate_bits, flop) in enumerate(pairs):
        add_port(module, f"pair{index}_gold", gold_bits)
        add_port(module, f"pair{index}_gate", gate_bits)
        ports.append((f"pair{index}", label, len(gold_bits), flop))
    widths = {}
    for alias, net in signals.items():
        bits = signal_bits(module, flops, net)
        widths[alias] = len(bits)
        add_port(module, "signal_" + alias, bits)

    inputs = [(name, len(port["bits"])) for name, port in module["ports"].items() if port["direction"] == "input"]
    text = ["module miter ("]
    text += [f"  input  wire [{width - 1}:0] {escaped(name)}," for name, width in inputs]
    text += ["  output wire trigger", ");", ""]
    for name, label, width, flop in ports:
        text.append(f"  wire [{width - 1}:0] {name}_gold;")
        text.append(f"  wire [{width - 1}:0] {name}_gate;")
    for alias in signals:
        text.append(f"  wire [{widths[alias] - 1}:0] {alias};")
    text += ["", "  miter_core u_core ("]
    text += [f"    .{escaped(name)}({escaped(name)})," for name, width in inputs]
    for name, label, width, flop in ports:
        text.append(f"    .{name}_gold({name}_gold),")
        text.append(f"    .{name}_gate({name}_gate),")
    for alias in signals:
        text.append(f"    .signal_{alias}({alias}),")
    text += ["    .trigger(trigger)", "  );", ""]
    for name, label, width, flop in ports:
        if label:
            text.append(f"  wire {label} = {name}_gold == {name}_gate;")
    text += body
    text += ["", "  always @* begin"]
    for name, label, width, flop in ports:
        if not label:
            text.append(f"    assert ({name}_gold == {name}_gate);  // {flop}")
    for lemma in lemmas:
        text.append(f"    assert ({lemma});")
    text += ["  end", "", "endmodule", ""]
    return "\n".join(text)


def transform(proof, folder):
    with open(os.path.join(folder, "miter.json")) as handle:
        design = json.load(handle)
    module = design["modules"]["miter"]
    gates_to_enables(module)
    if proof.get("invariant"):
        with open(os.path.join(folder, "invariant.v"), "w") as handle:
            handle.write(invariant_wrapper(module, proof["invariant"]))
    with open(os.path.join(folder, "miter.json"), "w") as handle:
        json.dump(design, handle)


# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

# Signal correspondence merges every flop pair that induction proves equal.
# A miter left without flops is then decided by one SAT call, and any other by
# dprove (BMC, induction, interpolation, PDR). The self-test looks for a
# counterexample by BMC alone.
PROVE_SCRIPT = "read_aiger miter.aig; fold; strash; scorr; print_stats; dprove -T 300"
REFUTE_SCRIPT = "read_aiger miter.aig; fold; strash; scorr; print_stats; bmc3 -F {depth}"


def verdict(text):
    if re.search(r"Networks are NOT EQUIVALENT|Networks are not equivalent|Output \d+ of miter .* was asserted in frame", text):
        return "refuted"
    if "UNDECIDED" in text or "Reached timeout" in text or "No output asserted" in text:
        return "undecided"
    if re.search(r"The network has no latches\. Running CEC\.\s*UNSATISFIABLE", text):
        return "proved"
    if "Networks are equivalent" in text or "Property proved" in text:
        return "proved"
    return "undecided (no verdict in abc.log)"


def run(command, folder, log, limit):
    with open(os.path.join(folder, log), "w") as output:
        try:
            done = subprocess.run(command, cwd=folder, stdout=output, stderr=subprocess.STDOUT, timeout=limit)
        except subprocess.TimeoutExpired:
            return None
    return done.returncode


def prove(name, selftest, out, limit, depth):
    proof = PROOFS[name]
    folder = os.path.abspath(os.path.join(out, name + ("_selftest" if selftest else "")))
    os.makedirs(folder, exist_ok=True)
    for old in os.listdir(folder):
        os.remove(os.path.join(folder, old))

    mutants = mutate(proof, proof["selftest"] if selftest else proof["edits"], folder)

    with open(os.path.join(folder, "miter.ys"), "w") as handle:
        handle.write(miter_script(proof, mutants))
    if run(["yosys", "-q", "-l", "miter.log", "-s", "miter.ys"], folder, "miter.out", limit) != 0:
        return "error (yosys, see " + os.path.join(folder, "miter.log") + ")"

    # The self-test looks for a difference at the outputs, without the
    # invariant, whose own checks could fail on an equivalent mutant.
    if selftest:
        proof = {key: value for key, value in proof.items() if key != "invariant"}
    transform(proof, folder)

    with open(os.path.join(folder, "model.ys"), "w") as handle:
        handle.write(model_script(proof))
    if run(["yosys", "-q", "-l", "model.log", "-s", "model.ys"], folder, "model.out", limit) != 0:
        return "error (yosys, see " + os.path.join(folder, "model.log") + ")"

    script = proof.get("refute", REFUTE_SCRIPT).format(depth=depth) if selftest else proof.get("prove", PROVE_SCRIPT)
    code = run(["yosys-abc", "-c", script], folder, "abc.log", limit)
    if code is None:
        return "undecided (time-out)"
    if code != 0:
        return "error (abc exit " + str(code) + ")"
    with open(os.path.join(folder, "abc.log")) as log:
        return verdict(log.read())


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("names", nargs="*")
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "formal"))
    parser.add_argument("--selftest", action="store_true")
    parser.add_argument("--limit", type=int, default=1800)
    parser.add_argument("--depth", type=int, default=200)
    parser.add_argument("--open", action="store_true")
    parser.add_argument("--rtl", default="rtl")
    options = parser.parse_args()
    global RTL_DIR
    RTL_DIR = options.rtl
    if not os.path.isdir(os.path.join(ROOT, RTL_DIR)):
        sys.exit(f"prove: no RTL folder {RTL_DIR}")

    # An open proof is one whose invariant is not yet inductive. It runs only
    # when asked for, by name or with --open, and still fails while undecided.
    if not options.names:
        options.names = [name for name, proof in PROOFS.items()
                         if options.selftest or proof.get("open", False) == options.open]

    failed = 0
    for name in options.names:
        if name not in PROOFS:
            sys.exit(f"prove: unknown proof {name}")
        result = prove(name, options.selftest, options.out, options.limit, options.depth)
        wanted = "refuted" if options.selftest else "proved"
        status = "PASS" if result == wanted else "FAIL"
        failed += status == "FAIL"
        print(f"{status}  {name:20s} {result}", flush=True)
    print("FORMAL " + ("SELFTEST " if options.selftest else "") + ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
