#!/usr/bin/env python3
# ===========================================================================
# reset_budget.py : routed lateness of the MAC resets against their bounds
# ===========================================================================
#
# Reads the arcs that flow/reset_routes.py wrote after routing and checks,
# for every MAC, the three reset races of doc/clocks_resets.rst section 3.8:
#
#   rx read   the receive reset reaching u_rx_down later than the capture
#             enable rx_read_capture, plus the route of rx_down to its copy
#   tx read   the same for the transmit reset, u_tx_down and tx_read_capture
#   tx hold   core_rst_near reaching u_core_at_tx later than u_core_hold,
#             plus the way back to u_core_hold through u_fifo_hold and
#             fifo_hold
#
# A path through a logic cell counts the cell as no delay on the early side
# and as LOGIC on the late side and on the way back, so that each figure errs
# towards a longer lateness.
# Exit 0 only when every MAC has every race, every arc has a routed delay
# and every figure is within its bound.

import argparse
import json
import re
import sys

HOST_PERIOD = 20.0
CORE_PERIOD = 1000.0 / 93.75
TX_PERIOD = 8.0
# set-to-output, clock-to-output or setup of one flip-flop, allowed per
# flip-flop that a race passes, and the insertion skew of two primary clock
# networks, which nextpnr does not time (section 1.2)
STAGE = 1.0
SKEW = 2.0
# one LUT on a late path or on the way back (nextpnr gives 0.2 to 0.4 ns)
LOGIC = 0.5
# shortest core_rst in the device, three host cycles (section 3.8)
CORE_RESET_MIN = 3 * HOST_PERIOD

# The counter read: a reset that cuts the capture at a domain edge lets the
# acknowledge toggle leave at that edge. The host's first synchronizer stage
# can take it at once, the second one host cycle later, the done pulse one
# later and its copy one later, so the read logic can act on it three host
# periods after the capture edge. The reset must have set rx_down_q or
# tx_down_q by then: two flip-flops (the synchronizer's set and the copy's
# setup).
READ_BOUND = 3 * HOST_PERIOD - 2 * STAGE - SKEW
# The transmit hold: the core side leaves its hold at the earliest two core
# periods after core_rst falls, so the hold must come back from the transmit
# side by then. That takes the late reset, one transmit period to the
# fifo_hold edge, and four flip-flops (u_core_at_tx set, u_fifo_hold set,
# fifo_hold setup and clock-to-output).
HOLD_BOUND = CORE_RESET_MIN + 2 * CORE_PERIOD - TX_PERIOD - 4 * STAGE - SKEW

MAC = r"u_shell\.g_mac\[{n}\]\.u_mac\."
# The three flip-flops of a reset_sync, and a named register alone: synthesis
# names other cells after the nets a register drives
# (tx_down_q_LUT4_B_Z_LUT4_D_Z_TRELLIS_FF_CE), which must not match.
SYNC = r"%s\.(?:chain|rst_out)_TRELLIS_FF_Q(?:_\d+)?$"

RACES = (
    {
        "name": "rx read",
        "bound": READ_BOUND,
        "source": (r"u_counters\.rx_read_capture_TRELLIS_FF_Q$", "LSR"),
        "late": (SYNC % r"u_counters\.u_rx_down", "LSR"),
        # every receive-domain register of the counters that the reset
        # clears: the capture enable, and the written bits and read index
        # that select the captured word
        "early": (r"u_counters\.(?!u_[rt]x_down\.)", "LSR", "loads"),
        "after": [((r"u_counters\.u_rx_down\.rst_out_TRELLIS_FF_Q$", "Q"),
                   (r"u_counters\.rx_down_q_TRELLIS_FF_Q$", ("DI", "M")))],
    },
    {
        "name": "tx read",
        "bound": READ_BOUND,
        "source": (r"u_counters\.tx_read_capture_TRELLIS_FF_Q$", "LSR"),
        "late": (SYNC % r"u_counters\.u_tx_down", "LSR"),
        "early": (r"u_counters\.(?!u_[rt]x_down\.)", "LSR", "loads"),
        "after": [((r"u_counters\.u_tx_down\.rst_out_TRELLIS_FF_Q$", "Q"),
                   (r"u_counters\.tx_down_q_TRELLIS_FF_Q$", ("DI", "M")))],
    },
    {
        "name": "tx hold",
        "bound": HOLD_BOUND,
        "source": (r"core_rst_near_TRELLIS_FF_Q$", "Q"),
        "late": (SYNC % r"u_tx_fifo\.u_core_at_tx", "LSR"),
        "early": (SYNC % r"u_tx_fifo\.u_core_hold", "LSR"),
        "after": [
            ((r"u_tx_fifo\.u_core_at_tx\.rst_out_TRELLIS_FF_Q$", "Q"), (SYNC % r"u_tx_fifo\.u_fifo_hold", ("LSR",))),
            ((r"u_tx_fifo\.u_fifo_hold\.rst_out_TRELLIS_FF_Q$", "Q"), (r"u_tx_fifo\.fifo_hold_TRELLIS_FF_Q$", ("DI", "M"))),
            ((r"u_tx_fifo\.fifo_hold_TRELLIS_FF_Q$", "Q"), (SYNC % r"u_tx_fifo\.u_core_hold", ("LSR",))),
        ],
    },
)
MACS = range(8)


class CheckError(Exception):
    pass


