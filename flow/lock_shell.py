# ===========================================================================
# lock_shell.py : shell cells locked to the saved placement
# ===========================================================================

import json
import os
import sys

sys.path.insert(0, os.environ["FLOW_DIR"])
from cell_keys import SHARED, cell_keys, is_shell

with open(os.environ["SHELL_PLACEMENT"]) as handle:
    saved = {entry["key"]: entry for entry in json.load(handle).values()
             if is_shell(entry["key"])}

keys = cell_keys(ctx)
current = {}
errors = []
for name, cell in ctx.cells:
    key = keys[name]
    if key is None:
        errors.append("no stable key for cell %s" % name)
    elif is_shell(key):
        current[key] = cell

# ---- same shell cells ---------------------------------------------------------
for key in sorted(set(saved) - set(current)):
    errors.append("shell cell missing: %s" % key)
for key in sorted(set(current) - set(saved)):
    errors.append("shell cell added: %s" % key)
for key in sorted(set(saved) & set(current)):
    if str(current[key].type) != saved[key]["type"]:
        errors.append("shell cell %s is %s, saved as %s" % (key, current[key].type, saved[key]["type"]))

# ---- no shell cell clustered with the core ------------------------------------
# The packer pairs a LUT with a flip-flop that is its only load, and the pair
# is placed as one. A core LUT paired so with a shell flip-flop is an error in
# the core's netlist. A constant driver is paired with one flip-flop whose DI
# it feeds. When that flip-flop is in the shell, the constant driver is locked
# into the LUT beside the flip-flop's saved place, or the placer would carry
# the shell flip-flop along with it.
partners = {}
partner_flops = {}
for key, cell in sorted(current.items()):
    if str(cell.type) != "TRELLIS_FF":
        continue
    for port_name, port in cell.ports:
        net = port.net
        if str(port_name) != "DI" or net is None or net.driver.cell is None:
            continue
        driver = net.driver.cell
        driver_key = keys[str(driver.name)]
        if str(driver.type) != "TRELLIS_COMB" or is_shell(driver_key):
            continue
        if driver_key in SHARED:
            if str(driver.name) in partners:
                errors.append("constant driver %s feeds the DI of more than one shell flip-flop" % driver.name)
            elif key in saved:
                partners[str(driver.name)] = saved[key]["bel"].replace(".FF", ".K")
                partner_flops[str(driver.name)] = cell
        elif len(net.users) == 1:
            errors.append("core LUT %s drives shell flip-flop %s through net %s"
                          % (driver.name, key, net.name))

# The packer picks the flip-flop it pairs with a constant driver, and with a
# different core it can pick a shell flip-flop whose saved slice has that LUT
# taken by another shell cell. Such a flip-flop takes the constant through its
# M input instead, as the packer does for every other flip-flop with a
# constant input, and the constant driver is left to the placer.
saved_bels = {entry["bel"] for entry in saved.values()}
rerouted = []
for name, bel in sorted(partners.items()):
    if bel in saved_bels:
        flop = partner_flops[name]
        flop_ports = {}
        for port_name, port in flop.ports:
            flop_ports[str(port_name)] = port
        net = flop_ports["DI"].net
        if "M" not in flop_ports:
            flop.addInput("M")
        elif flop_ports["M"].net is not None:
            errors.append("constant driver %s pairs with shell flip-flop %s, %s holds a shell cell and "
                          "its M input is used" % (name, flop.name, bel))
            continue
        net_name = str(net.name)
        ctx.disconnectPort(str(flop.name), "DI")
        ctx.connectPort(net_name, str(flop.name), "M")
        rerouted.append(name)
        print("lock_shell: shell flip-flop %s takes %s through M, since %s holds a shell cell"
              % (flop.name, net_name, bel))
for name in rerouted:
    del partners[name]

# ---- lock ---------------------------------------------------------------------
locked = 0
if not errors:
    for key in sorted(saved):
        cell = current[key]
        bel = saved[key]["bel"]
        if cell.bel is not None:
            if str(cell.bel) != bel:
                errors.append("shell cell %s was put at %s before placement, saved at %s" % (key, cell.bel, bel))
            continue
        # The placer binds cells that carry a BEL attribute itself, and binding
        # them here first would make it fail.
        if "BEL" in cell.attrs:
            if str(cell.attrs["BEL"]) != bel:
                errors.append("shell cell %s has BEL %s, saved at %s" % (key, cell.attrs["BEL"], bel))
            continue
        if not ctx.checkBelAvail(bel):
            errors.append("bel %s of shell cell %s is taken by %s" % (bel, key, ctx.getBoundBelCell(bel).name))
            continue
        ctx.bindBel(bel, cell, STRENGTH_LOCKED)
        locked += 1

    for name, bel in sorted(partners.items()):
        if not ctx.checkBelAvail(bel):
            errors.append("bel %s for constant driver %s is taken" % (bel, name))
            continue
        ctx.bindBel(bel, ctx.cells[name], STRENGTH_LOCKED)

for error in errors[:50]:
    print("lock_shell: ERROR: %s" % error)
if errors:
    raise SystemExit("lock_shell: %d errors, %d shell cells saved" % (len(errors), len(saved)))
print("lock_shell: %d shell cells locked, %d placed by the packer or a BEL attribute, %d constant drivers locked"
      % (locked, len(saved) - locked, len(partners)))
sys.stdout.flush()
