# GDS of a routed block: the DEF's wiring with the cells' own layouts

import re
import sys

import pya

technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files.split()

layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(design)

# Cells come in from their GDS files. What the DEF reader made of them from
# the LEF is cleared first, but the vias it made are kept.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in gds_files.split():
    layout.read(path)

merged = pya.Layout()
merged.dbu = layout.dbu
merged.create_cell(design).copy_tree(top)

allowed = re.compile(allow_empty) if allow_empty else None
faults = 0
for cell in merged.each_cell():
    if cell.is_empty():
        if allowed and allowed.match(cell.name):
            print(f"gds: {cell.name} has no layout and stays empty")
        else:
            print(f"gds: {cell.name} has no layout")
            faults += 1
    elif cell.name != design and cell.parent_cells() == 0:
        print(f"gds: {cell.name} is not placed")
        faults += 1

merged.write(out_file)
print(f"gds: wrote {out_file}")
sys.exit(1 if faults else 0)
