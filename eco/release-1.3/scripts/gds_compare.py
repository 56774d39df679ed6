import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

THREADS = 4
TILE_UM = 200.0

# A layer of the kit's table is metal when its name is one of METAL_NAMES, with
# every datatype, upper when its name is one of UPPER_NAMES, and base otherwise,
# which takes in every front-end layer and every marker. A layer that is not in
# the table is metal when its number is a metal number of the table, else base.
# Only metal layers may differ, since upper layers are masks of their own too.
METAL_NAMES = [
    "Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5",
    "TopVia1", "TopMetal1", "TopVia2", "TopMetal2",
]
UPPER_NAMES = ["MIM", "Vmim", "Passiv", "dfpad", "Polimide"]


class CannotRun(Exception):
    pass


def kit_table():
    if not os.environ.get("PDK_ROOT"):
        raise CannotRun("PDK_ROOT is not set, so the kit layer table cannot be read")
    path = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.tech", "klayout", "tech", "sg13g2.lyp")
    if not os.path.isfile(path):
        raise CannotRun(f"no kit layer table at {path}")
    table = {}
    for node in ElementTree.parse(path).getroot().iter("properties"):
        name = node.findtext("name")
        source = node.findtext("source")
        match = re.fullmatch(r"(\d+)/(\d+)", (source or "").strip())
        if not name or "." not in name or not match:
            raise CannotRun(f"kit layer table entry not understood: name {name!r}, source {source!r}")
        key = (int(match.group(1)), int(match.group(2)))
        if key in table:
            raise CannotRun(f"kit layer table lists {key[0]}/{key[1]} twice")
        table[key] = name
    if not table:
        raise CannotRun(f"kit layer table {path} holds no layer")
    return path, table


def classify(key, table, metal_numbers):
    name = table.get(key)
    if name is None:
        return ("metal" if key[0] in metal_numbers else "base"), "unlisted"
    stem = name.split(".")[0]
    if stem in METAL_NAMES:
        return "metal", name
    if key[0] in metal_numbers:
        raise CannotRun(f"{name} ({key[0]}/{key[1]}) shares its number with a metal layer")
    if stem in UPPER_NAMES:
        return "upper", name
    return "base", name


def read_top(path):
    if not os.path.isfile(path):
        raise CannotRun(f"no GDS at {path}")
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise CannotRun(f"{path} has {len(tops)} top cells")
    return layout, tops[0]


def layer_keys(layout):
    keys = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.name and info.layer < 0:
            raise CannotRun(f"named layer {info.name} has no GDS number")
        keys[(info.layer, info.datatype)] = index
    return keys


def flat_counts(layout, top):
    placements = {top.cell_index(): 1}
    for index in layout.each_cell_top_down():
        count = placements.get(index, 0)
        if not count:
            continue
        for instance in layout.cell(index).each_inst():
            child = instance.cell_index
            placements[child] = placements.get(child, 0) + count * instance.size()
    counts = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        counts[(info.layer, info.datatype)] = sum(
            layout.cell(cell).shapes(index).size() * count for cell, count in placements.items())
    return counts


def box_text(region, dbu):
    if region.is_empty():
        return "-"
    box = region.bbox().to_dtype(dbu)
    return f"({box.left:.3f},{box.bottom:.3f};{box.right:.3f},{box.top:.3f})"


def window_box(text):
    try:
        values = [float(value) for value in text.split(",")]
    except ValueError:
        values = []
    if len(values) != 4 or values[0] >= values[2] or values[1] >= values[3]:
        raise CannotRun(f"window {text!r} is not x1,y1,x2,y2 in um")
    return db.DBox(*values)


