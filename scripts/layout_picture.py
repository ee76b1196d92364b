#!/usr/bin/env python3
# Layout picture of a placed block

import argparse
import os
import subprocess

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("odb")
parser.add_argument("png")
parser.add_argument("--width", type=int, default=1600)
args = parser.parse_args()

# Units and their colours, west to east in the data flow
UNITS = [
    ("u_intake", "#1f77b4"),
    ("u_alloc", "#ff7f0e"),
    ("u_mapper", "#2ca02c"),
    ("u_parity", "#d62728"),
    ("u_relay", "#17becf"),
    ("u_dispatch", "#9467bd"),
    ("u_stage", "#8c564b"),
    ("u_ack", "#e377c2"),
    ("u_generation", "#bcbd22"),
    ("u_completion", "#7f7f7f"),
]
OTHER = "#c7c7c7"
MACRO = "#303030"

# Dump the instance boxes with OpenROAD
os.makedirs("build", exist_ok=True)
boxes = os.path.join("build", os.path.basename(os.path.splitext(args.png)[0]) + ".boxes")
print(f"layout_picture: reading {args.odb}")
environment = dict(os.environ, PICTURE_ODB=args.odb, PICTURE_BOXES=boxes)
subprocess.run(["openroad", "-no_init", "-exit", "scripts/dump_boxes.tcl"],
               check=True, stdout=subprocess.DEVNULL, env=environment)

# Build one layer per unit
layout = db.Layout()
layout.dbu = 0.01
top = layout.create_cell("zae")
layers = {}
for number, (name, colour) in enumerate(UNITS + [("other", OTHER), ("macro", MACRO), ("die", "#000000")]):
    layers[name] = (layout.layer(number + 1, 0), colour)
with open(boxes) as handle:
    for line in handle:
        fields = line.split()
        if fields[0] == "die":
            x0, y0, x1, y1 = map(float, fields[1:5])
            top.shapes(layers["die"][0]).insert(db.DBox(x0, y0, x1, y1))
            continue
        name, kind = fields[0], fields[1]
        x0, y0, x1, y1 = map(float, fields[2:6])
        unit = "macro" if kind.startswith("BLOCK") else "other"
        if unit == "other":
            for prefix, _ in UNITS:
                if name.startswith(prefix):
                    unit = prefix
                    break
        top.shapes(layers[unit][0]).insert(db.DBox(x0, y0, x1, y1))

# Draw filled boxes, die outline only
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("cell-box-visible", "false")
view.show_layout(layout, False)
view.add_missing_layers()
colours = {layout.get_info(index).layer: (name, colour) for name, (index, colour) in layers.items()}
node = view.begin_layers()
while not node.at_end():
    props = node.current()
    name, colour = colours[props.source_layer]
    props.fill_color = int(colour[1:], 16)
    props.frame_color = int(colour[1:], 16)
    props.dither_pattern = 1 if name == "die" else 0
    view.set_layer_properties(node, props)
    node.next()
view.max_hier()
view.zoom_fit()
height = int(args.width * 1530 / 4540) + 20
view.save_image(args.png, args.width, height)
print(f"layout_picture: wrote {args.png} ({args.width} x {height})")
