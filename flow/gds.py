import os
import re
import sys

import pya

# no write time in the library and cell records, so that one layout always streams to the same bytes
unstamped = pya.SaveLayoutOptions()
unstamped.gds2_write_timestamps = False

# the DEF is read with the kit's layer map, and each abstract gives way to the cell's own layout
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.map_file = os.path.join(os.path.dirname(tech), options.lefdef_config.map_file)

layout = pya.Layout()
layout.read(def_file, options)
top_index = layout.cell(top).cell_index()
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for path in gds.split():
    layout.read(path)

result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(top).copy_tree(layout.cell(top))

# the banks' bit-cell kit holds a few cells that are empty by design
allowed_empty = re.compile(r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)")
empty = [cell.name for cell in result.each_cell()
         if cell.is_empty() and cell.name != top and not allowed_empty.fullmatch(cell.name)]
if empty:
    print("cells without layout: " + " ".join(sorted(empty)))
    sys.exit(1)
result.write(out, unstamped)
print(f"streamed {top} with {result.cells()} cells to {out}")
