# Tile GDS merge

import argparse
import os
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lefs", required=True)
parser.add_argument("--cells", required=True)
parser.add_argument("--tech", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

# Take the platform's layer map from its technology file
# The LEF files are given with full paths, because those in the technology file count from the
# folder of the DEF, and a GDS streamed elsewhere would lose its vias with only a warning.
technology = db.Technology()
technology.load(args.tech)
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = [os.path.abspath(path) for path in args.lefs.split()]
config.read_lef_with_def = False

# Take every cell from its GDS, so that the cells stay instances
config.macro_resolution_mode = 2
config.macro_layout_files = [os.path.abspath(path) for path in args.cells.split()]

# Read the DEF
layout = db.Layout()
layout.read(args.def_file, options)
print(f"gds: read {args.def_file}")

# Check the top cell and the cells' layouts
tops = [cell.name for cell in layout.top_cells()]
if tops != [args.top]:
    sys.exit(f"gds: top cells {tops}, expected {args.top} alone")
top = layout.cell(args.top)
used = {}
for instance in top.each_inst():
    name = instance.cell.name
    used[name] = used.get(name, 0) + instance.size()
empty = [name for name in used if layout.cell(name).is_empty()]
if empty:
    sys.exit(f"gds: {len(empty)} cells without a layout, such as {sorted(empty)[:5]}")
cells = {name: count for name, count in used.items() if not name.upper().startswith("VIA")}
print(f"gds: {sum(cells.values())} cell instances of {len(cells)} cells, {sum(used.values()) - sum(cells.values())} via instances, none empty")

# Write the merged GDS
# The file carries no write time, so that a rebuild from the same DEF gives the same bytes and the
# sign-off command's earlier runs on the GDS still match it.
options = db.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(args.out, options)
print(f"gds: wrote {args.out}")
