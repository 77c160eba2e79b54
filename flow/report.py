#!/usr/bin/env python3
# ===========================================================================
# report.py : utilisation, timing and seed summaries from nextpnr
# ===========================================================================

import argparse
import json
import os
import re
import sys

RESOURCES = ["TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD", "MULT18X18D",
             "TRELLIS_IO", "IOLOGIC", "DCCA", "EHXPLLL"]

MAX_DELAY = re.compile(r"^Info: Max delay (.+?)\s+->\s+(.+?)\s*:\s*([0-9.]+) ns")
HOLD = re.compile(r"Hold(/min)? time violation", re.I)


class CheckError(Exception):
    pass


def clock_name(net):
    return net.replace("$glbnet$", "").replace("$TRELLIS_IO_IN", "").replace("posedge ", "").replace("negedge ", "~")


def load_report(path, sections):
    if not os.path.isfile(path):
        raise CheckError("report %s not found" % path)
    with open(path) as handle:
        report = json.load(handle)
    for section in sections:
        if section not in report:
            raise CheckError("report %s has no %s section" % (path, section))
    return report


# ---- utilisation -------------------------------------------------------------
def utilisation(arguments):
    report = load_report(arguments.report, ["utilization"])
    used = report["utilization"]
    print("%-14s %8s %8s %6s" % ("Resource", "Used", "Total", "Share"))
    for resource in RESOURCES:
        if resource not in used:
            raise CheckError("report has no %s count" % resource)
        entry = used[resource]
        share = 100.0 * entry["used"] / entry["available"] if entry["available"] else 0.0
        print("%-14s %8d %8d %5.1f%%" % (resource, entry["used"], entry["available"], share))

    # Packing alone does not stop when a resource is over-used, so the fit is
    # checked here.
    over = [name for name, entry in sorted(used.items()) if entry["used"] > entry["available"]]
    if over:
        print("utilisation: FAIL, the design does not fit: %s" % ", ".join(
            "%s %d of %d" % (name, used[name]["used"], used[name]["available"]) for name in over))
        raise SystemExit(1)

    if arguments.comb_limit is not None:
        comb = used["TRELLIS_COMB"]
        share = 100.0 * comb["used"] / comb["available"]
        if share > arguments.comb_limit:
            print("utilisation: FAIL, logic cells %d of %d (%.1f%%) above the %.0f%% bar"
                  % (comb["used"], comb["available"], share, arguments.comb_limit))
            raise SystemExit(1)
        print("utilisation: logic cells %.1f%% within the %.0f%% bar" % (share, arguments.comb_limit))


# ---- timing ------------------------------------------------------------------
def pin_limit(text):
    pattern, _, limit = text.rpartition("=")
    try:
        re.compile(pattern)
        return pattern, float(limit)
    except (re.error, ValueError):
        raise argparse.ArgumentTypeError("pin limit %s is not CLOCK=NS" % text)


def pin_paths(crossings, limits):
    """Register to pad delays of the clocks that a limit names."""
    found = []
    for pattern, limit in limits:
        matched = [(source, delay) for (source, target), delay in sorted(crossings.items())
                   if target == "<async>" and re.search(pattern, source)]
        if not matched:
            raise CheckError("no pin path from a clock matching %s" % pattern)
        for source, delay in matched:
            found.append({"clock": source, "limit": limit, "delay": delay, "pass": delay <= limit})
    return found


def absent_pin_paths(crossings, clocks, patterns):
    """Clocks whose registers must all sit in I/O cells, with no path to a pad."""
    found = []
    for pattern in patterns:
        if not any(re.search(pattern, clock["clock"]) for clock in clocks):
            raise CheckError("no clock matching %s in the report" % pattern)
        if not crossings:
            raise CheckError("log has no cross-domain delays to look for a pin path in")
        matched = [(source, delay) for (source, target), delay in sorted(crossings.items())
                   if target == "<async>" and re.search(pattern, source)]
        for source, delay in matched:
            found.append({"clock": source, "limit": None, "delay": delay, "pass": False})
        if not matched:
            found.append({"clock": pattern, "limit": None, "delay": None, "pass": True})
    return found


