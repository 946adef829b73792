# ==============================================================================
# picture.py : layout picture of placed instances, coloured by unit
# ==============================================================================

import sys

import klayout.db as db
import klayout.lay as lay

boxes_file, picture = sys.argv[1], sys.argv[2]

# Unit groups and their colours; the gates that an ECO adds (named eco.*)
# come last, so that they are drawn over the rest
groups = {
    "transmit": (0xd04040, ["u_tx_in", "u_tx_align", "u_tx_fir", "u_tx_coef", "u_tx_ctrl", "g_lane"]),
    "fft":      (0x40a040, ["u_fft", "u_mon_fbuf", "u_mon_capture", "u_cg_mon"]),
    "acc":      (0xd0a020, ["u_acc"]),
    "est":      (0x8040c0, ["u_est", "u_slot_timer"]),
    "regs":     (0x2080c0, ["u_regs", "u_reg_port"]),
    "macro":    (0x404040, ["macro"]),
    "other":    (0xa0a0a0, []),
    "eco":      (0xff00ff, ["eco"]),
}

def group_of(unit):
    for name, (_, prefixes) in groups.items():
        if any(unit.startswith(prefix) for prefix in prefixes):
            return name
    return "other"

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("placed")
layers = {name: layout.layer(index + 1, 0) for index, name in enumerate(groups)}
outline = layout.layer(100, 0)

with open(boxes_file) as handle:
    for line in handle:
        fields = line.split()
        if len(fields) != 5:
            raise SystemExit(f"picture.py: unparsed line: {line.strip()}")
        x0, y0, x1, y1 = (float(value) for value in fields[1:])
        box = db.DBox(x0, y0, x1, y1)
        if fields[0] == "die":
            top.shapes(outline).insert(db.DPolygon(box).to_itype(layout.dbu).to_simple_polygon() if False else box)
            continue
        top.shapes(layers[group_of(fields[0])]).insert(box)

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.cellview(index).cell_name = "placed"
view.add_missing_layers()

for node in view.each_layer():
    layer_index = node.source_layer
    for name, layer in layers.items():
        if layout.get_info(layer).layer == layer_index:
            node.fill_color = groups[name][0]
            node.frame_color = groups[name][0]
            node.dither_pattern = 0
            node.width = 0
    if layer_index == 100:
        node.frame_color = 0x000000
        node.dither_pattern = 1
        node.width = 2

view.max_hier()
view.zoom_fit()
view.save_image(picture, 600, 720)
