# ===========================================================================
# rates.py : delivered against committed rate of every tenant in a run
# ===========================================================================

import argparse
import sys
from collections import Counter
from typing import NamedTuple

from . import formats as fmt
from . import registers as reg
from . import exchange, stimulus
from .engine import Config, StampClock

MEGABITS = 1000.0 / fmt.BYTE_UNIT


class Row(NamedTuple):
    port: int
    tenant: int
    role: str
    committed: int
    burst: int
    offered: float
    forwarded: float
    delivered: float
    interval: int
    sent: int
    forwarded_frames: int
    copies: int
    delivered_copies: int
    bound: float
    worst: int
    held: bool
    note: str


HONEST = "honest"
OVER = "over"
ATTACKER = "attacker"


# ---- measurement ------------------------------------------------------------
def unwrapped_stamps(records):
    """START stamp of every frame the core took, on one unwrapped time line."""
    clock = StampClock()
    stamps = {}
    for entry in records:
        if isinstance(entry, exchange.Marker):
            if entry.kind in ("rx_reset", "lost_clock", "core_reset"):
                clock.restart()
            continue
        if entry.status == "core" and entry.stamp is not None:
            stamps[entry.index] = clock.advance(entry.stamp, entry.time_ns)
    return stamps


def window(interval, frames):
    """Byte times that N paced frames stand for: the span of their STARTs
    times N / (N - 1), so that N frames cover N intervals."""
    if frames < 2 or interval <= 0:
        return None
    return interval * frames / (frames - 1.0)


# ---- checks -------------------------------------------------------------------
# Bytes are charged bytes (edited length plus preamble and gap), rates are in
# 1/BYTE_UNIT of a byte per byte time and intervals in the port's own byte
# times, so the bounds of a policed tenant are compared in exact integers.
def honest_held(rate, delivered, forwarded, span):
    """A paced tenant gets at least its committed rate over its window."""
    return delivered * fmt.BYTE_UNIT >= rate * span and \
        forwarded * fmt.BYTE_UNIT >= rate * span


def policed_bounds(rate, burst, interval):
    """Least and most bytes of a policed tenant with STARTs in an interval, in
    1/BYTE_UNIT of a byte."""
    return rate * interval, rate * interval + burst * fmt.BYTE_UNIT


def policed_held(rate, burst, interval, delivered, forwarded):
    low, high = policed_bounds(rate, burst, interval)
    return all(low <= amount * fmt.BYTE_UNIT <= high for amount in (delivered, forwarded))


def attacker_held(rate, burst, interval, worst):
    """Copies to any one egress port cost at most rate and burst (9.6)."""
    return worst * fmt.BYTE_UNIT <= rate * interval + burst * fmt.BYTE_UNIT


def copy_charges(variant, config, frame, port, tenant, egress_mask):
    """Charge of each copy of a frame by egress port, and the copy bytes."""
    copies = {}
    for egress in range(fmt.PORTS):
        if not (egress_mask >> egress) & 1:
            continue
        data = fmt.edit_copy(variant, frame.data, config.uplink[port], config.uplink[egress],
                             tenant, port, config.local_mac, config.peer_mac)
        if data is not None:
            copies[egress] = (len(data) + fmt.PREAMBLE_AND_GAP, data)
    return copies


def counter_values(case, results):
    """Tenant counters read back after traffic, by (port, tenant, index)."""
    values = {}
    for number, op in enumerate(case.ops["readback"]):
        if op.name != "log":
            continue
        record = results.log.get(("readback", number))
        if record is not None:
            values[op.b] = record.value
    counters = {}
    for label, value in values.items():
        kind, port, tenant, index, high = reg.split_label(label)
        if kind == reg.LABEL_TENANT_COUNTER and not high:
            counters[port, tenant, index] = value | ((values.get(label | 1, 0) & 0xF) << 32)
    return counters


