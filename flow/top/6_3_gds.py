# GDS of the top: the final DEF's wiring with the layouts of the kit's cells
# and of the hardened blocks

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

# What the DEF reader made of the cells from their LEF is cleared, and the
# vias it made are kept.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in gds_files.split():
    layout.read(path)

# A block's GDS holds its own copies of the kit's cells. Only the cells
# that are still empty or missing are taken from it, so that no cell gets
# its shapes twice. Cells go bottom up, so children exist before their
# parents are filled.
for path in block_gds_files.split():
    block = pya.Layout()
    block.read(path)
    for source in block.each_cell_bottom_up():
        source = block.cell(source)
        target = layout.cell(source.name)
        if target is None:
            target = layout.cell(layout.add_cell(source.name))
        elif not target.is_empty():
            continue
        for layer in block.layer_indexes():
            target.shapes(layout.layer(block.get_info(layer))).insert(source.shapes(layer))
        for instance in source.each_inst():
            array = instance.cell_inst.dup()
            array.cell_index = layout.cell(block.cell(array.cell_index).name).cell_index()
            target.insert(array)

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
