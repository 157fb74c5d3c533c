import re
import sys

import pya

# Run by KLayout with -rd for: def_file, gds_file, top, tech (.lyt), lefs and cells (lists split
# by spaces) and empty (a pattern of cells that may have no layout).

# LAYOUT FROM DEF
# The .lyt names its technology LEF relative to the DEF's folder, so every LEF is given by its full
# path. Without the technology LEF the signal vias are lost, with only a warning.
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top_index = layout.cell(top).cell_index()
via_count = sum(1 for cell in layout.each_cell() if cell.name.startswith("VIA"))
if via_count == 0:
    print("merge: the DEF gave no via cells, so its vias were not resolved")
    sys.exit(1)

# CELL LAYOUTS
# The cells' abstracts from LEF are cleared and the kit's layouts read in under the same names.
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA"):
        cell.clear()
for path in cells.split():
    layout.read(path)

merged = pya.Layout()
merged.dbu = layout.dbu
merged.create_cell(top).copy_tree(layout.cell(top))

# CHECKS
allowed = re.compile(empty)
failures = 0
for cell in merged.each_cell():
    if cell.name != top and cell.parent_cells() == 0:
        print(f"merge: cell {cell.name} is placed nowhere")
        failures += 1
    if cell.is_empty():
        if allowed.fullmatch(cell.name):
            print(f"merge: {cell.name} has no layout and stays empty")
        else:
            print(f"merge: {cell.name} has no layout")
            failures += 1
if failures:
    sys.exit(1)

merged.write(gds_file)
print(f"merge: wrote {gds_file} with {merged.cells()} cells")