def timing(arguments):
    report = load_report(arguments.report, ["utilization", "fmax"])
    if not os.path.isfile(arguments.log):
        raise CheckError("log %s not found" % arguments.log)
    with open(arguments.log) as handle:
        log = handle.read().splitlines()
    status = None
    if arguments.status:
        if not os.path.isfile(arguments.status):
            raise CheckError("exit status %s not found" % arguments.status)
        with open(arguments.status) as handle:
            status = int(handle.read().strip())

    clocks = []
    for net, entry in sorted(report["fmax"].items()):
        achieved, constraint = entry["achieved"], entry["constraint"]
        clocks.append({"clock": clock_name(net), "constraint": constraint, "achieved": achieved,
                       "pass": achieved >= constraint})
    if not clocks:
        raise CheckError("report has no clock")

    # Only the last set of cross-domain lines is the routed one.
    crossings = {}
    for line in log:
        match = MAX_DELAY.match(line)
        if match:
            crossings[(clock_name(match.group(1)), clock_name(match.group(2)))] = float(match.group(3))
    hold_violations = sum(1 for line in log if HOLD.search(line))
    finished = any("Program finished normally" in line for line in log)
    pins = pin_paths(crossings, arguments.pin_limit)
    pins += absent_pin_paths(crossings, clocks, arguments.no_pin_path)

    print("%-40s %10s %10s %7s" % ("Clock", "Target", "Fmax", "Result"))
    for clock in clocks:
        print("%-40s %10.2f %10.2f %7s" % (clock["clock"], clock["constraint"], clock["achieved"],
                                            "pass" if clock["pass"] else "FAIL"))
    print()
    print("%-40s %-40s %8s" % ("From", "To", "Delay ns"))
    for (source, target), delay in sorted(crossings.items()):
        print("%-40s %-40s %8.2f" % (source, target, delay))
    if pins:
        print()
        print("%-40s %10s %10s %7s" % ("Register to pad", "Limit ns", "Delay ns", "Result"))
        for pin in pins:
            limit = "none" if pin["limit"] is None else "%.2f" % pin["limit"]
            delay = "none" if pin["delay"] is None else "%.2f" % pin["delay"]
            print("%-40s %10s %10s %7s" % (pin["clock"], limit, delay,
                                           "pass" if pin["pass"] else "FAIL"))
    print()
    print("hold violations reported: %d" % hold_violations)
    print("nextpnr exit status: %s" % ("not recorded" if status is None else status))

    failures = [c["clock"] for c in clocks if not c["pass"]]
    failures += ["%s to pad" % p["clock"] for p in pins if not p["pass"]]
    passed = not failures and hold_violations == 0 and finished and status in (None, 0)
    if arguments.summary:
        with open(arguments.summary, "w") as handle:
            json.dump({"clocks": clocks, "crossings": {"%s -> %s" % k: v for k, v in crossings.items()},
                       "pins": pins, "hold_violations": hold_violations, "finished": finished,
                       "status": status,
                       "pass": passed}, handle, indent=1)
    if failures:
        print("timing: FAIL on %s" % ", ".join(failures))
    if not finished:
        print("timing: FAIL, nextpnr did not finish normally")
    if not passed:
        raise SystemExit(1)
    print("timing: pass")


# ---- worst paths -------------------------------------------------------------
PATH_HEAD = re.compile(r"^Info: Critical path report for (clock|cross-domain path) '(.+?)'( \((.+?)\))?:")
PATH_STEP = re.compile(r"^Info:\s+(clk-to-q|routing|logic|setup)\s+([0-9.]+)\s+([0-9.]+) (Source|Net) (\S+)")
PATH_SINK = re.compile(r"^Info:\s+Sink (\S+)")
PATH_SPLIT = re.compile(r"^Info: ([0-9.]+) ns logic, ([0-9.]+) ns routing")


