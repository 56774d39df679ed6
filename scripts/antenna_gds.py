#!/usr/bin/env python3
"""Antenna check of a GDS with the gates and wires inside every cell and block.

usage: antenna_gds.py GDS TOPCELL WORK [--expect-fail X,Y ...] [--expect-pass X,Y ...]

The kit's antenna deck (its KLayout rule deck for the antenna rules) counts a
net as protected when any diffusion is on it, joined through any metal. In the
fab a gate is protected only from the metal layer that joins it to a
diffusion: while a lower layer is etched, the wire that reaches the gate
through that layer alone collects charge with no diffusion on it. This check
writes a copy of the kit's deck into WORK with three changes, and runs it:

  - no net counts as protected as a whole (the deck's diode flag is always 0),
    so every net is held to the ratio without a diode (Ant.b, 200 in the
    technology LEF);
  - each layer's ratio reads the diffusion that the layers up to that one
    join to the gate, and a layer whose wire reaches a diffusion of over
    0.16 um2 adds nothing to the sum;
  - the deck finds the kit's rule values from the kit's own folder.

Each change must match the kit's deck as expected, or the check fails. Any
marker in the report fails the check; so does a report without every
cumulative rule's category, a run that stops, or an unreadable report.

With --expect-fail and --expect-pass (points in um) the check instead passes
only if it finds a marker at each --expect-fail point and none at any
--expect-pass point, which is how it is tried on a bad input.
"""
import argparse
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ET

CUMULATIVE = ['Ant.b_' + m for m in ('Metal1', 'Metal2', 'Metal3', 'Metal4', 'Metal5', 'TopMetal1', 'TopMetal2')]
EDITS = [
    # (pattern, replacement, expected count)
    (r"area\(d\) > 0\.16 \? 1 : 0", "0", 1),
    (r"\{ var =>", '{ "d" => diode, var =>', 1),
    (r"area\(#\{var\}\)", lambda m: "area(d) > 0.16 ? 0 : " + m.group(0), 1),
]


def strict_deck(kit_deck, out):
    text = open(kit_deck).read()
    for pattern, replacement, count in EDITS:
        text, n = re.subn(pattern, replacement, text)
        if n != count:
            sys.exit(f"ANTENNA GDS FAIL: the kit's deck has {n} matches of {pattern!r}, not {count}")
    deck_dir = os.path.dirname(os.path.abspath(kit_deck))
    text, n = re.subn(r"(?m)^( *)script_dir = .*$", lambda m: f"{m.group(1)}script_dir = '{deck_dir}'", text)
    if n != 1:
        sys.exit(f"ANTENNA GDS FAIL: the kit's deck has {n} script_dir lines, not 1")
    with open(out, 'w') as f:
        f.write(text)


def points(text):
    box = re.findall(r"-?\d+(?:\.\d+)?", text)
    return [(float(box[i]), float(box[i + 1])) for i in range(0, len(box) - 1, 2)]


