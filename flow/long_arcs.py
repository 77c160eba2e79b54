# ===========================================================================
# long_arcs.py : driver-to-sink distances of a placement, before routing
# ===========================================================================

# A pre-route hook for diagnostics. nextpnr 0.11 prints no critical path
# before routing, so the long connections of a placement are listed by their
# Manhattan distance in tiles, summed per pair of units, and the run then
# ends without routing. Clock nets on the global network are left out.

import collections
import os
import re

LONG = 40


def unit(name):
    parts = re.sub(r"\$.*", "", name).split(".")
    return ".".join(parts[:3]) if parts[0] in ("u_core", "u_shell") else parts[0]


def location(cell):
    place = ctx.getBelLocation(cell.bel)
    return place.x, place.y


arcs = []
for net_name, net in ctx.nets:
    driver = net.driver.cell
    if driver is None or driver.bel is None or str(net_name).startswith("$glbnet"):
        continue
    source = location(driver)
    for user in net.users:
        if user.cell is None or user.cell.bel is None:
            continue
        sink = location(user.cell)
        distance = abs(sink[0] - source[0]) + abs(sink[1] - source[1])
        arcs.append((distance, str(net_name), str(driver.name), str(user.cell.name), str(user.port),
                     source, sink, len(net.users)))
arcs.sort(reverse=True)

pairs = collections.Counter()
worst = {}
for arc in arcs:
    if arc[0] < LONG:
        break
    pair = (unit(arc[2]), unit(arc[3]))
    pairs[pair] += 1
    worst.setdefault(pair, arc)

with open(os.environ["LONG_ARCS_OUT"], "w") as handle:
    handle.write("arcs: %d\n" % len(arcs))
    handle.write("arcs of %d tiles or more: %d\n" % (LONG, sum(pairs.values())))
    handle.write("mean length: %.2f tiles\n" % (sum(arc[0] for arc in arcs) / max(1, len(arcs))))
    handle.write("\nlong arcs by pair of units, with the longest of each\n")
    for pair, count in pairs.most_common(40):
        arc = worst[pair]
        handle.write("%6d  %s -> %s  %d tiles, net %s, (%d,%d) -> (%d,%d), fan-out %d\n"
                     % (count, pair[0], pair[1], arc[0], arc[1], arc[5][0], arc[5][1],
                        arc[6][0], arc[6][1], arc[7]))
print("long_arcs: %d arcs, %d of %d tiles or more, written to %s"
      % (len(arcs), sum(pairs.values()), LONG, os.environ["LONG_ARCS_OUT"]))
os.sys.stdout.flush()
# The diagnostic ends here; routing is not wanted.
os._exit(0)
