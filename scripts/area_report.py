#!/usr/bin/env python3
# ===========================================================================
# area_report.py : logic cells per unit and sub-block of one synthesis
# ===========================================================================
"""Attributes the cells of a mapped yosys netlist to units and sub-blocks.

Flip-flops and RAMs belong to the register or memory they hold. A LUT or
carry cell belongs to the registers, RAMs and unit outputs it feeds; a cell
whose output reaches several of them is shared out equally. Sub-blocks are
named by patterns on the register names of each kind of unit.
"""

import argparse
import collections
import json
import re
import sys
import threading

SEQUENTIAL = {"TRELLIS_FF", "DP16KD", "TRELLIS_DPR16X4", "IDDRX1F", "ODDRX1F",
              "DELAYF", "EHXPLLL", "DCCA", "DCSC", "$_TBUF_", "TRELLIS_IO",
              "MULT18X18D", "ALU54B"}
WEIGHT = {"LUT4": 1, "CCU2C": 2}
FREE = {"PFUMX", "L6MUX21"}

# ---- sub-blocks -------------------------------------------------------------
# The first matching pattern names the sub-block; a unit kind without rules,
# or a name that matches none, goes to "rest".
RULES = {
    "u_ingress": [
        ("ingress buffer", r"^(buffer|store_|free_|fresh|next_page|spare|open_|pend_|tail_skip|"
                           r"head_|admit|link_|walk|alloc|release|ref|page)"),
        ("virtual output queues", r"^(desc_|job|fit|want|fits|voq|push_|discard|cap_drop|place)"),
        ("scheduling", r"^(request|grant|pick|accept|serve|last_|rr_)"),
        ("transfer select", r"^(xfer|reader|read_|out_)"),
    ],
    "u_egress": [
        ("virtual output queues", r"^(voq|wr_ptr|rd_ptr|waiting|offer|taken|pick|place|read_slot|push)"),
        ("scheduling", r"^(port|fresh|deficit|quantum|uplink_now|cand_|request|granted|room|grant)"),
        ("hold bound", r"^(hold_timer|hold_drop)"),
        ("egress queue", r"^(used|free_words|header|wr_addr|rd_addr|issue|bank|read_bank|queue|write_|"
                         r"inflight|arriving|hold_bank|fetch|take|at_header|half|frame_bytes|"
                         r"halves_left|load|word|out_)"),
    ],
    "g_egress": [
        ("transfer select", r"."),
    ],
    "u_xbar": [
        ("transfer select", r"^(data_|in_|source|valid_from|last_from|offered|granted|xfer)"),
        ("counters", r"^(low|carry|written|sweep|high|read_|drop|stat|cap_drop_by|total|sum)"),
    ],
    "u_shaper": [
        ("counters", r"^(u_counters|count_)"),
        ("state RAM writes", r"^ram$"),
        ("bucket arithmetic", r"^(u_token_mult|token|new_tokens|rate|burst|last|product|charge|elapsed|"
                              r"job_|write_pending|state_|word_)"),
        ("guard", r"^(guard|new_guard|pre_cutoff|flag|cut|violation|window|threshold)"),
        ("frame queue", r"^(queue|frame_|head|stage_|verdict)"),
        ("host access", r"^(host_|choose_host|map_|peek|read_)"),
        ("sweep", r"^(sweep|rebase)"),
        ("job sequencer", r"^(engine|job)$"),
    ],
}


# ---- units --------------------------------------------------------------------
UNITS = [
    ("Crossbar", r"^u_core\.u_xbar", 1),
    ("Shaper, guard and counters", r"^u_core\.g_port\[n\]\.u_shaper", 8),
    ("Access check", r"^u_core\.g_port\[n\]\.u_access", 8),
    ("Editor", r"^u_core\.g_port\[n\]\.u_editor", 8),
    ("Parser", r"^u_core\.g_port\[n\]\.u_parser", 8),
    ("Receive guard", r"^u_core\.g_port\[n\]\.u_guard", 8),
    ("Core registers and glue", r"^u_core(\.g_port\[n\]|\.u_regs)?$", 1),
    ("MAC with FIFOs and counters", r"^u_shell\.g_mac\[n\]", 8),
    ("SRAM controller and lookup arbiter", r"^u_shell\.u_sram_ctrl", 1),
    ("QSPI, register file, clocks, resets, supervisor", r"^u_shell", 1),
    ("Top level", r"^tie_top$", 1),
]


def unit_kind(path):
    last = path.rsplit(".", 1)[-1]
    return re.sub(r"\[\d+\]", "", last)


