#!/usr/bin/env python3
# ===========================================================================
# compare_placement.py : shell cells placed alike in every run
# ===========================================================================

import argparse
import json
import os
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "flow"))
from cell_keys import is_shell  # noqa: E402


class CheckError(Exception):
    pass


def load_dump(path):
    if not os.path.isfile(path):
        raise CheckError("placement %s not found" % path)
    with open(path) as handle:
        dump = json.load(handle)
    shell = {}
    for name, entry in dump.items():
        key = entry.get("key")
        if key is None:
            raise CheckError("%s: cell %s has no stable key" % (path, name))
        if not is_shell(key):
            continue
        if key in shell:
            raise CheckError("%s: key %s appears twice" % (path, key))
        if entry.get("bel") is None:
            raise CheckError("%s: shell cell %s is not placed" % (path, key))
        shell[key] = {"name": name, "bel": entry["bel"], "type": entry["type"]}
    if not shell:
        raise CheckError("%s holds no shell cell" % path)
    return shell


def check_routed(dump_path, routed_path, errors):
    if not os.path.isfile(routed_path):
        raise CheckError("routed netlist %s not found" % routed_path)
    with open(routed_path) as handle:
        routed = json.load(handle)
    cells = {}
    for module in routed["modules"].values():
        cells.update(module.get("cells", {}))
    for key, entry in load_dump(dump_path).items():
        cell = cells.get(entry["name"])
        if cell is None:
            errors.append("%s: shell cell %s missing from %s" % (dump_path, key, routed_path))
        elif cell.get("attributes", {}).get("NEXTPNR_BEL") != entry["bel"]:
            errors.append("%s: shell cell %s routed at %s, placed at %s"
                          % (routed_path, key, cell.get("attributes", {}).get("NEXTPNR_BEL"), entry["bel"]))


def main():
    parser = argparse.ArgumentParser(description="Compare shell cell placements between runs.")
    parser.add_argument("reference", help="placement dump of the shell placement")
    parser.add_argument("runs", nargs="+", help="placement dumps of the variant runs")
    parser.add_argument("--routed", nargs=2, action="append", default=[], metavar=("DUMP", "ROUTED"),
                        help="also check a routed netlist against its dump")
    parser.add_argument("--limit", type=int, default=20, help="differences printed per run")
    arguments = parser.parse_args()

    errors = []
    try:
        reference = load_dump(arguments.reference)
        for run in arguments.runs:
            placed = load_dump(run)
            found = []
            for key in sorted(set(reference) - set(placed)):
                found.append("shell cell missing: %s" % key)
            for key in sorted(set(placed) - set(reference)):
                found.append("shell cell added: %s" % key)
            for key in sorted(set(reference) & set(placed)):
                before, after = reference[key], placed[key]
                if before["type"] != after["type"]:
                    found.append("shell cell %s is %s, was %s" % (key, after["type"], before["type"]))
                elif before["bel"] != after["bel"]:
                    found.append("shell cell %s at %s, was %s" % (key, after["bel"], before["bel"]))
            for line in found[:arguments.limit]:
                print("compare_placement: %s: %s" % (run, line))
            if len(found) > arguments.limit:
                print("compare_placement: %s: %d more differences" % (run, len(found) - arguments.limit))
            errors += found
            print("compare_placement: %s: %d shell cells, %d differences" % (run, len(placed), len(found)))
        for dump_path, routed_path in arguments.routed:
            before = len(errors)
            check_routed(dump_path, routed_path, errors)
            for line in errors[before:before + arguments.limit]:
                print("compare_placement: %s" % line)
    except CheckError as error:
        print("compare_placement: ERROR: %s" % error)
        return 1

    if errors:
        print("compare_placement: FAIL, %d differences from %s" % (len(errors), arguments.reference))
        return 1
    print("compare_placement: PASS, %d shell cells placed alike in %d runs"
          % (len(reference), len(arguments.runs)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