class Arcs:
    def __init__(self, data):
        if not isinstance(data, dict):
            raise CheckError("not an object of nets and cells")
        if "error" in data:
            sys.stdout.write("%s\n" % data["error"])
            raise CheckError("reset_routes.py failed in nextpnr")
        if "nets" not in data or "cells" not in data:
            raise CheckError("no 'nets' or 'cells' section")
        self.nets = data["nets"]
        self.cells = data["cells"]
        self.driven = {}
        self.pins = {}
        for name, net in self.nets.items():
            try:
                driver = net["driver"]
                users = net["users"]
                if driver is not None:
                    self.driven[(driver[0], driver[1])] = name
                for cell, port, kind, delay in users:
                    self.pins[(cell, port)] = name
            except (KeyError, TypeError, ValueError):
                raise CheckError("net %s: entry not understood" % name)

    def find(self, pattern, what):
        """The flip-flops whose names match; a LUT named after the register
        that it feeds is not one of them."""
        expression = re.compile(pattern)
        found = sorted(cell for cell, kind in self.cells.items()
                       if kind == "TRELLIS_FF" and expression.match(cell))
        if not found:
            raise CheckError("no cell %s" % what)
        return found

    def net_on(self, cell, port):
        if port == "Q":
            net = self.driven.get((cell, port))
        else:
            net = self.pins.get((cell, port))
        if net is None:
            raise CheckError("%s has no net on %s" % (cell, port))
        return net

    def arrivals(self, net, cell, ports, logic, seen=()):
        """Routed delays from the driver of net to the pins of cell, with
        logic added for each logic cell passed."""
        if net in seen:
            return []
        found = []
        for load, port, kind, delay in self.nets[net]["users"]:
            if load == cell and port in ports:
                if delay is None:
                    raise CheckError("net %s to %s.%s has no routed delay" % (net, cell, port))
                found.append(delay)
            elif kind == "TRELLIS_COMB":
                for output in ("F", "OFX"):
                    onward = self.driven.get((load, output))
                    if onward in self.nets:
                        if delay is None:
                            raise CheckError("net %s to %s.%s has no routed delay" % (net, load, port))
                        found += [delay + logic + later
                                  for later in self.arrivals(onward, cell, ports, logic, seen + (net,))]
        return found


def race(arcs, mac, rule):
    prefix = MAC.format(n=mac)
    rule = dict(rule, name="MAC %d %s" % (mac, rule["name"]))
    pattern, port = rule["source"]
    source = arcs.net_on(arcs.find(prefix + pattern, "of %s (%s)" % (rule["name"], pattern))[0], port)
    figures = {}
    for side, pick in (("late", max), ("early", min)):
        pattern, port = rule[side][:2]
        if rule[side][2:] == ("loads",):
            # the matching loads of the source net itself, on that port
            expression = re.compile(prefix + pattern)
            delays = []
            for cell, pin, kind, delay in arcs.nets[source]["users"]:
                if pin == port and expression.match(cell):
                    if delay is None:
                        raise CheckError("net %s to %s.%s has no routed delay" % (source, cell, pin))
                    delays.append(delay)
            if not delays:
                raise CheckError("%s: no load of net %s matches %s" % (rule["name"], source, pattern))
            figures[side] = pick(delays)
            continue
        delays = []
        for cell in arcs.find(prefix + pattern, "of %s (%s)" % (rule["name"], pattern)):
            reached = arcs.arrivals(source, cell, (port,), LOGIC if side == "late" else 0.0)
            if not reached:
                raise CheckError("%s: %s.%s is not reached from net %s" % (rule["name"], cell, port, source))
            delays.append(pick(reached))
        figures[side] = pick(delays)
    after = 0.0
    for (from_pattern, from_port), (to_pattern, to_ports) in rule["after"]:
        start = arcs.net_on(arcs.find(prefix + from_pattern, "of %s (%s)" % (rule["name"], from_pattern))[0], from_port)
        delays = []
        for cell in arcs.find(prefix + to_pattern, "of %s (%s)" % (rule["name"], to_pattern)):
            reached = arcs.arrivals(start, cell, to_ports, LOGIC)
            if not reached:
                raise CheckError("%s: %s is not reached from net %s" % (rule["name"], cell, start))
            delays.append(max(reached))
        after += max(delays)
    figures["after"] = after
    figures["lateness"] = figures["late"] - figures["early"] + after
    return figures


def check(path, out):
    try:
        with open(path) as handle:
            data = json.load(handle)
    except (OSError, ValueError) as error:
        raise CheckError("%s: %s" % (path, error))
    arcs = Arcs(data)
    errors = 0
    for rule in RACES:
        for mac in MACS:
            figures = race(arcs, mac, rule)
            ok = figures["lateness"] <= rule["bound"]
            errors += not ok
            out.write("mac %d %-8s late %6.3f early %6.3f after %6.3f lateness %7.3f bound %6.2f ns  %s\n"
                      % (mac, rule["name"], figures["late"], figures["early"], figures["after"],
                         figures["lateness"], rule["bound"], "pass" if ok else "FAIL"))
    return errors


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("routes", help="reset_routes.json of a routed run")
    arguments = parser.parse_args()
    try:
        errors = check(arguments.routes, sys.stdout)
    except CheckError as error:
        print("reset_budget: ERROR: %s" % error)
        return 1
    print("reset_budget: %d races, %d errors" % (len(RACES) * len(MACS), errors))
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
