# python eco/picture.py LAYOUT.def PATCH SPARES_USED OUT.png LEF...

import re
import sys

import klayout.db as db
import klayout.lay as lay

def_file, patch_file, used_file, out_file = sys.argv[1:5]
lef_files = sys.argv[5:]

skipped_masters = ("FILLER", "TAPCELL", "DECAP")
colours = {
    "cells": (0xd0d0d0, 0xa0a0a0),
    "spares free": (0xf4c8f4, 0xd080d0),
    "spares in use": (0xd000d0, 0x800080),
    "tapped nets": (0xff8c00, 0xff8c00),
    "nets of the change": (0x1060e0, 0x1060e0),
    "labels": (0x000000, 0x000000),
}

# nets that the patch taps, and the spares it took
tapped = set()
with open(patch_file) as patch:
    for line in patch:
        if line.startswith("cell "):
            for word in line.split()[4:]:
                net = word.split("=", 1)[1]
                if not net.startswith("new:"):
                    tapped.add(net)
used = {}
with open(used_file) as spares:
    for line in spares:
        fields = line.split()
        if len(fields) != 3:
            sys.exit(f"eco picture: {used_file} has a line that does not parse: {line.strip()}")
        used[fields[0]] = fields[2]
if not tapped or not used:
    sys.exit("eco picture: no tapped net or no spare in use")

sizes = {}
for path in lef_files:
    master = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1]
            elif master and len(words) >= 4 and words[0] == "SIZE":
                sizes[master] = (float(words[1]), float(words[3]))

# cells, and the wires of the nets of interest as centre lines
component = re.compile(r"^\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)")
net_start = re.compile(r"^\s*- (\S+)")
segment = re.compile(r"(?:ROUTED|NEW) (M\d) \( (-?\d+) (-?\d+)(?: -?\d+)? \) \( (\S+) (\S+)(?: -?\d+)? \)")
units_per_micron = 1000
cells = []
wires = {"tapped nets": [], "nets of the change": []}
section = None
kind = None
with open(def_file) as layout_def:
    for line in layout_def:
        if line.startswith("UNITS DISTANCE MICRONS"):
            units_per_micron = int(line.split()[3])
        elif line.startswith("COMPONENTS"):
            section = "components"
        elif line.startswith("NETS"):
            section = "nets"
        elif line.startswith("END COMPONENTS") or line.startswith("END NETS"):
            section = None
        elif section == "components":
            match = component.match(line)
            if not match:
                continue
            name, master, x, y, orientation = match.groups()
            if master.startswith(skipped_masters) or master not in sizes:
                continue
            width, height = sizes[master]
            if width > 5 and height > 5:
                continue
            cells.append((name.replace("\\", ""), int(x) / units_per_micron, int(y) / units_per_micron, width, height))
        elif section == "nets":
            match = net_start.match(line)
            if match and line.lstrip().startswith("- "):
                name = match.group(1).replace("\\", "")
                kind = "nets of the change" if name.startswith("eco_clamp_") else "tapped nets" if name in tapped else None
            if kind is None:
                continue
            for layer, x0, y0, x1, y1 in segment.findall(line):
                x0, y0 = int(x0), int(y0)
                x1 = x0 if x1 == "*" else int(x1)
                y1 = y0 if y1 == "*" else int(y1)
                wires[kind].append((x0 / units_per_micron, y0 / units_per_micron, x1 / units_per_micron, y1 / units_per_micron))
if not wires["nets of the change"]:
    sys.exit(f"eco picture: {def_file} has no wire of a net eco_clamp_*")

# window around the spares in use and the wires of the change
points = [(x, y) for name, x, y, w, h in cells if name in used]
points += [(x0, y0) for x0, y0, x1, y1 in wires["nets of the change"]]
points += [(x1, y1) for x0, y0, x1, y1 in wires["nets of the change"]]
left = min(x for x, y in points) - 8
right = max(x for x, y in points) + 8
bottom = min(y for x, y in points) - 8
top_edge = max(y for x, y in points) + 8

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("eco")
layers = {key: layout.layer(index + 1, 0) for index, key in enumerate(colours)}

for name, x, y, width, height in cells:
    if x + width < left or x > right or y + height < bottom or y > top_edge:
        continue
    key = "spares in use" if name in used else "spares free" if name.startswith("spare_") else "cells"
    top.shapes(layers[key]).insert(db.DBox(x, y, x + width, y + height))
for key, lines in wires.items():
    for x0, y0, x1, y1 in lines:
        top.shapes(layers[key]).insert(db.DPath([db.DPoint(x0, y0), db.DPoint(x1, y1)], 0.3))
# each group of the patch labelled once, above its cells, with its cluster
groups = {}
for name, x, y, width, height in cells:
    if name in used:
        cluster = name.split("_")[1]
        groups.setdefault((used[name], cluster), []).append((x + width / 2, y + height))
for (group, cluster), places in groups.items():
    x = sum(place[0] for place in places) / len(places)
    y = max(place[1] for place in places) + 1.5
    top.shapes(layers["labels"]).insert(db.DText(f"{group} ({cluster})", db.DTrans(db.DVector(x, y))))

# legend in the lower left corner
for index, key in enumerate(["cells", "spares free", "spares in use", "tapped nets", "nets of the change"]):
    x = left + 2
    y = bottom + 2 + index * 3
    top.shapes(layers[key]).insert(db.DBox(x, y, x + 2, y + 2))
    top.shapes(layers["labels"]).insert(db.DText(key, db.DTrans(db.DVector(x + 3, y + 1))))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-font", "1")
view.set_config("default-text-size", "2")
view.set_config("text-color", "#000000")
view.set_config("text-visible", "true")
view.create_layout(False)
view.active_cellview().layout().assign(layout)
view.active_cellview().cell = view.active_cellview().layout().cell("eco")
for key, (fill, frame) in colours.items():
    properties = lay.LayerPropertiesNode()
    info = layout.get_info(layers[key])
    properties.source = f"{info.layer}/{info.datatype}@1"
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = 0
    properties.name = key
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_box(db.DBox(left, bottom, right, top_edge))
width = 1400
view.save_image(out_file, width, int(width * (top_edge - bottom) / (right - left)))
print(f"eco picture: {len(used)} spares in use, {len(wires['nets of the change'])} wire segments of the change, "
      f"window {left:.1f} {bottom:.1f} {right:.1f} {top_edge:.1f} um, written to {out_file}")
