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

# The memories have no GDS in the kit, and each stays a black box. The slice's grid lands via
# arrays on their M4 supply pins, and a via's M4 enclosure is only 96 nm tall: alone it breaks the
# deck's width rule (M4.W.3), and only merged with the pin under it is it clean. A level that
# places the slice reads the memories from this GDS, so each memory's cell holds, on the drawing
# layers, its signal pins whole and the part of each of its supply pins (USE POWER or GROUND in
# its LEF) that runs between the outermost vias on it over every placement of that memory. All
# of it is the memory's own pin metal. The supply pins are not drawn whole, since their ends lie
# 24 nm from signal pins in the kit's LEF, closer than the deck's M4 spacing (M4.S.2). A via
# that touches a supply pin without lying inside it stops the script.
def lef_pins(paths):
    """{macro: ([supply], [signal])}, each a list of (layer name, (x1, y1, x2, y2) in um)"""
    found = {}
    for path in paths:
        macro = pin = layer = None
        use = ""
        rects = []
        for line in open(path):
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "PIN" and macro:
                pin, use, rects = words[1], "", []
            elif words[0] == "USE" and pin:
                use = words[1]
            elif words[0] == "LAYER" and pin:
                layer = words[1]
            elif words[0] == "RECT" and pin:
                rects.append((layer, tuple(float(value) for value in words[1:5])))
            elif words[0] == "END" and pin and len(words) > 1 and words[1] == pin:
                found.setdefault(macro, ([], []))[0 if use in ("POWER", "GROUND") else 1].extend(rects)
                pin = None
            elif words[0] == "END" and macro and len(words) > 1 and words[1] == macro:
                macro = None
    return found


allowed = re.compile(empty)
drawing = {}
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.name and "." not in info.name:
        drawing[info.name] = index
macro_pins = lef_pins(lefs.split())
top_cell = layout.cell(top_index)
memories = {}
for cell in layout.each_cell():
    if cell.cell_index() == top_index or cell.name.startswith("VIA_") or not allowed.fullmatch(cell.name):
        continue
    supply, signal = macro_pins.get(cell.name, ([], []))
    if not supply or not signal:
        print(f"ERROR: the LEFs give {cell.name} no supply pin or no signal pin")
        sys.exit(1)
    pins, signals = {}, {}
    for group, rects in ((pins, supply), (signals, signal)):
        for layer, (x1, y1, x2, y2) in rects:
            if layer not in drawing:
                print(f"ERROR: {cell.name} has a pin on {layer}, which the layout has no layer for")
                sys.exit(1)
            group.setdefault(drawing[layer], []).append(pya.DBox(x1, y1, x2, y2).to_itype(layout.dbu))
    memories[cell.cell_index()] = (cell, pins, {}, signals)
vias = [inst for inst in top_cell.each_inst() if inst.cell.name.startswith("VIA_")]
errors = 0
for inst in top_cell.each_inst():
    if inst.cell_index not in memories:
        continue
    cell, pins, hulls, signals = memories[inst.cell_index]
    into_cell = inst.cplx_trans.inverted()
    # the memories' cells are empty here, so the supply pins give the area to search
    reach = pya.Box()
    for boxes in pins.values():
        for pin in boxes:
            reach += pin
    reach = reach.transformed(inst.cplx_trans)
    for via in vias:
        if not via.bbox().overlaps(reach):
            continue
        for index in pins:
            enclosure = via.cell.bbox_per_layer(index)
            if enclosure.empty():
                continue
            box = enclosure.transformed(via.cplx_trans).transformed(into_cell)
            for k, pin in enumerate(pins[index]):
                if pin.contains(box.p1) and pin.contains(box.p2):
                    key = (index, k)
                    hulls[key] = hulls[key] + box if key in hulls else box
                    break
                if pin.overlaps(box):
                    print(f"ERROR: via {via.cell.name} at {via.dbbox().center()} touches a supply pin of {cell.name} without lying inside it")
                    errors += 1
                    break
if errors:
    sys.exit(1)
for cell, pins, hulls, signals in memories.values():
    cell.clear()
    if not hulls:
        print(f"ERROR: no via lands on the supply pins of {cell.name}")
        sys.exit(1)
    for (index, k), hull in hulls.items():
        pin = pins[index][k]
        cell.shapes(index).insert(pya.Box(hull.left, pin.bottom, hull.right, pin.top))
    for index, boxes in signals.items():
        for box in boxes:
            cell.shapes(index).insert(box)
    print(f"{cell.name}: {len(hulls)} supply pin segments under the slice's vias, "
          f"{sum(len(boxes) for boxes in signals.values())} signal pin shapes")

# cell views from the kit's GDS in place of their LEF shapes
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_") and cell.cell_index() not in memories:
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
