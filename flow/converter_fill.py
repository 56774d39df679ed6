# Every fill instance over the converter's outline moves from the top cell
# into a cell of its own, placed at the converter's corner, so that the
# converter's layout replaces that one instance when it is merged. Fill arrays
# that cross the outline are split into rows, each run of elements on one side.
import klayout.db as db

FILLER = 22
NAME_PROPERTY = 1


def converter_size(lef_path):
    for line in open(lef_path):
        words = line.split()
        if words[:1] == ["SIZE"] and len(words) >= 4 and words[2] == "BY":
            return float(words[1]), float(words[3])
    raise SystemExit(f"converter fill: no SIZE in {lef_path}")


def is_fill(layout, cell):
    if cell.child_cells() > 0:
        return False
    layers = [index for index in layout.layer_indexes() if not cell.shapes(index).is_empty()]
    return bool(layers) and all(layout.get_info(index).datatype == FILLER for index in layers)


def split(array, cell_box, outline):
    # runs of elements along a, one list per row along b, as (on outline, array)
    a, b = array.a, array.b
    na, nb = (array.na, array.nb) if array.is_regular_array() else (1, 1)
    parts = []
    for j in range(nb):
        start = 0
        while start < na:
            first = cell_box.transformed(array.trans).moved(a * start + b * j)
            inside = first.overlaps(outline)
            end = start + 1
            while end < na and cell_box.transformed(array.trans).moved(a * end + b * j).overlaps(outline) == inside:
                end += 1
            trans = db.Trans(array.trans.rot, array.trans.is_mirror(), array.trans.disp + a * start + b * j)
            if end - start == 1:
                part = db.CellInstArray(array.cell_index, trans)
            else:
                part = db.CellInstArray(array.cell_index, trans, a, db.Vector(), end - start, 1)
            parts.append((inside, part))
            start = end
    return parts


layout = db.Layout(True)
layout.read(chip)  # noqa: F821
top = layout.top_cell()
um = lambda value: int(round(value / layout.dbu))

converters = [inst for inst in top.each_inst() if inst.cell.name == "afe"]
if len(converters) != 1:
    raise SystemExit(f"converter fill: {len(converters)} converter instances in {top.name}, one expected")
converter = converters[0]
width, height = converter_size(lef)  # noqa: F821
outline = db.Box(0, 0, um(width), um(height)).transformed(converter.trans)

# fill instances over the outline
fill_cells = {cell.cell_index() for cell in layout.each_cell() if is_fill(layout, cell)}
moved = []
for inst in top.each_inst():
    if inst.cell_index in fill_cells and inst.bbox().overlaps(outline):
        moved.append(inst)

holder = layout.create_cell(f"{converter.cell.name}_fill")
to_holder = converter.trans.inverted()
count = 0
for inst in moved:
    array = inst.cell_inst
    if array.is_complex():
        raise SystemExit(f"converter fill: {inst.cell.name} is placed with a complex transformation")
    cell_box = layout.cell(array.cell_index).bbox()
    if array.bbox(layout).inside(outline) or not array.is_regular_array():
        parts = [(True, array)]
    else:
        parts = split(array, cell_box, outline)
    inst.delete()
    for inside, part in parts:
        if inside:
            holder.insert(part.transformed(to_holder))
            count += part.size()
        else:
            top.insert(part)

placed = top.insert(db.CellInstArray(holder.cell_index(), converter.trans))
name = converter.property(NAME_PROPERTY) or converter.cell.name
placed.set_property(NAME_PROPERTY, f"{name}_fill")
print(f"converter fill: {count} fill cells of {len(moved)} instances in {holder.name}, placed as {name}_fill")
layout.write(out)  # noqa: F821
