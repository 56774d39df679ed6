# Every fill instance within the converter's outline moves from the top cell
# into a cell of its own, placed at the converter's corner, so that the
# converter's layout replaces that one instance when it is merged. Fill arrays
# that cross the outline are split into rows, each run of elements on one side.
import klayout.db as db

FILLER = 22
NAME_PROPERTY = 1

# Fill is deleted from a band outside the outline, since the converter's own
# shapes may reach its edge. The band on each layer (by GDS number: Activ,
# GatPoly, Metal1 to Metal5, TopMetal1 and TopMetal2) is as wide as the
# largest space that the kit's rules ask from that fill to any drawn layer
# (AFil.i, GFil.d to GFil.f, MFil.d, TM1Fil.d and TM2Fil.d). The project's
# Metal1 to Metal5 fill keeps out of the band already, so only the kit's fill
# is found there.
CLEARANCE = {
    1: 1.5, 5: 1.1,
    8: 1.0, 10: 1.0, 30: 1.0, 50: 1.0, 67: 1.0,
    126: 4.9, 134: 4.9,
}


def converter_size(lef_path):
    for line in open(lef_path):
        words = line.split()
        if words[:1] == ["SIZE"] and len(words) >= 4 and words[2] == "BY":
            return float(words[1]), float(words[3])
    raise RuntimeError(f"converter fill: no SIZE in {lef_path}")


def is_fill(layout, cell):
    if cell.child_cells() > 0:
        return False
    layers = [index for index in layout.layer_indexes() if not cell.shapes(index).is_empty()]
    return bool(layers) and all(layout.get_info(index).datatype == FILLER for index in layers)


def clearance_of(layout, cell):
    widths = [CLEARANCE.get(layout.get_info(index).layer) for index in layout.layer_indexes()
              if not cell.shapes(index).is_empty()]
    if None in widths:
        raise RuntimeError(f"converter fill: no clearance for a layer of fill cell {cell.name}")
    return max(widths)


def place(box, outline, band):
    if box.inside(outline):
        return "inside"
    if box.overlaps(band):
        return "band"
    return "outside"


def split(array, cell_box, outline, band):
    # runs of elements along a, one list per row along b, as (place, array)
    a, b = array.a, array.b
    na, nb = (array.na, array.nb) if array.is_regular_array() else (1, 1)
    element = lambda i, j: cell_box.transformed(array.trans).moved(a * i + b * j)
    parts = []
    for j in range(nb):
        start = 0
        while start < na:
            where = place(element(start, j), outline, band)
            end = start + 1
            while end < na and place(element(end, j), outline, band) == where:
                end += 1
            trans = db.Trans(array.trans.rot, array.trans.is_mirror(), array.trans.disp + a * start + b * j)
            if end - start == 1:
                part = db.CellInstArray(array.cell_index, trans)
            else:
                part = db.CellInstArray(array.cell_index, trans, a, db.Vector(), end - start, 1)
            parts.append((where, part))
            start = end
    return parts


layout = db.Layout(True)
layout.read(chip)  # noqa: F821
top = layout.top_cell()
um = lambda value: int(round(value / layout.dbu))

converters = [inst for inst in top.each_inst() if inst.cell.name == "afe"]
if len(converters) != 1:
    raise RuntimeError(f"converter fill: {len(converters)} converter instances in {top.name}, one expected")
converter = converters[0]
width, height = converter_size(lef)  # noqa: F821
outline = db.Box(0, 0, um(width), um(height)).transformed(converter.trans)

# fill instances over the outline or its band
fill_cells = {cell.cell_index(): clearance_of(layout, cell) for cell in layout.each_cell() if is_fill(layout, cell)}
bands = {clearance: outline.enlarged(db.Vector(um(clearance), um(clearance))) for clearance in set(fill_cells.values())}
moved = []
for inst in top.each_inst():
    if inst.cell_index in fill_cells and inst.bbox().overlaps(bands[fill_cells[inst.cell_index]]):
        moved.append(inst)

holder = layout.create_cell(f"{converter.cell.name}_fill")
to_holder = converter.trans.inverted()
count = 0
removed = {}
for inst in moved:
    array = inst.cell_inst
    if array.is_complex():
        raise RuntimeError(f"converter fill: {inst.cell.name} is placed with a complex transformation")
    cell_box = layout.cell(array.cell_index).bbox()
    band = bands[fill_cells[array.cell_index]]
    if array.bbox(layout).inside(outline) or not array.is_regular_array():
        parts = [(place(array.bbox(layout), outline, band), array)]
    else:
        parts = split(array, cell_box, outline, band)
    name = inst.cell.name
    inst.delete()
    for where, part in parts:
        if where == "inside":
            holder.insert(part.transformed(to_holder))
            count += part.size()
        elif where == "band":
            removed[name] = removed.get(name, 0) + part.size()
        else:
            top.insert(part)

placed = top.insert(db.CellInstArray(holder.cell_index(), converter.trans))
name = converter.property(NAME_PROPERTY) or converter.cell.name
placed.set_property(NAME_PROPERTY, f"{name}_fill")
print(f"converter fill: {count} fill cells of {len(moved)} instances in {holder.name}, placed as {name}_fill")
for cell_name, number in sorted(removed.items()):
    print(f"converter fill: {number} {cell_name} removed from the band outside the outline")
layout.write(out)  # noqa: F821
