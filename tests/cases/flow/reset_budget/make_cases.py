#!/usr/bin/env python3
# ===========================================================================
# make_cases.py : arcs files for the reset race check (flow/reset_budget.py)
# ===========================================================================
# Generated files: good.json and the bad inputs beside it are written by this
# script and committed with it. Each MAC gets the nets of the netlist of the
# shell: the receive and transmit resets on the LSR pins of their host
# synchronizers and capture enables, core_rst_near on u_core_at_tx and, through
# a LUT, on u_core_hold, and the ways back to u_core_hold. Delays are in ns.
import copy
import json
import os

HERE = os.path.dirname(os.path.abspath(__file__))


def mac(n):
    p = "u_shell.g_mac[%d].u_mac." % n
    c = p + "u_counters."
    f = p + "u_tx_fifo."
    cells, nets = {}, {}

    def ff(name):
        cells[name] = "TRELLIS_FF"
        return name

    def lut(name):
        cells[name] = "TRELLIS_COMB"
        return name

    def net(name, driver, users):
        nets[p + name] = {"driver": list(driver), "users": [list(u) for u in users]}

    for side in ("rx", "tx"):
        src = ff(p + "u_%s_reset.rst_out_TRELLIS_FF_Q" % side)
        down = [ff(c + "u_%s_down.chain_TRELLIS_FF_Q" % side), ff(c + "u_%s_down.chain_TRELLIS_FF_Q_1" % side),
                ff(c + "u_%s_down.rst_out_TRELLIS_FF_Q" % side)]
        cap = ff(c + "%s_read_capture_TRELLIS_FF_Q" % side)
        copy_q = ff(c + "%s_down_q_TRELLIS_FF_Q" % side)
        # a written bit under a name that synthesis made up, and a framing
        # register outside the counters, both on the same reset
        written = ff(c + "%s_write_q_TRELLIS_FF_CE_Q_LUT4_B_C_TRELLIS_FF_Q" % side)
        framing = ff(p + "u_%s.state_TRELLIS_FF_Q" % side)
        net("%s_reset" % side, (src, "Q", "TRELLIS_FF"),
            [(d, "LSR", "TRELLIS_FF", 2.1 + 0.1 * k) for k, d in enumerate(down)]
            + [(cap, "LSR", "TRELLIS_FF", 1.4), (written, "LSR", "TRELLIS_FF", 1.2),
               (framing, "LSR", "TRELLIS_FF", 0.2)])
        # cells that synthesis names after the copy's nets, which the check
        # must not take for the copy
        decoy_lut = lut(c + "%s_down_q_LUT4_B" % side)
        decoy_ff = ff(c + "%s_down_q_LUT4_B_Z_LUT4_D_Z_TRELLIS_FF_CE" % side)
        net("u_counters.%s_down" % side, (down[2], "Q", "TRELLIS_FF"),
            [(copy_q, "DI", "TRELLIS_FF", 0.6), (decoy_lut, "B", "TRELLIS_COMB", 0.9)])
        net("u_counters.%s_down_decoy" % side, (decoy_lut, "F", "TRELLIS_COMB"),
            [(decoy_ff, "CE", "TRELLIS_FF", 0.3)])
    near = ff(p + "core_rst_near_TRELLIS_FF_Q")
    at_tx = [ff(f + "u_core_at_tx.chain_TRELLIS_FF_Q"), ff(f + "u_core_at_tx.chain_TRELLIS_FF_Q_1"),
             ff(f + "u_core_at_tx.rst_out_TRELLIS_FF_Q")]
    hold = [ff(f + "u_core_hold.chain_TRELLIS_FF_Q"), ff(f + "u_core_hold.chain_TRELLIS_FF_Q_1"),
            ff(f + "u_core_hold.rst_out_TRELLIS_FF_Q")]
    fifo = [ff(f + "u_fifo_hold.chain_TRELLIS_FF_Q"), ff(f + "u_fifo_hold.chain_TRELLIS_FF_Q_1"),
            ff(f + "u_fifo_hold.rst_out_TRELLIS_FF_Q")]
    fifo_hold = ff(f + "fifo_hold_TRELLIS_FF_Q")
    or_core = lut(f + "core_hold_or_LUT4_Z")
    or_tx = lut(f + "tx_hold_or_LUT4_Z")
    net("core_rst_near", (near, "Q", "TRELLIS_FF"),
        [(d, "LSR", "TRELLIS_FF", 3.0 + 0.1 * k) for k, d in enumerate(at_tx)] + [(or_core, "A", "TRELLIS_COMB", 0.8)])
    net("u_tx_fifo.core_hold_request", (or_core, "F", "TRELLIS_COMB"), [(d, "LSR", "TRELLIS_FF", 0.5) for d in hold])
    net("u_tx_fifo.core_at_tx", (at_tx[2], "Q", "TRELLIS_FF"), [(or_tx, "B", "TRELLIS_COMB", 0.7)])
    net("u_tx_fifo.tx_hold_request", (or_tx, "F", "TRELLIS_COMB"), [(d, "LSR", "TRELLIS_FF", 0.4) for d in fifo])
    net("u_tx_fifo.tx_hold", (fifo[2], "Q", "TRELLIS_FF"), [(fifo_hold, "DI", "TRELLIS_FF", 0.3)])
    net("u_tx_fifo.fifo_hold", (fifo_hold, "Q", "TRELLIS_FF"), [(or_core, "C", "TRELLIS_COMB", 1.1)])
    return cells, nets


