# ===========================================================================
# cell_keys.py : names of cells that stay equal across variants
# ===========================================================================

# The packer numbers the cells it adds (carry-chain feeds) in packing order,
# and that order changes with the core. Such a cell is named instead by the
# point-to-point net that joins it to a cell whose key is already known, for
# example "FCO>u_shell.count$CCU2_COMB0.FCI". Constant and fan-out nets are
# never used, because they do not identify a neighbour.

AUTO = "$nextpnr_"


def is_auto(name):
    return AUTO in name


# The constant drivers serve shell and core alike and are placed afresh in
# every run, so they count as neither.
SHARED = ("$PACKER_GND", "$PACKER_VCC")


def is_core(key):
    return key.startswith("u_core.") or "$u_core." in key or ">u_core." in key


def is_shell(key):
    return key is not None and key not in SHARED and not is_core(key)


def neighbours(cell):
    for port_name, port in cell.ports:
        net = port.net
        if net is None:
            continue
        ends = []
        if net.driver.cell is not None:
            ends.append((str(net.driver.cell.name), str(net.driver.port)))
        # The user list may hold empty slots, which only its iterator skips.
        for user in net.users:
            ends.append((str(user.cell.name), str(user.port)))
        if len(ends) != 2:
            continue
        for other, other_port in ends:
            if other != str(cell.name):
                yield str(port_name), other, other_port


def cell_keys(ctx):
    keys = {}
    pending = []
    for name, cell in ctx.cells:
        if is_auto(name):
            pending.append((name, cell))
        else:
            keys[name] = name

    while pending:
        progress = False
        waiting = []
        for name, cell in pending:
            options = sorted("%s>%s.%s" % (port, keys[other], other_port)
                             for port, other, other_port in neighbours(cell) if other in keys)
            if options:
                keys[name] = options[0]
                progress = True
            else:
                waiting.append((name, cell))
        pending = waiting
        if not progress:
            break

    for name, _ in pending:
        keys[name] = None
    return keys
