# GDS of the routed block, run by klayout -b -r with -rd settings
# The DEF gives the top cell, its wires and vias, and the cell outlines from
# the LEFs. The kit's cell layouts then replace those outlines by name.

import sys

import pya

tech = pya.Technology()
tech.load(technology)
options = tech.load_layout_options
options.lefdef_config.map_file = layer_map
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top_index = layout.cell(top).cell_index()

# Only the top cell and the vias keep what the DEF gave them
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for path in gds.split():
    layout.read(path)

# Copy the top cell's tree alone, which leaves out every unused kit cell
result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(top).copy_tree(layout.cell(top))

# Every cell that the top cell places must have a layout. Cells inside the
# kit's own layouts are taken as they are, and some of the SRAMs' are empty.
errors = 0
top_cell = result.cell(top)
for index in top_cell.each_child_cell():
    cell = result.cell(index)
    if cell.is_empty():
        print(f"ERROR: cell {cell.name} has no layout")
        errors += 1
for cell in result.each_cell():
    if cell.name != top and cell.parent_cells() == 0:
        print(f"ERROR: cell {cell.name} is not placed in {top}")
        errors += 1
if errors:
    sys.exit(1)

# No time stamps in the header or the cells, so that the same layout gives
# the same file, byte for byte, and a received copy can be matched to its
# release by checksum
options = pya.SaveLayoutOptions()
options.gds2_write_timestamps = False
result.write(output, options)
print(f"wrote {output}, {result.cells()} cells")
