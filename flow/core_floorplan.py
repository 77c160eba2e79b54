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

import collections
import os
import re
import sys

# tile rectangles (x0, y0, x1, y1) of each port's zone
ZONES = {
    # Each port takes a band of 23 rows from its side of the device to the
    # middle column. The bands of ports 7 and 4 lie over the SRAM
    # controller and reach eleven columns past the middle into those of
    # ports 3 and 2: at 72% of their free LUT sites the static placer's
    # strict legalisation ran for an hour without end on two tunnel seeds. The first zones, 37 to 61 columns wide and 13 to 23
    # rows high beside the MACs, could not be legalised: the heap placer
    # found no site for cells of port 7, whose zone was 80% full counting
    # free LUTs in slices that shell cells share.
    "ports": {
        0: [(2, 2, 60, 24)],
        1: [(2, 25, 60, 47)],
        3: [(2, 48, 60, 70)],
        2: [(2, 71, 60, 93)],
        6: [(61, 2, 124, 24)],
        5: [(61, 25, 124, 47)],
        7: [(50, 48, 124, 70)],
        4: [(50, 71, 124, 93)],
    },
    # With the crossbar's port halves each zone needs about 6,200 logic
    # cells.
    "ports+xbar": {
        0: [(2, 2, 60, 24)],
        1: [(2, 25, 60, 47)],
        3: [(2, 48, 60, 70)],
        2: [(2, 71, 60, 93)],
        6: [(61, 2, 124, 24)],
        5: [(61, 25, 124, 47)],
        7: [(61, 48, 124, 70)],
        4: [(61, 71, 124, 93)],
    },
}

# Each access check alone in a box of the core region, clear of the shell:
# ports 0 to 3 beside shell_left, ports 4 to 7 between shell_right and the
# SRAM controller that answers their lookups. Neither placer could legalise
# these boxes: the heap placer found no site for access-check cells of ports
# 0 and 6, and the static placer stalled in its last legalisation.
ZONES["access"] = {
    0: [(14, 2, 27, 24)],
    1: [(14, 25, 27, 47)],
    3: [(14, 48, 27, 70)],
    2: [(14, 71, 27, 93)],
    6: [(88, 2, 103, 13)],
    5: [(88, 14, 103, 27)],
    7: [(88, 28, 103, 41)],
    4: [(88, 42, 103, 55)],
}

# The crossbar's ingress halves, each in a box of its own around where the
# free placement put it, keyed 8 + port. Left free, the ingress of port 4
# spread over 60 columns beside the full zones of ports 4 and 7, and its
# paths of four LUTs took 11 ns of routing. This plan stalled in strict
# legalisation on all four seeds it was tried on, with the boxes 42% to 54%
# full, and is not used.
INGRESS = {
    8:  [(26, 2, 50, 18)],
    9:  [(26, 19, 50, 35)],
    11: [(26, 40, 50, 56)],
    10: [(22, 68, 44, 88)],
    14: [(58, 2, 82, 18)],
    13: [(64, 19, 88, 35)],
    15: [(45, 57, 69, 77)],
    12: [(45, 78, 69, 93)],
}
ZONES["ports+ingress"] = {**ZONES["ports"], **INGRESS}

UNITS = {
    "access": r"u_core\.g_port\[(\d)\]\.u_access\.",
    "ports": r"u_core\.g_port\[(\d)\]\.",
    "ports+xbar": r"u_core\.(?:g_port\[(\d)\]\.|u_xbar\.g_(?:ingress|egress)\[(\d)\]\.)",
    "ports+ingress": r"u_core\.(?:g_port\[(\d)\]\.|u_xbar\.g_ingress\[(\d)\]\.)",
}

# zone key added to the port number for each group of the unit pattern
OFFSETS = {"ports+ingress": (0, 8)}

# Block RAMs are left out of the zones: two of the right-hand bands hold no
# free block RAM row, and the placer puts a port's few block RAMs in the
# nearest row anyway.
LOGIC = ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW")
PLACEABLE = LOGIC

