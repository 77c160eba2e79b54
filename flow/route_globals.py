# ===========================================================================
# route_globals.py : DCCA nets that the global router leaves open
# ===========================================================================

# nextpnr 0.11 gives a DCCA net that feeds anything but a slice clock (a block
# RAM clock, a PLL input, an LSR) only global lines 0 to 7. The eight receive
# clocks hold those lines, so the core and transmit clocks, the reference and
# the reset buffers are skipped, and the router skips every global net, which
# leaves them unrouted with no error. This runs after routing and routes each
# such net as nextpnr's global router would: from the DCCA to the four
# quadrant lines of a free global, then through the spine and row taps to
# each load. LSR inputs take only lines 4 to 8, 14 and 15, so reset nets are
# routed first. Any load left open stops the run.

import json
import os
import re

CLOCK_PINS = {("TRELLIS_FF", "CLK"), ("TRELLIS_COMB", "WCK"), ("IOLOGIC", "CLK"), ("SIOLOGIC", "CLK"),
              ("DP16KD", "CLKA"), ("DP16KD", "CLKB"), ("EHXPLLL", "CLKI")}
RESET_PINS = {("TRELLIS_FF", "LSR")}
RESET_LINES = [15, 14, 8, 7, 6, 5, 4]
GENERAL_WIRE = re.compile(r"^([NSEW]\d_)?[HV]0\d")
QUADRANTS = ("UL", "UR", "LL", "LR")


def pip_list(iterator):
    result = []
    step = iter(iterator)
    while True:
        try:
            result.append(next(step))
        except StopIteration:
            return result


def location(wire):
    x, y, _ = wire.split("/", 2)
    return int(x[1:]), int(y[1:])


def basename(wire):
    return wire.split("/", 2)[2]


# ---- device clock layout -----------------------------------------------------
globals_file = os.path.join(os.environ.get("TRELLIS_DB", "/usr/local/share/trellis/database"),
                            "ECP5", "LFE5U-85F", "globals.json")
layout = json.load(open(globals_file))


def tap_of(x):
    for name, tap in layout["taps"].items():
        column = int(name[1:])
        if tap["lx0"] <= x <= tap["lx1"]:
            return column, "L"
        if tap["rx0"] <= x <= tap["rx1"]:
            return column, "R"
    raise KeyError(x)


def spine_of(column, y):
    for quadrant, box in layout["quadrants"].items():
        if box["y0"] <= y <= box["y1"] and (quadrant + str(column)) in layout["spines"]:
            spine = layout["spines"][quadrant + str(column)]
            return spine["x"], spine["y"]
    raise KeyError((column, y))


# ---- routing steps -------------------------------------------------------------
def bind_pip(pip, net):
    if ctx.getBoundPipNet(pip) is None:
        ctx.bindPip(pip, net, STRENGTH_LOCKED)


def route_to_quadrants(net, source, line):
    targets = {"X0/Y0/G_%sPCLK%d" % (quadrant, line) for quadrant in QUADRANTS}
    reached = {source: None}
    queue = [source]
    for wire in queue:
        if len(reached) > 20000:
            break
        for pip in pip_list(ctx.getPipsDownhill(wire)):
            target = ctx.getPipDstWire(pip)
            if target in reached:
                continue
            owner = ctx.getBoundWireNet(target)
            if owner is not None and owner.name != net.name:
                continue
            reached[target] = pip
            queue.append(target)
    missing = sorted(targets - set(reached))
    if missing:
        return missing
    if ctx.getBoundWireNet(source) is None:
        ctx.bindWire(source, net, STRENGTH_LOCKED)
    for target in sorted(targets):
        wire = target
        while reached[wire] is not None and ctx.getBoundWireNet(wire) is None:
            pip = reached[wire]
            ctx.bindPip(pip, net, STRENGTH_LOCKED)
            wire = ctx.getPipSrcWire(pip)
    return []