def compare(base_path, eco_path, lines, window=None):
    table_path, table = kit_table()
    metal_numbers = {key[0] for key, name in table.items() if name.split(".")[0] in METAL_NAMES}
    lines.append(f"kit layer table: {table_path} ({len(table)} layers)")

    start = time.time()
    base_layout, base_top = read_top(base_path)
    eco_layout, eco_top = read_top(eco_path)
    lines.append(f"base: {base_path} (top cell {base_top.name})")
    lines.append(f"eco: {eco_path} (top cell {eco_top.name})")
    if abs(base_layout.dbu - eco_layout.dbu) > 1e-9:
        raise CannotRun(f"database units differ: {base_layout.dbu} and {eco_layout.dbu}")
    if base_top.name != eco_top.name:
        lines.append(f"note: top cells are named {base_top.name} and {eco_top.name}")
    dbu = base_layout.dbu
    read_seconds = time.time() - start

    base_keys = layer_keys(base_layout)
    eco_keys = layer_keys(eco_layout)
    base_counts = flat_counts(base_layout, base_top)
    eco_counts = flat_counts(eco_layout, eco_top)
    keys = sorted(set(base_keys) | set(eco_keys))
    classes = {key: classify(key, table, metal_numbers) for key in keys}
    for key in keys:
        if key not in table:
            lines.append(f"note: {key[0]}/{key[1]} is not in the kit layer table, compared as {classes[key][0]}")

    # one tiled pass over every layer and every mask
    processor = db.TilingProcessor()
    processor.dbu = dbu
    processor.threads = THREADS
    processor.tile_size(TILE_UM, TILE_UM)
    empty = db.Region()
    differences = {}
    masks = {}
    for number, key in enumerate(keys):
        if key in base_keys:
            processor.input(f"a{number}", base_top.begin_shapes_rec(base_keys[key]))
        else:
            processor.input(f"a{number}", empty)
        if key in eco_keys:
            processor.input(f"b{number}", eco_top.begin_shapes_rec(eco_keys[key]))
        else:
            processor.input(f"b{number}", empty)
        differences[key] = db.Region()
        processor.output(f"x{number}", differences[key])
        processor.queue(f"_output(x{number}, a{number} ^ b{number});")
        if classes[key][0] == "metal":
            masks.setdefault(key[0], []).append(number)

    mask_differences = {}
    for layer, numbers in masks.items():
        mask_differences[layer] = db.Region()
        processor.output(f"m{layer}", mask_differences[layer])
        base_mask = " + ".join(f"a{number}" for number in numbers)
        eco_mask = " + ".join(f"b{number}" for number in numbers)
        processor.queue(f"_output(m{layer}, ({base_mask}) ^ ({eco_mask}));")

    start = time.time()
    processor.execute("gds compare")
    compare_seconds = time.time() - start
    lines.append(f"read {read_seconds:.1f} s, compare {compare_seconds:.1f} s on {THREADS} threads, "
                 f"tiles of {TILE_UM:.0f} um")
    lines.append("labels (text objects) are not compared")
    if window is not None:
        lines.append(f"metal and via layers may differ only inside the window {box_text(db.Region(window.to_itype(dbu)), dbu)} um")

    # per layer
    lines.append("")
    lines.append(f"{'layer':<24} {'gds':>7} {'class':<6} {'base shapes':>12} {'eco shapes':>12} "
                 f"{'difference um2':>16}  box um")
    failures = []
    for key in keys:
        kind, name = classes[key]
        region = differences[key].merged()
        area = region.area() * dbu * dbu
        box = box_text(region, dbu)
        lines.append(f"{name:<24} {key[0]:>3}/{key[1]:<3} {kind:<6} {base_counts.get(key, 0):>12} "
                     f"{eco_counts.get(key, 0):>12} {area:>16.4f}  {box}")
        if kind != "metal" and not region.is_empty():
            failures.append(f"FAIL {kind} layer {name} {key[0]}/{key[1]} differs: {area:.4f} um2 in {box}")
        elif window is not None:
            outside = region - db.Region(window.to_itype(dbu))
            if not outside.is_empty():
                failures.append(f"FAIL metal layer {name} {key[0]}/{key[1]} differs outside the window: "
                                f"{outside.area() * dbu * dbu:.4f} um2 in {box_text(outside, dbu)}")

    # per mask
    lines.append("")
    names = {key[0]: name.split(".")[0] for key, name in table.items() if key[0] in metal_numbers}
    unchanged = []
    for layer in sorted(mask_differences, key=lambda layer: METAL_NAMES.index(names[layer])):
        region = mask_differences[layer].merged()
        if region.is_empty():
            unchanged.append(names.get(layer, str(layer)))
            continue
        area = region.area() * dbu * dbu
        lines.append(f"mask {names.get(layer, layer)} ({layer}) changes: {area:.4f} um2 in {box_text(region, dbu)}")
    lines.append(f"masks unchanged: {', '.join(unchanged) if unchanged else 'none'}")

    lines.append("")
    lines.extend(failures)
    return not failures


def main():
    report_path = globals().get("report")
    lines = []
    passed = False
    try:
        base_path = globals().get("base")
        eco_path = globals().get("eco")
        if not base_path or not eco_path or not report_path:
            raise CannotRun("give -rd base=GDS -rd eco=GDS -rd report=FILE")
        window = globals().get("window")
        passed = compare(base_path, eco_path, lines, window_box(window) if window else None)
    except CannotRun as error:
        lines.append(f"FAIL cannot run: {error}")
    except Exception as error:
        lines.append(f"FAIL crash: {type(error).__name__}: {error}")
    text = "\n".join(lines + ["GDS COMPARE PASSED" if passed else "GDS COMPARE FAILED"]) + "\n"
    if report_path:
        try:
            os.makedirs(os.path.dirname(os.path.abspath(report_path)), exist_ok=True)
            with open(report_path, "w") as handle:
                handle.write(text)
        except OSError as error:
            passed = False
            text = "\n".join(lines + [f"FAIL cannot write report {report_path}: {error}", "GDS COMPARE FAILED"]) + "\n"
    sys.stdout.write(text)
    sys.stdout.flush()
    # klayout -b ends with status 0 on SystemExit with a message, so the status is given as a number
    sys.exit(0 if passed else 1)


main()
