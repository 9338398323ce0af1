# ============================================================================
# gds.py  Stream the final DEF to GDS with the kit's cells
# ============================================================================
import argparse
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--tech", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--gds", nargs="+", required=True)
parser.add_argument("--black-box", default="^$")
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

# The platform's technology file names its LEF relative to the DEF's folder,
# and a DEF read from elsewhere then loses its vias with only a warning. The
# LEF files are given here by their full paths instead.
technology = db.Technology()
technology.load(arguments.tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = arguments.lef
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(arguments.def_file, options)
top = layout.cell(arguments.top)
if top is None:
    sys.exit(f"gds: no cell {arguments.top} in {arguments.def_file}")

# ============================================================================
# Cells from the kit's GDS
# ============================================================================
# The DEF reader draws each master from its LEF. Those drawings are cleared,
# so that the kit's layouts fill the same cells by name and every cell stays
# an instance. Vias keep the reader's geometry.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()

for gds in arguments.gds:
    layout.read(gds)

# ============================================================================
# Top cell and its tree
# ============================================================================
streamed = db.Layout()
streamed.dbu = layout.dbu
streamed.create_cell(arguments.top).copy_tree(top)

errors = 0
black_box = re.compile(arguments.black_box)
for cell in streamed.each_cell():
    if cell.is_empty():
        if black_box.match(cell.name):
            print(f"gds: {cell.name} stays a black box")
        else:
            print(f"gds: error: {cell.name} has no layout")
            errors += 1
    elif cell.name != arguments.top and cell.parent_cells() == 0:
        print(f"gds: error: {cell.name} is not placed")
        errors += 1

instances = sum(1 for _ in streamed.top_cell().each_inst())
print(f"gds: {instances} instances of {streamed.cells() - 1} cells")
if errors:
    sys.exit(f"gds: {errors} errors")

streamed.write(arguments.out)
