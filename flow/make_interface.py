#!/usr/bin/env python3
# ===========================================================================
# make_interface.py : black-box declaration of the core's ports
# ===========================================================================

import re
import sys

PORT = re.compile(r"^(input|output|inout) \[(\d+):(\d+)\] (\S+)$")


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: make_interface.py CORE_PORTS_TXT INTERFACE_SV")
    with open(sys.argv[1]) as handle:
        text = [line.strip() for line in handle if line.strip()]
    if not text or text[0] != "module tie_core":
        sys.exit("make_interface: %s does not list the ports of tie_core" % sys.argv[1])

    declarations = []
    for line in text[1:]:
        match = PORT.match(line)
        if match is None:
            sys.exit("make_interface: cannot read port line '%s'" % line)
        direction, high, low, name = match.groups()
        width = abs(int(high) - int(low)) + 1
        declarations.append("  %s logic [%d:0] %s" % (direction.ljust(6), width - 1, name))
    if not declarations:
        sys.exit("make_interface: tie_core has no ports")

    lines = ["// " + "=" * 75,
             "// tie_core_bb.sv : core ports as a black box, made by make_interface.py",
             "// " + "=" * 75,
             "",
             "(* blackbox *)",
             "module tie_core #(",
             "  parameter int VARIANT = 0",
             ") (",
             ",\n".join(declarations),
             ");",
             "endmodule"]
    with open(sys.argv[2], "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("make_interface: %d ports" % len(declarations))


if __name__ == "__main__":
    main()
