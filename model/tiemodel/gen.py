# ===========================================================================
# gen.py : writes a scenario's stimulus and its expected summary
# ===========================================================================

import argparse
import sys

from . import VARIANT_NAMES
from . import formats as fmt
from . import exchange, stimulus
from .host import HostError
from .judge import Judge, describe

ALWAYS_READ = (fmt.LOOKUP_LATE, fmt.BUFFER_FULL, fmt.PORT_DOWN)


def predict(directory):
    case = exchange.read_case(directory)
    judge = Judge(case)
    judge.run()
    return judge


def summary_text(scenario, judge):
    lines = ["Scenario %s, %s variant, seed %d, scale %d" % (
        scenario.name, "tunnel" if scenario.variant == fmt.TUNNEL else "tag",
        scenario.seed, scenario.scale),
        scenario.description,
        "Nominal outcomes with nominal stamps. The checker judges the recorded run.",
        ""]
    for warning in scenario.warnings:
        lines.append("warning %s" % warning)
    if scenario.warnings:
        lines.append("")

    lines.append("%-6s %-6s %-12s %-8s %s" % ("port", "frame", "sfd ns", "stamp", "outcome"))
    for port in range(fmt.PORTS):
        for result in judge.frame_results[port]:
            if result.frame is None:
                lines.append("%-6d %-6d %s" % (port, result.index, result.note))
                continue
            text = describe(result.outcome)
            if result.alternatives:
                others = sorted({describe(o) for o in result.alternatives} - {text})
                if others:
                    text += "  (or " + ", ".join(others) + ")"
            lines.append("%-6d %-6d %-12.0f 0x%04x   %s" % (
                port, result.index, result.frame.time_ns, result.frame.stamp, text))
    lines.append("")

    lines.append("Tenant counters, nonzero")
    lines.append("%-6s %-7s %s" % ("port", "tenant", "  ".join(
        "%s" % name for name in fmt.TENANT_COUNTER_NAMES)))
    for port in range(fmt.PORTS):
        state = judge.engine.ports[port]
        for tenant in sorted(state.tenant_counters):
            counters = state.tenant_counters[tenant]
            if any(counters):
                lines.append("%-6d %-7d %s" % (port, tenant, "  ".join(
                    "%*d" % (len(name), value)
                    for name, value in zip(fmt.TENANT_COUNTER_NAMES, counters))))
    lines.append("")
    lines.append("Port counters, nonzero")
    for port in range(fmt.PORTS):
        state = judge.engine.ports[port]
        for reason, value in enumerate(state.port_counters):
            if value:
                lines.append("port %d %-15s %d" % (port, fmt.reason_name(reason), value))
    return "\n".join(lines) + "\n"


def used_counters(judge):
    pairs = set()
    reasons = {}
    for port in range(fmt.PORTS):
        state = judge.engine.ports[port]
        for tenant, counters in state.tenant_counters.items():
            if any(counters):
                pairs.add((port, tenant))
        reasons[port] = {reason for reason, value in enumerate(state.port_counters)
                         if value} | set(ALWAYS_READ)
    return pairs, reasons


def main(argv=None):
    parser = argparse.ArgumentParser(prog="python3 -m tiemodel.gen",
                                     description="Write the stimulus of one scenario.")
    parser.add_argument("scenario", choices=sorted(stimulus.SCENARIOS))
    parser.add_argument("--variant", choices=sorted(VARIANT_NAMES), required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--scale", type=int, default=1)
    parser.add_argument("--out", required=True)
    parser.add_argument("--readback", choices=("used", "all"), default="used",
                        help="read every counter, or those the run can touch")
    options = parser.parse_args(argv)

    try:
        scenario = stimulus.build(options.scenario, VARIANT_NAMES[options.variant],
                                  options.seed, options.scale)
    except HostError as error:
        print("error: %s" % error, file=sys.stderr)
        return 1
    exchange.write_case(scenario, options.out)
    judge = predict(options.out)
    if options.readback == "used":
        pairs, reasons = used_counters(judge)
        scenario.build_readback(pairs, reasons)
    exchange.write_case(scenario, options.out, summary_text(scenario, judge))
    for warning in scenario.warnings:
        print("warning: %s" % warning, file=sys.stderr)
    frames = sum(len(port) for port in scenario.ports)
    print("%s: %d frames, %d host operations, %d readback operations" % (
        options.out, frames, len(scenario.host_ops.ops), len(scenario.readback_ops.ops)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
