# ==============================================================================
# gds.py  Stream the final DEF and merge the kit's cell layouts
# ==============================================================================

import argparse
import os
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--design", required=True)
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--gds", nargs="+", required=True)
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

# ------------------------------------------------------------------------------
# DEF with the kit's layer map
# ------------------------------------------------------------------------------

# LEF paths go in absolute, because the technology file's relative ones count
# from the DEF's folder and a miss loses every via with only a warning.
technology = db.Technology()
technology.load(os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/KLayout/asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(path) for path in arguments.lef]

layout = db.Layout()
layout.read(arguments.def_file, options)
top = layout.cell(arguments.design)

# Cell bodies come from the GDS files, so the LEF views are emptied first.
# Vias that the DEF reader made stay.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()

for path in arguments.gds:
    print(f"merging {path}")
    layout.read(path)

# ------------------------------------------------------------------------------
# Top cell alone, with a check for cells left empty
# ------------------------------------------------------------------------------

result = db.Layout()
result.dbu = layout.dbu
result.create_cell(arguments.design).copy_tree(top)

allowed = re.compile(os.environ.get("GDS_ALLOW_EMPTY", "^$"))
errors = 0
for cell in result.each_cell():
    if not cell.is_empty():
        continue
    if allowed.match(cell.name):
        print(f"empty cell {cell.name}: no layout in the kit, kept as a black box")
    else:
        print(f"error: cell {cell.name} has no layout")
        errors += 1
for cell in result.each_cell():
    if cell.name != arguments.design and cell.parent_cells() == 0:
        print(f"error: orphan cell {cell.name}")
        errors += 1

result.write(arguments.out)
print(f"wrote {arguments.out}: {sum(1 for _ in result.each_cell())} cells")
sys.exit(1 if errors else 0)
