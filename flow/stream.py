# GDS stream-out

import re

import pya

# Read the routed DEF with the kit's layer map
# The LEF files are given with absolute paths, because the technology file's own paths count from the DEF's folder
# and a missing LEF loses the vias with no more than a warning.
technology = pya.Technology()
technology.load(lyt)
options = technology.load_layout_options
options.lefdef_config.map_file = layer_map
options.lefdef_config.lef_files = lefs.split(",")
options.lefdef_config.read_lef_with_def = True
layout = pya.Layout()
layout.read(def_path, options)
top = layout.top_cell()
print(f"stream: read {def_path}, top cell {top.name}")

# Replace the abstracts by the kit's cell and macro layouts
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for gds in gds_files.split(","):
    layout.read(gds)
    print(f"stream: merged {gds}")

# Keep the design's own tree
result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(top.name).copy_tree(top)

# Check that every cell has a layout and hangs in the tree
# The SRAM layouts hold a few bit-cell kit cells that are empty by design.
allowed_empty = re.compile(r"RM_IHPSG13_1P_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)$")
empty = [cell.name for cell in result.each_cell() if cell.is_empty() and not allowed_empty.match(cell.name)]
orphans = [cell.name for cell in result.each_cell() if cell.name != top.name and cell.parent_cells() == 0]
if empty or orphans:
    raise RuntimeError(f"stream: {len(empty)} empty cells {empty[:5]}, {len(orphans)} orphans {orphans[:5]}")

result.write(gds_path)
print(f"stream: wrote {gds_path} with {result.cells()} cells")