def worst_paths(log):
    """The critical path of each clock and crossing in the last report block."""
    blocks = []
    current = None
    for line in log:
        head = PATH_HEAD.match(line)
        if head:
            current = {"kind": head.group(1), "name": head.group(2), "edges": head.group(4),
                       "source": None, "sink": None, "total": None, "logic": None, "routing": None}
            blocks.append(current)
            continue
        if current is None:
            continue
        step = PATH_STEP.match(line)
        if step:
            if current["source"] is None and step.group(1) == "clk-to-q":
                current["source"] = step.group(5)
            current["total"] = float(step.group(3))
            continue
        sink = PATH_SINK.match(line)
        if sink:
            current["sink"] = sink.group(1)
            continue
        split = PATH_SPLIT.match(line)
        if split:
            current["logic"], current["routing"] = float(split.group(1)), float(split.group(2))
            current = None
    # nextpnr prints the reports after placement and again after routing; a
    # name seen again starts the later set, so the last report of a name wins.
    last = {}
    for block in blocks:
        last[(block["kind"], block["name"], block["edges"])] = block
    return list(last.values())


def paths(arguments):
    if not os.path.isfile(arguments.log):
        raise CheckError("log %s not found" % arguments.log)
    with open(arguments.log) as handle:
        log = handle.read().splitlines()
    found = [b for b in worst_paths(log) if b["kind"] == "clock"]
    if not found:
        raise CheckError("log %s has no critical path report" % arguments.log)
    for block in sorted(found, key=lambda b: -(b["total"] or 0)):
        if block["total"] is None or block["logic"] is None or block["sink"] is None:
            raise CheckError("critical path of %s not understood" % block["name"])
        print("%s (%s): %.2f ns, %.2f logic, %.2f routing" % (
            clock_name(block["name"]), block["edges"], block["total"], block["logic"], block["routing"]))
        print("    from %s" % block["source"])
        print("    to   %s" % block["sink"])


# ---- seeds -------------------------------------------------------------------
CDC_CLOSE = re.compile(r"^cdc_check: (\d+) clock pairs, (\d+) errors$")
RESET_CLOSE = re.compile(r"^reset_budget: (\d+) races, (\d+) errors$")


def check_result(path, close, error_prefix, nothing):
    """pass, or what is wrong with the routed check whose output is path."""
    if not os.path.isfile(path):
        return "not run"
    with open(path) as handle:
        lines = [line.strip() for line in handle if line.strip()]
    if error_prefix and lines and lines[-1].startswith(error_prefix):
        return "check error"
    match = close.match(lines[-1]) if lines else None
    if match is None:
        return "not understood"
    if int(match.group(1)) == 0:
        return nothing
    return "pass" if int(match.group(2)) == 0 else "%s errors" % match.group(2)


def cdc_result(path):
    """pass, or what is wrong with the routed clock-crossing check of a run."""
    return check_result(path, CDC_CLOSE, None, "no pair found")


def reset_result(path):
    """pass, or what is wrong with the routed reset-race check of a run."""
    return check_result(path, RESET_CLOSE, "reset_budget: ERROR", "no race found")


