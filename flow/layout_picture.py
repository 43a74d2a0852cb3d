#!/usr/bin/env python3
"""Small picture of an assembled GDS: partition outlines and names, macros, and the top's routing drawn faintly."""

import argparse
import sys

from klayout import db, lay

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--lyp", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--width", type=int, default=1400)
parser.add_argument("--layers", default="M6,M7")
parser.add_argument("--partitions", default="slot_bank,issue_engine")
parser.add_argument("--macro-lef", action="append", default=[], help="LEF of a macro whose GDS cell is empty")
args = parser.parse_args()

# Macro outlines from their LEF, since their GDS cells have no layout
macro_sizes = {}
for path in args.macro_lef:
    name = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                macro_sizes[name] = (float(words[1]), float(words[3]))

layout = db.Layout()
layout.read(args.gds)
top = layout.top_cell()
partition_cells = set(args.partitions.split(","))

# Partitions in the row, named from west to east as the top instantiates them
outline_layer = layout.layer(1000, 0)
macro_layer = layout.layer(1001, 0)
partitions = []
for instance in top.each_inst():
    name = instance.cell.name
    if name in partition_cells:
        partitions.append((instance.bbox().left, name, instance.bbox()))
if not partitions:
    sys.exit(f"no instance of {sorted(partition_cells)} in {args.gds}")
partitions.sort()
banks = 0
label_size = int(6.0 / layout.dbu)
for _, name, box in partitions:
    if name == "slot_bank":
        label = f"u_bank{banks}"
        banks += 1
    else:
        label = "u_engine"
    top.shapes(outline_layer).insert(db.Path([db.Point(box.left, box.bottom), db.Point(box.left, box.top),
                                              db.Point(box.right, box.top), db.Point(box.right, box.bottom),
                                              db.Point(box.left, box.bottom)], int(0.8 / layout.dbu)))
    text = db.Text(label, db.Trans(db.Point(box.center().x, box.center().y)))
    text.size = label_size
    text.halign = db.HAlign.HAlignCenter
    top.shapes(outline_layer).insert(text)

# Macros, found at any depth under the partitions
macros = 0
iterator = top.begin_instances_rec()
while not iterator.at_end():
    cell = layout.cell(iterator.inst_cell().cell_index())
    if cell.name in macro_sizes:
        width, height = macro_sizes[cell.name]
        outline = db.Box(0, 0, int(width / layout.dbu), int(height / layout.dbu))
        top.shapes(macro_layer).insert(outline.transformed(iterator.trans() * iterator.inst_trans()))
        macros += 1
    iterator.next()

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("text-font", "0")
view.set_config("default-text-size", "6")
view.set_config("apply-text-trans", "true")
index = view.show_layout(layout, True)
view.load_layer_props(args.lyp)
view.max_hier()

# The top's routing faintly, so the partitions and macros read at strip scale
wanted = set(args.layers.split(","))
colors = {"M6": 0xf0a0a0, "M7": 0xa0d0f0}
iterator = view.begin_layers()
while not iterator.at_end():
    node = iterator.current()
    # Names read "19 / 0 M1 drawing": layer number, datatype, name, purpose
    words = node.name.replace("/", " ").split() if node.name else []
    node.visible = len(words) >= 4 and words[2] in wanted and words[3] == "drawing"
    if node.visible:
        color = colors.get(words[2], 0xc0c0c0)
        node.fill_color = color
        node.frame_color = color
        node.dither_pattern = 1
    iterator.next()

for layer, color, dither, width in ((macro_layer, 0x606060, 0, 1), (outline_layer, 0x000000, 1, 2)):
    node = lay.LayerPropertiesNode()
    node.source = f"{layout.get_info(layer).layer}/{layout.get_info(layer).datatype}@1"
    node.fill_color = color
    node.frame_color = color
    node.dither_pattern = dither
    node.width = width
    view.insert_layer(view.end_layers(), node)

box = top.dbbox()
height = max(1, int(args.width * box.height() / box.width()))
view.resize(args.width, height)
view.zoom_box(box)
view.save_image(args.out, args.width, height)
print(f"picture {args.out}: {args.width} x {height}, {len(partitions)} partitions, {macros} macros")
