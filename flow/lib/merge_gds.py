# GDS of a routed level: the DEF read through the platform's layer map, with
# the cell and block layouts merged in. Run by KLayout with -rd for tech,
# layout_def, lefs, gds, top, allow_empty and out.

import os
import re
import sys

import pya

technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
# LEF paths would count from the DEF's folder, so they are made absolute.
options.lefdef_config.lef_files = [os.path.abspath(path) for path in lefs.split()]

layout = pya.Layout()
layout.read(layout_def, options)
top_index = layout.cell(top).cell_index()

# The LEF views of cells and blocks are cleared, so that their real layouts
# take their place. Vias drawn from the DEF stay.
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()

# A block's stream holds the standard cells again, so a later copy of a cell
# replaces the earlier one rather than adding its shapes twice.
stream_options = pya.LoadLayoutOptions()
stream_options.cell_conflict_resolution = pya.LoadLayoutOptions.OverwriteCell
for stream in gds.split():
    layout.read(stream, stream_options)

merged = pya.Layout()
merged.dbu = layout.dbu
merged.create_cell(top).copy_tree(layout.cell(top))

# A cell left empty has no layout of its own. Only the fake SRAM models, which
# ship as LEF and Liberty alone, may stay so.
faults = 0
empty = re.compile(allow_empty) if allow_empty else None
for cell in merged.each_cell():
    if cell.is_empty() and cell.name != top:
        if empty is not None and empty.match(cell.name):
            print(f"merge: {cell.name} has no layout and stays empty")
        else:
            print(f"merge: {cell.name} has no layout")
            faults += 1
    if cell.name != top and cell.parent_cells() == 0:
        print(f"merge: {cell.name} is placed nowhere")
        faults += 1

merged.write(out)
sys.exit(1 if faults else 0)
