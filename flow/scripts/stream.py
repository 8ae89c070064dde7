import re
import sys

import pya

# Variables come from klayout -rd: def_file, gds_file, lef_files, gds_files,
# layer_map and empty_cells (lists separated by spaces).
options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.map_file = layer_map
lefdef.lef_files = lef_files.split()
lefdef.read_lef_with_def = False
lefdef.produce_net_names = True
lefdef.produce_inst_names = True
lefdef.produce_cell_outlines = False
lefdef.produce_placement_blockages = False
lefdef.produce_regions = False
lefdef.produce_obstructions = False
lefdef.produce_blockages = False
lefdef.macro_resolution_mode = 1

# DESIGN
layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()
print(f"stream: {top.name} read from {def_file}")

# CELL LAYOUTS
# The cells drawn from their LEF are emptied, so that only the kit's GDS
# fills them. Vias stay as the DEF made them.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for gds in gds_files.split():
    layout.read(gds)
    print(f"stream: merged {gds}")

# The kit's libraries hold many cells that the design does not use.
design = pya.Layout()
design.dbu = layout.dbu
design_top = design.create_cell(top.name)
design_top.copy_tree(top)
layout = design
top = design_top

# CHECKS
allowed = re.compile(empty_cells)
empty = []
for index in top.called_cells():
    cell = layout.cell(index)
    if cell.is_empty() and not allowed.search(cell.name):
        empty.append(cell.name)
missing = [cell.name for cell in layout.each_cell() if cell.is_ghost_cell()]
if empty or missing:
    print(f"stream: cells without layout: {sorted(set(empty + missing))[:20]}")
    sys.exit(1)
tops = [cell.name for cell in layout.top_cells()]
if tops != [top.name]:
    print(f"stream: more than one top cell: {tops}")
    sys.exit(1)

layout.write(gds_file)
print(f"stream: wrote {gds_file}")
