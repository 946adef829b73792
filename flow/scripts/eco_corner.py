# ==============================================================================
# eco_corner.py : ends corner spacing pairs of the ECO's routed nets by
#                 extending their line ends, with every other wire unchanged
# ==============================================================================

# The route stage routes the ECO's nets with every other net's wires held
# as special wires, and the detailed router does not judge corner spacing
# between its wires and special wires (runs r12 and r13: 364 and 134 corner
# spacing violations at sign-off, each between a routed net and a held one).
# Giving the held nets back to the router moved the fault from net to net
# (run r13, eight sessions) and moved hundreds of held wires.
#
# Nearly every such pair is two wires on adjacent tracks whose ends are
# staggered by less than the corner spacing along the track: their facing
# convex corners lie closer than the kit's 20 nm (M2, M3) while their
# edges are a full minimum spacing apart across the track. Extending the
# changed net's line end along its track, just past the held wire's end,
# gives the two wires a parallel run at minimum spacing, which the rules
# allow, and no corner faces the other. The extension is made only where
# no other net's or cell's shape lies in the new end's end-of-line window,
# within the end-to-end spacing ahead of it, or in its end-of-line keepout,
# and within minimum spacing of the extension itself.
#
# Changed nets are those whose wires differ from the start database's, the
# others are held. After the extensions every changed net's convex corners
# are checked again against every other net's; a pair left, or one that
# cannot be extended, is written to the report and fails the stage.

import os
import sys
import time

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_geometry import RULES, by_layer, convex_corners, copy_wire, facing, signature, wire_shapes  # noqa: E402

env = os.environ
start = time.time()
report = open(env["ECO_REPORT"], "a")
listing = open(env["ECO_CORNER_LIST"], "w")


def line(text):
    report.write(text + "\n")
    report.flush()
    print(text, flush=True)


def um(value):
    return f"{value / 1000:.3f}"


def routed_nets(block):
    for net in block.getNets():
        if not net.isSpecial() and net.getWire() is not None:
            yield net


start_db = odb.dbDatabase.create()
odb.read_db(start_db, env["START_DB"])
before = {net.getName(): signature(net.getWire()) for net in routed_nets(start_db.getChip().getBlock())}
start_db.destroy(start_db)

db = odb.dbDatabase.create()
odb.read_db(db, env["IN_DB"])
block = db.getChip().getBlock()

# Every net's metal boxes by layer, and every shape in bins for the searches.
BIN = 1000
boxes = {}
changed = []
bins = {}