def read_report(path):
    try:
        root = ET.parse(path).getroot()
    except (OSError, ET.ParseError) as error:
        sys.exit(f"ANTENNA GDS FAIL: report {path} unreadable: {error}")
    categories = set()
    for category in root.iter('category'):
        name = category.findtext('name')
        if name:
            categories.add(name.strip("'"))
    items = []
    for item in root.iter('item'):
        category = (item.findtext('category') or '').strip("'")
        values = [v.text or '' for v in item.iter('value')]
        shapes = [v for v in values if re.match(r"\s*(polygon|box)", v)]
        others = [v for v in values if v not in shapes]
        pts = points(shapes[0].split(':', 1)[-1]) if shapes else []
        items.append((category, pts, others))
    return categories, items


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('gds')
    parser.add_argument('topcell')
    parser.add_argument('work')
    parser.add_argument('--threads', default='4')
    parser.add_argument('--expect-fail', action='append', default=[])
    parser.add_argument('--expect-pass', action='append', default=[])
    args = parser.parse_args()

    kit_deck = os.path.join(os.environ.get('PDK_ROOT', ''),
                            'ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc')
    if not os.path.isfile(kit_deck):
        sys.exit(f"ANTENNA GDS FAIL: no kit deck at {kit_deck}")
    if not os.path.isfile(args.gds):
        sys.exit(f"ANTENNA GDS FAIL: no layout at {args.gds}")
    work = os.path.abspath(args.work)
    os.makedirs(work, exist_ok=True)
    deck = os.path.join(work, 'strict_antenna.drc')
    report = os.path.join(work, 'antenna.lyrdb')
    log = os.path.join(work, 'antenna.log')
    strict_deck(kit_deck, deck)
    if os.path.exists(report):
        os.remove(report)
    with open(log, 'w') as out:
        status = subprocess.call(['klayout', '-b', '-r', deck, '-rd', f'input={os.path.abspath(args.gds)}',
                                  '-rd', f'topcell={args.topcell}', '-rd', f'report={report}',
                                  '-rd', f'threads={args.threads}'], stdout=out, stderr=subprocess.STDOUT,
                                 cwd=work)
    if status != 0:
        sys.exit(f"ANTENNA GDS FAIL: klayout ended with status {status}, see {log}")
    categories, items = read_report(report)
    missing = [c for c in CUMULATIVE if c not in categories]
    if missing:
        sys.exit(f"ANTENNA GDS FAIL: report without the categories {', '.join(missing)}")

    by_rule = {}
    gates = {}
    for category, pts, others in items:
        by_rule.setdefault(category, []).append((pts, others))
        box = (min(p[0] for p in pts), min(p[1] for p in pts), max(p[0] for p in pts), max(p[1] for p in pts)) \
            if pts else None
        gates.setdefault(box, (category, others))
    print(f"antenna markers by rule ({report}):")
    for category in sorted(by_rule):
        print(f"  {category}: {len(by_rule[category])}")
    # each gate once, at the lowest layer that marks it, with the ratio of each layer that adds to it
    for box, (category, others) in sorted(gates.items(), key=lambda g: g[0] or ()):
        ratios = []
        for value in others:
            match = re.match(r"\s*\[#(\w+)\]\s*float:\s*(\S+)", value)
            if match and match.group(1) != 'has_diode' and float(match.group(2)) >= 1:
                ratios.append(f"{match.group(1)} {float(match.group(2)):.1f}")
        where = f"gate ({box[0]:.2f},{box[1]:.2f};{box[2]:.2f},{box[3]:.2f})" if box else "gate (no shape)"
        print(f"  {category} {where}: {', '.join(ratios)}")

    if args.expect_fail or args.expect_pass:
        def hit(point):
            x, y = (float(v) for v in point.split(','))
            for category, pts, others in items:
                if pts and min(p[0] for p in pts) - 1 <= x <= max(p[0] for p in pts) + 1 \
                        and min(p[1] for p in pts) - 1 <= y <= max(p[1] for p in pts) + 1:
                    return True
            return False
        wrong = [f"no marker at {p}" for p in args.expect_fail if not hit(p)]
        wrong += [f"a marker at {p}" for p in args.expect_pass if hit(p)]
        if wrong:
            print("ANTENNA GDS BAD INPUT NOT CAUGHT: " + '; '.join(wrong))
            return 1
        print(f"ANTENNA GDS FAIL on the bad input, as it must: markers at {', '.join(args.expect_fail)},"
              f" none at {', '.join(args.expect_pass)}")
        return 0
    if items:
        print(f"ANTENNA GDS FAIL: {len(gates)} gates marked, {len(items)} markers")
        return 1
    print(f"ANTENNA GDS PASS: no marker in {len(categories)} rules")
    return 0


if __name__ == '__main__':
    sys.exit(main())
