#!/usr/bin/env python3
import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CONFIG = "signoff/wola_chip.toml"
COLUMNS = ["name", "file", "old", "new", "meaning"]
FAILING = re.compile(r"BENCH FAIL|%Error|%Fatal|Assertion failed|Segmentation fault|Aborted")

# one run's limit, far above the minute that a whole bench takes
RUN_TIMEOUT_S = 1800


class Unreadable(Exception):
    pass


def unescape(text):
    return re.sub(r"\\(.)", lambda match: {"n": "\n", "t": "\t"}.get(match.group(1), match.group(1)), text)


def read_edits(path):
    lines = path.read_text().splitlines()
    if not lines or lines[0].split("\t") != COLUMNS:
        raise SystemExit(f"{path}: first line must be the columns {' '.join(COLUMNS)}")
    entries = []
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(COLUMNS):
            raise SystemExit(f"{path}:{number}: {len(fields)} columns, {len(COLUMNS)} expected")
        entry = dict(zip(COLUMNS, fields))
        for key in ("old", "new"):
            entry[key] = unescape(entry[key])
        entries.append(entry)
    if not entries or entries[0]["name"] != "none" or any(entries[0][key] for key in ("file", "old", "new")):
        raise SystemExit(f"{path}: the first entry must be 'none' with no edit")
    names = [entry["name"] for entry in entries]
    if len(set(names)) != len(names):
        raise SystemExit(f"{path}: entry names repeat")
    return entries


def copy_tracked(tree):
    listing = subprocess.run(["git", "ls-files", "-z"], cwd=ROOT, check=True, capture_output=True).stdout
    for name in listing.decode().split("\0"):
        if not name:
            continue
        source = ROOT / name
        target = tree / name
        target.parent.mkdir(parents=True, exist_ok=True)
        shutil.copy2(source, target, follow_symlinks=False)


def apply_edit(tree, entry):
    if not entry["file"]:
        return
    path = tree / entry["file"]
    if not path.is_file():
        raise ValueError(f"{entry['file']} is not a tracked file")
    text = path.read_text()
    count = text.count(entry["old"])
    if count != 1:
        raise ValueError(f"old text occurs {count} times in {entry['file']}")
    path.write_text(text.replace(entry["old"], entry["new"]))


def run_names(tree):
    design = json.loads((tree / "design.json").read_text())
    return [",".join(arg.lstrip("+") for arg in plusargs.split()) for plusargs in design["bench"]["plusargs"]]


def first_failing_line(log):
    if not log.is_file():
        return None
    for line in log.read_text(errors="replace").splitlines():
        if FAILING.search(line):
            return line.strip()
    return None


def verdicts(out, expected):
    report_path = out / "report.json"
    if not report_path.is_file():
        raise Unreadable("no report.json")
    report = json.loads(report_path.read_text())
    bench = report.get("checks", {}).get("bench")
    if bench is None:
        design = report.get("checks", {}).get("design", {})
        raise Unreadable(f"no bench check (design check {design.get('status', 'missing')})")
    items = {item["name"]: item for item in bench.get("items", [])}
    failed = []
    for name in expected:
        item = items.get(f"run/{name}")
        if item is None:
            errors = [other["text"] for other in items.values() if other["status"] != "pass"]
            raise Unreadable(f"run {name} missing from report.json" + (f" ({errors[0]})" if errors else ""))
        if item["status"] == "fail":
            line = first_failing_line(out / "bench" / f"run.{name}.log") or item.get("text", "")
            failed.append((name, line))
        elif item["status"] != "pass":
            raise Unreadable(f"run {name} has status {item['status']}")
    return failed


def run_entry(entry, work):
    folder = work / entry["name"]
    if folder.exists():
        shutil.rmtree(folder)
    # The copy goes to tree/ beside the output, because signoff empties its --out folder and
    # the copy has a signoff/ folder of its own.
    tree = folder / "tree"
    out = folder / "signoff"
    tree.mkdir(parents=True)
    copy_tracked(tree)

    try:
        apply_edit(tree, entry)
    except ValueError as error:
        return "ERROR", f"edit not applied: {error}"

    expected = run_names(tree)
    command = ["signoff", "run", CONFIG, "--only", "design,bench", "--out", str(out)]
    with open(folder / "signoff.log", "w") as log:
        try:
            subprocess.run(command, cwd=tree, stdout=log, stderr=subprocess.STDOUT, timeout=RUN_TIMEOUT_S)
        except subprocess.TimeoutExpired:
            return "ERROR", f"signoff still running after {RUN_TIMEOUT_S} s"

    try:
        failed = verdicts(out, expected)
    except (Unreadable, json.JSONDecodeError, KeyError) as error:
        return "ERROR", f"run not read: {error}"
    if entry["name"] == "none":
        if failed:
            return "ERROR", "unedited copy fails: " + " | ".join(f"{name}: {line}" for name, line in failed)
        return "PASSED", ""
    if failed:
        return "KILLED", " | ".join(f"{name}: {line}" for name, line in failed)
    return "SURVIVED", ""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("names", nargs="*", help="entries to run (none is always run)")
    parser.add_argument("--edits", type=Path, default=ROOT / "tests/scratch_edits.tsv")
    parser.add_argument("--work", type=Path, default=ROOT / "build/scratch")
    parser.add_argument("-j", "--jobs", type=int, default=3)
    parser.add_argument("--cpus", help="CPU list for every run, for example 0-5")
    args = parser.parse_args()

    entries = read_edits(args.edits)
    unknown = set(args.names) - {entry["name"] for entry in entries}
    if unknown:
        raise SystemExit(f"no such entries: {' '.join(sorted(unknown))}")
    if args.names:
        entries = [entry for entry in entries if entry["name"] == "none" or entry["name"] in args.names]

    # the affinity passes to every signoff run and tool below it
    if args.cpus:
        cpus = set()
        for part in args.cpus.split(","):
            low, _, high = part.partition("-")
            cpus.update(range(int(low), int(high or low) + 1))
        os.sched_setaffinity(0, cpus)

    args.work.mkdir(parents=True, exist_ok=True)
    work = args.work.resolve()
    start = time.monotonic()
    status = 0
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = [(entry, pool.submit(run_entry, entry, work)) for entry in entries]
        for entry, future in futures:
            try:
                verdict, detail = future.result()
            except Exception as error:
                verdict, detail = "ERROR", f"{type(error).__name__}: {error}"
            if verdict == "ERROR":
                status = 1
            print(f"{entry['name']:<20} {verdict:<9} {detail}".rstrip(), flush=True)

    minutes, seconds = divmod(round(time.monotonic() - start), 60)
    print(f"{len(entries)} entries in {minutes} min {seconds} s")
    if status:
        print("SCRATCH RUNS FAILED")
    return status


if __name__ == "__main__":
    sys.exit(main())
