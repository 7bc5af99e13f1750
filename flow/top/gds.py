import os
import re
import sys

import pya

# design (a DEF), technology_file, lefs, cells, blocks, top, empty and out come from klayout's -rd options.
# The LEF paths are made absolute, because KLayout counts relative ones from the DEF's folder. A
# LEF that it can't find leaves its macro without a size, with only a warning, and the mirrored
# slices then land a slice height too low.
absent = [path for path in blocks.split() if not os.path.isfile(path)]
for path in absent:
    print(f"ERROR: {path} is missing, so the hardened blocks have no layout")
if absent:
    sys.exit(1)

technology = pya.Technology()
technology.load(technology_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(path) for path in lefs.split()]
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(design, options)
top_index = layout.cell(top).cell_index()

# Cell views from the kit's GDS and the blocks' own GDS in place of their LEF shapes. A block's
# GDS holds the kit's cells again, so each read replaces a cell of the same name instead of adding
# to it. Only the top's vias keep their shapes, and a block's via of the same name must match.
vias = {cell.name: cell.bbox() for cell in layout.each_cell() if cell.name.startswith("VIA_")}
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
replace = pya.LoadLayoutOptions()
replace.cell_conflict_resolution = pya.LoadLayoutOptions.OverwriteCell
for path in cells.split() + blocks.split():
    layout.read(path, replace)
changed = [name for name, box in vias.items() if layout.cell(name).bbox() != box]
for name in changed:
    print(f"ERROR: {name} of a block differs from the top's via of that name")
if changed:
    sys.exit(1)

# every block inside the die, which a misread mirrored placement breaks
units, x1, y1, x2, y2 = None, None, None, None, None
with open(design) as text:
    for line in text:
        found = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
        if found:
            units = int(found.group(1))
        found = re.match(r"\s*DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
        if found:
            x1, y1, x2, y2 = (int(value) / units for value in found.groups())
            break
if x1 is None:
    print(f"ERROR: {design} has no DIEAREA")
    sys.exit(1)
die = pya.DBox(x1, y1, x2, y2)
block_names = set()
for path in blocks.split():
    block_layout = pya.Layout()
    block_layout.read(path)
    block_names.add(block_layout.top_cell().name)
outside = [inst for inst in layout.cell(top_index).each_inst()
           if inst.cell.name in block_names and not inst.dbbox().inside(die)]
for inst in outside:
    print(f"ERROR: {inst.cell.name} at {inst.dbbox()} lies outside the die {die}")
if outside:
    sys.exit(1)

result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(top).copy_tree(layout.cell(top_index))

# The memories inside the blocks have no GDS in the kit. They stay black boxes, whose cells
# hold only the parts of their supply pins that the block's GDS draws under its via arrays.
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
