# ===========================================================================
# lock_shell.py : shell cells locked to the saved placement
# ===========================================================================

import json
import os
import sys

sys.path.insert(0, os.environ["FLOW_DIR"])
from cell_keys import SHARED, cell_keys, is_core, is_shell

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

# ---- data inputs that the saved placement cannot honour ------------------------
# The packer pairs a LUT with a flip-flop whose DI it drives, and the pair is
# placed as one slice position; every other flip-flop takes its data through
# M. When a LUT drives several flip-flops, or is a constant driver feeding
# hundreds, which one it pairs with depends on the whole netlist, so a
# variant can pair differently from the shell placement. A shell flip-flop
# that is left with DI from a LUT not saved beside it cannot be routed, and
# one paired with an unlocked constant driver is carried away with it.
#
# Such a flip-flop takes its data through M, and a constant driver paired
# with a shell flip-flop is locked: beside the flip-flop when that LUT is
# free, else in the nearest LUT that no shell cell holds. A core LUT that is
# the only driver of a shell flip-flop is an error of the core's netlist.
def slice_of(bel):
    return bel.rsplit(".", 1)[0]


saved_bels = {entry["bel"] for entry in saved.values()}
flop_ports = {}
moved_to_m = []
constant_homes = {}
for key, cell in sorted(current.items()):
    if str(cell.type) != "TRELLIS_FF":
        continue
    ports = {}
    for port_name, port in cell.ports:
        ports[str(port_name)] = port
    data = ports.get("DI")
    if data is None or data.net is None or data.net.driver.cell is None:
        continue
    net = data.net
    driver = net.driver.cell
    driver_key = keys[str(driver.name)]
    if str(driver.type) != "TRELLIS_COMB":
        continue
    if not is_shell(driver_key) and driver_key not in SHARED:
        if len(net.users) == 1:
            errors.append("core LUT %s drives shell flip-flop %s through net %s"
                          % (driver.name, key, net.name))
        continue
    partner = saved[key]["bel"].replace(".FF", ".K")
    if driver_key in SHARED:
        if str(driver.name) in constant_homes:
            errors.append("constant driver %s feeds the DI of more than one shell flip-flop" % driver.name)
            continue
        if partner not in saved_bels:
            constant_homes[str(driver.name)] = partner
            continue
        constant_homes[str(driver.name)] = None
    elif saved.get(driver_key, {}).get("bel") == partner:
        continue
    if "M" in ports and ports["M"].net is not None:
        errors.append("shell flip-flop %s has DI from %s, not saved beside it, and its M is used"
                      % (key, driver.name))
        continue
    if "M" not in ports:
        cell.addInput("M")
    net_name = str(net.name)
    ctx.disconnectPort(str(cell.name), "DI")
    ctx.connectPort(net_name, str(cell.name), "M")
    moved_to_m.append((key, str(driver.name)))

# A constant driver whose paired flip-flop now takes M is locked in the
# nearest LUT that no shell cell holds, so the placer never moves the pair.
for name, home in sorted(constant_homes.items()):
    if home is not None:
        continue
    flop = [key for key, driver in moved_to_m if driver == name][0]
    origin = ctx.getBelLocation(saved[flop]["bel"])
    best = None
    for bel in ctx.getBels():
        bel_name = str(bel)
        if not bel_name.endswith((".K0", ".K1")) or bel_name in saved_bels or not ctx.checkBelAvail(bel):
            continue
        location = ctx.getBelLocation(bel)
        distance = abs(location.x - origin.x) + abs(location.y - origin.y)
        if best is None or distance < best[0]:
            best = (distance, bel_name)
    if best is None:
        errors.append("no free LUT for constant driver %s" % name)
    else:
        constant_homes[name] = best[1]

partners = {name: home for name, home in constant_homes.items() if home is not None}

# A flip-flop moved to M after packing still has its old port in the data the
# placer checks slices with, so the placer could put a core cell that uses the
# same M wire into that slice, which router2 then refuses ("attempting to
# reserve sink input path wire"). Core cells are therefore kept out of the
# slices of the moved flip-flops.
blocked = sorted({slice_of(saved[key]["bel"]) for key, driver in moved_to_m})
if blocked:
    blocked_prefixes = tuple(name + "." for name in blocked)
    ctx.createRectangularRegion("core_outside_moved", 0, 0, 0, 0)
    free_bels = 0
    for bel in ctx.getBels():
        bel_name = str(bel)
        if not bel_name.startswith(blocked_prefixes):
            ctx.addBelToRegion("core_outside_moved", bel)
            free_bels += 1
    constrained = 0
    for name, cell in ctx.cells:
        if str(cell.type) in ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW") and is_core(keys[name] or ""):
            ctx.constrainCellToRegion(name, "core_outside_moved")
            constrained += 1
    print("lock_shell: %d core cells kept out of %d slices of moved shell flip-flops" % (constrained, len(blocked)))
for key, driver in moved_to_m[:10]:
    print("lock_shell: shell flip-flop %s takes its data from %s through M" % (key, driver))
print("lock_shell: %d shell flip-flops take their data through M, paired otherwise than in the shell placement"
      % len(moved_to_m))
for name, home in sorted(partners.items()):
    print("lock_shell: constant driver %s locked at %s" % (name, home))

# ---- clock buffers ---------------------------------------------------------------
# The packer binds each global's DCCA to the free DCC nearest its loads, in
# the order of the globals' fanout, so globals that share a DCC tile can take
# each other's slots when a variant orders them otherwise than the stub run.
# Such a DCCA is moved to its saved slot, which the shell placement routed.
moved_buffers = []
if not errors:
    for key in sorted(saved):
        cell = current[key]
        if str(cell.type) == "DCCA" and cell.bel is not None and str(cell.bel) != saved[key]["bel"]:
            moved_buffers.append((key, str(cell.bel)))
    for key, bel in moved_buffers:
        ctx.unbindBel(bel)
    for key, bel in moved_buffers:
        home = saved[key]["bel"]
        if not ctx.checkBelAvail(home):
            errors.append("clock buffer %s was put at %s by the packer, and its saved %s is taken by %s"
                          % (key, bel, home, ctx.getBoundBelCell(home).name))
            continue
        ctx.bindBel(home, current[key], STRENGTH_LOCKED)
        print("lock_shell: clock buffer %s moved from %s to its saved %s" % (key, bel, home))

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

# ---- core floorplan -------------------------------------------------------------
# Port zones for the core (core_floorplan.py), after the lock, so that each
# zone's free sites are counted without the shell's.
import core_floorplan  # noqa: E402

core_floorplan.apply(ctx, keys, is_core, blocked, STRENGTH_LOCKED)
sys.stdout.flush()
