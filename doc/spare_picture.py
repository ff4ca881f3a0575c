#!/usr/bin/env python3
"""Close picture of one spare group: spares, release cells and decaps from the final DEF."""
import argparse
import re

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", action="append", required=True)
parser.add_argument("--group", required=True, help="two-digit group number")
parser.add_argument("--margin", type=float, default=12.0, help="um round the group")
parser.add_argument("--out", required=True)
args = parser.parse_args()

sizes = {}
for path in args.lef:
    macro = None
    for line in open(path):
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            macro = words[1]
        elif macro and len(words) >= 4 and words[0] == "SIZE":
            sizes[macro] = (float(words[1]), float(words[3]))
            macro = None

text = open(args.def_file).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
cells = []
for entry in section.split(";"):
    found = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry, re.S)
    if found and found.group(2) in sizes:
        name, master, x, y, orient = found.groups()
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        cells.append((name.replace("\\", ""), master, int(x) / units, int(y) / units, width, height))

group = [cell for cell in cells if cell[0].startswith("spare_%s_" % args.group)]
if not group:
    raise SystemExit("no spare of group %s in %s" % (args.group, args.def_file))
x0 = min(cell[2] for cell in group) - args.margin
y0 = min(cell[3] for cell in group) - args.margin
x1 = max(cell[2] + cell[4] for cell in group) + args.margin
y1 = max(cell[3] + cell[5] for cell in group) + args.margin

# layers: release cells, decaps, fill, spares, the spare flop, labels
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
kinds = {"cell": (1, 0x9a9a9a), "decap": (2, 0x7fb2e5), "fill": (3, 0xe8e8e8),
         "spare": (4, 0xf08c1e), "flop": (5, 0xd62728), "label": (6, 0x000000)}
layers = {kind: layout.layer(number, 0) for kind, (number, _) in kinds.items()}
for name, master, x, y, width, height in cells:
    if x + width < x0 or x > x1 or y + height < y0 or y > y1:
        continue
    if name.startswith("spare_"):
        kind = "flop" if master.startswith("sg13g2_sdf") else "spare"
    elif "decap" in master:
        kind = "decap"
    elif "fill" in master:
        kind = "fill"
    else:
        kind = "cell"
    box = db.DBox(x + 0.05, y + 0.05, x + width - 0.05, y + height - 0.05)
    top.shapes(layers[kind]).insert(box)
    if name.startswith("spare_"):
        # narrow cells get their label upright
        turn = db.DTrans.R90 if width < 4.5 else db.DTrans.R0
        label = db.DText(name.split("_", 2)[2], db.DTrans(turn, db.DVector(x + width / 2, y + height / 2)))
        label.size = 0.6
        label.halign = db.HAlign.HAlignCenter
        label.valign = db.VAlign.VAlignCenter
        top.shapes(layers["label"]).insert(label)

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-font", "1")
view.set_config("default-text-size", "0.6")
view.show_layout(layout, False)
view.max_hier()
view.clear_layers()
for kind, (number, color) in kinds.items():
    props = lay.LayerPropertiesNode()
    props.source = "%d/0@1" % number
    props.fill_color = color
    props.frame_color = 0x404040 if kind != "label" else color
    props.dither_pattern = 0
    props.width = 1
    view.insert_layer(view.end_layers(), props)
view.zoom_box(db.DBox(x0, y0, x1, y1))
pixels = 24
view.save_image(args.out, int((x1 - x0) * pixels), int((y1 - y0) * pixels))
print("group %s: %d spares, box (%.1f, %.1f) to (%.1f, %.1f) um" % (args.group, len(group), x0, y0, x1, y1))