# Distributed RAM is left to the placer as well: the LUTs that hold the
# words (mode DPRAM), the write port (TRELLIS_RAMW) and the two LUT sites
# that the packer reserves beside it (mode RAMW_BLOCK). One such RAM takes
# slices A to C of a tile. The static placer's strict legalisation places
# clusters before single cells, largest first, and never moves a cluster
# cell again; the packer makes a cluster of every LUT with the flip-flop that
# its output alone feeds, so by the time a distributed RAM of a full zone is
# placed its tiles are taken by those pairs. With the RAMs in their zones
# the legalisation of the tag variant on the shell of 6c09dd2 ran without
# end on all four seeds; with them left free it ended on all four, in the
# same trial that left every other core cell in its zone
# (runs/2026-12-25-distributed-ram.md). A flip-flop that a RAM's output
# alone feeds keeps its zone, and the packer places it beside the RAM.
LEFT_FREE = ("DPRAM", "RAMW_BLOCK", "RAMW")


def cell_kind(cell):
    """RAMW for a write port, else the MODE of a LUT cell ("" for others)."""
    if str(cell.type) == "TRELLIS_RAMW":
        return "RAMW"
    for entry in entries(cell.params):
        if str(entry.first) == "MODE":
            return str(entry.second).strip()
    return ""


def left_free(cell):
    """True for a cell that no zone holds although its unit has one."""
    return cell_kind(cell) in LEFT_FREE

# Largest share of a zone that its cells may fill, counted by
# slice_demand() against the zone's free slices and, for flip-flops, its
# tiles free of shell flip-flops. Strict legalisation of the static placer
# ran without end at fills of 71.8% (tunnel seeds 3 and 4 of 714d4f3) and
# 73.3% (tag seed 1 of d9210ac) of the zones of ports 4 and 7, and every
# seed placed at 55.0% and below (release 1.0, runs/2026-12-23-zone-fill.md).
LIMIT = 65.0


# ---- block RAM sites --------------------------------------------------------
# With 128 tenants the design uses 206 of the 208 DP16KD, and the placer put
# each block RAM in whatever site was left: the four block RAMs of one
# crossbar ingress buffer, which share their address, lay up to 90 columns
# apart, and a shaper's state and counter RAMs up to 35 rows from its zone
# (tag seed 3 of aa80dde). FLOW_RAMS=rows gives every core block RAM a
# planned site before placement instead, which shortened the placed wire by
# a tenth and left router1 17% to 38% fewer arcs at equal iteration counts
# (runs/2026-12-24-routing-trials.md).
#
# The device has four rows of 52 block RAM sites, at y 22, 46, 70 and 82,
# one inside each band of zones. Each port's 22 block RAMs (crossbar ingress
# buffer 4, parser microcode 1, egress queue index 1, egress queue banks 12,
# shaper counters 2, shaper state 2) take the row of its zone, on its side
# of the device, from the middle column outward in that order: the crossbar
# parts nearest the middle, where the crossbar's transfers meet, and the
# shaper nearest its zone's logic. Every row also holds shell block RAMs (the
# MAC FIFOs and the SRAM controller), 30 in all, so the core's 176 leave two
# sites free and some row sides run short. Groups whose ports are registered
# on both sides (the ingress buffer and the queue index) then move to another
# row side, taking its sites nearest the middle ahead of that side's own
# groups. The moves are the cheapest set that fits every row side, found by
# a depth-first search from the first row side that runs short. A move costs
# the square of its row distance in tiles, 3,000 more if it crosses the
# middle column, and one more for an ingress buffer, so short chains of
# moves to the next row are preferred to one long move, and a group crosses
# the middle only where its side has too few sites. At 100 for a crossing
# the shell of 16b0838 had five groups cross, and router2's overuse at
# iteration 6 on tag seed 4 was 52,268; at 3,000 one crosses and it was
# 48,044 (runs/2026-12-26-release-1.5.md).
RAM_ROWS = {0: 22, 6: 22, 1: 46, 5: 46, 3: 70, 7: 70, 2: 82, 4: 82}
RAM_LEFT_PORTS = (0, 1, 2, 3)
RAM_MIDDLE = 61
RAM_GROUPS = (
    ("ingress", r"u_core\.u_xbar\.g_ingress\[{port}\]\.u_ingress\.buffer\.0\.[0-3]$", 4),
    ("parser", r"u_core\.g_port\[{port}\]\.u_parser\.u_rom\.rom\.0\.0$", 1),
    ("voq", r"u_core\.u_xbar\.g_egress\[{port}\]\.u_egress\.voq\.0\.0$", 1),
    ("queue", r"u_core\.u_xbar\.g_egress\[{port}\]\.u_egress\.g_bank\[[0-2]\]\.queue\.0\.[0-3]$", 12),
    ("counters", r"u_core\.g_port\[{port}\]\.u_shaper\.u_counters\.split_mem\.tenant_(low|high)\.0\.0$", 2),
    ("state", r"u_core\.g_port\[{port}\]\.u_shaper\.split_ram\.ram_(low|high)\.0\.0$", 2),
)
RAM_MOVABLE = {"ingress": 4, "voq": 1}
RAM_MOVES_MAX = 6
# Orders that differ from the one above, per variant and port. In the tag
# variant port 4 takes its shaper's block RAMs next to its parser. In the
# order above they fell among the SRAM controller's block RAMs at the far
# end of row 82, and the placer split that shaper between them and its
# descriptor queue near the middle, with about 650 connections of 40 tiles
# or more across the most congested zone (tag seed 3 of b3aa355); the tag
# seeds routed at half the tunnel pace and were stopped. With this order all
# four tag seeds met every clock (release run of c7a2ea3).
# The tunnel variant keeps the order above. With the tag order its port 4
# access check moved from columns 50 to 80 out to columns 60 to 125, between
# the shaper now near the middle and the SRAM controller, and its slot-stamp
# check to the destination flags took 8.9 ns of routing: seed 3 missed
# core_clk at 92.39 MHz and seeds 1, 2 and 4 were stopped by the time-out
# (release run of c7a2ea3). In the order above tunnel seeds 3, 1 and 4 met
# every clock (release run of b3aa355), with the shaper split as in tag.
# runs/2026-12-24-release-c7a2ea3.md has both runs.
RAM_ORDER = {
    "tag": {4: ("ingress", "parser", "counters", "state", "voq", "queue")},
    "tunnel": {},
}


