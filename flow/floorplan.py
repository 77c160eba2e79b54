# ===========================================================================
# floorplan.py : shell and core regions for the shell placement
# ===========================================================================

import re

# ---- regions, in tile coordinates (x0, y0, x1, y1) -------------------------------
REGIONS = {
    "shell_left":   [(2, 2, 13, 93)],
    "shell_right":  [(104, 2, 124, 55)],
    "shell_bottom": [(70, 56, 124, 93)],
    "core":         [(14, 2, 103, 55), (14, 56, 69, 93)],
}

# ---- cell rules, first match wins ---------------------------------------------------
RULES = [
    (r"^u_shell\.g_mac\[[0-3]\]\.", "shell_left"),
    (r"^u_shell\.g_mac\[[4-7]\]\.", "shell_right"),
    (r"^u_shell\.",                  "shell_bottom"),
    (r"^u_core\.",                   "core"),
]

tiles = {}
for bel in ctx.getBels():
    location = ctx.getBelLocation(bel)
    tiles.setdefault((location.x, location.y), []).append(bel)

for name, rectangles in REGIONS.items():
    x0, y0, x1, y1 = rectangles[0]
    ctx.createRectangularRegion(name, x0, y0, x1, y1)
    for x0, y0, x1, y1 in rectangles[1:]:
        for (x, y), bels in tiles.items():
            if x0 <= x <= x1 and y0 <= y <= y1:
                for bel in bels:
                    ctx.addBelToRegion(name, bel)

# ---- assignment ---------------------------------------------------------------
# Only logic and block RAM cells are constrained. I/O, PLL and clock buffer
# cells are placed by their pins and BEL attributes.
PLACEABLE = {"TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD"}

assigned = {}
for name, cell in ctx.cells:
    if str(cell.type) not in PLACEABLE:
        continue
    for pattern, region in RULES:
        if re.match(pattern, name):
            assigned[name] = region
            break

# The packer places a flip-flop together with a LUT whose only load it is, so
# such a flip-flop takes the region of its LUT. Otherwise a shell LUT paired
# with a stub flip-flop would ask for two regions and legalisation would
# never end.
for name, cell in ctx.cells:
    if str(cell.type) != "TRELLIS_FF":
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

counts = {name: 0 for name in REGIONS}
for name, region in sorted(assigned.items()):
    ctx.constrainCellToRegion(name, region)
    counts[region] += 1

for region, count in counts.items():
    print("floorplan: %6d cells in %s" % (count, region))
