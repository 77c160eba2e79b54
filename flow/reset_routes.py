# ===========================================================================
# reset_routes.py : routed arcs of the MAC resets whose lateness is bounded
# ===========================================================================
#
# Runs after routing in the shell placement and in every variant run, and
# writes RESET_ROUTES_OUT. For every cell of a MAC named in CELLS it takes
# each net on the cell's pins, and for each logic cell among that net's loads
# the net that the logic cell drives, and writes every load of those nets
# with its routed delay. flow/reset_budget.py follows the arcs from each
# reset to its loads and holds the difference to the bounds of
# doc/clocks_resets.rst section 3.8. Nothing is judged here.

import json
import os
import re
import time
import traceback

CELLS = re.compile(
    r"^u_shell\.g_mac\[\d\]\.u_mac\."
    r"(?:u_rx_reset\.|u_tx_reset\.|core_rst_near"
    r"|u_counters\.(?:u_rx_down\.|u_tx_down\.|rx_read_capture|tx_read_capture|rx_down_q|tx_down_q)"
    r"|u_tx_fifo\.(?:u_core_at_tx\.|u_fifo_hold\.|u_core_hold\.|fifo_hold))")
LOGIC_OUTPUTS = ("F", "OFX")
# Only the reset, output and data pins are followed, and no net of a global
# buffer (a clock, or host_rst behind its DCCA). A clock pin would bring
# in a global net with tens of thousands of loads: in the release run of
# 3c91061 this script walked core_clk load by load, building the net's wire
# list again for each, until the time-out stopped a seed that had routed.
PORTS = ("LSR", "Q", "DI", "M")
# A net of more loads than this is not a reset race's net, and the script
# stops rather than walk it.
MOST_LOADS = 5000
# The script gives up after this many seconds and writes an error, which the
# check reports, so that it can never hold a routed run past its time-out.
MOST_SECONDS = 300.0


def items(sequence):
    result = []
    step = iter(sequence)
    while True:
        try:
            result.append(next(step))
        except StopIteration:
            return result


class TooLong(Exception):
    pass


START = time.monotonic()


def in_time():
    if time.monotonic() - START > MOST_SECONDS:
        raise TooLong("reset_routes.py stopped after %.0f s" % MOST_SECONDS)


def describe(net):
    driver = net.driver
    entry = {"driver": None, "users": []}
    if driver is not None and driver.cell is not None:
        entry["driver"] = [driver.cell.name, driver.port, driver.cell.type]
    users = items(net.users)
    if len(users) > MOST_LOADS:
        raise TooLong("net %s has %d loads, more than the %d of a reset race" % (net.name, len(users), MOST_LOADS))
    routed = bool(next(iter(net.wires), None))
    for user in users:
        in_time()
        delay = round(ctx.getDelayNS(ctx.getNetinfoRouteDelay(net, user)), 3) if routed else None
        entry["users"].append([user.cell.name, user.port, user.cell.type, delay])
    return entry


def collect():
    nets = {}
    cells = {}
    for name, cell in ctx.cells:
        if not CELLS.match(name):
            continue
        cells[name] = cell.type
        for entry in items(cell.ports):
            net = entry.second.net
            if entry.first not in PORTS or net is None or net.name in nets \
                    or net.name.startswith("$PACKER_") or net.name.startswith("$glbnet$") \
                    or (net.driver is not None and net.driver.cell is not None
                        and net.driver.cell.type == "DCCA"):
                continue
            nets[net.name] = net
    # one level of logic between a reset and its load
    for net in list(nets.values()):
        for user in items(net.users):
            if user.cell.type != "TRELLIS_COMB":
                continue
            for entry in items(user.cell.ports):
                if entry.first in LOGIC_OUTPUTS and entry.second.net is not None:
                    nets.setdefault(entry.second.net.name, entry.second.net)
    return {"cells": cells, "nets": {name: describe(net) for name, net in sorted(nets.items())}}


target = os.environ["RESET_ROUTES_OUT"]
try:
    result = collect()
except TooLong as error:
    result = {"error": str(error)}
except Exception:
    # A failure here must not stop a routed run, so it is written into the
    # file, where the check reports it.
    result = {"error": traceback.format_exc()}
with open(target, "w") as handle:
    json.dump(result, handle, indent=1, sort_keys=True)
print("reset_routes: %s nets written to %s" % (len(result.get("nets", {})) or "no", target))