def ram_side(x):
    return "left" if x < RAM_MIDDLE else "right"


def ram_home(port):
    return (RAM_ROWS[port], "left" if port in RAM_LEFT_PORTS else "right")


def ram_moves(free_sites):
    """Cheapest moves of movable groups that fit every row side.

    Returns {(port, group): (row, side)}. Raises ValueError when no set of
    up to RAM_MOVES_MAX moves fits.
    """
    per_port = sum(size for group, pattern, size in RAM_GROUPS)
    capacity = collections.Counter((y, ram_side(x)) for x, y in free_sites)
    sides = sorted({(row, side) for row in set(RAM_ROWS.values()) for side in ("left", "right")})
    owner = {ram_home(port): port for port in RAM_ROWS}
    load = {side: 0 for side in sides}
    for port in RAM_ROWS:
        load[ram_home(port)] += per_port
    best = [None, None]

    def cost(port, group, target):
        row, side = ram_home(port)
        return (target[0] - row) ** 2 + (3000 if target[1] != side else 0) + (1 if group == "ingress" else 0)

    def search(moved, total, depth):
        if best[0] is not None and total >= best[0]:
            return
        short = [side for side in sides if load[side] > capacity[side]]
        if not short:
            best[0], best[1] = total, list(moved)
            return
        if depth == 0:
            return
        port = owner[short[0]]
        for group, size in RAM_MOVABLE.items():
            if any(m[0] == port and m[1] == group for m in moved):
                continue
            for target in sides:
                if target == short[0]:
                    continue
                load[short[0]] -= size
                load[target] += size
                moved.append((port, group, target))
                search(moved, total + cost(port, group, target), depth - 1)
                moved.pop()
                load[short[0]] += size
                load[target] -= size

    search([], 0, RAM_MOVES_MAX)
    if best[1] is None:
        raise ValueError("no set of %d moves of %s fits the free sites (%s)"
                         % (RAM_MOVES_MAX, " and ".join(RAM_MOVABLE),
                            ", ".join("y%d %s %d" % (row, side, capacity[(row, side)]) for row, side in sides)))
    return {(port, group): target for port, group, target in best[1]}