def file_box(owner, layer, box):
    for bx in range(box[0] // BIN, box[2] // BIN + 1):
        for by in range(box[1] // BIN, box[3] // BIN + 1):
            bins.setdefault((layer, bx, by), []).append((owner, box))


for net in routed_nets(block):
    name = net.getName()
    shapes = wire_shapes(net.getWire())
    boxes[name] = by_layer(shapes)
    if before.get(name) != signature(net.getWire()):
        changed.append(name)
    for layer, items in boxes[name].items():
        for box in items:
            file_box(name, layer, box)
for net in block.getNets():
    if net.isSpecial():
        for swire in net.getSWires():
            for sbox in swire.getWires():
                if not sbox.isVia() and sbox.getTechLayer().getName().startswith("M"):
                    file_box(None, sbox.getTechLayer().getName(),
                             (sbox.xMin(), sbox.yMin(), sbox.xMax(), sbox.yMax()))
# Cells' shapes on the routing layers: a pin's shapes belong to its net,
# an obstruction to "inst:" and the cell's name. The router judges them
# against the wires that it draws, but not against the extensions below
# (run r16: an extension ended 18 nm from a flop's M2 shapes and left a
# corner spacing pair at sign-off). The extensions keep their spacings to
# them, and a corner of an extension must not face one of theirs.
master_layers = {}
cell_boxes = {}
# mirror in x and in y of each orientation that rows give
MIRRORS = {"R0": (False, False), "MX": (False, True), "MY": (True, False), "R180": (True, True)}
cell_shapes = 0


def box_of(geometry):
    return (geometry.xMin(), geometry.yMin(), geometry.xMax(), geometry.yMax())


def master_boxes(master):
    if master.getName() not in master_layers:
        items = []
        for mterm in master.getMTerms():
            for mpin in mterm.getMPins():
                for geometry in mpin.getGeometry():
                    layer = geometry.getTechLayer()
                    if layer is not None and layer.getName() in RULES:
                        items.append((mterm.getName(), layer.getName(), box_of(geometry)))
        for geometry in master.getObstructions():
            layer = geometry.getTechLayer()
            if layer is not None and layer.getName() in RULES:
                items.append((None, layer.getName(), box_of(geometry)))
        master_layers[master.getName()] = items
    return master_layers[master.getName()]


for inst in block.getInsts():
    items = master_boxes(inst.getMaster())
    if not items:
        continue
    orient = inst.getOrient()
    if orient not in MIRRORS:
        sys.exit(f"cell {inst.getName()} has orientation {orient}, which the corner stage does not place")
    flip_x, flip_y = MIRRORS[orient]
    width = inst.getMaster().getWidth()
    height = inst.getMaster().getHeight()
    origin = inst.getBBox()
    for term, layer, box in items:
        xs = sorted(width - x if flip_x else x for x in (box[0], box[2]))
        ys = sorted(height - y if flip_y else y for y in (box[1], box[3]))
        rect = (origin.xMin() + xs[0], origin.yMin() + ys[0], origin.xMin() + xs[1], origin.yMin() + ys[1])
        owner = f"inst:{inst.getName()}"
        if term is not None:
            net = inst.findITerm(term).getNet()
            owner = net.getName() if net is not None else f"{owner}/{term}"
        cell_box = rect
        cell_boxes.setdefault(owner, {}).setdefault(layer, []).append(cell_box)
        file_box(owner, layer, cell_box)
        cell_shapes += 1
line(f"corner stage: {len(changed)} nets whose wires differ from the start database's, "
     f"{cell_shapes} cell shapes on the routing layers")


def near(layer, x1, y1, x2, y2):
    seen = set()
    for bx in range(x1 // BIN, x2 // BIN + 1):
        for by in range(y1 // BIN, y2 // BIN + 1):
            for owner, box in bins.get((layer, bx, by), ()):
                if (owner, box) not in seen and x1 < box[2] and box[0] < x2 and y1 < box[3] and box[1] < y2:
                    seen.add((owner, box))
                    yield owner, box


corner_cache = {}


def corners_of(name, layer):
    key = (name, layer)
    if key not in corner_cache:
        corner_cache[key] = [(c, b) for _, c, b in convex_corners({layer: boxes.get(name, {}).get(layer, [])})]
    return corner_cache[key]


def cell_corners_of(owner, layer):
    return [c for _, c, _ in convex_corners({layer: cell_boxes.get(owner, {}).get(layer, [])})]


# Pairs of a changed net's corner and a held net's facing corner. Pairs of
# two changed nets were judged by the router, and the check's geometry is
# wider than sign-off's (run r13, section 3: 45 pairs that it did not flag); after
# the extensions, a pair of two changed nets counts where one of its corners
# is an extension's.
extended_corners = set()


def pairs():
    found = []
    changed_set = set(changed)
    for name in changed:
        for layer in boxes[name]:
            if layer not in RULES:
                continue
            reach = RULES[layer]["corner"]
            for o, ob in corners_of(name, layer):
                others = {owner for owner, _ in near(layer, o[0] - reach, o[1] - reach, o[0] + reach, o[1] + reach)
                          if owner is not None and owner != name}
                for other in sorted(others):
                    for c, cb in corners_of(other, layer):
                        if facing(layer, c, o) and (other not in changed_set or (layer, c[:2]) in extended_corners
                                                    or (layer, o[:2]) in extended_corners):
                            found.append((layer, name, o, ob, other, c))
                if (layer, o[:2]) in extended_corners:
                    for other in sorted(others):
                        for c in cell_corners_of(other, layer):
                            if facing(layer, c, o):
                                found.append((layer, name, o, ob, other, c))
    return found


# The extension of the changed box ob past the other net's corner c along
# the layer's track, or the reason that it cannot be made.
def extension(layer, name, o, ob, other, c):
    rule = RULES[layer]
    axis, across = (1, 0) if rule["vertical"] else (0, 1)
    if abs(o[across] - c[across]) < rule["space"]:
        return None, "the corners lie less than minimum spacing apart across the track"
    if (o[axis] != ob[axis] and o[axis] != ob[axis + 2]) or o[axis + 2] * (c[axis] - o[axis]) < 0:
        return None, "the changed corner does not end its box toward the other corner"
    step = o[axis + 2]
    end = c[axis] + step
    low, high = sorted((o[axis], end))
    ext = [0, 0, 0, 0]
    ext[across], ext[across + 2] = ob[across], ob[across + 2]
    ext[axis], ext[axis + 2] = low, high
    ext = tuple(ext)
    space = rule["space"]
    # nothing of another net within minimum spacing of the extension
    for owner, box in near(layer, ext[0] - space + 1, ext[1] - space + 1, ext[2] + space - 1, ext[3] + space - 1):
        if owner != name:
            return None, f"{owner or 'a special net'} lies within minimum spacing of the extension"
    # no facing end within the end-to-end spacing ahead, in the end-of-line window
    window = [0, 0, 0, 0]
    window[across] = ob[across] - rule["eol_within"]
    window[across + 2] = ob[across + 2] + rule["eol_within"]
    window[axis], window[axis + 2] = sorted((end, end + step * rule["end_to_end"]))
    ahead = [(owner, box) for owner, box in near(layer, *window) if owner != name]
    for owner, box in ahead:
        near_edge = box[axis] if step > 0 else box[axis + 2]
        # an edge inside another box of the same net is no edge
        inside = any(other_owner == owner and other_box[axis] < near_edge < other_box[axis + 2]
                     and other_box[across] < box[across + 2] and box[across] < other_box[across + 2]
                     for other_owner, other_box in near(layer, box[0] - 1, box[1] - 1, box[2] + 1, box[3] + 1))
        if (near_edge - end) * step > 0 and not inside:
            return None, f"{owner or 'a special net'} ends within the end-to-end spacing ahead"
    # nothing in the end-of-line keepout's side strips
    for side in (-1, 1):
        strip = [0, 0, 0, 0]
        if side < 0:
            strip[across], strip[across + 2] = ob[across] - rule["side"], ob[across]
        else:
            strip[across], strip[across + 2] = ob[across + 2], ob[across + 2] + rule["side"]
        strip[axis], strip[axis + 2] = sorted((end - step * rule["back"], end + step * rule["end_to_end"]))
        for owner, box in near(layer, *strip):
            if owner != name and owner != other:
                return None, f"{owner or 'a special net'} lies in the end-of-line keepout"
    return ext, ""


# ECO_CORNER_EXTEND=0 only checks, which must fail on a database with pairs.
found = pairs()
line(f"  corner spacing pairs of a changed net: {len(found)}")
extensions = {}
failed = []
for layer, name, o, ob, other, c in found if env.get("ECO_CORNER_EXTEND", "1") != "0" else []:
    ext, reason = extension(layer, name, o, ob, other, c)
    where = f"{layer} {um(o[0])} {um(o[1])}: {name} against {other}"
    if ext is None:
        failed.append(f"{where}: {reason}")
        continue
    if ext not in [e for _, e in extensions.get(name, [])]:
        extensions.setdefault(name, []).append((layer, ext))
    listing.write(f"extend {where}: {layer} {' '.join(um(v) for v in ext)}\n")

# Each extended net's wire is written again with its extensions as patches.
tech = db.getTech()
for name, items in sorted(extensions.items()):
    net = block.findNet(name)
    old = net.getWire()
    new = odb.dbWire.create(block)
    encoder = odb.dbWireEncoder()
    encoder.begin(new)
    if not copy_wire(old, encoder):
        sys.exit(f"net {name} has a non-default rule, which the copy does not carry")
    for layer, ext in items:
        x = (ext[0] + ext[2]) // 2
        y = (ext[1] + ext[3]) // 2
        encoder.newPath(tech.findLayer(layer), "ROUTED")
        encoder.addPoint(x, y)
        encoder.addRect(ext[0] - x, ext[1] - y, ext[2] - x, ext[3] - y)
    encoder.end()
    odb.dbWire.destroy(old)
    new.attach(net)
    boxes[name] = by_layer(wire_shapes(net.getWire()))
    for layer, ext in items:
        file_box(name, layer, ext)
        extended_corners.update((layer, xy) for xy in ((ext[0], ext[1]), (ext[2], ext[1]), (ext[0], ext[3]), (ext[2], ext[3])))
    corner_cache = {key: value for key, value in corner_cache.items() if key[0] != name}
line(f"  extended: {sum(len(items) for items in extensions.values())} line ends of {len(extensions)} nets "
     f"({env['ECO_CORNER_LIST']})")

left = pairs()
for layer, name, o, ob, other, c in left:
    listing.write(f"left {layer} {um(o[0])} {um(o[1])}: {name} against {other}\n")
for row in failed:
    listing.write(f"cannot extend {row}\n")
listing.close()
# ECO_CORNER_NAMES lists the nets of each pair that cannot be ended, as a
# violation report that the neighbour stage reads (eco_neighbour.sh): its
# next session gives the held net back to the router.
if env.get("ECO_CORNER_NAMES"):
    with open(env["ECO_CORNER_NAMES"], "w") as out:
        for layer, name, o, ob, other, c in left:
            out.write(f"violation type: Corner Spacing (no extension)\n\tsrcs: net:{name} net:{other}\n"
                      f"\tbbox = ({o[0] / 1000:.4f}, {o[1] / 1000:.4f}) - ({c[0] / 1000:.4f}, {c[1] / 1000:.4f}) "
                      f"on Layer {layer}\n")
line(f"  pairs that cannot be extended: {len(failed)}; pairs left after the extensions: {len(left)}; "
     f"{(time.time() - start) / 60:.1f} min")
# The database is written in any case, for reading; make keeps it only when
# the stage passes.
odb.write_db(db, env["OUT_DB"])
if failed or left:
    sys.exit(f"the corner stage left {len(failed)} pairs that it cannot extend and {len(left)} pairs")