def route_row(net, tile_wire, line):
    x, y = location(tile_wire)
    if ctx.getBoundWireNet(tile_wire) is None:
        ctx.bindWire(tile_wire, net, STRENGTH_LOCKED)
    column, side = tap_of(x)
    tap_wire = "X%d/Y%d/%s_HPBX%02d00" % (column, y, side, line)
    if ctx.getBoundWireNet(tap_wire) is None:
        bind_pip(pip_list(ctx.getPipsUphill(tap_wire))[0], net)
    spine_x, spine_y = spine_of(column, y)
    spine_wire = "X%d/Y%d/G_VPTX%02d00" % (spine_x, spine_y, line)
    owner = ctx.getBoundWireNet(spine_wire)
    if owner is None:
        bind_pip(pip_list(ctx.getPipsUphill(spine_wire))[0], net)
    elif owner.name != net.name:
        raise RuntimeError("spine %s belongs to %s" % (spine_wire, owner.name))


def route_sink(net, sink, line):
    row_wire = "G_HPBX%02d00" % line
    reached = {sink: None}
    queue = [sink]
    found = None
    for wire in queue:
        owner = ctx.getBoundWireNet(wire)
        if (owner is not None and owner.name == net.name) or basename(wire) == row_wire:
            found = wire
            break
        if len(reached) > 400:
            break
        for pip in pip_list(ctx.getPipsUphill(wire)):
            source = ctx.getPipSrcWire(pip)
            name = basename(source)
            if source in reached or GENERAL_WIRE.match(name):
                continue
            if "HPBX" in name and name != row_wire:
                continue
            owner = ctx.getBoundWireNet(source)
            if owner is not None and owner.name != net.name:
                continue
            reached[source] = pip
            queue.append(source)
    if found is None:
        return False
    if basename(found) == row_wire and ctx.getBoundWireNet(found) is None:
        route_row(net, found, line)
    wire = found
    while reached[wire] is not None:
        pip = reached[wire]
        bind_pip(pip, net)
        wire = ctx.getPipDstWire(pip)
    return True


# ---- open DCCA nets ------------------------------------------------------------
errors = []
buffers = [cell for cell_name, cell in list(ctx.cells) if cell.type == "DCCA"]
buffers.sort(key=lambda cell: 0 if cell.ports["CLKO"].net is not None and any(
    (user.cell.type, user.port) in RESET_PINS for user in pip_list(cell.ports["CLKO"].net.users)) else 1)
for cell in buffers:
    net = cell.ports["CLKO"].net
    if net is None:
        continue
    source = ctx.getBelPinWire(cell.bel, "CLKO")
    sinks = []
    kinds = set()
    for user in pip_list(net.users):
        kind = (user.cell.type, user.port)
        if kind not in CLOCK_PINS and kind not in RESET_PINS:
            errors.append("%s drives %s.%s, which no global line reaches" % (net.name, user.cell.name, user.port))
            continue
        kinds.add(kind)
        wire = ctx.getBelPinWire(user.cell.bel, user.port)
        owner = ctx.getBoundWireNet(wire)
        if owner is None or owner.name != net.name:
            sinks.append(wire)
    if not sinks:
        continue
    lines = RESET_LINES if kinds & RESET_PINS else list(range(15, -1, -1))
    line = next((n for n in lines
                 if all(ctx.checkWireAvail("X0/Y0/G_%sPCLK%d" % (q, n)) for q in QUADRANTS)), None)
    if line is None:
        errors.append("%s: no free global line among %s" % (net.name, lines))
        continue
    missing = route_to_quadrants(net, source, line)
    if missing:
        errors.append("%s: no route from %s to %s" % (net.name, source, ", ".join(missing)))
        continue
    unrouted = [sink for sink in sorted(set(sinks)) if not route_sink(net, sink, line)]
    for sink in unrouted[:10]:
        errors.append("%s: no route from global %d to %s" % (net.name, line, sink))
    print("route_globals: %s on global %d, %d sink wires, %d unrouted" % (net.name, line, len(set(sinks)), len(unrouted)))
    if kinds & RESET_PINS:
        feed = cell.ports["CLKI"].net
        for user in pip_list(feed.users):
            if user.cell.name == cell.name:
                delay = ctx.getDelayNS(ctx.getNetinfoRouteDelay(feed, user))
                print("route_globals: %s reaches %s after %.2f ns of general routing" % (feed.name, cell.name, delay))

for error in errors:
    print("route_globals: ERROR: " + error)
if errors:
    raise SystemExit("route_globals: %d errors" % len(errors))
print("route_globals: every DCCA load is on a global line")