def ram_plan(free_sites, keys, variant):
    """Planned site of every core block RAM: {cell key: (x, y)}.

    free_sites is the set of (x, y) of DP16KD sites that the shell leaves,
    keys the keys of the core's DP16KD cells, variant "tag" or "tunnel".
    Raises ValueError when the variant is unknown, a cell has no group, a
    group has the wrong size or no set of moves fits the free sites.
    """
    if variant not in RAM_ORDER:
        raise ValueError("unknown variant %r, the plan has %s" % (variant, ", ".join(sorted(RAM_ORDER))))
    moves = ram_moves(free_sites)

    def outward(row, side):
        columns = [x for x, y in free_sites if y == row and ram_side(x) == side]
        return [(x, row) for x in sorted(columns, reverse=(side == "left"))]

    claimed = set()
    elsewhere = {}
    for (port, group), (row, side) in sorted(moves.items()):
        sites = [place for place in outward(row, side) if place not in claimed][:RAM_MOVABLE[group]]
        elsewhere[(port, group)] = sites
        claimed.update(sites)
    plan = {}
    left = sorted(keys)
    for port in sorted(RAM_ROWS):
        sites = iter([place for place in outward(*ram_home(port)) if place not in claimed])
        order = RAM_ORDER[variant].get(port, [group for group, pattern, size in RAM_GROUPS])
        for group, pattern, size in sorted(RAM_GROUPS, key=lambda item: order.index(item[0])):
            expression = re.compile(pattern.format(port=port))
            members = sorted(key for key in left if expression.match(key))
            if len(members) != size:
                raise ValueError("port %d %s: %d block RAMs, the plan has %d" % (port, group, len(members), size))
            if (port, group) in elsewhere:
                places = elsewhere[(port, group)]
            else:
                places = [place for _, place in zip(members, sites)]
            if len(places) != len(members):
                raise ValueError("port %d %s: %d sites for %d block RAMs" % (port, group, len(places), len(members)))
            for key, place in zip(members, places):
                plan[key] = place
                claimed.add(place)
            left = [key for key in left if key not in members]
    if left:
        raise ValueError("%d core block RAMs outside the plan, first %s" % (len(left), left[0]))
    return plan


def place_rams(ctx, keys, is_core, strength):
    """Bind every core DP16KD to its planned site; return the number bound."""
    if os.environ.get("FLOW_RAMS", "free") == "free":
        return 0
    if os.environ["FLOW_RAMS"] != "rows":
        raise SystemExit("core_floorplan: unknown block RAM plan %r" % os.environ["FLOW_RAMS"])
    bels = {}
    for bel in ctx.getBels():
        if str(ctx.getBelType(bel)) == "DP16KD":
            location = ctx.getBelLocation(bel)
            bels[(location.x, location.y)] = bel
    free_sites = {place for place, bel in bels.items() if ctx.checkBelAvail(bel)}
    cells = {}
    for name, cell in ctx.cells:
        if str(cell.type) == "DP16KD" and is_core(keys[name] or ""):
            if cell.bel is not None:
                raise SystemExit("core_floorplan: block RAM %s was placed before the plan" % keys[name])
            cells[keys[name]] = cell
    try:
        plan = ram_plan(free_sites, cells, os.environ.get("FLOW_VARIANT", ""))
    except ValueError as error:
        raise SystemExit("core_floorplan: block RAM plan: %s" % error)
    for key in sorted(plan):
        ctx.bindBel(bels[plan[key]], cells[key], strength)
    rows = collections.Counter(y for x, y in plan.values())
    print("core_floorplan: %d core block RAMs on planned sites, rows %s, %d sites left free"
          % (len(plan), ", ".join("y%d %d" % item for item in sorted(rows.items())),
             len(free_sites) - len(plan)))
    return len(plan)


def entries(mapping):
    step = iter(mapping)
    while True:
        try:
            yield next(step)
        except StopIteration:
            return


def net_name(cell, port):
    for name, info in cell.ports:
        if str(name) == port:
            return "" if info.net is None else str(info.net.name)
    return ""


