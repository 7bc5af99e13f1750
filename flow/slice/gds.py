import re
import sys

import pya

# design (a DEF), technology_file, lefs, cells, top, empty and out come from klayout's -rd options.
# The LEF paths are given whole, because the .lyt's own paths count from the DEF's folder
# and a DEF read from elsewhere then loses its vias with only a warning.
technology = pya.Technology()
technology.load(technology_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(design, options)
top_index = layout.cell(top).cell_index()

# cell views from the kit's GDS in place of their LEF shapes
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for path in cells.split():
    layout.read(path)

result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(top).copy_tree(layout.cell(top_index))

# The memories have no GDS in the kit and stay empty, as black boxes.
allowed = re.compile(empty)
missing = [cell.name for cell in result.each_cell() if cell.is_empty() and not allowed.fullmatch(cell.name)]
orphans = [cell.name for cell in result.each_cell() if cell.name != top and cell.parent_cells() == 0]
for name in missing:
    print(f"ERROR: {name} has no GDS view")
for name in orphans:
    print(f"ERROR: {name} is not placed under {top}")
if missing or orphans:
    sys.exit(1)

result.write(out)
print(f"{out}: {sum(1 for _ in result.each_cell())} cells")
