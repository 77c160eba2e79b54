#!/usr/bin/env python3
# ===========================================================================
# plant_bugs.py : draw, plant and check planted faults
# ===========================================================================
"""Planted-fault check.

The fault table tests/planted_faults.csv is committed before any run. Each row
names a file, the exact text of the line it changes (its anchor), an operator
from the fixed list below, and the check that must catch it. A row follows its
line by content, so a moved line keeps its fault. A row whose anchor is no
longer found stops the run; the row must be updated to the rewritten line, or
removed only when its logic was deleted or the mutant does not build.

  draw  --count N --seed S   add N rows drawn from the design files
  run   [--only ID]          plant each row in a copy of the tree and run its
                             check; fail unless every check fails
"""

import argparse
import concurrent.futures
import csv
import os
import random
import re
import shutil
import signal
import subprocess
import sys
import tempfile
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TABLE = os.path.join(ROOT, "tests", "planted_faults.csv")
FIELDS = ["id", "file", "anchor", "operator", "check", "status", "note"]

# ---- operators ---------------------------------------------------------------
# Each operator is a pattern and its replacement, applied to the first match
# in the anchor line.
OPERATORS = {
    "eq_to_ne":        (r"==", "!="),
    "ne_to_eq":        (r"!=", "=="),
    "and_to_or":       (r"&&", "||"),
    "or_to_and":       (r"\|\|", "&&"),
    "lt_to_le":        (r"(?<![<=])<(?![<=])", "<="),
    "ge_to_gt":        (r">=", ">"),
    "plus_one_drop":   (r"\+ *1'b1", "+ 1'b0"),
    "drop_invert":     (r"~(?=\w)", ""),
    "const_bit_flip":  (r"1'b1", "1'b0"),
    "lpf_site_swap":   (r'SITE "([A-Z]+)(\d+)"', None),
    "lpf_iostd_swap":  (r"IO_TYPE=LVCMOS25", "IO_TYPE=LVCMOS33"),
    "lpf_freq_drop":   (r"FREQUENCY PORT", "# FREQUENCY PORT"),
}

# Which check catches faults in which files, by path prefix.
CHECKS = [
    ("constraints/", "pin_check"),
    ("rtl/core/parser", "unit_parser"),
    ("rtl/core/access", "unit_access"),
    ("rtl/core/shaper", "unit_shaper"),
    ("rtl/core/editor", "unit_editor"),
    ("rtl/core/xbar", "unit_xbar"),
    ("rtl/shell/sram", "unit_sram"),
    ("rtl/shell/rgmii", "unit_mac"),
    ("rtl/", "top"),
]

# The make target that runs each check in a tree; a non-zero exit is a catch.
# The unit benches stop at their first failing case there, because one
# failure already catches the fault, and run two cases at a time.
CHECK_ENV = {"UNIT_FAIL_FAST": "1", "UNIT_JOBS": "2"}
CHECK_SECONDS = 1800
CHECK_COMMANDS = {
    "pin_check":   ["make", "-s", "pin-check"],
    "unit_parser": ["make", "-s", "unit-parser"],
    "unit_access": ["make", "-s", "unit-access"],
    "unit_shaper": ["make", "-s", "unit-shaper"],
    "unit_editor": ["make", "-s", "unit-editor"],
    "unit_xbar":   ["make", "-s", "unit-xbar"],
    "unit_sram":   ["make", "-s", "unit-sram"],
    "unit_mac":    ["make", "-s", "unit-mac"],
    "top":         ["make", "-s", "tb-smoke"],
}

# Rows start in this order, longest check first, so the pool ends together.
CHECK_ORDER = ["top", "unit_shaper", "unit_xbar", "unit_access", "unit_sram", "unit_editor",
               "unit_mac", "unit_parser", "pin_check"]


def load_table():
    if not os.path.exists(TABLE):
        return []
    with open(TABLE, newline="") as handle:
        return list(csv.DictReader(handle))


def save_table(rows):
    with open(TABLE, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=FIELDS, lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)


def check_for(path):
    for prefix, check in CHECKS:
        if path.startswith(prefix):
            return check
    raise SystemExit(f"no check covers {path}")


def mutate(line, operator):
    pattern, replacement = OPERATORS[operator]
    if operator == "lpf_site_swap":
        match = re.search(pattern, line)
        if not match:
            return None
        letters, number = match.group(1), int(match.group(2))
        return line[:match.start()] + f'SITE "{letters}{number + 1}"' + line[match.end():]
    new, count = re.subn(pattern, replacement, line, count=1)
    return new if count else None


def code_part(line):
    return line.split("//", 1)[0]


# ---- draw ----------------------------------------------------------------------
def candidate_files():
    files = []
    for base in ("rtl", "constraints"):
        for folder, _, names in os.walk(os.path.join(ROOT, base)):
            for name in sorted(names):
                if name.endswith((".sv", ".lpf")):
                    files.append(os.path.relpath(os.path.join(folder, name), ROOT))
    return sorted(files)


