# ===========================================================================
# unit_resets.py : the core units' reset copies onto the core reset global
# ===========================================================================

# Each core unit takes the core reset through a flip-flop of its own
# (rtl/core/unit_reset.sv, kept apart by synth_core.tcl), so its LUT and CE
# loads are fed from a register placed with the unit. Every copy holds the
# same value in every cycle, so the LSR loads of all copies, several
# thousand across the device, ride one global line. All sixteen lines are
# taken, so the copies take over the line of core_rst that reset_globals.py
# set up: its DCCA, which keeps its name and locked BEL, is fed by the first
# copy by name, and the few shell LSR loads of core_rst go back to core_rst
# on general routing, so the shell's core side leaves reset as before. This
# runs after reset_globals.py and in variant runs only, because the shell's
# stub core has no unit reset.

UNIT_RESET_SOURCE = "rtl/core/unit_reset.sv:"
BUFFER = "$reset_dcc$core_rst"
GLOBAL = "$reset_global$core_rst"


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
if BUFFER not in ctx.cells or GLOBAL not in ctx.nets:
    errors.append("%s or %s not found; reset_globals.py must run first" % (BUFFER, GLOBAL))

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
    shell_loads = [(user.cell.name, user.port) for user in items(ctx.nets[GLOBAL].users)]
    for load, port in shell_loads:
        ctx.disconnectPort(load, port)
        ctx.connectPort("core_rst", load, port)
    ctx.disconnectPort(BUFFER, "CLKI")
    ctx.connectPort(nets[0], BUFFER, "CLKI")
    for load, port in loads:
        ctx.disconnectPort(load, port)
        ctx.connectPort(GLOBAL, load, port)
    print("unit_resets: %d shell LSR loads back on core_rst; %s now fed by %s"
          % (len(shell_loads), BUFFER, nets[0]))
    print("unit_resets: %d copies; %d LSR loads of theirs moved behind %s" % (len(copies), len(loads), BUFFER))

for error in errors:
    print("unit_resets: ERROR: " + error)
if errors:
    raise SystemExit("unit_resets: %d errors" % len(errors))
