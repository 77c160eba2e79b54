#!/usr/bin/env python3
# ===========================================================================
# netlist_top.py : probe wrapper around a synthesized netlist
# ===========================================================================

import argparse
import json
import sys

PORTS = 8

# ---- probes of tb_top ------------------------------------------------------------
# Scope in the wrapper, signal, and the net of the flattened netlist. "{n}"
# stands for the index of the generate loop around the scope.
BOUNDARY = ["core_clk", "core_rst", "rx_entry", "rx_valid", "rx_ready", "tx_entry", "tx_valid",
            "tx_ready", "lk_req_valid", "lk_req_ready", "lk_rsp_valid", "port_down"]
SHELL = ["tx_rst", "sram_rst", "host_clk", "host_rst", "soft_reset", "lost_event", "mdio_oe"]
PHY = "u_shell.u_sram_ctrl.u_phy.release_bus"
CAP_DROP = "u_core.u_xbar.cap_drop"
MAC = ("u_shell.g_mac[{n}].u_mac", ["rx_clk", "rx_reset", "rx_wr_valid", "rx_wr_ready",
                                    "rx_wr_data", "rx_drop", "delay_direction", "delay_move"])
EGRESS = ("u_core.u_xbar.g_egress[{n}].u_egress", ["request_valid", "request_drop",
                                                   "request_port", "granted"])
SHAPER = ("u_core.g_port[{n}].u_shaper", ["desc", "desc_valid"])
QUEUE = "u_core.u_xbar.g_ingress[{n}].u_ingress"


class NetlistError(Exception):
    pass


def escaped(name):
    return "\\%s " % name


def net(names, name, allow_unknown=False):
    if name not in names:
        raise NetlistError("the netlist has no net %s" % name)
    bits = names[name]["bits"]
    if not allow_unknown and "x" in bits:
        raise NetlistError("net %s has %d of %d bits without a driver"
                           % (name, bits.count("x"), len(bits)))
    return len(bits)


def declare(width):
    return "wire" if width == 1 else "wire [%d:0]" % (width - 1)


def per_port(names, scope, signal, allow_unknown=False):
    """Module-level array of one signal over the eight copies of a scope."""
    widths = {net(names, "%s.%s" % (scope.format(n=n), signal), allow_unknown)
              for n in range(PORTS)}
    if len(widths) != 1:
        raise NetlistError("%s.%s differs in width between copies" % (scope, signal))
    width = widths.pop()
    parts = ", ".join("u_netlist.%s" % escaped("%s.%s" % (scope.format(n=n), signal))
                      for n in reversed(range(PORTS)))
    array = "%s_%s" % (scope.split(".")[-1].replace("u_", ""), signal)
    kind = "wire [%d:0]" % (PORTS - 1) if width == 1 else \
        "wire [%d:0][%d:0]" % (PORTS - 1, width - 1)
    return array, width, "  %s %s = {%s};" % (kind, array, parts)


def known_mask(names):
    """Descriptor bits that every shaper copy has a net for."""
    mask = None
    for n in range(PORTS):
        bits = names["%s.desc" % SHAPER[0].format(n=n)]["bits"]
        value = sum(1 << index for index, bit in enumerate(bits) if bit != "x")
        mask = value if mask is None else mask & value
    return mask, len(bits)


