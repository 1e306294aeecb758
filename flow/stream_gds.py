# ============================================================================
# stream_gds.py : final DEF merged with the cell layouts into GDS
# ============================================================================
# KLayout sets the -rd values (tech, lefs, gds, def_file, top, out_file and
# allow_empty) as globals.

import re
import sys

import pya

# ----------------------------------------------------------------------------
# DEF with the platform's layer map
# ----------------------------------------------------------------------------
# The LEF files are given with absolute paths here. Those of a .lyt count
# from the DEF's folder, and a wrong one loses the signal vias with only a
# warning.
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top_index = layout.cell(top).cell_index()

# Cells from the DEF hold only their LEF view. They are emptied and filled
# from the GDS libraries, except the vias that the DEF reader made.
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for library in gds.split():
    layout.read(library)

# ----------------------------------------------------------------------------
# Top cell alone, every cell accounted for
# ----------------------------------------------------------------------------
result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(top).copy_tree(layout.cell(top))

errors = 0
allowed = re.compile(allow_empty)
for cell in result.each_cell():
    if cell.is_empty():
        if allowed.fullmatch(cell.name):
            print(f"empty cell {cell.name}: allowed")
        else:
            print(f"ERROR: cell {cell.name} has no layout")
            errors += 1
    elif cell.name != top and cell.parent_cells() == 0:
        print(f"ERROR: orphan cell {cell.name}")
        errors += 1

result.write(out_file)
print(f"{out_file}: {sum(1 for _ in result.each_cell())} cells, {errors} errors")
sys.exit(1 if errors else 0)
