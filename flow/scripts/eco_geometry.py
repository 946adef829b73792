# ==============================================================================
# eco_geometry.py : shapes of regular wires, for the ECO's route and corner stages
# ==============================================================================

import odb

# Preferred direction and the kit's rules per routing layer (nm), from the
# technology LEF: convex corner to convex corner spacing (LEF58_CORNERSPACING),
# minimum spacing, end-of-line window (LEF58_SPACING ENDOFLINE ... WITHIN),
# end-to-end spacing and the end-of-line keepout's side and backward
# extensions (LEF58_EOLKEEPOUT). The side extensions of M4 to M7 (24.25 and
# 32.25 nm) are taken as the minimum spacing: release 1.1's signed-off
# database (run r08) has 633 M4 line ends with another net's shape on the
# adjacent track, 24 nm away, within the keepout's length.
RULES = {
    "M2": dict(vertical=False, corner=20, space=18, eol_within=20, end_to_end=31, side=13, back=0),
    "M3": dict(vertical=True, corner=20, space=18, eol_within=13, end_to_end=31, side=13, back=0),
    "M4": dict(vertical=False, corner=40, space=24, eol_within=40, end_to_end=40, side=24, back=48),
    "M5": dict(vertical=True, corner=40, space=24, eol_within=40, end_to_end=40, side=24, back=48),
    "M6": dict(vertical=False, corner=40, space=32, eol_within=40, end_to_end=40, side=32, back=48),
    "M7": dict(vertical=True, corner=40, space=32, eol_within=40, end_to_end=40, side=32, back=48),
}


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


def same(item):
    return item


# Copies a wire's paths, vias, patches and pins into an encoder that has
# begun a wire, each object mapped by the functions given (for a copy into
# another database). A non-default rule is not carried: returns False.
def copy_wire(source, encoder, layer=same, tech_via=same, via=same, iterm=same, bterm=same):
    decoder = odb.dbWireDecoder()
    decoder.begin(source)
    junctions = {}
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            return True
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION,
                      odb.dbWireDecoder.SHORT, odb.dbWireDecoder.VWIRE):
            target_layer = layer(decoder.getLayer())
            kind = decoder.getWireType()
            if opcode == odb.dbWireDecoder.PATH:
                encoder.newPath(target_layer, kind)
            elif opcode == odb.dbWireDecoder.JUNCTION:
                encoder.newPath(junctions[decoder.getJunctionValue()], kind)
            elif opcode == odb.dbWireDecoder.SHORT:
                encoder.newPathShort(junctions[decoder.getJunctionValue()], target_layer, kind)
            else:
                encoder.newPathVirtualWire(junctions[decoder.getJunctionValue()], target_layer, kind)
        elif opcode == odb.dbWireDecoder.POINT:
            x, y = decoder.getPoint()
            junctions[decoder.getJunctionId()] = encoder.addPoint(x, y)
        elif opcode == odb.dbWireDecoder.POINT_EXT:
            x, y, ext = decoder.getPoint_ext()
            junctions[decoder.getJunctionId()] = encoder.addPoint(x, y, ext)
        elif opcode == odb.dbWireDecoder.TECH_VIA:
            junctions[decoder.getJunctionId()] = encoder.addTechVia(tech_via(decoder.getTechVia()))
        elif opcode == odb.dbWireDecoder.VIA:
            junctions[decoder.getJunctionId()] = encoder.addVia(via(decoder.getVia()))
        elif opcode == odb.dbWireDecoder.RECT:
            encoder.addRect(*patch(source, decoder))
        elif opcode == odb.dbWireDecoder.ITERM:
            encoder.addITerm(iterm(decoder.getITerm()))
        elif opcode == odb.dbWireDecoder.BTERM:
            encoder.addBTerm(bterm(decoder.getBTerm()))
        elif opcode == odb.dbWireDecoder.RULE:
            return False


def signature(wire):
    return [(kind, item.getName(), (where.xMin(), where.yMin(), where.xMax(), where.yMax())
             if kind == "box" else tuple(where)) for kind, item, where in wire_shapes(wire)]


_via_metal = {}


# Metal boxes of a wire's shapes, vias' landings included, as
# (layer name, (x1, y1, x2, y2)).
def metal_boxes(shapes):
    for kind, item, where in shapes:
        if kind == "box":
            if item.getName().startswith("M"):
                yield item.getName(), (where.xMin(), where.yMin(), where.xMax(), where.yMax())
            continue
        if item.getName() not in _via_metal:
            _via_metal[item.getName()] = [
                (box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax())
                for box in item.getBoxes()
                if box.getTechLayer() is not None and box.getTechLayer().getName().startswith("M")]
        for layer, x1, y1, x2, y2 in _via_metal[item.getName()]:
            yield layer, (where[0] + x1, where[1] + y1, where[0] + x2, where[1] + y2)


# A corner is convex where none of the three points beside it, outward and
# along its two edges, lies in the net's shapes on that layer. Each corner
# is (x, y, sx, sy), with (sx, sy) pointing outward, and comes with the box
# that it is a corner of.
def convex_corners(boxes_by_layer):
    for layer, boxes in boxes_by_layer.items():
        def covered(x, y):
            return any(b[0] < x < b[2] and b[1] < y < b[3] for b in boxes)
        for b in boxes:
            for x, y, sx, sy in ((b[0], b[1], -1, -1), (b[2], b[1], 1, -1),
                                 (b[0], b[3], -1, 1), (b[2], b[3], 1, 1)):
                if not (covered(x + sx * 0.5, y + sy * 0.5) or covered(x + sx * 0.5, y - sy * 0.5)
                        or covered(x - sx * 0.5, y + sy * 0.5)):
                    yield layer, (x, y, sx, sy), b


def by_layer(shapes):
    out = {}
    for layer, box in metal_boxes(shapes):
        out.setdefault(layer, []).append(box)
    return out


# Two convex corners of different nets face each other, with the shapes'
# projections at most touching, closer than the layer's corner spacing.
# c is one net's corner and o the other's. Shapes whose projections touch
# count only across a horizontal line (dx != 0): on run r13's first build,
# sign-off flagged 31 of the 76 pairs that touch so and none of the 234 that
# touch across a vertical line.
def facing(layer, c, o):
    limit = RULES[layer]["corner"] if layer in RULES else 20
    dx = o[0] - c[0]
    dy = o[1] - c[1]
    return bool(dx) and dx * c[2] >= 0 and dy * c[3] >= 0 and dx * o[2] <= 0 \
        and dy * o[3] <= 0 and dx * dx + dy * dy < limit * limit
