# GDS from the final DEF

import re
import sys

import klayout.db as db

# Read the arguments, each NAME=VALUE
settings = dict(argument.split("=", 1) for argument in sys.argv[1:])
tech_file = settings["tech_file"]
lef_files = settings["lef_files"].split()
def_file = settings["def_file"]
gds_files = settings["gds_files"].split()
out_file = settings["out_file"]
design = settings["design"]
allow_empty = re.compile(settings.get("allow_empty") or "^$")

# Read the DEF with the technology's layer map and every LEF given by full path
technology = db.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False

# Leave every macro empty for its GDS to fill, so that no abstract shape is drawn twice
options.lefdef_config.macro_resolution_mode = 2
layout = db.Layout()
print(f"reading {def_file}")
layout.read(def_file, options)

# Replace each cell's abstract by its drawn layout
for gds in gds_files:
    print(f"merging {gds}")
    layout.read(gds)

# Fail on a cell that is still empty and not allowed to be
top = layout.cell(design)
if top is None:
    sys.exit(f"no cell {design} in {def_file}")
empty = []
for index in top.called_cells():
    cell = layout.cell(index)
    if cell.is_empty() and not allow_empty.match(cell.name) and not cell.name.startswith("VIA"):
        empty.append(cell.name)
if empty:
    sys.exit(f"cells without layout: {' '.join(sorted(empty)[:10])}")

# Keep only the design and what it calls
for index in list(layout.each_top_cell()):
    if index != top.cell_index():
        layout.delete_cell_rec(index)
layout.write(out_file)
print(f"wrote {out_file} with {len(list(top.called_cells()))} cells")
