# python flow/gds.py TECHNOLOGY.lyt DESIGN.def TOP OUT.gds LEF... -- GDS...

import re
import sys

import klayout.db as db

arguments = sys.argv[1:]
technology_file, def_file, top_name, out_file = arguments[:4]
split = arguments.index("--")
lef_files = arguments[4:split]
gds_files = arguments[split + 1:]

# the technology's LEF list counts from the DEF's folder, so the reader gets absolute paths instead
technology = db.Technology()
technology.load(technology_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(def_file, options)
top = layout.cell(top_name)
if top is None:
    sys.exit(f"gds: no cell {top_name} in {def_file}")

# cells come from their GDS, so their LEF abstracts are cleared; vias stay as the DEF reader drew them
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in gds_files:
    layout.read(path)

# the top cell and what it places, without the rest of the cell libraries
merged = db.Layout()
merged.dbu = layout.dbu
merged_top = merged.create_cell(top_name)
merged_top.copy_tree(top)

# macros without a drawn view stay empty, as black boxes
empty = sorted(cell.name for cell in merged.each_cell() if cell.is_empty() and cell.name != top_name)
macros = [name for name in empty if re.match(r"fakeram", name)]
missing = [name for name in empty if name not in macros]
for name in macros:
    print(f"gds: {name} has no drawn view and stays empty")
for name in missing:
    print(f"gds: error: {name} has no cell in the GDS files")

# pin shapes
# the platform's layer map draws pins on datatype 251 with their labels on datatype 2, which the decks read as they are
pins = sum(merged_top.shapes(index).size() for index in merged.layer_indexes() if merged.get_info(index).datatype == 251)
labels = sum(merged_top.shapes(index).size() for index in merged.layer_indexes() if merged.get_info(index).datatype == 2)
print(f"gds: {pins} pin shapes and {labels} labels in the top cell")
if pins == 0 or labels < pins:
    missing.append("pin labels")

merged.write(out_file)
print(f"gds: wrote {out_file}, {len(list(merged.each_cell()))} cells")
sys.exit(1 if missing else 0)
