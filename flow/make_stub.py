#!/usr/bin/env python3
# ===========================================================================
# make_stub.py : register stub with the core's ports
# ===========================================================================

import json
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: make_stub.py SHELL_JSON STUB_SV")
    with open(sys.argv[1]) as handle:
        design = json.load(handle)

    core = design["modules"]["tie_top"]["cells"].get("u_core")
    if core is None or core["type"] != "tie_core":
        sys.exit("make_stub: no tie_core black box named u_core in %s" % sys.argv[1])

    ports = []
    for name, direction in sorted(core["port_directions"].items()):
        width = len(core["connections"][name])
        ports.append((name, direction, width))
    if "core_clk" not in core["port_directions"]:
        sys.exit("make_stub: the core has no core_clk port")

    inputs = [(n, w) for n, d, w in ports if d == "input" and n != "core_clk"]
    outputs = [(n, w) for n, d, w in ports if d == "output"]
    if any(d == "inout" for _, d, _ in ports):
        sys.exit("make_stub: the core has an inout port")
    input_bits = sum(w for _, w in inputs)
    output_bits = sum(w for _, w in outputs)

    lines = ["// " + "=" * 75,
             "// stub.sv : register stub with the core's ports, made by make_stub.py",
             "// " + "=" * 75,
             "",
             "module tie_core ("]
    declarations = []
    for name, direction, width in ports:
        kind = "input " if direction == "input" else "output"
        declarations.append("  %s logic [%d:0] %s" % (kind, width - 1, name))
    lines.append(",\n".join(declarations))
    lines.append(");")
    lines.append("")

    # Every input ends in a flip-flop and every output starts at one. Each
    # output is the XOR of its own set of sampled inputs, so every sampled bit
    # has a load and no two output flip-flops are equal.
    lines.append("  logic [%d:0] sampled;" % (input_bits - 1))
    lines.append("  logic [%d:0] driven;" % (output_bits - 1))
    lines.append("")
    lines.append("  always_ff @(posedge core_clk) begin")
    lines.append("    sampled <= {%s};" % ", ".join(n for n, _ in inputs))
    for bit in range(output_bits):
        if output_bits >= input_bits:
            first = bit % input_bits
            terms = {first, (first + 1 + bit // input_bits) % input_bits}
        else:
            terms = set(range(bit, input_bits, output_bits)) | {(bit + 1) % input_bits}
        expression = " ^ ".join("sampled[%d]" % term for term in sorted(terms))
        lines.append("    driven[%d] <= %s;" % (bit, expression))
    lines.append("  end")
    lines.append("")
    lines.append("  assign {%s} = driven;" % ", ".join(n for n, _ in outputs))
    lines.append("")
    lines.append("endmodule")

    with open(sys.argv[2], "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("make_stub: %d input bits, %d output bits" % (input_bits, output_bits))


if __name__ == "__main__":
    main()