def generic(path):
    return re.sub(r"\[\d+\]", "[n]", path)


def clean(name):
    name = name.lstrip("\\")
    name = re.sub(r"_(TRELLIS_FF|LUT4|CCU2C|PFUMX|L6MUX21|TRELLIS_DPR16X4|DP16KD)_.*$", "", name)
    name = re.sub(r"(\.\d+)+(_[A-Z].*)?$", "", name)
    name = re.sub(r"\[\d+\]$", "", name)
    return name


class Module:
    def __init__(self, name, body, prefix):
        self.name = name
        self.prefix = prefix
        self.cells = body.get("cells", {})
        self.bit_names = {}
        for net, info in body.get("netnames", {}).items():
            public = not net.startswith("$") and not info.get("hide_name", 0)
            for bit in info["bits"]:
                if isinstance(bit, int) and public:
                    old = self.bit_names.get(bit)
                    if old is None or len(net) < len(old):
                        self.bit_names[bit] = net
        self.ports = {}
        for port, info in body.get("ports", {}).items():
            if info["direction"] != "input":
                for bit in info["bits"]:
                    if isinstance(bit, int):
                        self.ports[bit] = port

    def owner(self, cell_name, cell):
        """Register name held by a sequential cell."""
        outputs = [bits for port, bits in cell["connections"].items()
                   if cell.get("port_directions", {}).get(port) == "output"]
        if cell["type"] == "TRELLIS_FF":
            for bits in outputs:
                for bit in bits:
                    if bit in self.bit_names:
                        return clean(self.bit_names[bit])
        return clean(cell_name)


def attribute(module, rules_for, totals):
    cells = module.cells
    sinks_of_bit = collections.defaultdict(list)
    for name, cell in cells.items():
        for port, bits in cell["connections"].items():
            if cell.get("port_directions", {}).get(port) == "input":
                for bit in bits:
                    if isinstance(bit, int):
                        sinks_of_bit[bit].append(name)

    def key_of(label):
        full = module.prefix + label if module.prefix else label
        unit, _, local = full.rpartition(".")
        kind = unit_kind(unit) if unit else module.name
        block = "rest"
        for title, pattern in rules_for(kind):
            if re.search(pattern, local):
                block = title
                break
        return (generic(unit) if unit else module.name, block, local)

    sink_key = {}
    for name, cell in cells.items():
        kind = cell["type"]
        if kind in SEQUENTIAL or kind not in WEIGHT and kind not in FREE:
            label = module.owner(name, cell) if kind in SEQUENTIAL else clean(name)
            sink_key[name] = key_of(label)

    memo = {}

    def reach(name):
        if name in memo:
            return memo[name]
        memo[name] = frozenset()
        found = set()
        cell = cells[name]
        for port, bits in cell["connections"].items():
            if cell.get("port_directions", {}).get(port) != "output":
                continue
            for bit in bits:
                if not isinstance(bit, int):
                    continue
                if bit in module.ports:
                    found.add(key_of(clean(module.ports[bit])))
                for sink in sinks_of_bit.get(bit, []):
                    if sink in sink_key:
                        found.add(sink_key[sink])
                    else:
                        found |= reach(sink)
        if not found:
            found = {key_of(clean(name))}
        memo[name] = frozenset(found)
        return memo[name]

    sys.setrecursionlimit(1000000)
    for name, cell in cells.items():
        kind = cell["type"]
        if kind in WEIGHT:
            keys = reach(name)
            share = 1.0 / len(keys)
            for key in keys:
                totals[key][kind] += share
        elif kind in SEQUENTIAL:
            totals[sink_key[name]][kind] += 1


def design_totals(path, top):
    with open(path) as handle:
        design = json.load(handle)["modules"]
    if top not in design:
        sys.exit(f"area_report: module {top} not in {path}")

    totals = collections.defaultdict(collections.Counter)
    for name, body in design.items():
        if body.get("attributes", {}).get("blackbox") or not body.get("cells"):
            continue
        if name == top:
            prefix = ""
        elif "$" in name:
            prefix = name.split("$", 1)[1].replace(f"{top}.", "", 1) + "."
        else:
            continue
        attribute(Module(name, body, prefix), lambda kind: RULES.get(kind, []), totals)
    return totals


def unit_of(unit):
    names = [(name, copies) for name, pattern, copies in UNITS if re.search(pattern, unit)]
    if not names:
        sys.exit(f"area_report: unit {unit} belongs to no group")
    return names[0]


def positions(count):
    return count["LUT4"] + 2 * count["CCU2C"] + 6 * count["TRELLIS_DPR16X4"]


