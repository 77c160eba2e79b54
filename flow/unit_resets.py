# ===========================================================================
# unit_resets.py : the LSR loads of the core's unit resets onto one global
# ===========================================================================

# Each core unit takes the core reset through a flip-flop of its own
# (rtl/core/unit_reset.sv), so its LUT and clock-enable loads are fed from
# a register placed with the unit. Every copy holds the same value in every
# cycle, so the LSR loads of all copies, several thousand across the device,
# are moved together behind one DCCA fed by the first copy by name, and ride
# a global line as core_rst did before the copies (flow/reset_globals.py).
# The copies are the flip-flops that come from rtl/core/unit_reset.sv, which
# synth_core.tcl keeps apart.
# The LUT and CE loads stay on each copy's own net. route_globals.py routes
# the global after the router. Runs after reset_globals.py, in variant runs
# only: the shell's stub core has no unit reset.

UNIT_RESET_SOURCE = "rtl/core/unit_reset.sv:"
UNIT_RESET_BEL = "X67/Y95/BDCC2"


def items(sequence):
    result = []
    step = iter(sequence)
    while True:
        try:
            result.append(next(step))
        except StopIteration:
            return result


errors = []
copies = sorted(name for name, cell in items(ctx.cells)
                if cell.type == "TRELLIS_FF" and "src" in cell.attrs
                and UNIT_RESET_SOURCE in str(cell.attrs["src"]))
if not copies:
    errors.append("no flip-flop from %s found" % UNIT_RESET_SOURCE)

nets = []
for name in copies:
    net = ctx.cells[name].ports["Q"].net
    if net is None:
        errors.append("unit reset %s drives nothing" % name)
    else:
        nets.append(net.name)

loads = [(user.cell.name, user.port) for net_name in nets for user in items(ctx.nets[net_name].users)
         if user.cell.type == "TRELLIS_FF" and user.port == "LSR"]
if nets and not loads:
    errors.append("the unit reset copies have no LSR load")

if not errors:
    source = nets[0]
    buffer_name = "$reset_dcc$" + source
    global_name = "$reset_global$" + source
    buffer = ctx.createCell(buffer_name, "DCCA")
    buffer.addInput("CLKI")
    buffer.addInput("CE")
    buffer.addOutput("CLKO")
    ctx.createNet(global_name)
    ctx.connectPort(source, buffer_name, "CLKI")
    ctx.connectPort(global_name, buffer_name, "CLKO")
    for load, port in loads:
        ctx.disconnectPort(load, port)
        ctx.connectPort(global_name, load, port)
    ctx.bindBel(UNIT_RESET_BEL, buffer, STRENGTH_LOCKED)
    print("unit_resets: %d copies; %d LSR loads of theirs moved behind %s at %s"
          % (len(copies), len(loads), buffer_name, UNIT_RESET_BEL))

for error in errors:
    print("unit_resets: ERROR: " + error)
if errors:
    raise SystemExit("unit_resets: %d errors" % len(errors))
