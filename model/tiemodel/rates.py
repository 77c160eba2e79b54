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
    attacker: bool
    committed: int
    burst: int
    offered: float
    forwarded: float
    delivered: float
    sent: int
    forwarded_frames: int
    copies: int
    delivered_copies: int
    bound: float
    worst: int
    held: bool
    note: str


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


def window(starts):
    """Byte times that the frames stand for: the span of their STARTs, with
    one mean interval added so that N frames cover N intervals."""
    if len(starts) < 2 or starts[-1] <= starts[0]:
        return None
    return (starts[-1] - starts[0]) * len(starts) / (len(starts) - 1.0)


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
    """One row for every protected flow and every port of the attacker."""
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

    flows = [(flow.port, flow.tenant, flow.egress, False) for flow in scenario.protected]
    if scenario.attacker is not None:
        flows += [(port, scenario.attacker, None, True) for port in range(fmt.PORTS)
                  if (port, scenario.attacker) in config.shaper]

    rows = []
    for port, tenant, egress_mask, attacker in flows:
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
        span = window(sorted(start for start in starts if start is not None))
        if span is None:
            notes.append("fewer than two STARTs")
            span = float("nan")

        offered = delivered = 0.0
        copies = delivered_copies = forwarded_frames = 0
        per_egress = Counter()
        for frame in frames:
            record = records[port].get(frame.index)
            if attacker:
                offered += len(frame.data) + fmt.PREAMBLE_AND_GAP
                if record is None or record.reason != fmt.NONE or record.egress is None:
                    continue
                mask = record.egress
            else:
                mask = egress_mask
            charges = copy_charges(variant, config, frame, port, tenant, mask)
            if not attacker:
                offered += sum(charge for charge, _ in charges.values())
            for egress, (charge, data) in charges.items():
                copies += 1
                if delivered_pool[egress][data] > 0:
                    delivered_pool[egress][data] -= 1
                    delivered_copies += 1
                    delivered += charge
                    per_egress[egress] += charge

        frames_counted = counters.get((port, tenant, fmt.FWD_FRAMES))
        bytes_counted = counters.get((port, tenant, fmt.FWD_BYTES))
        forwarded = float("nan")
        if frames_counted is None or bytes_counted is None:
            notes.append("forwarding counters not read back")
        else:
            forwarded_frames = frames_counted
            if not attacker and egress_mask:
                egress = egress_mask.bit_length() - 1
                edit = fmt.insert_bytes(variant) * (int(config.uplink[egress])
                                                    - int(config.uplink[port]))
                forwarded = (bytes_counted + frames_counted * (edit + fmt.PREAMBLE_AND_GAP)) \
                    * fmt.BYTE_UNIT / span

        rate = setting.rate
        worst = max(per_egress.values()) if per_egress else 0
        if attacker:
            # Copies to one egress port in any interval cost at most the
            # committed rate over it plus the burst (specification 9.6)
            bound = rate * span / fmt.BYTE_UNIT * (len(frames) - 1) / len(frames) \
                + setting.burst
            held = not notes and worst <= bound
            if worst > bound:
                notes.append("%d bytes to one egress port, above %.0f" % (worst, bound))
        else:
            bound = float("nan")
            held = not notes and delivered * fmt.BYTE_UNIT / span >= rate \
                and forwarded >= rate
        rows.append(Row(port, tenant, attacker, rate, setting.burst,
                        offered * fmt.BYTE_UNIT / span, forwarded,
                        delivered * fmt.BYTE_UNIT / span, len(frames), forwarded_frames,
                        copies, delivered_copies, bound, worst, held, "; ".join(notes)))
    return rows


# ---- report -----------------------------------------------------------------
HEADER = ("%-4s %-6s %-8s %9s %9s %9s %9s %6s %6s %9s  %s"
          % ("port", "tenant", "role", "committed", "offered", "forwarded", "delivered",
             "frames", "fwd", "copies", "result"))
UNITS = ("%-4s %-6s %-8s %9s %9s %9s %9s %6s %6s %9s"
         % ("", "", "", "Mb/s", "Mb/s", "Mb/s", "Mb/s", "sent", "count", "delivered"))


def megabits(rate):
    return "-" if rate != rate else "%.3f" % (rate * MEGABITS)


def row_line(row):
    if row.attacker:
        result = "%s, %d of %.0f bytes to one egress port" % (
            "within rate and burst" if row.held else "ABOVE rate and burst", row.worst,
            row.bound)
    else:
        result = "held" if row.held else "SHORT"
    if row.note:
        result += " (%s)" % row.note
    return "%-4d %-6d %-8s %9s %9s %9s %9s %6d %6d %9s  %s" % (
        row.port, row.tenant, "attacker" if row.attacker else "honest",
        megabits(row.committed), megabits(row.offered), megabits(row.forwarded),
        megabits(row.delivered), row.sent, row.forwarded_frames,
        "%d/%d" % (row.delivered_copies, row.copies), result)


def summary(rows, variant_name):
    honest = [row for row in rows if not row.attacker]
    short = [row for row in honest if not row.held]
    lines = ["%s variant: %d honest tenant rows, %d held, %d short"
             % (variant_name, len(honest), len(honest) - len(short), len(short))]
    by_port = {}
    for row in honest:
        by_port.setdefault(row.port, []).append(row)
    for port, port_rows in sorted(by_port.items()):
        ratio = min(row.delivered / row.committed for row in port_rows)
        lines.append("port %d: %d tenants, committed %.2f Mb/s in all, lowest delivered "
                     "over committed %.4f" % (port, len(port_rows),
                                              sum(row.committed for row in port_rows)
                                              * MEGABITS, ratio))
    for row in rows:
        if row.attacker:
            lines.append("attacker on port %d: committed %.3f Mb/s, offered %.1f Mb/s, "
                         "delivered %.3f Mb/s, %s" % (
                             row.port, row.committed * MEGABITS, row.offered * MEGABITS,
                             row.delivered * MEGABITS,
                             "within rate and burst" if row.held else "ABOVE rate and burst"))
    for row in short[:20]:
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
