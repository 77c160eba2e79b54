#!/usr/bin/env python3
# ===========================================================================
# seed_summary.py : one line per routed seed for the run records
# ===========================================================================
"""Summarises routed variant seeds: cells, slices, clocks, crossings, paths."""

import argparse
import collections
import json
import os
import re
import sys

FMAX = re.compile(r"^(?:Info|ERROR): Max frequency for clock +'(.+?)': ([0-9.]+) MHz \((PASS|FAIL) at ([0-9.]+) MHz\)")
PATH_HEAD = re.compile(r"^Info: Critical path report for clock '\$glbnet\$core_clk'")
STEP = re.compile(r"^Info: +(clk-to-q|logic|routing|setup) +([0-9.]+) +([0-9.]+) (?:Source|Net) (\S+)")
SPLIT = re.compile(r"^Info: ([0-9.]+) ns logic, ([0-9.]+) ns routing")
UNIT = re.compile(r"^(u_core\.(?:g_port\[\d\]\.u_\w+|u_xbar\.g_\w+\[\d\]\.u_\w+|u_xbar|u_regs)|u_shell\.[\w\[\]]+|u_core)")


class SummaryError(Exception):
    pass


def unit_of(name):
    match = UNIT.match(name)
    return match.group(1) if match else name.split(".")[0]


def slices(placement):
    used = set()
    for cell in placement.values():
        if cell["type"] in ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW"):
            tile, site = cell["bel"].split("/")[0:2], cell["bel"].split("/")[2].split(".")[0]
            used.add((tile[0], tile[1], site))
    return len(used)


def last_fmax(lines):
    clocks = {}
    for line in lines:
        match = FMAX.match(line)
        if match:
            clocks[match.group(1)] = (float(match.group(2)), float(match.group(4)), match.group(3))
    return clocks


def core_path(lines):
    starts = [number for number, line in enumerate(lines) if PATH_HEAD.match(line)]
    if not starts:
        raise SummaryError("no core_clk critical path in the log")
    units, total, split = [], None, None
    for line in lines[starts[-1] + 1:]:
        step = STEP.match(line)
        if step:
            total = float(step.group(3))
            unit = unit_of(step.group(4))
            if not units or units[-1] != unit:
                units.append(unit)
            continue
        done = SPLIT.match(line)
        if done:
            split = (float(done.group(1)), float(done.group(2)))
            break
    if split is None:
        raise SummaryError("core_clk critical path has no logic and routing line")
    return total, split, units


def summarise(directory):
    paths = {name: os.path.join(directory, name)
             for name in ("report.json", "placement.json", "pnr.log", "cdc.txt", "inputs.sha", "routed.json", "timing.json")}
    for name, path in paths.items():
        if not os.path.isfile(path):
            raise SummaryError("%s has no %s" % (directory, name))
    with open(paths["report.json"]) as handle:
        used = json.load(handle)["utilization"]
    with open(paths["placement.json"]) as handle:
        placement = json.load(handle)
    with open(paths["pnr.log"]) as handle:
        lines = handle.read().splitlines()
    with open(paths["cdc.txt"]) as handle:
        cdc = handle.read().splitlines()
    if not cdc or "clock pairs" not in cdc[-1]:
        raise SummaryError("%s: clock crossing report has no summary line" % directory)
    clocks = last_fmax(lines)
    if not clocks:
        raise SummaryError("%s: no Fmax lines in the log" % directory)
    with open(paths["timing.json"]) as handle:
        hold = json.load(handle)["hold_violations"]
    total, split, units = core_path(lines)
    minutes = (os.path.getmtime(paths["routed.json"]) - os.path.getmtime(paths["inputs.sha"])) / 60.0
    return {
        "comb": used["TRELLIS_COMB"]["used"], "ff": used["TRELLIS_FF"]["used"],
        "ram": used["DP16KD"]["used"], "slices": slices(placement),
        "clocks": clocks, "hold": hold, "cdc": cdc[-1],
        "path": (total, split, units), "minutes": minutes,
    }


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("seeds", nargs="+", help="seed directories")
    arguments = parser.parse_args()
    failed = False
    for directory in arguments.seeds:
        try:
            result = summarise(directory)
        except (SummaryError, KeyError, ValueError) as error:
            print("seed_summary: %s: %s" % (directory, error))
            failed = True
            continue
        print("== %s" % directory)
        print("cells %d COMB, %d FF, %d DP16KD, %d slices (of 41,820), %.0f minutes"
              % (result["comb"], result["ff"], result["ram"], result["slices"], result["minutes"]))
        for clock, (fmax, target, verdict) in sorted(result["clocks"].items()):
            print("  %-40s %7.2f MHz of %7.2f %s" % (clock, fmax, target, verdict))
        total, split, units = result["path"]
        print("  core_clk worst path %.2f ns (%.2f logic, %.2f routing): %s"
              % (total, split[0], split[1], " -> ".join(units)))
        print("  hold violations %d; %s" % (result["hold"], result["cdc"]))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
