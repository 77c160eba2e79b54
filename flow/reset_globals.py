# ===========================================================================
# reset_globals.py : wide resets onto global lines through a DCCA
# ===========================================================================

# Each net below drives thousands of LSR inputs across the device. Its LSR
# loads are moved behind a DCCA at a fixed bottom BEL, so they ride a global
# line, while LUT, CE and data loads stay on the net and general routing.
# nextpnr 0.11 gives fabric-driving globals only lines 0 to 7, which the
# receive clocks hold, so route_globals.py routes these after the router.
RESETS = [
    ("core_rst",         "X67/Y95/BDCC0"),
    ("u_shell.host_rst", "X67/Y95/BDCC1"),
]


def items(sequence):
    result = []
    step = iter(sequence)
    while True:
        try:
            result.append(next(step))
        except StopIteration:
            return result


errors = []
for net_name, bel in RESETS:
    if net_name not in ctx.nets:
        errors.append("net %s not found" % net_name)
        continue
    loads = [(user.cell.name, user.port) for user in items(ctx.nets[net_name].users)
             if user.cell.type == "TRELLIS_FF" and user.port == "LSR"]
    if not loads:
        errors.append("net %s has no LSR load" % net_name)
        continue

    buffer_name = "$reset_dcc$" + net_name
    global_name = "$reset_global$" + net_name
    buffer = ctx.createCell(buffer_name, "DCCA")
    buffer.addInput("CLKI")
    buffer.addInput("CE")
    buffer.addOutput("CLKO")
    ctx.createNet(global_name)
    ctx.connectPort(net_name, buffer_name, "CLKI")
    ctx.connectPort(global_name, buffer_name, "CLKO")
    for load, port in loads:
        ctx.disconnectPort(load, port)
        ctx.connectPort(global_name, load, port)
    ctx.bindBel(bel, buffer, STRENGTH_LOCKED)
    print("reset_globals: %d LSR loads of %s moved behind %s at %s" % (len(loads), net_name, buffer_name, bel))

for error in errors:
    print("reset_globals: ERROR: " + error)
if errors:
    raise SystemExit("reset_globals: %d errors" % len(errors))