def measure(case, results, scenario):
    """One row for every honest flow and every port of the attacker."""
    variant = case.settings["variant"]
    flat = case.ops["load"] + case.ops["ops"] + case.ops["readback"]
    committed = reg.RegisterModel(variant, Config(variant)).run(flat).traffic_config
    config = scenario.config
    counters = counter_values(case, results)

    delivered_pool = [Counter() for _ in range(fmt.PORTS)]
    for egress in range(fmt.PORTS):
        for entry in results.tx[egress]:
            if isinstance(entry, exchange.TxRecord) and entry.good:
                delivered_pool[egress][entry.data] += 1
    stamps = [unwrapped_stamps(results.rx[port]) for port in range(fmt.PORTS)]
    records = [{entry.index: entry for entry in results.rx[port]
                if isinstance(entry, exchange.RxRecord)} for port in range(fmt.PORTS)]

    flows = [(flow.port, flow.tenant, flow.egress, HONEST) for flow in scenario.protected]
    flows += [(flow.port, flow.tenant, flow.egress, OVER)
              for flow in getattr(scenario, "over_offering", ())]
    if scenario.attacker is not None:
        flows += [(port, scenario.attacker, None, ATTACKER) for port in range(fmt.PORTS)
                  if (port, scenario.attacker) in config.shaper]

    rows = []
    for port, tenant, egress_mask, role in flows:
        setting = committed.setting(port, tenant)
        frames = scenario.frames_of(port, tenant)
        sent = case.frames[port]
        notes = []
        if any(frame.index >= len(sent) or sent[frame.index].data != frame.data
               for frame in frames):
            notes.append("frames differ from the scenario")
        starts = [stamps[port].get(frame.index) for frame in frames]
        if None in starts:
            notes.append("%d frames without a START stamp" % starts.count(None))
        starts = sorted(start for start in starts if start is not None)
        interval = starts[-1] - starts[0] if len(starts) >= 2 else 0
        span = window(interval, len(starts))
        if span is None:
            notes.append("fewer than two STARTs")
            span = float("nan")

        offered = delivered = 0
        copies = delivered_copies = forwarded_frames = 0
        per_egress = Counter()
        for frame in frames:
            record = records[port].get(frame.index)
            passed = record is not None and record.reason == fmt.NONE \
                and record.egress is not None
            if role == ATTACKER:
                offered += len(frame.data) + fmt.PREAMBLE_AND_GAP
                if not passed:
                    continue
                mask = record.egress
            else:
                mask = egress_mask
            charges = copy_charges(variant, config, frame, port, tenant, mask)
            if role != ATTACKER:
                offered += sum(charge for charge, _ in charges.values())
            for egress, (charge, data) in charges.items():
                copies += passed
                if delivered_pool[egress][data] > 0:
                    delivered_pool[egress][data] -= 1
                    delivered_copies += 1
                    delivered += charge
                    per_egress[egress] += charge
        if role != ATTACKER and delivered_copies != copies:
            notes.append("%d copies delivered of %d forwarded" % (delivered_copies, copies))

        frames_counted = counters.get((port, tenant, fmt.FWD_FRAMES))
        bytes_counted = counters.get((port, tenant, fmt.FWD_BYTES))
        forwarded = float("nan")
        if frames_counted is None or bytes_counted is None:
            notes.append("forwarding counters not read back")
        else:
            forwarded_frames = frames_counted
            if role != ATTACKER and egress_mask:
                egress = egress_mask.bit_length() - 1
                edit = fmt.insert_bytes(variant) * (int(config.uplink[egress])
                                                    - int(config.uplink[port]))
                forwarded = bytes_counted + frames_counted * (edit + fmt.PREAMBLE_AND_GAP)

        rate = setting.rate
        burst = setting.burst
        worst = max(per_egress.values()) if per_egress else 0
        if role == ATTACKER:
            bound = rate + burst * fmt.BYTE_UNIT / interval if interval else float("nan")
            held = not notes and attacker_held(rate, burst, interval, worst)
            if not held and not notes:
                notes.append("%d bytes to one egress port, above %.0f"
                             % (worst, (rate * interval) / fmt.BYTE_UNIT + burst))
            base = span
        elif role == OVER:
            bound = rate + burst * fmt.BYTE_UNIT / interval if interval else float("nan")
            held = not notes and policed_held(rate, burst, interval, delivered, forwarded)
            if not held and not notes:
                low, high = policed_bounds(rate, burst, interval)
                notes.append("delivered %d, forwarded %.0f bytes, bounds %.1f to %.1f"
                             % (delivered, forwarded, low / fmt.BYTE_UNIT,
                                high / fmt.BYTE_UNIT))
            base = interval or float("nan")
        else:
            bound = float("nan")
            held = not notes and honest_held(rate, delivered, forwarded, span)
            base = span
        rows.append(Row(port, tenant, role, rate, burst,
                        offered * fmt.BYTE_UNIT / base, forwarded * fmt.BYTE_UNIT / base,
                        delivered * fmt.BYTE_UNIT / base, interval, len(frames),
                        forwarded_frames, copies, delivered_copies, bound, worst, held,
                        "; ".join(notes)))
    return rows


# ---- report -----------------------------------------------------------------
HEADER = ("%-4s %-6s %-8s %9s %6s %9s %9s %9s %9s %9s %6s %6s %9s  %s"
          % ("port", "tenant", "role", "committed", "burst", "offered", "forwarded",
             "delivered", "bound", "interval", "frames", "fwd", "copies", "result"))
UNITS = ("%-4s %-6s %-8s %9s %6s %9s %9s %9s %9s %9s %6s %6s %9s"
         % ("", "", "", "Mb/s", "bytes", "Mb/s", "Mb/s", "Mb/s", "Mb/s", "bytes", "sent",
            "count", "delivered"))


def megabits(rate):
    return "-" if rate != rate else "%.3f" % (rate * MEGABITS)