# ---- growth from 64 to 128 tenants -------------------------------------------
# The plan puts the growth of these units under a tenth of their cells.
GROWTH_LIMIT = 10.0
GROWTH_UNITS = ("Shaper, guard and counters", "Access check")


def growth(before_path, after_path, top):
    per_copy = {}
    for label, path in (("before", before_path), ("after", after_path)):
        for (unit, _, _), count in design_totals(path, top).items():
            name, copies = unit_of(unit)
            entry = per_copy.setdefault(name, {"copies": copies, "before": collections.Counter(),
                                               "after": collections.Counter()})
            entry[label].update(count)

    print(f"{'unit':50s} {'copies':>6s} {'cells 64':>9s} {'cells 128':>9s} {'growth':>8s} "
          f"{'DP16KD 64':>9s} {'DP16KD 128':>10s}  estimate")
    above = []
    order = [name for name, _, _ in UNITS]
    for name in sorted(per_copy, key=order.index):
        entry = per_copy[name]
        copies = entry["copies"]
        before = positions(entry["before"]) / copies
        after = positions(entry["after"]) / copies
        share = 100.0 * (after - before) / before if before else float("inf")
        verdict = ""
        if name in GROWTH_UNITS:
            verdict = "under 10%" if share < GROWTH_LIMIT else "ABOVE 10%"
            if share >= GROWTH_LIMIT:
                above.append(name)
        print(f"{name:50s} {copies:6d} {before:9.0f} {after:9.0f} {share:7.1f}% "
              f"{entry['before']['DP16KD'] / copies:9.0f} {entry['after']['DP16KD'] / copies:10.0f}  {verdict}")
    total_before = sum(positions(entry["before"]) for entry in per_copy.values())
    total_after = sum(positions(entry["after"]) for entry in per_copy.values())
    print(f"{'total':50s} {'':6s} {total_before:9.0f} {total_after:9.0f} "
          f"{100.0 * (total_after - total_before) / total_before:7.1f}%")
    if above:
        print("area_report: FAIL, growth of a tenth or more in " + ", ".join(above))
        sys.exit(1)
    print("area_report: every listed unit grows by under a tenth")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist", help="yosys JSON of the mapped design")
    parser.add_argument("--top", default="tie_top")
    parser.add_argument("--labels", metavar="UNIT", help="list the registers of one unit by positions")
    parser.add_argument("--units", action="store_true", help="sum the sub-blocks into the plan's units")
    parser.add_argument("--growth", metavar="NETLIST_128",
                        help="per-copy cells of each unit from the 64-tenant netlist to this one")
    args = parser.parse_args()

    if args.growth:
        growth(args.netlist, args.growth, args.top)
        return
    totals = design_totals(args.netlist, args.top)

    columns = ["LUT4", "CCU2C", "TRELLIS_DPR16X4", "TRELLIS_FF", "DP16KD"]
    merged = collections.defaultdict(collections.Counter)
    for (unit, block, local), count in totals.items():
        if args.labels:
            if unit != args.labels:
                continue
            key = (local, block)
        elif args.units:
            name, copies = unit_of(unit)
            key = (name, f"{copies} copies")
        else:
            key = (unit, block)
        merged[key].update(count)
    rows = []
    for key, count in merged.items():
        rows.append((key, positions(count), [count[c] for c in columns]))
    order = [name for name, _, _ in UNITS]
    if args.labels:
        rows.sort(key=lambda row: (-row[1], row[0]))
    elif args.units:
        rows.sort(key=lambda row: order.index(row[0][0]))
    else:
        rows.sort(key=lambda row: row[0])
    grand = sum(row[1] for row in rows)
    titles = ["positions", "LUT4", "CCU2C", "DPR16X4", "FF", "DP16KD"]
    print(f"{'unit':60s} {'sub-block':24s} " + " ".join(f"{t:>9s}" for t in titles))
    for (first, second), count, values in rows:
        print(f"{first:60s} {second:24s} {count:9.0f} " + " ".join(f"{v:9.0f}" for v in values))
    print(f"{'total':60s} {'':24s} {grand:9.0f}")


if __name__ == "__main__":
    # The cone walk recurses along carry chains, so it runs on a large stack.
    threading.stack_size(512 * 1024 * 1024)
    outcome = {"code": 1}

    def run():
        try:
            main()
            outcome["code"] = 0
        except SystemExit as stop:
            outcome["code"] = stop.code

    worker = threading.Thread(target=run)
    worker.start()
    worker.join()
    sys.exit(outcome["code"])
