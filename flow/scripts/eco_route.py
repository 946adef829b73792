# ==============================================================================
# eco_route.py : routes the ECO's nets with every other wire held
# ==============================================================================

# The detailed router on a routed database reroutes around every net that it
# reads as routed and can stop on pins that the ECO never touched. Here it
# runs in a scratch session read from a DEF, in which every net that keeps
# its wires is made special, with its shapes as special wires, so that the
# router sees them as fixed. The wiring of the nets that it routed or moved
# is then copied into the patched database.
#
# ECO_STAGE=route routes the nets whose pins the patch changed, and those
# whose wires cross a new gate on a layer in ECO_PIN_LAYERS (none by
# default). A held net's wires cannot be freed within one session: the
# router keeps the first reading of the design. ECO_STAGE=neighbour
# therefore starts a further session from the routed database's DEF, in
# which the routed nets, the held nets that a violation names, and, with
# ECO_NEIGHBOUR above 0, every held net with a shape within ECO_NEIGHBOUR nm
# of theirs on the same layer are regular wires, judged in full and free to
# move, and must end with no violation. The router does not judge corner
# spacing between its wires and special wires (runs r12 and r13); the
# corner stage (eco_corner.py) ends those pairs afterwards.

import os
import re
import sys
import time

import odb
from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_geometry import copy_wire, signature, wire_shapes  # noqa: E402

env = os.environ
start = time.time()
report = open(env["ECO_REPORT"], "a")


def line(text):
    report.write(text + "\n")
    report.flush()
    print(text, flush=True)


# ------------------------------------------------------------------------------
# Scratch session from the patched DEF
# ------------------------------------------------------------------------------

tech = Tech()
platform = env["PLATFORM_DIR"]
tech.readLef(f"{platform}/lef/asap7_tech_1x_201209.lef")
for vt in ("R", "L", "SL"):
    tech.readLef(f"{platform}/lef/asap7sc7p5t_28_{vt}_1x_220121a.lef")
for macro in env["MACROS"].split():
    tech.readLef(f"{platform}/lef/{macro}.lef")
design = Design(tech)
design.readDef(env["IN_DEF"])
block = design.getBlock()

reroute = [name for name in open(env["ECO_NETS"]).read().split() if name]
for name in reroute:
    net = block.findNet(name)
    if net is None:
        sys.exit(f"net {name} to route is not in the DEF")
    if (net.getWire() is not None) != (env.get("ECO_STAGE", "route") == "neighbour"):
        sys.exit(f"net {name} to route has wires in the route stage or none in the neighbour stage")


