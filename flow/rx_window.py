#!/usr/bin/env python3
# ===========================================================================
# rx_window.py : receive sample points of routed runs in the RGMII window
# ===========================================================================

import argparse
import json
import sys

# ---- budget figures ----------------------------------------------------------
# Each figure is that of doc/interface_budgets.rst section 2, with its source.
FIGURES = [
    ("phy_valid_before", 1.2,    "assumed", "PHY data valid before each RXC edge"),
    ("phy_valid_after",  1.2,    "assumed", "PHY data valid after each RXC edge"),
    ("board_skew",       0.1,    "assumed", "board skew between RXC and RXD"),
    ("iddr_setup",       0.305,  "DB",      "IDDRX1F setup at the I/O cell"),
    ("iddr_hold",        0.197,  "DB",      "IDDRX1F hold at the I/O cell"),
    ("spread",           0.16,   "mixed",   "input buffers 0.05 DB, clock skew 0.10 assumed, half step"),
    ("insertion",        2.0,    "assumed", "primary clock network insertion G"),
    ("data_route",       0.15,   "probe",   "pad to I/O cell data route"),
    ("step",             0.025,  "assumed", "DELAYF step"),
]
PORTS = ["rgmii_rxc[%d]" % port for port in range(8)]


def load(path, errors):
    try:
        with open(path) as handle:
            entry = json.load(handle)
    except (OSError, ValueError) as problem:
        errors.append("%s: %s" % (path, problem))
        return None
    for port in PORTS:
        if not isinstance(entry.get(port), (int, float)):
            errors.append("%s: no routed delay for %s" % (path, port))
    return entry


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", action="append", default=[], metavar="NAME=FILE",
                        help="clock_entry.json of a routed variant")
    args = parser.parse_args()

    value = {name: figure for name, figure, _, _ in FIGURES}
    print("Figures:")
    for name, figure, source, text in FIGURES:
        print("  %-52s %6.3f ns  %s" % (text, figure, source))

    setup = value["phy_valid_before"] - value["board_skew"]
    hold = value["phy_valid_after"] - value["board_skew"]
    low = -setup + value["iddr_setup"] + value["spread"]
    high = hold - value["iddr_hold"] - value["spread"]
    centre = (low + high) / 2
    print("Window of the sample point after the RXC edge: %.3f to %.3f ns, centre %.3f ns"
          % (low, high, centre))

    errors = []
    runs = []
    for item in args.run:
        name, _, path = item.partition("=")
        if not path:
            errors.append("--run %s is not NAME=FILE" % item)
            continue
        runs.append((name, load(path, errors)))
    if not runs:
        errors.append("no routed variant given")
    if errors:
        for error in errors:
            print("rx_window: ERROR: %s" % error)
        return 1

    # One DELAYF setting per port serves every variant, so it is centred on
    # the mean routed delay, and each variant must sample inside the window
    # with it.
    print("%-14s %-8s %8s %8s %9s %8s  %s" % ("Clock", "Run", "c ns", "offset", "setting", "t ns", "result"))
    failed = 0
    for port in PORTS:
        mean = sum(entry[port] for _, entry in runs) / len(runs)
        setting = round((value["insertion"] + mean - value["data_route"] - centre) / value["step"])
        for name, entry in runs:
            sample = value["insertion"] + entry[port] - value["data_route"] - setting * value["step"] + 0.0
            moved = round((entry[port] - mean) / value["step"])
            inside = low <= sample <= high
            failed += not inside
            print("%-14s %-8s %8.3f %+6d st %9d %8.3f  %s"
                  % (port, name, entry[port], moved, setting, sample, "inside" if inside else "OUTSIDE"))
    if failed:
        print("rx_window: FAIL: %d sample points outside the window" % failed)
        return 1
    print("rx_window: every sample point inside the window")
    return 0


if __name__ == "__main__":
    sys.exit(main())
