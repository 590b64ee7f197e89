# python flow/floorplan_picture.py LAYOUT.def SLOTS.txt OUT.png LEF...

import fnmatch
import re
import sys

import klayout.db as db
import klayout.lay as lay

def_file, slots_file, out_file = sys.argv[1:4]
lef_files = sys.argv[4:]

# units by instance name, first match wins
units = [
    ("u_ingress", "ingress (u_ingress)", 0x1f77b4),
    ("u_pyramid", "pyramid (u_pyramid)", 0x2ca02c),
    ("u_banks.u_hist", "histograms (u_banks.u_hist*)", 0xff7f0e),
    ("u_banks.u_sweep", "sweep (u_banks.u_sweep)", 0xd62728),
    ("u_banks.u_blend", "blend (u_banks.u_blend*)", 0x9467bd),
    ("u_recon", "reconstruct (u_recon)", 0x17becf),
    ("u_egress", "egress (u_egress)", 0xe377c2),
    ("u_seq", "sequencer (u_seq)", 0xbcbd22),
    ("", "clock tree, buffers, other", 0xa0a0a0),
]
slice_colour = 0x000000
spare_colour = 0xe000e0
spare_pattern = re.compile(r"^spare_(c\d+)_")
macro_colour = 0xd8d8d8
channel_colour = 0xfff0b0
pin_groups = [
    ("s_axis_", "input stream", 0x1f77b4),
    ("m_axis_", "output stream", 0xe377c2),
    ("clk_core", "clk_core", 0x000000),
    ("", "reset and scan", 0x8c564b),
]
skipped_masters = ("FILLER", "TAPCELL")

# cell sizes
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

# sliced registers, and the span that the slots of each macro take
sliced = set()
slot_spans = {}
with open(slots_file) as slots:
    for line in slots:
        fields = line.split()
        if not fields or line.startswith("#"):
            continue
        if len(fields) != 6:
            sys.exit(f"floorplan picture: {slots_file} has a line that does not parse: {line.strip()}")
        sliced.add(fields[0])
        west, east = float(fields[3]), float(fields[4])
        low, high = slot_spans.get(fields[1], (west, east))
        slot_spans[fields[1]] = (min(low, west), max(high, east))
if not sliced:
    sys.exit(f"floorplan picture: no sliced registers in {slots_file}")

# placed instances and pins of the layout
component = re.compile(r"^\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)")
pin_start = re.compile(r"^\s*- (\S+) \+ NET")
pin_place = re.compile(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)")
units_per_micron = 1000
die = None
cells = []
macros = []
faces = {}
pins = []
section = None
pin_name = None
with open(def_file) as layout_def:
    for line in layout_def:
        if line.startswith("UNITS DISTANCE MICRONS"):
            units_per_micron = int(line.split()[3])
        elif line.startswith("DIEAREA"):
            numbers = [int(value) for value in re.findall(r"-?\d+", line)]
            die = [value / units_per_micron for value in numbers[:4]]
        elif line.startswith("COMPONENTS"):
            section = "components"
        elif line.startswith("PINS"):
            section = "pins"
        elif line.startswith("END COMPONENTS") or line.startswith("END PINS"):
            section = None
        elif section == "components":
            match = component.match(line)
            if not match:
                continue
            name, master, x, y, orientation = match.groups()
            if master.startswith(skipped_masters):
                continue
            if master not in sizes:
                sys.exit(f"floorplan picture: no LEF size for {master}")
            width, height = sizes[master]
            if orientation in ("E", "W", "FE", "FW"):
                width, height = height, width
            box = (int(x) / units_per_micron, int(y) / units_per_micron, width, height)
            if width > 5 and height > 5:
                macros.append((name, box))
                faces[name] = "east" if orientation in ("FN", "S") else "west"
            else:
                cells.append((name, box))
        elif section == "pins":
            match = pin_start.match(line)
            if match:
                pin_name = match.group(1)
            match = pin_place.search(line)
            if match and pin_name:
                pins.append((pin_name, int(match.group(1)) / units_per_micron, int(match.group(2)) / units_per_micron))
                pin_name = None
if die is None or not cells or not macros:
    sys.exit(f"floorplan picture: {def_file} has no die area, cells or macros")

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("floorplan")
layers = {}


def layer(key):
    if key not in layers:
        layers[key] = layout.layer(len(layers) + 1, 0)
    return layers[key]


def add_box(key, x, y, width, height):
    top.shapes(layer(key)).insert(db.DBox(x, y, x + width, y + height))


def add_outline(key, x0, y0, x1, y1, width):
    corners = [db.DPoint(x0, y0), db.DPoint(x0, y1), db.DPoint(x1, y1), db.DPoint(x1, y0), db.DPoint(x0, y0)]
    top.shapes(layer(key)).insert(db.DPath(corners, width))


def add_text(key, text, x, y, size, vertical=False, centred=True):
    rotation = db.DTrans.R90 if vertical else db.DTrans.R0
    label = db.DText(text, db.DTrans(rotation, db.DVector(x, y)))
    label.size = size
    label.halign = db.HAlign.HAlignCenter if centred else db.HAlign.HAlignLeft
    label.valign = db.VAlign.VAlignCenter
    top.shapes(layer(key)).insert(label)


# standard cells by unit, sliced registers on their own layer, spares by cluster
drawn_slices = 0
spare_clusters = {}
for name, (x, y, width, height) in cells:
    if name in sliced:
        add_box("slices", x, y, width, height)
        drawn_slices += 1
        continue
    match = spare_pattern.match(name)
    if match:
        x0, y0, x1, y1 = spare_clusters.get(match.group(1), (x, y, x + width, y + height))
        spare_clusters[match.group(1)] = (min(x0, x), min(y0, y), max(x1, x + width), max(y1, y + height))
        continue
    for prefix, label, colour in units:
        if name.startswith(prefix):
            add_box(prefix, x, y, width, height)
            break

