# ==============================================================================
# eco_route.py : routes the ECO's nets with every other wire held
# ==============================================================================

# The detailed router on a routed database reroutes around every net that it
# reads as routed and can stop on pins that the ECO never touched. Here it
# runs in a scratch session read from the patched DEF, in which every net
# that keeps its wires is made special, with its shapes as special wires, so
# that the router sees them as fixed and routes only the ECO's nets. Their
# wiring is then copied into the patched database.

import os
import re
import sys
import time

import odb
from openroad import Design, Tech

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
    if net.getWire() is not None:
        sys.exit(f"net {name} to route still has wires")


# A patch's offsets are the four data words from its opcode on, which the
# decoder's getRect cannot return to Python.
def patch(wire, decoder):
    first = decoder.getJunctionId()
    return [wire.getData(index) for index in range(first, first + 4)]


# Shapes of a regular wire: each segment and via as the database draws it,
# and patches relative to the point before them.
def wire_shapes(wire):
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    shapes = []
    layer = None
    point = None
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            return shapes
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION,
                      odb.dbWireDecoder.SHORT, odb.dbWireDecoder.VWIRE):
            layer = decoder.getLayer()
            point = None
        elif opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            xy = decoder.getPoint() if opcode == odb.dbWireDecoder.POINT else decoder.getPoint_ext()[:2]
            if point is not None:
                shape = odb.dbShape()
                wire.getShape(decoder.getJunctionId(), shape)
                shapes.append(("box", shape.getTechLayer(), shape.getBox()))
            point = tuple(xy)
        elif opcode in (odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA):
            if opcode == odb.dbWireDecoder.TECH_VIA:
                shapes.append(("tech_via", decoder.getTechVia(), point))
                layer = decoder.getTechVia().getTopLayer() if layer == decoder.getTechVia().getBottomLayer() \
                    else decoder.getTechVia().getBottomLayer()
            else:
                shapes.append(("via", decoder.getVia(), point))
                layer = decoder.getVia().getTopLayer() if layer == decoder.getVia().getBottomLayer() \
                    else decoder.getVia().getBottomLayer()
        elif opcode == odb.dbWireDecoder.RECT:
            dx1, dy1, dx2, dy2 = patch(wire, decoder)
            x, y = point
            shapes.append(("box", layer, odb.Rect(x + dx1, y + dy1, x + dx2, y + dy2)))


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
cleared = []
held = 0
boxes = 0
for net in block.getNets():
    if net.isSpecial() or net.getName() in reroute:
        continue
    wire = net.getWire()
    if wire is None:
        continue
    shapes = wire_shapes(wire)
    if movable(net) and crosses_new_gate(shapes):
        odb.dbWire.destroy(wire)
        cleared.append(net.getName())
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
line(f"held as special: {held} nets, {boxes} shapes; to route: {len(reroute)} nets of the patch "
     f"and {len(cleared)} whose wires cross a new gate on {' '.join(sorted(PIN_LAYERS)) or 'no layer'}")
for name in cleared:
    line(f"  crosses  {name}")
reroute += cleared

# ------------------------------------------------------------------------------
# Routing of the ECO's nets
# ------------------------------------------------------------------------------

threads = env["NUM_CORES"]
design.evalTclString(f"set_thread_count {threads}")
design.evalTclString(
    f"set_routing_layers -signal {env['MIN_ROUTING_LAYER']}-{env['MAX_ROUTING_LAYER']} "
    f"-clock {env['MIN_TRUNK_LAYER']}-{env['MAX_ROUTING_LAYER']}")
design.evalTclString(f"global_route -congestion_report_file {env['ECO_REPORTS']}/congestion_route.rpt")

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


# Where the router leaves violations, the held nets with a shape within
# 2 um of one lose their wires as well, since the router may not move them,
# and the router runs again in the same session on the nets without wires. The first round stops early,
# because the last violations of such a kind are not repaired by more
# iterations.
drc = f"{env['ECO_REPORTS']}/drc_route.rpt"
NEAR = 300


# Every shape and pin within NEAR of a violation the router left, as the
# smallest case of the fault for the report
def near_violations(markers):
    out = open(f"{env['ECO_REPORTS']}/near_violations.txt", "w")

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
    line(f"  shapes within {NEAR} nm of the violations: {env['ECO_REPORTS']}/near_violations.txt")

