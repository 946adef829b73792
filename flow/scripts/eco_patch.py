# ==============================================================================
# eco_patch.py : functional patch from two synthesized netlists
# ==============================================================================

import argparse
import hashlib
import os
import re
import subprocess
import sys

# Output pins of the kit's cells and the macros. Every other pin is an input.
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
OUTPUT_PREFIXES = ("rdata_out",)

# Cells whose outputs start a cone: registers, latches, clock gates, macros
BOUNDARY = re.compile(r"^(DFF|SDF|DLL|DHL|ICG|fakeregfile)")
TIES = {"TIEHIx1": "1", "TIELOx1": "0"}

CELL = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\($")
PIN = re.compile(r"^\s*\.(\w+)\((.*)\)\s*,?$")
DECLARATION = re.compile(r"^\s*(input|output|wire)\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+|\w+)\s*;")
TERM = re.compile(r"(\\\S+|[A-Za-z_][\w$.]*)\s*(?:\[(\d+)(?::(\d+))?\])?|(\d+'[bh][0-9a-fA-F]+)")


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].rstrip()
    return text


def is_output(pin):
    return pin in OUTPUT_PINS or pin.startswith(OUTPUT_PREFIXES)


class Netlist:
    def __init__(self, path):
        self.cells = {}
        self.inputs = set()
        self.outputs = set()
        self.widths = {}
        self.driver = {}
        cell = None
        with open(path) as stream:
            for line in stream:
                match = DECLARATION.match(line)
                if match:
                    kind, high, low, name = match.groups()
                    name = net_name(name)
                    if high is None:
                        bits = [name]
                    else:
                        self.widths[name] = (int(high), int(low))
                        bits = self.bus(name)
                    if kind == "input":
                        self.inputs.update(bits)
                    elif kind == "output":
                        self.outputs.update(bits)
                    continue
                match = CELL.match(line)
                if match and match.group(1) != "module":
                    cell = net_name(match.group(2))
                    self.cells[cell] = (match.group(1), {})
                    continue
                if cell is None:
                    continue
                match = PIN.match(line)
                if match:
                    pin, text = match.groups()
                    bits = self.bits(text)
                    names = [pin] if len(bits) == 1 else \
                        [f"{pin}[{i}]" for i in range(len(bits) - 1, -1, -1)]
                    for name, net in zip(names, bits):
                        if net is None:
                            continue
                        self.cells[cell][1][name] = net
                        if is_output(pin):
                            self.driver[net] = (cell, name)
                elif line.strip() == ");":
                    cell = None
        self.hashes = {}

    def bus(self, name):
        high, low = self.widths[name]
        step = -1 if high >= low else 1
        return [f"{name}[{i}]" for i in range(high, low + step, step)]

    # Bits of a connection, most significant first
    def bits(self, text):
        text = text.strip()
        if text.startswith("{"):
            text = text[1:-1]
        found = []
        for part in text.split(","):
            part = part.strip()
            if not part:
                continue
            match = TERM.fullmatch(part)
            if not match:
                sys.exit(f"cannot read the connection {part}")
            name, index, low, constant = match.groups()
            if constant:
                found.append(None)
                continue
            name = net_name(name)
            if low is not None:
                step = -1 if int(index) >= int(low) else 1
                found.extend(f"{name}[{i}]" for i in range(int(index), int(low) + step, step))
            elif index is not None:
                found.append(f"{name}[{index}]")
            elif name in self.widths:
                found.extend(self.bus(name))
            else:
                found.append(name)
        return found

    def master(self, cell):
        return self.cells[cell][0]

    def family(self, cell):
        return self.master(cell).split("_ASAP7")[0]

    def boundary(self, cell):
        return bool(BOUNDARY.match(self.master(cell)))

    # Structural hash of a net's cone down to registers, macros, ports and
    # constants. Names of gates and nets do not enter it.
    def cone_hash(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.hashes:
                stack.pop()
                continue
            driver = self.driver.get(current)
            if driver is None:
                kind = "P" if current in self.inputs else "U"
                self.hashes[current] = f"{kind}:{current}"
                stack.pop()
                continue
            cell, pin = driver
            if self.boundary(cell):
                self.hashes[current] = f"R:{cell}/{pin}"
                stack.pop()
                continue
            if self.family(cell) in TIES:
                self.hashes[current] = f"C:{TIES[self.family(cell)]}"
                stack.pop()
                continue
            master, pins = self.cells[cell]
            missing = [n for p, n in pins.items() if not is_output(p) and n not in self.hashes]
            if missing:
                stack.extend(missing)
                continue
            # Buffers carry their input's cone, so repair and size do not count.
            inputs = sorted((p, self.hashes[n]) for p, n in pins.items() if not is_output(p))
            if self.family(cell).startswith("BUF") and len(inputs) == 1:
                self.hashes[current] = inputs[0][1]
            else:
                text = self.family(cell) + pin + repr(inputs)
                self.hashes[current] = "H:" + hashlib.sha1(text.encode()).hexdigest()
            stack.pop()
        return self.hashes[net]

    # Inputs of registers, clock gates and macros, and output ports
    def endpoints(self):
        found = {}
        for cell, (master, pins) in self.cells.items():
            if not self.boundary(cell):
                continue
            for pin, net in pins.items():
                if not is_output(pin):
                    found[f"{cell}/{pin}"] = net
        for port in self.outputs:
            found[f"port:{port}"] = port
        return found

    # Gates of a set of nets' cones, and the leaves they end on
    def cone(self, nets, reuse=None):
        cells = {}
        leaves = {}
        stack = list(nets)
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            kind = self.cone_hash(net)
            if kind.startswith(("R:", "P:")):
                leaves[net] = kind
                continue
            if reuse and kind in reuse and net not in nets:
                leaves[net] = "N:" + reuse[kind]
                continue
            if kind.startswith("U:"):
                sys.exit(f"net {net} of a cone has no driver")
            cell, _ = self.driver[net]
            cells[cell] = self.cells[cell]
            stack.extend(n for p, n in self.cells[cell][1].items() if not is_output(p))
        return cells, leaves


def escape(name, prefix=""):
    return "\\" + prefix + name + " "


# One module of a netlist's cones, with the leaves as inputs named by what
# drives them, so that both netlists' modules have the same ports.
def write_cones(stream, module, netlist, ends, names, leaf_ports):
    # Nets and gates take the module's name, so that only ports pair up.
    prefix = module + "."
    cells, leaves = netlist.cone([ends[name] for name in names])
    ports = [f"leaf_{i}" for i in range(len(leaf_ports))] + ["apart"] + [f"end_{i}" for i in range(len(names))]
    stream.write(f"module {module} ({', '.join(ports)});\n")
    for i in range(len(leaf_ports)):
        stream.write(f"  input leaf_{i};\n")
    stream.write("  input apart;\n")
    for i in range(len(names)):
        stream.write(f"  output end_{i};\n")
    nets = set()
    for master, pins in cells.values():
        nets.update(pins.values())
    for net in sorted(nets | {ends[name] for name in names}):
        stream.write(f"  wire {escape(net, prefix)};\n")
    for net, kind in leaves.items():
        stream.write(f"  assign {escape(net, prefix)} = leaf_{leaf_ports[kind]};\n")
    # An endpoint's net can lie inside another endpoint's cone. Its $equiv
    # would then hand the release's value to that cone and hide a change
    # there (run r16: 10 FFT control flops). The XOR with a shared input
    # keeps each end apart from the net that it watches.
    for i, name in enumerate(names):
        stream.write(f"  assign end_{i} = {escape(ends[name], prefix)} ^ apart;\n")
    for n, (cell, (master, pins)) in enumerate(sorted(cells.items())):
        pairs = ", ".join(f".{p}({escape(v, prefix)})" for p, v in sorted(pins.items()))
        stream.write(f"  {master} {prefix}g{n} ({pairs});\n")
    stream.write("endmodule\n")


# Endpoints whose cones differ in structure are proved equal or not by Yosys
# on the kit's cell functions. Only those not proved equal are patched.
def prove(old, new, old_ends, new_ends, names, libraries, work):
    leaf_ports = {}
    for netlist, ends in ((old, old_ends), (new, new_ends)):
        _, leaves = netlist.cone([ends[name] for name in names])
        for kind in sorted(leaves.values()):
            leaf_ports.setdefault(kind, len(leaf_ports))
    path = os.path.join(work, "cones.v")
    with open(path, "w") as stream:
        write_cones(stream, "release_cones", old, old_ends, names, leaf_ports)
        write_cones(stream, "patched_cones", new, new_ends, names, leaf_ports)
    script = os.path.join(work, "prove.ys")
    with open(script, "w") as stream:
        for library in libraries:
            stream.write(f"read_liberty -ignore_miss_func {library}\n")
        stream.write(f"read_verilog {path}\n")
        stream.write("hierarchy -check\nflatten\nopt_clean\n")
        stream.write("equiv_make release_cones patched_cones equiv\n")
        stream.write("equiv_simple\nequiv_status\n")
    log = os.path.join(work, "prove.log")
    with open(log, "w") as stream:
        result = subprocess.run(["yosys", "-q", "-l", log, script], stdout=subprocess.DEVNULL,
                                stderr=subprocess.STDOUT)
    if result.returncode != 0:
        sys.exit(f"yosys failed on the cone proof, see {log}")
    text = open(log).read()
    match = re.search(r"Found (\d+) \$equiv cells in equiv:", text)
    if not match:
        sys.exit(f"no equiv_status summary in {log}")
    unproven = set(int(i) for i in re.findall(r"Unproven \$equiv \S+: \\end_(\d+)_gold ", text))
    proved = re.search(r"Of those cells (\d+) are proven and (\d+) are unproven", text)
    if not proved or int(proved.group(2)) != len(unproven):
        sys.exit(f"cannot read the unproven points in {log}")
    return [name for i, name in enumerate(names) if i in unproven]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("old")
    parser.add_argument("new")
    parser.add_argument("out", nargs="?")
    parser.add_argument("--same", action="store_true",
                        help="only check that every endpoint's cone has the same gates")
    parser.add_argument("--report")
    parser.add_argument("--work")
    parser.add_argument("--liberty", nargs="+")
    args = parser.parse_args()

    old = Netlist(args.old)
    new = Netlist(args.new)
    old_ends = old.endpoints()
    new_ends = new.endpoints()

    if args.same:
        differ = [name for name in sorted(set(old_ends) | set(new_ends))
                  if name not in old_ends or name not in new_ends
                  or old.cone_hash(old_ends[name]) != new.cone_hash(new_ends[name])]
        print(f"{len(new_ends)} endpoints, {len(differ)} with other gates or missing")
        for name in differ[:20]:
            print(f"  differs  {name}")
        sys.exit(1 if differ else 0)
    if not (args.out and args.report and args.work and args.liberty):
        parser.error("a patch needs out, --report, --work and --liberty")

    lost = sorted(set(old_ends) - set(new_ends))
    if lost:
        sys.exit(f"endpoints of the old netlist missing from the new one: {lost[:10]}")
    for name in sorted(set(new_ends) - set(old_ends)):
        cell = name.split("/")[0]
        if name.startswith("port:") or cell not in old.cells:
            sys.exit(f"new endpoint {name}: the patch adds a register, macro or port")

    differ = []
    for name in sorted(new_ends):
        if new.cone_hash(new_ends[name]) != old.cone_hash(old_ends[name]):
            differ.append(name)
    if not differ:
        sys.exit("no endpoint differs between the netlists")
    changed = prove(old, new, old_ends, new_ends, differ, args.liberty, args.work)
    if not changed:
        sys.exit("every endpoint was proved equal: the patch changes no function")
    ports = [name for name in changed if name.startswith("port:")]
    if ports:
        sys.exit(f"the patch changes output ports, which the ECO does not handle: {ports}")

    # Gates of the new cones, down to the leaves that the database holds. A
    # net whose cone has the same gates as a net of the release is taken from
    # the database by that net's name, which the flow keeps on the driver.
    reuse = {}
    for net in sorted(old.driver):
        kind = old.cone_hash(net)
        cell = old.driver[net][0]
        if kind.startswith("H:") and not old.boundary(cell) and not old.family(cell).startswith("BUF"):
            reuse.setdefault(kind, net)
    cells, leaves = new.cone([new_ends[name] for name in changed], reuse)

    with open(args.out, "w") as out:
        out.write("# Generated by flow/scripts/eco_patch.py from\n")
        out.write(f"#   {args.old}\n#   {args.new}\n")
        out.write("set eco_leaves {\n")
        for net, kind in sorted(leaves.items()):
            out.write(f"  {{{{{net}}} {kind[0]} {{{kind[2:]}}}}}\n")
        out.write("}\nset eco_cells {\n")
        for cell, (master, pins) in sorted(cells.items()):
            pairs = " ".join(f"{p} {{{n}}}" for p, n in sorted(pins.items()))
            out.write(f"  {{{{{cell}}} {master} {{{pairs}}}}}\n")
        out.write("}\nset eco_endpoints {\n")
        for name in changed:
            cell, pin = name.rsplit("/", 1)
            out.write(f"  {{{{{cell}}} {pin} {{{new_ends[name]}}}}}\n")
        out.write("}\n")

    with open(args.report, "w") as report:
        report.write(f"endpoints        {len(new_ends)}\n")
        report.write(f"differ in gates  {len(differ)}\n")
        report.write(f"changed          {len(changed)}\n")
        report.write(f"gates to add     {len(cells)}\n")
        report.write(f"leaves           {len(leaves)}\n")
        for name in changed:
            report.write(f"  changed  {name}\n")
        masters = {}
        for master, _ in cells.values():
            masters[master] = masters.get(master, 0) + 1
        for master, count in sorted(masters.items()):
            report.write(f"  gate     {master:28s} {count:4d}\n")
    print(open(args.report).read(), end="")


if __name__ == "__main__":
    main()
