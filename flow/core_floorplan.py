# ===========================================================================
# core_floorplan.py : per-port core regions for the variant runs
# ===========================================================================
#
# Each port's units sit in a band of rows beside the MAC that serves it:
# ports 0 to 3 beside shell_left, ports 4 to 7 beside shell_right. The bands
# follow the rows where the shell placement put each MAC's core-side FIFOs
# (runs/2026-12-22-locked-shell.md), and reach into the shell's own regions,
# whose free sites the core may use. Cells outside every zone, the crossbar's
# scheduling and the core registers among them, are placed anywhere.
#
# FLOW_FLOORPLAN selects what a port zone holds:
#   none        no core region (the runs before the floorplan)
#   ports       guard, parser, access check, shaper and editor of the port
#   ports+xbar  the above and the port's crossbar ingress and egress
#
# The module is imported by lock_shell.py, which gives it the cell keys and
# the slices that core cells must stay out of.

import os
import re

# tile rectangles (x0, y0, x1, y1) of each port's zone
ZONES = {
    "ports": {
        0: [(2, 2, 38, 24)],
        1: [(2, 25, 38, 47)],
        3: [(2, 48, 38, 70)],
        2: [(2, 71, 38, 93)],
        6: [(64, 2, 124, 15)],
        5: [(64, 16, 124, 28)],
        7: [(64, 29, 124, 41)],
        4: [(64, 42, 124, 55)],
    },
    # With the crossbar's port halves each zone needs about 5,900 logic
    # cells, so the zones cover the device: the left ports take the columns
    # up to 50, the right ports the rest, each right band reaching down into
    # shell_bottom.
    "ports+xbar": {
        0: [(2, 2, 50, 24)],
        1: [(2, 25, 50, 47)],
        3: [(2, 48, 50, 70)],
        2: [(2, 71, 50, 93)],
        6: [(51, 2, 124, 20)],
        5: [(51, 21, 124, 39)],
        7: [(51, 40, 124, 57)],
        4: [(51, 58, 124, 93)],
    },
}

UNITS = {
    "ports": r"u_core\.g_port\[(\d)\]\.",
    "ports+xbar": r"u_core\.(?:g_port\[(\d)\]\.|u_xbar\.g_(?:ingress|egress)\[(\d)\]\.)",
}

LOGIC = ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW")
PLACEABLE = LOGIC + ("DP16KD",)


def zone_of(key, pattern):
    match = re.search(pattern, key or "")
    if match is None:
        return None
    return int(next(group for group in match.groups() if group is not None))


def apply(ctx, keys, is_core, blocked_slices):
    """Constrain core cells; return the number of cells given a zone."""
    plan = os.environ.get("FLOW_FLOORPLAN", "none")
    if plan == "none":
        return 0
    if plan not in ZONES:
        raise SystemExit("core_floorplan: unknown floorplan %r" % plan)
    zones = ZONES[plan]
    pattern = UNITS[plan]
    blocked = tuple(name + "." for name in blocked_slices)

    assigned = {}
    for name, cell in ctx.cells:
        if str(cell.type) not in PLACEABLE or not is_core(keys[name] or ""):
            continue
        port = zone_of(keys[name], pattern)
        if port is not None:
            assigned[name] = port

    # A flip-flop placed with the LUT that drives its DI alone takes the
    # LUT's zone, else the pair would ask for two regions.
    for name, cell in ctx.cells:
        if str(cell.type) != "TRELLIS_FF" or not is_core(keys[name] or ""):
            continue
        for port_name, port in cell.ports:
            net = port.net
            if str(port_name) != "DI" or net is None or net.driver.cell is None:
                continue
            driver = str(net.driver.cell.name)
            if str(net.driver.cell.type) == "TRELLIS_COMB" and len(net.users) == 1:
                if driver in assigned:
                    assigned[name] = assigned[driver]
                else:
                    assigned.pop(name, None)

    # regions, without the blocked slices, in one pass over the BELs
    capacity = {port: 0 for port in zones}
    for port in zones:
        ctx.createRectangularRegion("core_port_%d" % port, 0, 0, 0, 0)
    for bel in ctx.getBels():
        bel_name = str(bel)
        if bel_name.startswith(blocked):
            continue
        location = ctx.getBelLocation(bel)
        for port, rectangles in zones.items():
            if any(x0 <= location.x <= x1 and y0 <= location.y <= y1
                   for x0, y0, x1, y1 in rectangles):
                ctx.addBelToRegion("core_port_%d" % port, bel)
                if bel_name.endswith((".K0", ".K1")) and ctx.checkBelAvail(bel):
                    capacity[port] += 1

    demand = {port: 0 for port in zones}
    for name, port in sorted(assigned.items()):
        ctx.constrainCellToRegion(name, "core_port_%d" % port)
        if str(ctx.cells[name].type) == "TRELLIS_COMB":
            demand[port] += 1

    errors = 0
    for port in sorted(zones):
        share = 100.0 * demand[port] / max(capacity[port], 1)
        print("core_floorplan: port %d zone %s: %d logic cells in %d free LUT sites (%.1f%%)"
              % (port, zones[port], demand[port], capacity[port], share))
        # A zone above nine tenths would leave legalisation searching for
        # sites for hours; it fails here instead.
        if share > 90.0:
            print("core_floorplan: ERROR: port %d zone is filled above 90%%" % port)
            errors += 1
    if errors:
        raise SystemExit("core_floorplan: %d zones too full" % errors)
    print("core_floorplan: %s, %d core cells given a port zone" % (plan, len(assigned)))
    return len(assigned)