CLEAR_MARGIN = 2000
rounds = [env.get("ECO_FIRST_ITER", "10")] + [env["DRT_END_ITER"]] * 2
for number, iterations in enumerate(rounds, 1):
    log = f"{env['ECO_REPORTS']}/drt_route_{number}.log"
    route_start = time.time()
    design.evalTclString(
        f"tee -file {log} {{detailed_route -output_drc {drc} "
        f"-droute_end_iter {iterations} -verbose 1}}")
    line(f"  round {number}, at most {iterations} iterations")
    violations = route_lines(open(log).read())
    line(f"  detailed route: {violations} violations after the last iteration, "
         f"{(time.time() - route_start) / 60:.1f} min")
    if violations == 0:
        break
    # Every held net with a shape within CLEAR_MARGIN of a violation
    markers = []
    for x1, y1, x2, y2 in re.findall(
            r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", open(drc).read()):
        markers.append([int(round(float(v) * 1000)) for v in (x1, y1, x2, y2)])
    if not markers:
        sys.exit(f"cannot read the violations in {drc}")
    blocking = set()
    for net in block.getNets():
        if not net.isSpecial() or not movable(net):
            continue
        for swire in net.getSWires():
            for sbox in swire.getWires():
                if any(sbox.xMin() < m[2] + CLEAR_MARGIN and m[0] - CLEAR_MARGIN < sbox.xMax()
                       and sbox.yMin() < m[3] + CLEAR_MARGIN and m[1] - CLEAR_MARGIN < sbox.yMax()
                       for m in markers):
                    blocking.add(net.getName())
                    break
            if net.getName() in blocking:
                break
    if not blocking or number == len(rounds):
        near_violations(markers)
        sys.exit(f"the ECO's nets left {violations} routing violations")
    design.evalTclString("global_route -start_incremental")
    for name in sorted(blocking):
        net = block.findNet(name)
        for swire in net.getSWires():
            odb.dbSWire.destroy(swire)
        net.clearSpecial()
        cleared.append(name)
        reroute.append(name)
        line(f"  blocks   {name}")
    design.evalTclString("global_route -end_incremental")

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
    decoder = odb.dbWireDecoder()
    decoder.begin(source)
    junctions = {}
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION,
                      odb.dbWireDecoder.SHORT, odb.dbWireDecoder.VWIRE):
            layer = target_tech.findLayer(decoder.getLayer().getName())
            kind = decoder.getWireType()
            if opcode == odb.dbWireDecoder.PATH:
                encoder.newPath(layer, kind)
            elif opcode == odb.dbWireDecoder.JUNCTION:
                encoder.newPath(junctions[decoder.getJunctionValue()], kind)
            elif opcode == odb.dbWireDecoder.SHORT:
                encoder.newPathShort(junctions[decoder.getJunctionValue()], layer, kind)
            else:
                encoder.newPathVirtualWire(junctions[decoder.getJunctionValue()], layer, kind)
        elif opcode == odb.dbWireDecoder.POINT:
            x, y = decoder.getPoint()
            junctions[decoder.getJunctionId()] = encoder.addPoint(x, y)
        elif opcode == odb.dbWireDecoder.POINT_EXT:
            x, y, ext = decoder.getPoint_ext()
            junctions[decoder.getJunctionId()] = encoder.addPoint(x, y, ext)
        elif opcode == odb.dbWireDecoder.TECH_VIA:
            via = target_tech.findVia(decoder.getTechVia().getName())
            junctions[decoder.getJunctionId()] = encoder.addTechVia(via)
        elif opcode == odb.dbWireDecoder.VIA:
            junctions[decoder.getJunctionId()] = encoder.addVia(target_via(decoder.getVia()))
        elif opcode == odb.dbWireDecoder.RECT:
            encoder.addRect(*patch(source, decoder))
        elif opcode == odb.dbWireDecoder.ITERM:
            iterm = decoder.getITerm()
            encoder.addITerm(target.findITerm(f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}"))
        elif opcode == odb.dbWireDecoder.BTERM:
            encoder.addBTerm(target.findBTerm(decoder.getBTerm().getName()))
        elif opcode == odb.dbWireDecoder.RULE:
            sys.exit(f"net {name} was routed with a non-default rule, which the copy does not carry")
    encoder.end()
if unrouted:
    sys.exit(f"nets left without wires: {' '.join(unrouted)}")

odb.write_db(target_db, env["OUT_DB"])
line(f"  {len(reroute)} nets copied into the patched database, {(time.time() - start) / 60:.1f} min in all")