def row_line(row):
    if row.role == ATTACKER:
        result = "%s, %d bytes to one egress port" % (
            "within rate and burst" if row.held else "ABOVE rate and burst", row.worst)
    elif row.role == OVER:
        result = "within rate and burst" if row.held else "OUTSIDE rate and burst"
    else:
        result = "held" if row.held else "SHORT"
    if row.note:
        result += " (%s)" % row.note
    return "%-4d %-6d %-8s %9s %6d %9s %9s %9s %9s %9d %6d %6d %9s  %s" % (
        row.port, row.tenant, row.role, megabits(row.committed), row.burst,
        megabits(row.offered), megabits(row.forwarded), megabits(row.delivered),
        megabits(row.bound), row.interval, row.sent, row.forwarded_frames,
        "%d/%d" % (row.delivered_copies, row.copies), result)


def share(part, whole):
    """Ratio for the summary, with a row that has no rate counted as zero."""
    ratio = part / whole
    return ratio if ratio == ratio else 0.0


def summary(rows, variant_name):
    honest = [row for row in rows if row.role == HONEST]
    over = [row for row in rows if row.role == OVER]
    lines = ["%s variant: %d honest tenant rows, %d held, %d short"
             % (variant_name, len(honest), sum(row.held for row in honest),
                sum(not row.held for row in honest))]
    by_port = {}
    for row in honest:
        by_port.setdefault(row.port, []).append(row)
    for port, port_rows in sorted(by_port.items()):
        ratio = min(share(row.delivered, row.committed) for row in port_rows)
        lines.append("port %d: %d tenants, committed %.2f Mb/s in all, lowest delivered "
                     "over committed %.4f" % (port, len(port_rows),
                                              sum(row.committed for row in port_rows)
                                              * MEGABITS, ratio))
    if over:
        lines.append("%d tenants over their rate: %d within rate and burst, %d outside, "
                     "offered over committed %.3f to %.3f"
                     % (len(over), sum(row.held for row in over),
                        sum(not row.held for row in over),
                        min(row.offered / row.committed for row in over),
                        max(row.offered / row.committed for row in over)))
        lowest = min(over, key=lambda row: share(row.delivered, row.committed))
        closest = min(over, key=lambda row: share((row.bound - row.delivered) * row.interval,
                                                  1))
        lines.append("over their rate: lowest delivered over committed %.4f (port %d tenant "
                     "%d), least room below the bound %.4f bytes (port %d tenant %d)"
                     % (share(lowest.delivered, lowest.committed), lowest.port, lowest.tenant,
                        (closest.bound - closest.delivered) * closest.interval
                        / fmt.BYTE_UNIT, closest.port, closest.tenant))
    for row in rows:
        if row.role == ATTACKER:
            lines.append("attacker on port %d: committed %.3f Mb/s, offered %.1f Mb/s, "
                         "delivered %.3f Mb/s, %s" % (
                             row.port, row.committed * MEGABITS, row.offered * MEGABITS,
                             row.delivered * MEGABITS,
                             "within rate and burst" if row.held else "ABOVE rate and burst"))
    for row in [row for row in rows if not row.held][:20]:
        lines.append("SHORT " + row_line(row))
    return lines


def main(argv=None):
    parser = argparse.ArgumentParser(prog="python3 -m tiemodel.rates",
                                     description="Delivered against committed rate of "
                                     "every tenant of a run.")
    parser.add_argument("case", help="directory with the stimulus")
    parser.add_argument("--results", help="directory with the testbench output "
                        "(default: the case directory)")
    parser.add_argument("--table", help="file for the table of every tenant")
    options = parser.parse_args(argv)

    try:
        case = exchange.read_case(options.case)
        results = exchange.read_results(options.results or options.case)
    except exchange.CaseError as error:
        print("error: %s" % error)
        print("0 held, 1 short")
        return 2
    settings = case.settings
    name = settings.get("scenario")
    if name not in stimulus.SCENARIOS:
        print("error: scenario %r is not known" % name)
        print("0 held, 1 short")
        return 2
    scenario = stimulus.build(name, settings["variant"], settings.get("seed", 1),
                              settings.get("scale", 1))
    if not scenario.protected:
        print("error: scenario %s names no flow to measure" % name)
        print("0 held, 1 short")
        return 2

    rows = measure(case, results, scenario)
    variant_name = "tunnel" if settings["variant"] == fmt.TUNNEL else "tag"
    lines = summary(rows, variant_name)
    if options.table:
        with open(options.table, "w") as handle:
            handle.write("# written by python3 -m tiemodel.rates %s --results %s\n"
                         % (options.case, options.results or options.case))
            handle.write("\n".join(lines) + "\n\n")
            handle.write(HEADER + "\n" + UNITS + "\n")
            for row in rows:
                handle.write(row_line(row) + "\n")
    for line in lines:
        print(line)
    failed = sum(1 for row in rows if not row.held)
    print("%d held, %d short" % (len(rows) - failed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