def draw(count, seed, want_constraint):
    rows = load_table()
    taken = {(row["file"], row["anchor"]) for row in rows}
    generator = random.Random(seed)
    files = candidate_files()
    if not files:
        raise SystemExit("no design files to draw from")
    added = []
    attempts = 0
    while len(added) < count and attempts < 10000:
        attempts += 1
        if want_constraint and not any(r["file"].startswith("constraints/") for r in rows + added):
            pool = [f for f in files if f.startswith("constraints/")]
        else:
            pool = [f for f in files if f.endswith(".sv") and "pkg" not in f]
        path = generator.choice(pool)
        with open(os.path.join(ROOT, path)) as handle:
            lines = handle.read().splitlines()
        index = generator.randrange(len(lines))
        line = lines[index]
        text = line.strip()
        if not text or text.startswith("//") or (path, text) in taken:
            continue
        if sum(1 for other in lines if other.strip() == text) != 1:
            continue
        operators = [name for name in OPERATORS
                     if (name.startswith("lpf_") == path.endswith(".lpf"))
                     and mutate(code_part(line), name) is not None]
        if not operators:
            continue
        operator = generator.choice(operators)
        row_id = f"F{len(rows) + len(added) + 1:03d}"
        added.append({"id": row_id, "file": path, "anchor": text,
                      "operator": operator, "check": check_for(path),
                      "status": "drawn", "note": ""})
        taken.add((path, text))
    save_table(rows + added)
    for row in added:
        print(f"{row['id']} {row['file']} {row['operator']}: {row['anchor']}")


# ---- run -----------------------------------------------------------------------
def plant(tree, row):
    path = os.path.join(tree, row["file"])
    if not os.path.exists(path):
        raise RuntimeError(f"{row['id']}: file {row['file']} is missing")
    with open(path) as handle:
        lines = handle.read().split("\n")
    hits = [i for i, line in enumerate(lines) if line.strip() == row["anchor"]]
    if len(hits) != 1:
        raise RuntimeError(f"{row['id']}: anchor found {len(hits)} times in {row['file']}")
    line = lines[hits[0]]
    code, _, comment = line.partition("//")
    new = mutate(code, row["operator"])
    if new is None:
        raise RuntimeError(f"{row['id']}: operator {row['operator']} does not apply")
    lines[hits[0]] = new + ("//" + comment if comment else "")
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def copy_tree(destination):
    ignore = shutil.ignore_patterns(".git", "build", "__pycache__")
    shutil.copytree(ROOT, destination, ignore=ignore, symlinks=False)


def run_row(row, keep):
    """Plant one row in its own copy of the tree; (caught, report lines)."""
    tree = tempfile.mkdtemp(prefix=f"fault-{row['id']}-", dir=os.environ.get("TMPDIR", "/tmp"))
    try:
        copy_tree(os.path.join(tree, "work"))
        work = os.path.join(tree, "work")
        os.makedirs(os.path.join(work, "build"), exist_ok=True)
        plant(work, row)
        started = time.monotonic()
        # The check runs in a session of its own, so a time-out stops its
        # simulations too and none is left running in a deleted tree.
        with subprocess.Popen(CHECK_COMMANDS[row["check"]], cwd=work, stdout=subprocess.PIPE,
                              stderr=subprocess.STDOUT, text=True, start_new_session=True,
                              env=dict(os.environ, **CHECK_ENV)) as process:
            try:
                output, _ = process.communicate(timeout=CHECK_SECONDS)
            except subprocess.TimeoutExpired:
                os.killpg(process.pid, signal.SIGKILL)
                process.communicate()
                raise
        seconds = time.monotonic() - started
        name = f"{row['id']} ({row['operator']} in {row['file']}) by {row['check']}, {seconds:.0f} s"
        if process.returncode != 0:
            closing = [line for line in output.splitlines()
                       if line.strip() and not line.startswith("make")][-2:]
            return True, [f"caught {name}"] + ["  " + line for line in closing]
        return False, [f"MISSED {name}", output[-2000:]]
    finally:
        if not keep:
            shutil.rmtree(tree, ignore_errors=True)


def run(only, keep, jobs=1):
    rows = load_table()
    if not rows:
        raise SystemExit("the fault table is empty")
    live = [row for row in rows if row["status"] != "removed" and (not only or row["id"] == only)]
    if not live:
        raise SystemExit("no live fault row %s" % (only or "in the table"))
    # Each row works in its own copy of the tree, so rows run side by side;
    # the report keeps the table's order.
    started = sorted(live, key=lambda row: CHECK_ORDER.index(row["check"]))
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, jobs)) as pool:
        futures = {row["id"]: pool.submit(run_row, row, keep) for row in started}
        outcomes = [futures[row["id"]].result() for row in live]
    caught = 0
    missed = []
    for row, (was_caught, lines) in zip(live, outcomes):
        for line in lines:
            print(line)
        if was_caught:
            caught += 1
        else:
            missed.append(row["id"])
    print(f"planted faults: {caught} passed, {len(missed)} failed")
    return 0 if not missed and caught == len(live) else 1


def main():
    parser = argparse.ArgumentParser(description=__doc__,
                                     formatter_class=argparse.RawDescriptionHelpFormatter)
    sub = parser.add_subparsers(dest="command", required=True)
    drawing = sub.add_parser("draw")
    drawing.add_argument("--count", type=int, required=True)
    drawing.add_argument("--seed", type=int, required=True)
    drawing.add_argument("--constraint", action="store_true",
                         help="make sure one row is in the constraints")
    running = sub.add_parser("run")
    running.add_argument("--only")
    running.add_argument("--keep", action="store_true")
    running.add_argument("--jobs", type=int, default=1)
    args = parser.parse_args()
    if args.command == "draw":
        draw(args.count, args.seed, args.constraint)
        return 0
    try:
        return run(args.only, args.keep, args.jobs)
    except (RuntimeError, subprocess.TimeoutExpired) as error:
        print(f"planted faults: cannot run: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
