#!/usr/bin/env python3
# ===========================================================================
# boundary_check.py : no core LUT alone feeds a shell flip-flop
# ===========================================================================
# A LUT here is any cell whose output the packer builds from a LUT: a LUT4 or
# wide-function mux, the sum outputs of a carry cell and the read outputs of
# a distributed RAM, whose read port is a LUT of its own slice.

import json
import sys

# nextpnr pairs a LUT with a flip-flop that is its only load and places the
# two together. If the LUT is in the core and the flip-flop in the shell, the
# shell flip-flop follows the core and cannot stay locked, so every such pair
# is reported before placement.
LUT_OUTPUTS = {
    "LUT4": {"Z"},
    "PFUMX": {"Z"},
    "L6MUX21": {"Z"},
    "CCU2C": {"S0", "S1"},
    "TRELLIS_DPR16X4": {"DO"},
}


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: boundary_check.py MERGED_JSON")
    with open(sys.argv[1]) as handle:
        design = json.load(handle)
    cells = design["modules"]["tie_top"]["cells"]

    drivers = {}
    loads = {}
    for name, cell in cells.items():
        for port, bits in cell["connections"].items():
            direction = cell.get("port_directions", {}).get(port)
            for bit in bits:
                if not isinstance(bit, int):
                    continue
                if direction == "output":
                    drivers[bit] = (name, cell["type"], port)
                else:
                    loads.setdefault(bit, []).append((name, cell["type"], port))

    pairs = []
    for bit, (name, kind, port) in drivers.items():
        if not name.startswith("u_core.") or port not in LUT_OUTPUTS.get(kind, ()):
            continue
        users = loads.get(bit, [])
        if len(users) == 1:
            user, user_kind, user_port = users[0]
            if user.startswith("u_shell.") and user_kind == "TRELLIS_FF" and user_port == "DI":
                pairs.append((name, user))

    for lut, flop in sorted(pairs)[:50]:
        print("boundary_check: ERROR: core LUT %s alone feeds shell flip-flop %s" % (lut, flop))
    if pairs:
        print("boundary_check: FAIL, %d core LUT outputs feed shell flip-flops directly; "
              "the core must drive these shell inputs from registers" % len(pairs))
        return 1
    print("boundary_check: PASS, no core LUT alone feeds a shell flip-flop")
    return 0


if __name__ == "__main__":
    sys.exit(main())
