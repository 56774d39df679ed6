# Activ and GatPoly fill outside every cell. The kit's fill script flattens
# the device layers of the whole die, which does not finish at this size, so
# it runs on a stand-in layout that holds only the seal ring and the cell
# outlines as keep-outs, and its fill cells are then copied into the chip's
# top cell.
import klayout.db as db

# keep-out around a cell, above the 1.0 and 1.1 um that AFil.d and GFil.e
# ask from an n-well, which can reach past a cell's outline
KEEP_OUT_UM = 1.5
SEAL_LAYERS = [(1, 0), (5, 0), (6, 0), (7, 0), (14, 0), (31, 0), (39, 0)]
ACTIV_NOFILL = (1, 23)
GATPOLY_NOFILL = (5, 23)


def outline(chip_path, out_path):
    chip = db.Layout()
    chip.read(chip_path)
    top = chip.top_cell()
    stand_in = db.Layout()
    stand_in.dbu = chip.dbu
    stand_in_top = stand_in.create_cell(top.name)

    # seal ring shapes, which set the fill frame
    seal = [inst for inst in top.each_inst() if inst.cell.name.startswith("sealring")]
    for layer, datatype in SEAL_LAYERS:
        source = chip.find_layer(layer, datatype)
        if source is None:
            continue
        shapes = db.Region()
        for inst in seal:
            shapes.insert(db.Region(inst.cell.begin_shapes_rec(source)).transformed(inst.cplx_trans))
        stand_in_top.shapes(stand_in.layer(layer, datatype)).insert(shapes)

    # every other instance keeps its outline free of device fill
    margin = int(round(KEEP_OUT_UM / chip.dbu))
    outlines = db.Region()
    for inst in top.each_inst():
        if inst.cell.name.startswith("sealring"):
            continue
        outlines.insert(inst.bbox())
    outlines = outlines.merged().sized(margin)
    for layer, datatype in (ACTIV_NOFILL, GATPOLY_NOFILL):
        stand_in_top.shapes(stand_in.layer(layer, datatype)).insert(outlines)
    stand_in.write(out_path)


def merge(chip_path, fill_path, out_path):
    chip = db.Layout()
    chip.read(chip_path)
    top = chip.top_cell()
    filled = db.Layout()
    filled.read(fill_path)
    filled_top = filled.top_cell()
    copies = {}
    count = 0
    for inst in filled_top.each_inst():
        source = inst.cell
        if source.name not in copies:
            target = chip.create_cell(source.name)
            target.copy_tree(source)
            copies[source.name] = target.cell_index()
        array = inst.cell_inst.dup()
        array.cell_index = copies[source.name]
        top.insert(array)
        count += 1
    print(f"device fill: {len(copies)} fill cells, {count} instances copied into {top.name}")
    chip.write(out_path)


if mode == "outline":  # noqa: F821
    outline(chip, out)  # noqa: F821
elif mode == "merge":  # noqa: F821
    merge(chip, fill, out)  # noqa: F821
else:
    raise RuntimeError(f"unknown mode {mode}")  # noqa: F821
