#!/usr/bin/env python3
# ===========================================================================
# congestion_report.py : router2 congestion of a placement at one iteration
# ===========================================================================
#
#   congestion_report.py --iteration N --out DIR -- nextpnr-ecp5 <args>
#
# Runs the nextpnr command with router2's heat maps written to DIR, stops it
# once iteration N has written its maps, and summarises them: the overuse
# charged to each unit, the overused wires of each wire type and a picture
# of the overuse per tile. It fails if nextpnr ends before iteration N.

import argparse
import collections
import csv
import os
import re
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from placement_png import write_png  # noqa: E402

KINDS = ("congestion_by_coordinate", "congestion_by_net", "congestion_by_wiretype", "utilisation_by_wiretype")
SCALE = 6


def unit(net):
    match = re.match(r"(u_core\.g_port\[\d\]\.\w+|u_core\.u_xbar\.g_\w+\[\d\]|u_shell\.g_mac\[\d\]"
                     r"|u_shell\.u_sram_ctrl\.\w+|u_core\.u_xbar|u_shell\.\w+|u_core\.\w+)", net)
    name = match.group(1) if match else net
    return re.sub(r"\[\d\]", "[*]", name)


def maps(prefix, iteration):
    return {kind: "%s_%s_%d.csv" % (prefix, kind, iteration) for kind in KINDS}


def run(command, prefix, iteration, log):
    wanted = maps(prefix, iteration)
    with open(log, "w") as handle:
        process = subprocess.Popen(command + ["--router2-heatmap", prefix], stdout=handle, stderr=subprocess.STDOUT)
    sizes = None
    while True:
        time.sleep(5)
        if all(os.path.exists(path) for path in wanted.values()):
            now = [os.path.getsize(path) for path in wanted.values()]
            if now == sizes:
                process.terminate()
                process.wait()
                return
            sizes = now
        if process.poll() is not None:
            raise SystemExit("congestion_report: FAIL, nextpnr ended with status %d before iteration %d "
                             "wrote its maps (see %s)" % (process.returncode, iteration, log))


def summarise(prefix, iteration, out):
    wanted = maps(prefix, iteration)
    by_unit = collections.Counter()
    total = 0
    with open(wanted["congestion_by_net"]) as handle:
        for row in csv.reader(handle):
            if len(row) < 2 or not row[1].strip().isdigit():
                raise SystemExit("congestion_report: FAIL, unparsed line %r" % row)
            total += int(row[1])
            by_unit[unit(row[0])] += int(row[1])
    types = []
    with open(wanted["congestion_by_wiretype"]) as handle:
        rows = list(csv.reader(handle))
    for row in rows[1:]:
        counts = [int(value) for value in row[1:] if value != ""]
        used = sum(counts[1:])
        overused = sum(counts[2:])
        if overused:
            types.append((overused, row[0], used))
    grid = []
    with open(wanted["congestion_by_coordinate"]) as handle:
        for row in csv.reader(handle):
            grid.append([int(value) for value in row if value != ""])
    width = max(len(row) for row in grid)
    grid = [row + [0] * (width - len(row)) for row in grid]
    columns, rows_y = len(grid), width
    peak = max(max(row) for row in grid) or 1
    pixels = bytearray(columns * SCALE * rows_y * SCALE * 3)
    for x in range(columns):
        for y in range(rows_y):
            value = grid[x][y]
            share = min(1.0, value / (0.6 * peak))
            colour = (int(255 * share), int(60 * (1 - share)), int(255 * (1 - share))) if value else (20, 20, 20)
            for dy in range(SCALE):
                start = ((y * SCALE + dy) * columns * SCALE + x * SCALE) * 3
                pixels[start:start + SCALE * 3] = bytes(colour) * SCALE
    write_png(os.path.join(out, "congestion_%d.png" % iteration), columns * SCALE, rows_y * SCALE, pixels)

    lines = ["router2 congestion at iteration %d" % iteration,
             "overuse charged to nets: %d" % total, "", "share by unit:"]
    for name, value in by_unit.most_common(20):
        lines.append("%8d %5.1f%%  %s" % (value, 100.0 * value / max(1, total), name))
    lines += ["", "overused wires by type (wires used, overused):"]
    for overused, name, used in sorted(types, reverse=True):
        lines.append("%-22s %8d %8d" % (name, used, overused))
    lines += ["", "peak overuse of one tile: %d" % peak]
    with open(os.path.join(out, "congestion_%d.txt" % iteration), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines[:14]))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--iteration", type=int, required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--summary-only", action="store_true", help="summarise maps already written")
    parser.add_argument("command", nargs=argparse.REMAINDER)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    prefix = os.path.join(args.out, "heat")
    if not args.summary_only:
        command = args.command[1:] if args.command[:1] == ["--"] else args.command
        if not command:
            raise SystemExit("congestion_report: FAIL, no nextpnr command given")
        run(command, prefix, args.iteration, os.path.join(args.out, "pnr.log"))
    for path in maps(prefix, args.iteration).values():
        if not os.path.exists(path):
            raise SystemExit("congestion_report: FAIL, %s is missing" % path)
    summarise(prefix, args.iteration, args.out)


if __name__ == "__main__":
    main()
