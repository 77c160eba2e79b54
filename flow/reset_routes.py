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
import traceback

CELLS = re.compile(
    r"^u_shell\.g_mac\[\d\]\.u_mac\."
    r"(?:u_rx_reset\.|u_tx_reset\.|core_rst_near"
    r"|u_counters\.(?:u_rx_down\.|u_tx_down\.|rx_read_capture|tx_read_capture|rx_down_q|tx_down_q)"
    r"|u_tx_fifo\.(?:u_core_at_tx\.|u_fifo_hold\.|u_core_hold\.|fifo_hold))")
LOGIC_OUTPUTS = ("F", "OFX")


def items(sequence):
    result = []
    step = iter(sequence)
    while True:
        try:
            result.append(next(step))
        except StopIteration:
            return result


def arc(net, user):
    """Routed delay of one arc in ns, None when the net has no routing to read."""
    if not items(net.wires):
        return None
    return round(ctx.getDelayNS(ctx.getNetinfoRouteDelay(net, user)), 3)


def describe(net):
    driver = net.driver
    entry = {"driver": None, "users": []}
    if driver is not None and driver.cell is not None:
        entry["driver"] = [driver.cell.name, driver.port, driver.cell.type]
    for user in items(net.users):
        entry["users"].append([user.cell.name, user.port, user.cell.type, arc(net, user)])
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
            if net is None or net.name in nets or net.name.startswith("$PACKER_"):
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
except Exception:
    # A failure here must not stop a routed run, so it is written into the
    # file, where the check reports it.
    result = {"error": traceback.format_exc()}
with open(target, "w") as handle:
    json.dump(result, handle, indent=1, sort_keys=True)
print("reset_routes: %s nets written to %s" % (len(result.get("nets", {})) or "no", target))
