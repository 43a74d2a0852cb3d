#!/usr/bin/env python3
"""Small picture of an assembled GDS, drawn with KLayout's layout view."""

import argparse
import sys

from klayout import db, lay

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--lyp", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--width", type=int, default=1400)
parser.add_argument("--layers", default="M2,M6,M7")
args = parser.parse_args()

view = lay.LayoutView()
view.set_config("background-color", "#000000")
view.load_layout(args.gds, True)
view.load_layer_props(args.lyp)
view.max_hier()

# Only the upper metal, so the partitions, buses and tree read at strip scale
wanted = set(args.layers.split(","))
colors = {"M2": 0x505050, "M4": 0x3060a0, "M5": 0x30a060, "M6": 0xe04040, "M7": 0x40c0e0}
shown = 0
iterator = view.begin_layers()
while not iterator.at_end():
    node = iterator.current()
    # Names read "19 / 0 M1 drawing": layer number, datatype, name, purpose
    words = node.name.replace("/", " ").split() if node.name else []
    node.visible = len(words) >= 4 and words[2] in wanted and words[3] == "drawing"
    if node.visible:
        color = colors.get(words[2], 0x808080)
        node.fill_color = color
        node.frame_color = color
        node.dither_pattern = 1
    shown += node.visible
    iterator.next()
if shown == 0:
    sys.exit(f"no layer of {sorted(wanted)} in {args.lyp}")

top = view.cellview(0).layout().top_cell()
box = top.dbbox()
height = max(1, int(args.width * box.height() / box.width()))
view.resize(args.width, height)
view.zoom_box(box)
view.save_image(args.out, args.width, height)
print(f"picture {args.out}: {args.width} x {height}")