if drawn_slices != len(sliced):
    sys.exit(f"floorplan picture: {drawn_slices} of the {len(sliced)} sliced registers in {slots_file} are placed in {def_file}")

# macros, named without the wrapper's u_ram
macros.sort(key=lambda item: item[1][0])
for name, (x, y, width, height) in macros:
    add_box("macros", x, y, width, height)
    short = re.sub(r"\.u_ram$", "", name).replace("u_banks.", "").replace("u_pyramid.", "").replace("u_recon.", "")
    add_text("labels", short, x + width / 2, y + height / 2, 3.2, vertical=True)

# channels between facing macros
bordered = set()
for (west_name, west), (east_name, east) in zip(macros, macros[1:]):
    left = west[0] + west[2]
    right = east[0]
    if right - left < 5 or faces[west_name] != "east" or faces[east_name] != "west":
        continue
    bottom = min(west[1], east[1])
    top_edge = max(west[1] + west[3], east[1] + east[3])
    add_box("channels", left, bottom, right - left, top_edge - bottom)
    bordered.update((west_name, east_name))

# aprons beside the faces of macros that have no channel, as wide as their slots reach
for name, (x, y, width, height) in macros:
    if name in bordered:
        continue
    reaches = [span for macro, span in slot_spans.items() if fnmatch.fnmatchcase(name, f"*{macro}.*")]
    if not reaches:
        continue
    left = min(low for low, high in reaches)
    right = max(high for low, high in reaches)
    add_box("channels", left, y, right - left, height)

# spare clusters, outlined a micron clear of their cells and tagged above
for tag, (x0, y0, x1, y1) in sorted(spare_clusters.items()):
    add_box("spares", x0 - 1, y0 - 1, x1 - x0 + 2, y1 - y0 + 2)
    add_text("labels", tag, (x0 + x1) / 2, y1 + 3, 3)

# die outline and pins, drawn outside the edge so that they are not covered by cells
die_x0, die_y0, die_x1, die_y1 = die
add_outline("die", die_x0, die_y0, die_x1, die_y1, 0.4)
spans = {}
for name, x, y in pins:
    if name in ("VDD", "VSS"):
        continue
    for prefix, label, colour in pin_groups:
        if name.startswith(prefix):
            break
    # under the west stack the west pins start less than a micron above the south edge, so the nearer edge decides
    if y - die_y0 < x - die_x0:
        add_box("pin " + label, x - 0.4, die_y0 - 4, 0.8, 4)
        side = "south"
    else:
        add_box("pin " + label, die_x0 - 4, y - 0.4, 4, 0.8)
        side = "west"
    low, high = spans.get((label, side), (x if side == "south" else y, x if side == "south" else y))
    position = x if side == "south" else y
    spans[(label, side)] = (min(low, position), max(high, position))
for (label, side), (low, high) in spans.items():
    if side == "south":
        add_text("labels", label, (low + high) / 2, die_y0 - 9, 4)
    else:
        add_text("labels", label, die_x0 - 10, (low + high) / 2, 4, vertical=True)

# legend below the die
legend = [(prefix, label) for prefix, label, colour in units]
legend += [("slices", "sliced registers"), ("macros", "macros"), ("channels", "slice channels")]
if spare_clusters:
    legend.append(("spares", "spare clusters"))
columns = 3
row_height = 9
legend_top = die_y0 - 20
column_width = (die_x1 - die_x0) / columns
for index, (key, label) in enumerate(legend):
    x = die_x0 + (index % columns) * column_width
    y = legend_top - (index // columns) * row_height
    add_box(key, x, y - 5, 5, 5)
    add_text("legend", label, x + 8, y - 2.5, 4, centred=False)
legend_bottom = legend_top - ((len(legend) + columns - 1) // columns) * row_height

# drawing styles, in drawing order
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-font", "1")
view.set_config("apply-text-trans", "true")
view.set_config("default-text-size", "4")
view.set_config("text-color", "#000000")
view.set_config("text-visible", "true")
view.create_layout(False)
view.active_cellview().layout().assign(layout)
view.active_cellview().cell = view.active_cellview().layout().cell("floorplan")


def style(key, fill, frame=None, hollow=False):
    if key not in layers:
        return
    properties = lay.LayerPropertiesNode()
    info = layout.get_info(layers[key])
    properties.source = f"{info.layer}/{info.datatype}@1"
    properties.fill_color = fill
    properties.frame_color = fill if frame is None else frame
    properties.dither_pattern = 1 if hollow else 0
    if hollow:
        properties.width = 2
    view.insert_layer(view.end_layers(), properties)


style("channels", channel_colour)
style("macros", macro_colour, 0x303030)
for prefix, label, colour in units:
    style(prefix, colour)
style("slices", slice_colour)
style("spares", spare_colour, hollow=True)
style("die", 0x000000)
for prefix, label, colour in pin_groups:
    style("pin " + label, colour)
style("labels", 0x000000)
style("legend", 0x000000)

view.max_hier()
view.zoom_box(db.DBox(die_x0 - 16, legend_bottom - 2, die_x1 + 4, die_y1 + 4))
width = 1000
height = int(width * (die_y1 + 4 - legend_bottom + 2) / (die_x1 - die_x0 + 20))
view.save_image(out_file, width, height)
print(f"floorplan picture: {len(cells)} cells, {drawn_slices} sliced registers, {len(spare_clusters)} spare clusters, {len(macros)} macros, {len(pins)} pins from {def_file}")
