#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ElementTree
from pathlib import Path

import klayout.db as db

SHIFT_UM = 0.1
TIMEOUT_S = 1800
CANDIDATES = ["Activ.filler", "GatPoly.filler"]
STRAY_UM = 1.0


def kit_layers(names):
    path = Path(os.environ.get("PDK_ROOT", "")) / "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp"
    if not path.is_file():
        sys.exit(f"GDS COMPARE BAD INPUT FAILED: no kit layer table at {path}")
    found = {}
    for node in ElementTree.parse(path).getroot().iter("properties"):
        name = node.findtext("name")
        match = re.fullmatch(r"(\d+)/(\d+)", (node.findtext("source") or "").strip())
        if name in names and match:
            found[name] = (int(match.group(1)), int(match.group(2)))
    return [(name, found[name]) for name in names if name in found]


def single_shape_instance(layout, top, layer, datatype):
    # a plain instance in the top cell of a cell that holds one shape on this layer and nothing else
    index = layout.find_layer(layer, datatype)
    if index is None:
        return None
    chosen = None
    for instance in top.each_inst():
        cell = instance.cell
        if instance.is_regular_array() or cell.child_cells() > 0:
            continue
        if cell.shapes(index).size() != 1:
            continue
        if any(cell.shapes(other).size() for other in layout.layer_indexes() if other != index):
            continue
        box = instance.bbox()
        if chosen is None or (box.bottom, box.left) < (chosen[0].bottom, chosen[0].left):
            chosen = (box, instance)
    return chosen


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True)
    parser.add_argument("--eco", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--compare", default=str(Path(__file__).with_name("gds_compare.py")))
    parser.add_argument("--window", help="x1,y1,x2,y2 in um: a Metal3 square is also added 100 um east of it")
    args = parser.parse_args()

    for path in (args.base, args.eco, args.compare):
        if not os.path.isfile(path):
            sys.exit(f"GDS COMPARE BAD INPUT FAILED: no file {path}")
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    bad_gds = work / "eco_moved.gds"
    report = work / "bad_report.txt"

    # move one base-layer shape
    layout = db.Layout()
    layout.read(args.eco)
    top = layout.top_cell()
    moved = None
    for name, (layer, datatype) in kit_layers(CANDIDATES):
        chosen = single_shape_instance(layout, top, layer, datatype)
        if chosen:
            moved = (name, layer, datatype, chosen[0], chosen[1])
            break
    if moved is None:
        sys.exit("GDS COMPARE BAD INPUT FAILED: no single Activ or GatPoly fill shape in the top cell to move")
    name, layer, datatype, before, instance = moved
    shift = int(round(SHIFT_UM / layout.dbu))
    instance.transform(db.Trans(db.Vector(shift, 0)))
    after = instance.bbox()
    dbu = layout.dbu

    # a stray Metal3 square outside the window, where metal may not change either
    stray = None
    if args.window:
        x1, y1, x2, y2 = (float(value) for value in args.window.split(","))
        metal3 = [key for name, key in kit_layers(["Metal3.drawing"])]
        if not metal3:
            sys.exit("GDS COMPARE BAD INPUT FAILED: no Metal3.drawing in the kit layer table")
        index = layout.layer(*metal3[0])
        for step in range(400):
            stray = db.DBox(x2 + 100.0 + 5.0 * step, y1, x2 + 100.0 + 5.0 * step + STRAY_UM, y1 + STRAY_UM)
            near = stray.enlarged(db.DVector(1.0, 1.0)).to_itype(layout.dbu)
            if db.Region(top.begin_shapes_rec_overlapping(index, near)).is_empty():
                break
        else:
            sys.exit("GDS COMPARE BAD INPUT FAILED: no free place for a Metal3 square east of the window")
        top.shapes(index).insert(stray)
        print(f"added a {STRAY_UM} um Metal3 square at {stray}, outside the window {args.window}")
    layout.write(str(bad_gds))
    expected_area = 2 * shift * before.height() * dbu * dbu
    expected_box = (before + after).to_dtype(dbu)
    print(f"moved {instance.cell.name} on {name} ({layer}/{datatype}) by {SHIFT_UM} um in x, "
          f"from {before.to_dtype(dbu)} to {after.to_dtype(dbu)}")
    print(f"wrote {bad_gds}")

    # compare, which must fail on that layer alone
    command = ["klayout", "-b", "-r", args.compare, "-rd", f"base={args.base}", "-rd", f"eco={bad_gds}",
               "-rd", f"report={report}"]
    if args.window:
        command += ["-rd", f"window={args.window}"]
    print(" ".join(command))
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=TIMEOUT_S)
    except subprocess.TimeoutExpired:
        sys.exit(f"GDS COMPARE BAD INPUT FAILED: the compare ran past {TIMEOUT_S} s")
    lines = report.read_text().splitlines() if report.is_file() else []
    failures = [line for line in lines if line.startswith("FAIL")]
    for line in failures:
        print(f"compare: {line}")

    problems = []
    if result.returncode == 0:
        problems.append("the compare ended with status 0")
    if not lines or lines[-1] != "GDS COMPARE FAILED":
        problems.append("the report does not end with GDS COMPARE FAILED")
    pattern = re.compile(rf"FAIL base layer {re.escape(name)} {layer}/{datatype} differs: ([0-9.]+) um2 in "
                         r"\(([-0-9.]+),([-0-9.]+);([-0-9.]+),([-0-9.]+)\)$")
    named = [pattern.match(line) for line in failures]
    if not any(named):
        problems.append(f"no FAIL line names {name} {layer}/{datatype}")
    expected_lines = 2 if stray else 1
    if len(failures) != expected_lines:
        problems.append(f"{len(failures)} FAIL lines where the bad input gives {expected_lines}")
    if stray:
        outside = [line for line in failures if line.startswith("FAIL metal layer Metal3.drawing 30/0 differs outside the window")]
        if len(outside) != 1 or f"{STRAY_UM * STRAY_UM:.4f} um2" not in outside[0]:
            problems.append("no FAIL line gives the stray Metal3 square outside the window")
    for match in filter(None, named):
        area = float(match.group(1))
        box = [float(match.group(index)) for index in range(2, 6)]
        edges = [expected_box.left, expected_box.bottom, expected_box.right, expected_box.top]
        print(f"expected {expected_area:.4f} um2 in {expected_box}, reported {area:.4f} um2 in "
              f"({box[0]},{box[1]};{box[2]},{box[3]})")
        if abs(area - expected_area) > 1e-3 or any(abs(a - b) > 1e-3 for a, b in zip(box, edges)):
            problems.append("the reported area or box is not the moved shape's")
    for problem in problems:
        print(f"FAIL {problem}")
    if problems:
        print(result.stderr, end="")
        print("GDS COMPARE BAD INPUT FAILED")
        sys.exit(1)
    print("GDS COMPARE BAD INPUT PASSED")


main()