def build():
    data = {"cells": {}, "nets": {}}
    for n in range(8):
        cells, nets = mac(n)
        data["cells"].update(cells)
        data["nets"].update(nets)
    return data


def write(name, data):
    with open(os.path.join(HERE, name), "w") as handle:
        if isinstance(data, str):
            handle.write(data)
        else:
            json.dump(data, handle, indent=1, sort_keys=True)
            handle.write("\n")


good = build()
write("good.json", good)

# the receive reset of MAC 4 reaches its host synchronizer 70 ns late
late = copy.deepcopy(good)
for user in late["nets"]["u_shell.g_mac[4].u_mac.rx_reset"]["users"]:
    if "u_rx_down" in user[0]:
        user[3] = 71.4
write("rx_late.json", late)

# the receive reset of MAC 3 reaches its host synchronizer 56.5 ns late,
# within the bound against the capture enable (1.4 ns) but not against a
# written bit of the counters that it reaches at 0.1 ns
written = copy.deepcopy(good)
for user in written["nets"]["u_shell.g_mac[3].u_mac.rx_reset"]["users"]:
    if "u_rx_down" in user[0]:
        user[3] = 56.5
    if "rx_write_q" in user[0]:
        user[3] = 0.1
write("written_early.json", written)

# core_rst_near of MAC 2 reaches u_core_at_tx 80 ns late
hold = copy.deepcopy(good)
for user in hold["nets"]["u_shell.g_mac[2].u_mac.core_rst_near"]["users"]:
    if "u_core_at_tx" in user[0]:
        user[3] = 80.0
write("hold_late.json", hold)

# an arc without a routed delay
unrouted = copy.deepcopy(good)
unrouted["nets"]["u_shell.g_mac[1].u_mac.tx_reset"]["users"][0][3] = None
write("unrouted.json", unrouted)

# MAC 7 missing
missing = copy.deepcopy(good)
missing["cells"] = {k: v for k, v in missing["cells"].items() if not k.startswith("u_shell.g_mac[7].")}
missing["nets"] = {k: v for k, v in missing["nets"].items() if not k.startswith("u_shell.g_mac[7].")}
write("mac_missing.json", missing)

# the capture enable of MAC 0 on a reset net of its own
split = copy.deepcopy(good)
users = split["nets"]["u_shell.g_mac[0].u_mac.rx_reset"]["users"]
split["nets"]["u_shell.g_mac[0].u_mac.rx_reset"]["users"] = [u for u in users if "u_rx_down" in u[0]]
split["nets"]["u_shell.g_mac[0].u_mac.rx_reset_copy"] = {
    "driver": ["u_shell.g_mac[0].u_mac.rx_reset_copy_TRELLIS_FF_Q", "Q", "TRELLIS_FF"],
    "users": [u for u in users if "u_rx_down" not in u[0]]}
write("split_net.json", split)

# the post-route script failed in nextpnr
write("script_error.json", {"error": "Traceback (most recent call last): ..."})

# not JSON
write("truncated.json", json.dumps(good)[:5000])
