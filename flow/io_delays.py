# ===========================================================================
# io_delays.py : routed delays of every external pin
# ===========================================================================

import json
import os
import traceback

IO_REGISTERS = ("IOLOGIC", "SIOLOGIC")
LOGIC_INPUTS = ("A", "B", "C", "D", "M", "FXA", "FXB")
LOGIC_OUTPUTS = ("F", "OFX")
DEPTH = 3


def items(sequence):
    result = []
    step = iter(sequence)
    while True:
        try:
            result.append(next(step))
        except StopIteration:
            return result


def text(value):
    return str(value).strip()


def port_net(cell, port):
    for entry in items(cell.ports):
        if entry.first == port:
            return entry.second.net
    return None


def attribute(cell, name):
    for entry in items(cell.attrs):
        if entry.first == name:
            return text(entry.second)
    return None


def parameter(cell, name):
    for entry in items(cell.params):
        if entry.first == name:
            return text(entry.second)
    return None


def clock_of(cell):
    net = port_net(cell, "CLK")
    return None if net is None else net.name.replace("$glbnet$", "")


def arc(net, user):
    """Routed delay of one arc, None when the net has no routing to read."""
    if not items(net.wires):
        return None
    return round(ctx.getDelayNS(ctx.getNetinfoRouteDelay(net, user)), 3)


def ending(cell, port):
    kind = cell.type
    if kind in IO_REGISTERS:
        return {"end": "io_register", "cell": cell.name, "type": kind, "port": port,
                "clock": clock_of(cell), "mode": parameter(cell, "MODE")}
    if kind == "TRELLIS_FF":
        return {"end": "register", "cell": cell.name, "type": kind, "port": port, "clock": clock_of(cell)}
    if kind == "DCCA":
        return {"end": "clock_buffer", "cell": cell.name, "type": kind, "port": port, "bel": cell.bel}
    if kind == "EHXPLLL":
        return {"end": "pll", "cell": cell.name, "type": kind, "port": port, "bel": cell.bel}
    return {"end": "other", "cell": cell.name, "type": kind, "port": port}


# ---- pad to its first register or buffer -----------------------------------
def forward(net, routes, logic, depth):
    paths = []
    for user in items(net.users):
        cell, port = user.cell, user.port
        step = routes + [[net.name, arc(net, user)]]
        if cell.type in IO_REGISTERS and port == "PADDI":
            # The DELAYF of a receive pin sits in the I/O cell, and its output
            # leaves the cell on INDD and comes back on DI.
            delayed = port_net(cell, "INDD")
            if delayed is not None:
                for back in items(delayed.users):
                    if back.cell.name == cell.name and back.port == "DI":
                        step = step + [[delayed.name, arc(delayed, back)]]
            paths.append(dict(ending(cell, port), routes=step, logic=logic))
        elif cell.type == "TRELLIS_COMB" and depth > 0:
            found = False
            for output in LOGIC_OUTPUTS:
                onward = port_net(cell, output)
                if onward is not None:
                    found = True
                    paths += forward(onward, step, logic + [[cell.name, port, output]], depth - 1)
            if not found:
                paths.append(dict(ending(cell, port), routes=step, logic=logic))
        else:
            paths.append(dict(ending(cell, port), routes=step, logic=logic))
    return paths


# ---- pad back to the registers that drive it --------------------------------
def backward(net, sink, sink_port, routes, logic, depth):
    if net.name.startswith("$PACKER_"):
        return [{"end": "constant", "net": net.name, "routes": routes, "logic": logic}]
    driver = net.driver
    if driver is None or driver.cell is None:
        return [{"end": "undriven", "net": net.name, "routes": routes, "logic": logic}]
    delay = None
    for user in items(net.users):
        if user.cell.name == sink and user.port == sink_port:
            delay = arc(net, user)
    step = [[net.name, delay]] + routes
    cell = driver.cell
    if cell.type == "TRELLIS_COMB" and depth > 0:
        paths = []
        for port in LOGIC_INPUTS:
            source = port_net(cell, port)
            if source is not None:
                paths += backward(source, cell.name, port, step,
                                  [[cell.name, port, driver.port]] + logic, depth - 1)
        return paths
    return [dict(ending(cell, driver.port), routes=step, logic=logic)]


def pins():
    found = {}
    for name, cell in ctx.cells:
        if cell.type != "TRELLIS_IO":
            continue
        pad = port_net(cell, "B")
        if pad is None:
            continue
        entry = {"site": attribute(cell, "LOC"), "bel": cell.bel, "io_type": attribute(cell, "IO_TYPE"),
                 "direction": parameter(cell, "DIR"), "paths": {}}
        incoming = port_net(cell, "O")
        if incoming is not None:
            entry["paths"]["in"] = forward(incoming, [], [], DEPTH)
        for kind, ports in (("out", ("IOLDO", "I")), ("enable", ("IOLTO", "T"))):
            for port in ports:
                source = port_net(cell, port)
                if source is None:
                    continue
                for path in backward(source, cell.name, port, [], [], DEPTH):
                    entry["paths"].setdefault(kind, []).append(dict(path, pad_port=port))
        found[pad.name] = entry
    return found


# ---- output file -------------------------------------------------------------
target = os.environ["IO_DELAYS_OUT"]
try:
    result = {"pins": pins()}
except Exception:
    # A failure here must not stop a routed run, so it is written into the
    # file, where the budget check reports it.
    result = {"error": traceback.format_exc()}
with open(target, "w") as handle:
    json.dump(result, handle, indent=1, sort_keys=True)
print("io_delays: %s pins written to %s" % (len(result.get("pins", {})) or "no", target))