def write(module, variant, lines):
    ports = module["ports"]
    names = module["netnames"]

    out = ["// tie_top written by tb/top/netlist_top.py around the netlist of variant %d"
           % variant,
           "",
           "module tie_top #(",
           "  parameter int VARIANT = %d" % variant,
           ") ("]
    declarations = []
    for name, port in ports.items():
        direction = {"input": "input ", "output": "output", "inout": "inout "}[port["direction"]]
        width = len(port["bits"])
        declarations.append("  %s %s %s" % (direction, declare(width), name))
    out.append(",\n".join(declarations))
    out += [");", ""]
    out += ["  initial if (VARIANT != %d) $fatal(1, \"netlist of variant %d run as %%0d\", VARIANT);"
            % (variant, variant), ""]
    out.append("  tie_top_netlist u_netlist (%s);" % ", ".join(".%s(%s)" % (name, name)
                                                            for name in ports))
    out.append("")

    # ---- boundary and shell
    out.append("  // ---- shell and core boundary")
    for signal in BOUNDARY:
        width = net(names, signal)
        kind = declare(width)
        if width > PORTS and width % PORTS == 0:
            kind = "wire [%d:0][%d:0]" % (PORTS - 1, width // PORTS - 1)
        out.append("  %s %s = u_netlist.%s;" % (kind, signal, signal))
    out.append("")

    arrays = {}
    for scope, signals, allow in (MAC + (False,), EGRESS + (False,), SHAPER + (True,)):
        for signal in signals:
            array, width, line = per_port(names, scope, signal, allow)
            arrays[(scope, signal)] = (array, width)
            out.append(line)
    queue_width = net(names, "%s.desc_head" % QUEUE.format(n=0))
    for part in ("head", "tail"):
        array, width, line = per_port(names, QUEUE, "desc_" + part)
        arrays[part] = array
        out.append(line)
    out.append("")

    # ---- shell scopes
    out.append("  if (1) begin : u_shell")
    for signal in SHELL:
        width = net(names, "u_shell." + signal)
        out.append("    %s %s = u_netlist.%s;" % (declare(width), signal,
                                                  escaped("u_shell." + signal)))
    width = net(names, PHY)
    out += ["    if (1) begin : u_sram_ctrl",
            "      if (1) begin : u_phy",
            "        %s release_bus = u_netlist.%s;" % (declare(width), escaped(PHY)),
            "      end",
            "    end",
            "    for (genvar n = 0; n < %d; n++) begin : g_mac" % PORTS,
            "      if (1) begin : u_mac"]
    for signal in MAC[1]:
        array, width = arrays[(MAC[0], signal)]
        out.append("        %s %s = %s[n];" % (declare(width), signal, array))
    out += ["      end", "    end", "  end", ""]

    # ---- core scopes
    width = net(names, CAP_DROP)
    out += ["  if (1) begin : u_core",
            "    if (1) begin : u_xbar",
            "      wire [%d:0][%d:0] cap_drop = u_netlist.%s;" % (PORTS - 1, width // PORTS - 1,
                                                               escaped(CAP_DROP)),
            "      for (genvar m = 0; m < %d; m++) begin : g_egress" % PORTS,
            "        if (1) begin : u_egress"]
    for signal in EGRESS[1]:
        array, width = arrays[(EGRESS[0], signal)]
        out.append("          %s %s = %s[m];" % (declare(width), signal, array))
    out += ["        end", "      end", "    end"]

    # desc_ready is a LUT output inside the crossbar and keeps no name, so it
    # is formed from the descriptor queue pointers as the crossbar forms it.
    top = queue_width - 1
    out += ["    for (genvar n = 0; n < %d; n++) begin : g_port" % PORTS,
            "      if (1) begin : u_shaper"]
    for signal in SHAPER[1]:
        array, width = arrays[(SHAPER[0], signal)]
        out.append("        %s %s = %s[n];" % (declare(width), signal, array))
    out += ["        wire desc_ready = !(%s[n][%d] != %s[n][%d] && %s[n][%d:0] == %s[n][%d:0]);"
            % (arrays["head"], top, arrays["tail"], top, arrays["head"], top - 1,
               arrays["tail"], top - 1),
            "      end", "    end", "  end", "", "endmodule"]
    lines += out


def main(argv=None):
    parser = argparse.ArgumentParser(description="Write the probe wrapper of a netlist.")
    parser.add_argument("netlist", help="flattened netlist (yosys JSON) with top tie_top")
    parser.add_argument("--variant", type=int, required=True)
    parser.add_argument("--out", required=True, help="wrapper to write")
    parser.add_argument("--known", required=True,
                        help="file for the mask of descriptor bits the netlist keeps")
    options = parser.parse_args(argv)

    try:
        with open(options.netlist) as handle:
            design = json.load(handle)
        module = design["modules"].get("tie_top")
        if module is None:
            raise NetlistError("%s has no module tie_top" % options.netlist)
        lines = []
        write(module, options.variant, lines)
        mask, width = known_mask(module["netnames"])
    except (OSError, ValueError, KeyError, NetlistError) as error:
        print("netlist_top: %s" % error)
        return 1

    with open(options.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    with open(options.known, "w") as handle:
        handle.write("%0*x\n" % ((width + 3) // 4, mask))
    missing = [index for index in range(width) if not (mask >> index) & 1]
    print("netlist_top: %s written, descriptor bits without a net: %s"
          % (options.out, ", ".join(str(index) for index in missing) or "none"))
    return 0


if __name__ == "__main__":
    sys.exit(main())
