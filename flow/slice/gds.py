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
# Every macro is read with its LEF geometry, so that the memories' cells hold their pins.
options.lefdef_config.macro_resolution_mode = 1

layout = pya.Layout()
layout.read(design, options)
top_index = layout.cell(top).cell_index()

# The memories have no GDS in the kit. Each stays a black box whose cell holds only its LEF pins,
# drawn on the metal's drawing layer (M4.PIN to M4): a level that places the slice then sees the
# memories' supply pins under the slice's via arrays, as the slice's own checks see them.
allowed = re.compile(empty)
drawing = {}
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.name and "." not in info.name:
        drawing[info.name] = index
for cell in layout.each_cell():
    if cell.cell_index() == top_index or cell.name.startswith("VIA_") or not allowed.fullmatch(cell.name):
        continue
    pins = []
    for index in layout.layer_indexes():
        name = layout.get_info(index).name or ""
        if name.endswith(".PIN") and not cell.shapes(index).is_empty():
            metal = name[: -len(".PIN")]
            if metal not in drawing:
                print(f"ERROR: {cell.name} has pins on {name} and the layout has no layer {metal}")
                sys.exit(1)
            pins.append((drawing[metal], pya.Region(cell.shapes(index))))
    if not pins:
        print(f"ERROR: {cell.name} has no LEF pin")
        sys.exit(1)
    cell.clear()
    for index, region in pins:
        cell.shapes(index).insert(region)
    print(f"{cell.name}: {sum(region.count() for _, region in pins)} pin shapes")

# cell views from the kit's GDS in place of their LEF shapes
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_") and not allowed.fullmatch(cell.name):
        cell.clear()
for path in cells.split():
    layout.read(path)

result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(top).copy_tree(layout.cell(top_index))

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
