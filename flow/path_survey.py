# ===========================================================================
# path_survey.py : worst register paths of one clock, by unit
# ===========================================================================

# nextpnr 0.11 reports one critical path per clock pair. This hook walks
# every register-to-register path of SURVEY_CLOCK through the placed or
# routed design, with routed arc delays (estimates before routing) and a
# fixed delay per cell type, and lists the worst endpoints and the pairs of
# units their paths join. The cell delays are typical figures of the
# device's speed grade 8 taken from nextpnr's own reports, so arrivals are
# close to nextpnr's, not equal to them.

import collections
import os
import re
import sys

sys.setrecursionlimit(100000)

CLOCK = os.environ.get("SURVEY_CLOCK", "core_clk")
PERIOD = float(os.environ.get("SURVEY_PERIOD", "10.667"))
OUT = os.environ["SURVEY_OUT"]

# typical delays in ns
CLOCK_TO_OUT = {"TRELLIS_FF": 0.52, "DP16KD": 3.90, "TRELLIS_RAMW": 0.0}
THROUGH = {"TRELLIS_COMB": 0.40}
# A LUT used as distributed RAM is written on the clock, so its write
# address, data and enable end a path instead of passing through.
WRITE_PORTS = ("WAD", "WD", "WRE", "WCK")
CARRY = 0.06
SETUP = 0.10


def unit(name):
    name = re.sub(r"^[A-Z]+>", "", name)
    parts = re.sub(r"\$.*", "", name).split(".")
    if parts[0] == "u_core" and len(parts) > 2 and parts[1] == "u_xbar":
        return ".".join(parts[:3])
    if parts[0] in ("u_core", "u_shell"):
        return ".".join(parts[:3]) if len(parts) > 2 else ".".join(parts[:2])
    return parts[0]


def clock_of(cell):
    for port_name, port in cell.ports:
        if str(port_name) in ("CLK", "CLKA", "CLKB") and port.net is not None:
            return str(port.net.name)
    return ""


def on_clock(cell):
    return CLOCK in clock_of(cell)


def route_ns(net, user):
    return ctx.getDelayNS(ctx.getNetinfoRouteDelay(net, user))


# ---- arrival at every combinational output -------------------------------------
arrival = {}
previous = {}


def output_arrival(cell, port_name):
    key = (str(cell.name), port_name)
    if key in arrival:
        return arrival[key]
    kind = str(cell.type)
    if kind in ("TRELLIS_FF", "DP16KD"):
        value = CLOCK_TO_OUT[kind] if on_clock(cell) else None
        arrival[key] = value
        previous[key] = None
        return value
    if kind not in THROUGH:
        arrival[key] = None
        previous[key] = None
        return None
    arrival[key] = None
    best, best_from = None, None
    for in_name, port in cell.ports:
        in_name = str(in_name)
        if port.type != PortType.PORT_IN or port.net is None or in_name in ("CLK", "LSR", "CE"):
            continue
        if in_name.startswith(WRITE_PORTS):
            continue
        net = port.net
        driver = net.driver
        if driver.cell is None:
            continue
        start = output_arrival(driver.cell, str(driver.port))
        if start is None:
            continue
        user = None
        for candidate in net.users:
            if candidate.cell is not None and candidate.cell.name == cell.name and str(candidate.port) == in_name:
                user = candidate
                break
        if user is None:
            continue
        through = CARRY if (in_name == "FCI" and port_name == "FCO") else THROUGH[kind]
        value = start + route_ns(net, user) + through
        if best is None or value > best:
            best, best_from = value, (str(driver.cell.name), str(driver.port))
    arrival[key] = best
    previous[key] = best_from
    return best


def path_of(cell_name, port_name):
    cells = []
    key = (cell_name, port_name)
    while key is not None:
        cells.append(key[0])
        key = previous.get(key)
    return list(reversed(cells))


# ---- endpoints ---------------------------------------------------------------------
endpoints = []
for name, cell in ctx.cells:
    kind = str(cell.type)
    if kind in ("TRELLIS_FF", "DP16KD"):
        if not on_clock(cell):
            continue
    elif kind != "TRELLIS_COMB":
        continue
    for in_name, port in cell.ports:
        in_name = str(in_name)
        if port.type != PortType.PORT_IN or port.net is None or in_name.startswith("CLK"):
            continue
        if kind == "TRELLIS_COMB" and not in_name.startswith(WRITE_PORTS):
            continue
        net = port.net
        driver = net.driver
        if driver.cell is None:
            continue
        start = output_arrival(driver.cell, str(driver.port))
        if start is None:
            continue
        for user in net.users:
            if user.cell is not None and user.cell.name == cell.name and str(user.port) == in_name:
                total = start + route_ns(net, user) + SETUP
                endpoints.append((total, str(name), in_name, str(driver.cell.name), str(driver.port)))
                break

endpoints.sort(reverse=True)
failing = [entry for entry in endpoints if entry[0] > PERIOD]

pairs = collections.Counter()
worst_of_pair = {}
for total, name, port, driver, driver_port in failing:
    path = path_of(driver, driver_port)
    pair = (unit(path[0]), unit(name))
    pairs[pair] += 1
    worst_of_pair.setdefault(pair, (total, path + [name]))

with open(OUT, "w") as handle:
    handle.write("clock %s, period %.3f ns, %d endpoints, %d above the period\n"
                 % (CLOCK, PERIOD, len(endpoints), len(failing)))
    handle.write("\nendpoints above the period by start unit -> end unit, with the worst path\n")
    for pair, count in pairs.most_common(60):
        total, path = worst_of_pair[pair]
        handle.write("%6d  %-44s -> %-44s %.2f ns, %d cells\n" % (count, pair[0], pair[1], total, len(path)))
    handle.write("\nworst path of the first 30 pairs\n")
    for pair, count in pairs.most_common(30):
        total, path = worst_of_pair[pair]
        handle.write("%.2f ns  %s -> %s\n" % (total, pair[0], pair[1]))
        for cell_name in path:
            cell = ctx.cells[cell_name]
            place = ctx.getBelLocation(cell.bel) if cell.bel is not None else None
            where = "(%d,%d)" % (place.x, place.y) if place is not None else "(-)"
            handle.write("        %-10s %-12s %s\n" % (where, str(cell.type), cell_name))
print("path_survey: %d endpoints of %s, %d above %.3f ns, written to %s"
      % (len(endpoints), CLOCK, len(failing), PERIOD, OUT))

# A diagnostic run on a fixed placement ends here, before routing.
if os.environ.get("SURVEY_EXIT") == "1":
    sys.stdout.flush()
    os._exit(0)