# Wires that pass over a new gate on the layers in ECO_PIN_LAYERS can take
# its pins' access points, and their nets are then routed again as well.
# Each gate's box is filed under the 1 um bins that it covers.
BIN = 1000
over = {}
for inst in block.getInsts():
    if inst.getName().startswith("eco."):
        bbox = inst.getBBox()
        box = (bbox.xMin(), bbox.yMin(), bbox.xMax(), bbox.yMax())
        for x in range(box[0] // BIN, box[2] // BIN + 1):
            for y in range(box[1] // BIN, box[3] // BIN + 1):
                over.setdefault((x, y), []).append(box)


def crosses_new_gate(shapes):
    for kind, item, where in shapes:
        if kind != "box" or item.getName() not in PIN_LAYERS:
            continue
        x1, y1, x2, y2 = where.xMin(), where.yMin(), where.xMax(), where.yMax()
        for x in range(x1 // BIN, x2 // BIN + 1):
            for y in range(y1 // BIN, y2 // BIN + 1):
                for box in over.get((x, y), ()):
                    if x1 < box[2] and box[0] < x2 and y1 < box[3] and box[1] < y2:
                        return True
    return False


# Clock nets and nets with a non-default rule keep their wires, so that the
# tree's wiring stays as it is.
def movable(net):
    return net.getSigType() not in ("CLOCK", "POWER", "GROUND") and net.getNonDefaultRule() is None


# A wire's segments and patches are separate boxes. As special wires the
# router checks each box's edges on its own, so that the end of a patch
# inside a wire reads as an end of line: in run r11 the two patches of one
# via's landing on M2 kept an end-of-line spacing violation against a
# neighbour 18 nm away, which the same wire had not had in the release.
# Boxes on one layer that abut or overlap with the same span are merged.
def merged(shapes):
    out = [item for item in shapes if item[0] != "box"]
    by_layer = {}
    for kind, layer, box in shapes:
        if kind == "box":
            by_layer.setdefault(layer.getName(), (layer, []))[1].append(
                [box.xMin(), box.yMin(), box.xMax(), box.yMax()])
    for layer, boxes in by_layer.values():
        changed = True
        while changed:
            changed = False
            for i in range(len(boxes)):
                for j in range(i + 1, len(boxes)):
                    a, b = boxes[i], boxes[j]
                    same_y = a[1] == b[1] and a[3] == b[3] and a[0] <= b[2] and b[0] <= a[2]
                    same_x = a[0] == b[0] and a[2] == b[2] and a[1] <= b[3] and b[1] <= a[3]
                    inside = a[0] <= b[0] and a[1] <= b[1] and b[2] <= a[2] and b[3] <= a[3]
                    if same_y or same_x or inside:
                        boxes[i] = [min(a[0], b[0]), min(a[1], b[1]), max(a[2], b[2]), max(a[3], b[3])]
                        del boxes[j]
                        changed = True
                        break
                if changed:
                    break
        out += [("box", layer, tuple(box)) for box in boxes]
    return out


PIN_LAYERS = set(env.get("ECO_PIN_LAYERS", "").split())
STAGE = env.get("ECO_STAGE", "route")
NEIGHBOUR = int(env.get("ECO_NEIGHBOUR", "60"))
NBIN = 2000
VIA_HALF = 40
routed = {}


def via_layers(via):
    return (via.getBottomLayer().getName(), via.getTopLayer().getName())


def file_box(layer, x1, y1, x2, y2):
    for bx in range((x1 - NEIGHBOUR) // NBIN, (x2 + NEIGHBOUR) // NBIN + 1):
        for by in range((y1 - NEIGHBOUR) // NBIN, (y2 + NEIGHBOUR) // NBIN + 1):
            routed.setdefault((layer, bx, by), []).append((x1, y1, x2, y2))


def near_routed(layer, x1, y1, x2, y2):
    for bx in range(x1 // NBIN, x2 // NBIN + 1):
        for by in range(y1 // NBIN, y2 // NBIN + 1):
            for box in routed.get((layer, bx, by), ()):
                if x1 - NEIGHBOUR < box[2] and box[0] < x2 + NEIGHBOUR \
                        and y1 - NEIGHBOUR < box[3] and box[1] < y2 + NEIGHBOUR:
                    return True
    return False


def shapes_near(shapes):
    for kind, item, where in shapes:
        if kind == "box":
            if near_routed(item.getName(), where.xMin(), where.yMin(), where.xMax(), where.yMax()):
                return True
        elif any(near_routed(layer, where[0] - VIA_HALF, where[1] - VIA_HALF,
                             where[0] + VIA_HALF, where[1] + VIA_HALF) for layer in via_layers(item)):
            return True
    return False


# A regular net needs an access point at each of its pins, and far from the
# patch the held wires over a cell can leave a pin none: the first neighbour
# run stopped with DRT-1231 at a scan enable pin in the FFT. Only nets whose
# pins all lie within ECO_PIN_AREA um of a routed shape are given back.
PIN_AREA = int(float(env.get("ECO_PIN_AREA", "3")) * 1000)
AREA_BIN = 1000
area = set()


def mark_area(x1, y1, x2, y2):
    for bx in range((x1 - PIN_AREA) // AREA_BIN, (x2 + PIN_AREA) // AREA_BIN + 1):
        for by in range((y1 - PIN_AREA) // AREA_BIN, (y2 + PIN_AREA) // AREA_BIN + 1):
            area.add((bx, by))


# A pin drawn on M2 (the scan flops' D, SI and SE) lies under the M2 and M3
# wires of the held nets, which can leave it no access point: the second
# neighbour run stopped with DRT-1231 at such an SE pin of a net whose pins
# all lay near the patch. Nets with such a pin stay held.
m1_only = {}


def on_m1(mterm):
    key = (mterm.getMaster().getName(), mterm.getName())
    if key not in m1_only:
        m1_only[key] = all(box.getTechLayer().getName() == "M1"
                           for mpin in mterm.getMPins() for box in mpin.getGeometry())
    return m1_only[key]


def pins_local(net):
    if len(net.getBTerms()):
        return False
    for iterm in net.getITerms():
        if not on_m1(iterm.getMTerm()):
            return False
        box = iterm.getInst().getBBox()
        if ((box.xMin() + box.xMax()) // 2 // AREA_BIN, (box.yMin() + box.yMax()) // 2 // AREA_BIN) not in area:
            return False
    return True


# A held net that a violation names, in the route stage's report or in an
# earlier neighbour session's, is given back whatever its pins: in run r12
# the last violations of the neighbour stage lay between a routed net and a
# held net whose other pin is a scan flop's SI on M2, left held by the rule
# above, which the router could only route around and never cleared.
# ECO_GIVE_FROM names those reports; ECO_SESSION numbers the session.
SESSION = env.get("ECO_SESSION", "")
named = set()
for path in env.get("ECO_GIVE_FROM", "").split():
    text = open(path).read()
    sources = re.findall(r"srcs:(.*)", text)
    if text.strip() and not sources:
        sys.exit(f"cannot read the violations' nets in {path}")
    for row in sources:
        named.update(re.findall(r"net:(\S+)", row))

# In the neighbour stage, the nets that the route stage routed are regular,
# and their shapes are filed for the search of neighbours.
if STAGE == "neighbour":
    for name in reroute:
        for kind, item, where in wire_shapes(block.findNet(name).getWire()):
            if kind == "box":
                file_box(item.getName(), where.xMin(), where.yMin(), where.xMax(), where.yMax())
                mark_area(where.xMin(), where.yMin(), where.xMax(), where.yMax())
            else:
                for layer in via_layers(item):
                    file_box(layer, where[0] - VIA_HALF, where[1] - VIA_HALF,
                             where[0] + VIA_HALF, where[1] + VIA_HALF)
elif STAGE != "route":
    sys.exit(f"unknown ECO_STAGE {STAGE}")

cleared = []
given = {}
held = 0
boxes = 0
for net in block.getNets():
    if net.isSpecial() or net.getName() in reroute:
        continue
    wire = net.getWire()
    if wire is None:
        continue
    shapes = wire_shapes(wire)
    if STAGE == "route" and movable(net) and crosses_new_gate(shapes):
        odb.dbWire.destroy(wire)
        cleared.append(net.getName())
        continue
    if STAGE == "neighbour" and net.getNonDefaultRule() is None \
            and (net.getName() in named or (NEIGHBOUR > 0 and pins_local(net) and shapes_near(shapes))):
        given[net.getName()] = signature(wire)
        continue
    swire = odb.dbSWire.create(net, "ROUTED")
    for kind, item, where in merged(shapes):
        if kind == "box":
            odb.dbSBox.create(swire, item, *where, "NONE")
        else:
            odb.dbSBox.create(swire, item, where[0], where[1], "NONE")
        boxes += 1
    odb.dbWire.destroy(wire)
    net.setSpecial()
    held += 1
if STAGE == "route":
    line(f"held as special: {held} nets, {boxes} shapes; to route: {len(reroute)} nets of the patch "
         f"and {len(cleared)} whose wires cross a new gate on {' '.join(sorted(PIN_LAYERS)) or 'no layer'}")
    for name in cleared:
        line(f"  crosses  {name}")
    reroute += cleared
else:
    line(f"session {SESSION or 1}: held as special: {held} nets, {boxes} shapes; regular: the "
         f"{len(reroute)} routed nets and {len(given)} held nets within {NEIGHBOUR} nm of their shapes "
         f"or named by a violation ({len(named & set(given))} of the {len(named)} nets named)")
    for name in reroute:
        given[name] = signature(block.findNet(name).getWire())

# ------------------------------------------------------------------------------
# Routing of the ECO's nets
# ------------------------------------------------------------------------------

threads = env["NUM_CORES"]
design.evalTclString(f"set_thread_count {threads}")
design.evalTclString(
    f"set_routing_layers -signal {env['MIN_ROUTING_LAYER']}-{env['MAX_ROUTING_LAYER']} "
    f"-clock {env['MIN_TRUNK_LAYER']}-{env['MAX_ROUTING_LAYER']}")
# The global router skips nets that have wires, and the detailed router
# needs guides for every regular net, so in the neighbour stage the regular
# nets' wires are detached while the guides are made.
detached = {}
if STAGE == "neighbour":
    for name in given:
        wire = block.findNet(name).getWire()
        wire.detach()
        detached[name] = wire
design.evalTclString(f"global_route -congestion_report_file {env['ECO_REPORTS']}/congestion_{STAGE}{SESSION}.rpt")
for name, wire in detached.items():
    wire.attach(block.findNet(name))

# Violations, time and memory from the router's own lines
def route_lines(text):
    count = None
    iteration = None
    for row in text.splitlines():
        match = re.search(r"DRT-0195\] Start (\d+)", row)
        if match:
            iteration = match.group(1)
        match = re.search(r"DRT-0199\]\s+Number of violations = (\d+)", row)
        if match:
            count = match.group(1)
        match = re.search(r"DRT-0267\].*elapsed time = (\S+), memory = (\S+) .*peak = (\S+)", row)
        if match and count is not None:
            line(f"  iteration {iteration or '-':>2}  {count:>6} violations  {match.group(1)}  "
                 f"{float(match.group(2)) / 1024:.1f} GB, peak {float(match.group(3)) / 1024:.1f} GB")
            count = None
    violations = re.findall(r"Number of violations = (\d+)", text)
    if not violations:
        sys.exit("no violation count in the router's log")
    return int(violations[-1])


drc = f"{env['ECO_REPORTS']}/drc_{STAGE}{SESSION}.rpt"
NEAR = 300


# Every shape and pin within NEAR of a violation the router left, as the
# smallest case of the fault for the report
def near_violations(markers):
    out = open(f"{env['ECO_REPORTS']}/near_violations_{STAGE}{SESSION}.txt", "w")

    def close(x1, y1, x2, y2):
        return any(x1 < m[2] + NEAR and m[0] - NEAR < x2 and y1 < m[3] + NEAR and m[1] - NEAR < y2
                   for m in markers)

    def um(*values):
        return " ".join(f"{v / 1000:.3f}" for v in values)

    for m in markers:
        out.write(f"violation {um(*m)}\n")
    for inst in block.getInsts():
        box = inst.getBBox()
        if not close(box.xMin(), box.yMin(), box.xMax(), box.yMax()):
            continue
        out.write(f"inst {inst.getName()} {inst.getMaster().getName()} {inst.getOrient()} "
                  f"{um(box.xMin(), box.yMin())}\n")
        for iterm in inst.getITerms():
            if iterm.getNet() is None or iterm.getSigType() in ("POWER", "GROUND"):
                continue
            for mpin in iterm.getMTerm().getMPins():
                for shape in mpin.getGeometry():
                    p1 = odb.Point(shape.xMin(), shape.yMin())
                    p2 = odb.Point(shape.xMax(), shape.yMax())
                    inst.getTransform().apply(p1)
                    inst.getTransform().apply(p2)
                    out.write(f"  pin {iterm.getMTerm().getName()} {shape.getTechLayer().getName()} "
                              f"{um(min(p1.x(), p2.x()), min(p1.y(), p2.y()), max(p1.x(), p2.x()), max(p1.y(), p2.y()))} "
                              f"{iterm.getNet().getName()}\n")
    for net in block.getNets():
        rows = []
        if net.getWire() is not None:
            for kind, item, where in wire_shapes(net.getWire()):
                if kind == "box" and close(where.xMin(), where.yMin(), where.xMax(), where.yMax()):
                    rows.append(f"  wire {item.getName()} {um(where.xMin(), where.yMin(), where.xMax(), where.yMax())}")
                elif kind != "box" and close(where[0], where[1], where[0], where[1]):
                    rows.append(f"  wire {item.getName()} at {um(*where)}")
        for swire in net.getSWires():
            for sbox in swire.getWires():
                if close(sbox.xMin(), sbox.yMin(), sbox.xMax(), sbox.yMax()):
                    name = sbox.getTechVia().getName() if sbox.getTechVia() else (
                        sbox.getBlockVia().getName() if sbox.getBlockVia() else sbox.getTechLayer().getName())
                    rows.append(f"  held {name} {um(sbox.xMin(), sbox.yMin(), sbox.xMax(), sbox.yMax())}")
        if rows:
            out.write(f"net {net.getName()}\n" + "\n".join(rows) + "\n")
    out.close()
    line(f"  shapes within {NEAR} nm of the violations: {env['ECO_REPORTS']}/near_violations_{STAGE}{SESSION}.txt")

# The route stage stops after ECO_FIRST_ITER iterations, since the
# violations that it leaves against held wires are the neighbour stage's
# to remove. A neighbour
# session stops after ECO_ITER: in run r12 one went from 756 violations to
# 10 in four iterations and kept 10 to iteration 63, each of which lay
# against a net that the session held.
iterations = env["ECO_ITER"] if STAGE == "neighbour" else env["ECO_FIRST_ITER"]
log = f"{env['ECO_REPORTS']}/drt_{STAGE}{SESSION}.log"
# The router writes its report only at its end; ECO_DRC_STEP writes one
# every so many iterations, to read where a run that does not converge stalls.
step = f"-drc_report_iter_step {env['ECO_DRC_STEP']} " if env.get("ECO_DRC_STEP") else ""
route_start = time.time()
design.evalTclString(
    f"tee -file {log} {{detailed_route -output_drc {drc} {step}"
    f"-droute_end_iter {iterations} -verbose 1}}")
line(f"  {STAGE} stage, at most {iterations} iterations")
violations = route_lines(open(log).read())
line(f"  detailed route: {violations} violations after the last iteration, "
     f"{(time.time() - route_start) / 60:.1f} min")
if violations:
    markers = [[int(round(float(v) * 1000)) for v in box] for box in re.findall(
        r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", open(drc).read())]
    if not markers:
        sys.exit(f"cannot read the violations in {drc}")
    near_violations(markers)
    if STAGE == "neighbour":
        sys.exit(f"the neighbour stage left {violations} routing violations")
    line("  the neighbour stage must remove them")

# The neighbour stage copies every net whose wire the router changed.
if STAGE == "neighbour":
    routed_nets = set(reroute)
    moved = [name for name, before in given.items()
             if block.findNet(name).getWire() is None or signature(block.findNet(name).getWire()) != before]
    for name in moved:
        if name not in routed_nets:
            line(f"  moved    {name}")
    line(f"  the router changed the wires of {sum(name in routed_nets for name in moved)} of the "
         f"{len(routed_nets)} routed nets and of {sum(name not in routed_nets for name in moved)} "
         f"of the {len(given) - len(routed_nets)} held neighbours")
    reroute = moved
    cleared = list(moved)

# ------------------------------------------------------------------------------
# Wiring into the patched database
# ------------------------------------------------------------------------------

target_db = odb.dbDatabase.create()
odb.read_db(target_db, env["IN_DB"])
target = target_db.getChip().getBlock()
target_tech = target_db.getTech()


def target_via(via):
    found = target.findVia(via.getName())
    if found is None:
        sys.exit(f"via {via.getName()} of the route is not in the patched database")
    return found


unrouted = []
for name in reroute:
    source = block.findNet(name).getWire()
    if source is None:
        unrouted.append(name)
        continue
    net = target.findNet(name)
    if net.getWire() is not None:
        if name not in cleared:
            sys.exit(f"net {name} of the patched database has wires")
        odb.dbWire.destroy(net.getWire())
    encoder = odb.dbWireEncoder()
    encoder.begin(odb.dbWire.create(net))
    copied = copy_wire(
        source, encoder,
        layer=lambda layer: target_tech.findLayer(layer.getName()),
        tech_via=lambda via: target_tech.findVia(via.getName()),
        via=target_via,
        iterm=lambda iterm: target.findITerm(f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}"),
        bterm=lambda bterm: target.findBTerm(bterm.getName()))
    if not copied:
        sys.exit(f"net {name} was routed with a non-default rule, which the copy does not carry")
    encoder.end()
if unrouted:
    sys.exit(f"nets left without wires: {' '.join(unrouted)}")

odb.write_db(target_db, env["OUT_DB"])
if STAGE == "route":
    odb.write_def(target, env["OUT_DEF"])
    with open(env["ECO_ROUTED"], "w") as stream:
        stream.write("\n".join(reroute) + "\n")
line(f"  {len(reroute)} nets copied into the patched database, {(time.time() - start) / 60:.1f} min in all")