def seeds(arguments):
    failed = False
    if arguments.shell:
        if not os.path.isfile(arguments.shell):
            print("shell: no timing summary")
            failed = True
        else:
            with open(arguments.shell) as handle:
                shell = json.load(handle)
            shell_cdc = cdc_result(os.path.join(os.path.dirname(arguments.shell), "cdc.txt"))
            shell_reset = reset_result(os.path.join(os.path.dirname(arguments.shell), "reset_budget.txt"))
            print("shell placement: %s, clock crossings %s, reset races %s"
                  % ("pass" if shell["pass"] else "FAIL", shell_cdc, shell_reset))
            failed = failed or not shell["pass"] or shell_cdc != "pass" or shell_reset != "pass"

    orders = {}
    for entry in arguments.order:
        variant, _, seeds = entry.partition("=")
        orders[variant] = [seed for seed in seeds.split(",") if seed]
        if variant not in arguments.variants or sorted(orders[variant]) != sorted(arguments.seeds):
            raise CheckError("order %s is not an order of the seeds %s of a variant"
                             % (entry, " ".join(arguments.seeds)))
    for variant in arguments.variants:
        seed_list = orders.get(variant, arguments.seeds)
        results = {}
        for seed in seed_list:
            path = os.path.join(arguments.build, variant, "seed-%s" % seed, "timing.json")
            if os.path.isfile(path):
                with open(path) as handle:
                    results[seed] = json.load(handle)
                results[seed]["cdc"] = cdc_result(os.path.join(os.path.dirname(path), "cdc.txt"))
                results[seed]["reset"] = reset_result(os.path.join(os.path.dirname(path), "reset_budget.txt"))
                results[seed]["pass"] = (results[seed]["pass"] and results[seed]["cdc"] == "pass"
                                         and results[seed]["reset"] == "pass")
            else:
                results[seed] = None
        print("%s:" % variant)
        for seed in seed_list:
            result = results[seed]
            if result is None:
                # A seed stopped by its placement bound or time-out has only
                # its stage record; it is a miss, reported with its cause.
                record = os.path.join(arguments.build, variant, "seed-%s" % seed, "run.txt")
                cause = "no stage record"
                if os.path.isfile(record):
                    with open(record) as handle:
                        cause = handle.read().strip() or "empty stage record"
                print("  seed %-4s miss, no timing summary: %s" % (seed, cause))
                continue
            worst = min(result["clocks"], key=lambda c: c["achieved"] / c["constraint"])
            print("  seed %-4s %-4s worst %s %.2f of %.2f MHz, hold violations %d, clock crossings %s, reset races %s"
                  % (seed, "pass" if result["pass"] else "FAIL", worst["clock"], worst["achieved"],
                     worst["constraint"], result["hold_violations"], result["cdc"], result["reset"]))
        committed = results[seed_list[0]]
        others = [results[s] for s in seed_list[1:]]
        if committed is None or not committed["pass"]:
            print("  FAIL: the committed seed %s does not meet timing" % seed_list[0])
            failed = True
        if not any(o is not None and o["pass"] for o in others):
            print("  FAIL: no other seed meets timing")
            failed = True
    if failed:
        raise SystemExit(1)


def main():
    parser = argparse.ArgumentParser(description="Summaries of nextpnr reports.")
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("utilisation")
    command.add_argument("report")
    command.add_argument("--comb-limit", type=float, help="highest share of logic cells, percent")
    command = commands.add_parser("timing")
    command.add_argument("report")
    command.add_argument("log")
    command.add_argument("--status")
    command.add_argument("--summary")
    command.add_argument("--pin-limit", action="append", default=[], type=pin_limit,
                         metavar="CLOCK=NS",
                         help="longest register to pad delay of the clocks matching CLOCK")
    command.add_argument("--no-pin-path", action="append", default=[], metavar="CLOCK",
                         help="clocks matching CLOCK must have no register to pad path")
    command = commands.add_parser("paths")
    command.add_argument("log")
    command = commands.add_parser("seeds")
    command.add_argument("build")
    command.add_argument("--shell")
    command.add_argument("--variants", nargs="+", required=True)
    command.add_argument("--seeds", nargs="+", required=True)
    command.add_argument("--order", action="append", default=[], metavar="VARIANT=S,S,...",
                         help="the seeds of one variant in its own order, its committed seed first")
    arguments = parser.parse_args()
    try:
        {"utilisation": utilisation, "timing": timing, "paths": paths, "seeds": seeds}[arguments.command](arguments)
    except CheckError as error:
        print("report: ERROR: %s" % error)
        raise SystemExit(1)


if __name__ == "__main__":
    main()