def slice_demand(cells):
    """Slices that a zone's cells need, with the packing rules of a logic tile.

    Every flip-flop of a tile shares its clock and set/reset with the other
    seven, and the two of a slice share their clock enable as well, so
    flip-flops of different control sets cannot fill each other's slices.
    A distributed RAM's write port takes the third slice of its tile.
    """
    lut_cells = sum(1 for cell in cells if str(cell.type) == "TRELLIS_COMB")
    write_ports = sum(1 for cell in cells if str(cell.type) == "TRELLIS_RAMW")
    by_slice_class = collections.Counter()
    for cell in cells:
        if str(cell.type) != "TRELLIS_FF":
            continue
        params = {str(entry.first): str(entry.second).strip() for entry in entries(cell.params)}
        tile_class = (net_name(cell, "CLK"), net_name(cell, "LSR"), params.get("CLKMUX", ""),
                      params.get("LSRMUX", ""), params.get("SRMODE", ""))
        slice_class = tile_class + (net_name(cell, "CE"), params.get("CEMUX", ""),
                                    params.get("GSR", ""))
        by_slice_class[slice_class] += 1
    slices_by_tile_class = collections.Counter()
    for slice_class, count in by_slice_class.items():
        slices_by_tile_class[slice_class[:5]] += (count + 1) // 2
    ff_slices = sum(slices_by_tile_class.values())
    ff_tiles = sum((count + 3) // 4 for count in slices_by_tile_class.values())
    lut_slices = (lut_cells + 1) // 2 + write_ports
    return lut_slices, ff_slices, ff_tiles, len(by_slice_class)


def zone_fill(lut_slices, ff_tiles, free_slices, free_tiles):
    """Fill in percent: the scarcer of the zone's slices and flip-flop tiles."""
    slice_share = 100.0 * lut_slices / max(free_slices, 1)
    tile_share = 100.0 * ff_tiles / max(free_tiles, 1)
    return max(slice_share, tile_share), slice_share, tile_share


def zone_of(key, pattern, offsets=None):
    match = re.search(pattern, key or "")
    if match is None:
        return None
    for index, group in enumerate(match.groups()):
        if group is not None:
            return int(group) + (offsets[index] if offsets else 0)
    return None


def zone_name(zone):
    return "ingress %d" % (zone - 8) if zone >= 8 else "port %d" % zone


def apply(ctx, keys, is_core, blocked_slices, strength=None):
    """Constrain core cells; return the number of cells given a zone.

    strength is nextpnr's STRENGTH_LOCKED, which binds the planned block RAMs.
    """
    place_rams(ctx, keys, is_core, strength)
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
        port = zone_of(keys[name], pattern, OFFSETS.get(plan))
        if port is not None:
            assigned[name] = port

    # Cells that the packer ties together (a carry chain, a distributed RAM
    # with its write port, a LUT with the flip-flop that its output alone
    # feeds) must share one region, else legalisation finds no site for the
    # group and never ends. Groups are found through those nets, and each
    # takes the zone that most of its members have.
    parent = {}

    def find(name):
        while parent.setdefault(name, name) != name:
            parent[name] = parent[parent[name]]
            name = parent[name]
        return name

    def join(first, second):
        parent[find(first)] = find(second)

    # Every cell not yet placed takes part, because the carry feeds that the
    # packer adds may have no key that names their unit.
    core_cells = {}
    for name, cell in ctx.cells:
        if str(cell.type) in LOGIC and cell.bel is None:
            core_cells[name] = cell
    for name, cell in core_cells.items():
        for port_name, port in cell.ports:
            net = port.net
            if net is None or net.driver.cell is None:
                continue
            driver = str(net.driver.cell.name)
            if driver == name or driver not in core_cells:
                continue
            port_name = str(port_name)
            driver_port = str(net.driver.port)
            tied = (port_name == "FCI" and driver_port == "FCO") or \
                   (str(cell.type) == "TRELLIS_COMB" and port_name.startswith(("WAD", "WD")) and
                    str(net.driver.cell.type) == "TRELLIS_RAMW") or \
                   (port_name == "DI" and str(net.driver.cell.type) == "TRELLIS_COMB" and len(net.users) == 1)
            if tied:
                join(name, driver)

    joined = 0
    members = collections.defaultdict(list)
    for name in core_cells:
        members[find(name)].append(name)
    for group in members.values():
        if len(group) == 1:
            continue
        votes = collections.Counter(assigned[name] for name in group if name in assigned)
        if not votes:
            continue
        port = votes.most_common(1)[0][0]
        for name in group:
            if name not in assigned:
                joined += 1
            assigned[name] = port

    free = [name for name in assigned if left_free(ctx.cells[name])]
    for name in free:
        del assigned[name]

    # regions, without the blocked slices, in one pass over the BELs
    capacity = {port: collections.Counter() for port in zones}
    # The placers draw a region's cells toward its bounding box, so each
    # region is created with the box of its zone; the BELs added after it
    # then decide which sites are legal.
    for port, rectangles in zones.items():
        ctx.createRectangularRegion("core_port_%d" % port,
                                    min(r[0] for r in rectangles), min(r[1] for r in rectangles),
                                    max(r[2] for r in rectangles), max(r[3] for r in rectangles))
    # A LUT site counts only in a slice that no shell cell uses, because a
    # core flip-flop cannot share a slice's clock, reset and enable with the
    # shell's.
    used_slices = set()
    shell_ff_tiles = set()
    for bel in ctx.getBels():
        if not ctx.checkBelAvail(bel):
            used_slices.add(str(bel).rsplit(".", 1)[0])
            if str(ctx.getBelType(bel)) == "TRELLIS_FF":
                location = ctx.getBelLocation(bel)
                shell_ff_tiles.add((location.x, location.y))
    free_slice_names = {port: set() for port in zones}
    free_ff_tiles = {port: set() for port in zones}
    for bel in ctx.getBels():
        bel_name = str(bel)
        if bel_name.startswith(blocked):
            continue
        location = ctx.getBelLocation(bel)
        for port, rectangles in zones.items():
            if any(x0 <= location.x <= x1 and y0 <= location.y <= y1
                   for x0, y0, x1, y1 in rectangles):
                ctx.addBelToRegion("core_port_%d" % port, bel)
                slice_name = bel_name.rsplit(".", 1)[0]
                if slice_name not in used_slices:
                    bel_type = str(ctx.getBelType(bel))
                    capacity[port][bel_type] += 1
                    if bel_type == "TRELLIS_COMB":
                        free_slice_names[port].add(slice_name)
                    # A tile that holds a shell flip-flop has the shell's
                    # clock and set/reset, so core flip-flops need other tiles.
                    if bel_type == "TRELLIS_FF" and (location.x, location.y) not in shell_ff_tiles:
                        free_ff_tiles[port].add((location.x, location.y))

    demand = {port: collections.Counter() for port in zones}
    members_of = collections.defaultdict(list)
    for name, port in sorted(assigned.items()):
        ctx.constrainCellToRegion(name, "core_port_%d" % port)
        demand[port][str(ctx.cells[name].type)] += 1
        members_of[port].append(ctx.cells[name])

    free_slices = {port: len(slices) for port, slices in free_slice_names.items()}
    free_tiles = {port: len(tiles) for port, tiles in free_ff_tiles.items()}
    slice_report = {port: slice_demand(members_of[port]) for port in zones}

    errors = 0
    for port in sorted(zones):
        lut_slices, ff_slices, ff_tiles, control_sets = slice_report[port]
        share, slice_share, tile_share = zone_fill(lut_slices, ff_tiles, free_slices[port],
                                                   free_tiles[port])
        print("core_floorplan: %s zone fill %.1f%%: %d slices of %d free (%.1f%%), flip-flops "
              "in %d slices and %d tiles of %d free (%.1f%%), %d control sets"
              % (zone_name(port), share, lut_slices, free_slices[port], slice_share, ff_slices,
                 ff_tiles, free_tiles[port], tile_share, control_sets))
        # A fuller zone would leave legalisation searching for sites for
        # hours; it fails here instead, and the zone is widened.
        if share > LIMIT:
            print("core_floorplan: ERROR: %s zone filled to %.1f%%, above the limit of %.0f%%"
                  % (zone_name(port), share, LIMIT))
            errors += 1
        line = []
        for kind in PLACEABLE:
            line.append("%s %d/%d" % (kind, demand[port][kind], capacity[port][kind]))
        print("core_floorplan: %s zone %s: %s" % (zone_name(port), zones[port], ", ".join(line)))
    if errors:
        raise SystemExit("core_floorplan: %d zones too full" % errors)
    print("core_floorplan: %s, %d core cells given a port zone, %d of them through their group, "
          "%d cells of distributed RAM left to the placer" % (plan, len(assigned), joined, len(free)))
    # a check of the zones alone ends the run here
    if os.environ.get("FLOORPLAN_EXIT") == "1":
        sys.stdout.flush()
        os._exit(0)
    return len(assigned)
