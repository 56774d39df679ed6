# Metal1 to Metal5 fill inside the seal ring, in the chip's top cell.
#
# The kit's fill script places 3 um squares 2 um apart, at most 36% of any
# free area, and left windows of 800 um at the die's edges and around the
# converter under the 25% that MnFil.h asks, since the seal ring's margin,
# the I/O cells' sparse Metal2 and the corner cells take much of such a
# window. Here each layer gets large squares in free areas and 1 um squares
# in what they leave, with the kit's keep-outs: 0.42 um from any metal of the
# layer (MnFil.c), 1 um from TRANS, and none in its own no-fill, slit or
# NoMetFiller shapes.
#
# Route-3 with 4 um squares 5 um apart on every layer left two windows over
# the bank cluster at 22.5% and 24.2% of Metal2, where routing leaves only
# narrow gaps, and brought Metal5 to 60.1% of the die against the 60% that
# M5.k allows (Metal4 58.96%). Metal2 therefore gets its small squares
# 0.42 um apart, placed in four passes on shifted grids so that they reach
# into narrow gaps, and Metal4 and Metal5 their large squares 5.5 um apart.
import klayout.db as db

LAYERS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67}
DRAWING, FILLER, NOFILL, SLIT = 0, 22, 23, 24
PIN = 2
EDGE_SEAL = (39, 0)
TRANS = (26, 0)
NO_MET_FILLER = (160, 0)
DFPAD = (41, 0)

# Route-3's decks found fill under the bond pads (Pad.fR, exit metal of 7 um)
# and within 0.42 um of the converter's pins, which sign-off draws from its
# LEF since the converter has no layout of its own. Fill keeps 8 um from
# every pad opening and out of a 6 um band inside the converter's outline,
# which holds all its pins.
PAD_KEEP_OUT = 8.0
CONVERTER_BAND = 6.0

# The converter's own layout may draw metal and bipolar devices up to its
# outline, so fill also keeps out of a band outside it, as wide as the 1 um
# that MFil.d asks from TRANS, which covers the 0.42 um of MFil.c from metal.
CONVERTER_CLEARANCE = 1.0

SPACE_TO_METAL = 0.42
SPACE_TO_TRANS = 1.0
BIG = 4.0
SMALL = 1.0
# per layer: large-square pitch, small-square pitch, small-square grid offsets
PATTERN = {
    "Metal1": (5.0, 1.6, [(0.0, 0.0)]),
    "Metal2": (5.0, 1.42, [(0.0, 0.0), (0.71, 0.0), (0.0, 0.71), (0.71, 0.71)]),
    "Metal3": (5.0, 1.6, [(0.0, 0.0)]),
    "Metal4": (5.5, 1.6, [(0.0, 0.0)]),
    "Metal5": (5.5, 1.6, [(0.0, 0.0)]),
}


def region_of(layout, top, layer, datatype):
    index = layout.find_layer(layer, datatype)
    if index is None:
        return db.Region()
    return db.Region(top.begin_shapes_rec(index))


def fill_cell(layout, name, layer, size):
    cell = layout.create_cell(name)
    side = int(round(size / layout.dbu))
    cell.shapes(layout.layer(layer, FILLER)).insert(db.Box(0, 0, side, side))
    return cell


def converter_size(lef_path):
    for line in open(lef_path):
        words = line.split()
        if words[:1] == ["SIZE"] and len(words) >= 4 and words[2] == "BY":
            return float(words[1]), float(words[3])
    raise RuntimeError(f"metal fill: no SIZE in {lef_path}")


def main(chip_path, out_path):
    layout = db.Layout()
    layout.read(chip_path)
    top = layout.top_cell()
    um = lambda value: int(round(value / layout.dbu))

    frame = region_of(layout, top, *EDGE_SEAL).merged().holes()
    if frame.is_empty():
        raise RuntimeError("metal fill: no seal ring in the top cell, so no fill frame")
    trans = region_of(layout, top, *TRANS).merged().sized(um(SPACE_TO_TRANS))
    no_filler = region_of(layout, top, *NO_MET_FILLER)
    no_filler += region_of(layout, top, *DFPAD).merged().sized(um(PAD_KEEP_OUT))

    # the converter's outline from its LEF, placed as its instances are
    width, height = converter_size(lef)  # noqa: F821
    outline = db.Box(0, 0, um(width), um(height))
    converters = [inst for inst in top.each_inst() if inst.cell.name == "afe"]
    if not converters:
        raise RuntimeError("metal fill: no converter instance in the top cell")
    for inst in converters:
        placed = db.Region(outline).transformed(inst.cplx_trans)
        no_filler += placed.sized(um(CONVERTER_CLEARANCE)) - placed.sized(-um(CONVERTER_BAND))

    for name, layer in LAYERS.items():
        metal = region_of(layout, top, layer, DRAWING) + region_of(layout, top, layer, PIN)
        blocked = metal.merged().sized(um(SPACE_TO_METAL))
        blocked += region_of(layout, top, layer, NOFILL) + region_of(layout, top, layer, SLIT)
        free = frame - (blocked + trans + no_filler).merged()

        big_pitch, small_pitch, offsets = PATTERN[name]
        # tiles of 40 large pitches, whose edges fall in the gaps between
        # large squares, keep each polygon small for the fill passes
        tile = um(40 * big_pitch)
        shift = um(0.5)
        box = free.bbox()
        tiles = db.Region()
        y = (box.bottom // tile) * tile - shift
        while y < box.top:
            x = (box.left // tile) * tile - shift
            while x < box.right:
                tiles.insert(db.Box(x, y, x + tile, y + tile))
                x += tile
            y += tile
        free = free & tiles
        big = fill_cell(layout, f"{name}_fill_big", layer, BIG)
        small = fill_cell(layout, f"{name}_fill_small", layer, SMALL)
        margin = db.Vector(um(SPACE_TO_METAL), um(SPACE_TO_METAL))
        left = db.Region()
        top.fill_region(free, big.cell_index(), big.bbox(),
                        db.Vector(um(big_pitch), 0), db.Vector(0, um(big_pitch)),
                        db.Point(0, 0), left, margin, None)
        for dx, dy in offsets:
            remaining = db.Region()
            top.fill_region(left, small.cell_index(), small.bbox(),
                            db.Vector(um(small_pitch), 0), db.Vector(0, um(small_pitch)),
                            db.Point(um(dx), um(dy)), remaining, margin, None)
            left = remaining
        area = db.Region(top.begin_shapes_rec(layout.layer(layer, FILLER))).area() * layout.dbu ** 2
        print(f"metal fill: {name} {area / 1e6:.3f} mm2 of fill")
    layout.write(out_path)


main(chip, out)  # noqa: F821
