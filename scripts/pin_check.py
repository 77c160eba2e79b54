#!/usr/bin/env python3
# ===========================================================================
# pin_check.py : constraint file check against the Trellis database
# ===========================================================================

import argparse
import json
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
IODB_DEFAULT = "/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json"
PACKAGE = "CABGA756"

# ---- bank plan -------------------------------------------------------------
# Bank 8 is left to the configuration flash, so it has no entry.
BANK_VCCIO = {0: 2.5, 1: 2.5, 2: 2.5, 3: 3.3, 4: 3.3, 6: 2.5, 7: 2.5}

IO_VOLTAGE = {
    "LVCMOS33": 3.3, "LVTTL33": 3.3,
    "LVCMOS25": 2.5,
    "LVCMOS18": 1.8, "SSTL18_I": 1.8, "SSTL18_II": 1.8,
    "LVCMOS15": 1.5, "SSTL15_I": 1.5, "SSTL15_II": 1.5,
    "LVCMOS12": 1.2,
}

DRIVE_VALUES = {"4", "8", "12", "16"}
SLEW_VALUES = {"FAST", "SLOW"}
PULL_VALUES = {"UP", "DOWN", "NONE", "KEEPER"}

# ---- top-level ports ---------------------------------------------------------
# name: (width, direction)
PORTS = {
    "clk_ref":       (1,  "in"),
    "rgmii_rxc":     (8,  "in"),
    "rgmii_rx_ctl":  (8,  "in"),
    "rgmii_rxd":     (32, "in"),
    "rgmii_txc":     (8,  "out"),
    "rgmii_tx_ctl":  (8,  "out"),
    "rgmii_txd":     (32, "out"),
    "mdc":           (1,  "out"),
    "mdio":          (1,  "inout"),
    "phy_rst_n":     (8,  "out"),
    "sram_clk":      (1,  "out"),
    "sram_a":        (19, "out"),
    "sram_dq":       (36, "inout"),
    "sram_ce_n":     (1,  "out"),
    "sram_we_n":     (1,  "out"),
    "sram_adv_ld_n": (1,  "out"),
    "sram_oe_n":     (1,  "out"),
    "qspi_sclk":     (1,  "in"),
    "qspi_cs_n":     (1,  "in"),
    "qspi_io":       (4,  "inout"),
    "irq_n":         (1,  "out"),
    "led":           (8,  "out"),
}

RGMII_PORT_BANK = {0: 7, 1: 7, 2: 6, 3: 6, 4: 2, 5: 2, 6: 2, 7: 2}

RX_CLOCK_FUNCTION = {
    0: "PCLKT7_0", 1: "PCLKT7_1",
    2: "PCLKT6_0", 3: "PCLKT6_1",
    4: "PCLKT2_0", 5: "PCLKT2_1",
    6: "GR_PCLK2_0", 7: "GR_PCLK2_1",
}

REFERENCE_FUNCTION = "LRC_GPLL0T_IN"

FREQUENCY_MHZ = {"clk_ref": 25.0}
FREQUENCY_MHZ.update({"rgmii_rxc[%d]" % n: 125.0 for n in range(8)})

FIXED_BANK = {
    "clk_ref": {3},
    "mdc": {6}, "mdio": {6}, "phy_rst_n": {6},
    "sram_clk": {4}, "sram_a": {4}, "sram_ce_n": {4}, "sram_we_n": {4},
    "sram_adv_ld_n": {4}, "sram_oe_n": {4},
    "sram_dq": {3},
    "qspi_sclk": {3}, "qspi_cs_n": {3}, "qspi_io": {3}, "irq_n": {3},
    "led": {0, 1},
}


def planned_banks(base, bit):
    if base in ("rgmii_rxd", "rgmii_txd"):
        return {RGMII_PORT_BANK[bit // 4]}
    if base.startswith("rgmii_"):
        return {RGMII_PORT_BANK[bit]}
    return FIXED_BANK[base]


def bit_names(ports):
    names = {}
    for base, (width, direction) in ports.items():
        if width == 1:
            names[base] = (base, 0, direction)
        else:
            for bit in range(width):
                names["%s[%d]" % (base, bit)] = (base, bit, direction)
    return names


# ---- package database ------------------------------------------------------
def load_pins(iodb_path):
    with open(iodb_path) as handle:
        iodb = json.load(handle)
    metadata = {(m["row"], m["col"], m["pio"]): m for m in iodb["pio_metadata"]}
    pins = {}
    for pin, site in iodb["packages"][PACKAGE].items():
        meta = metadata.get((site["row"], site["col"], site["pio"]))
        if meta is None:
            continue
        pins[pin] = {"bank": meta["bank"], "function": meta.get("function", "")}
    return pins


# ---- LPF parser --------------------------------------------------------------
STATEMENT = {
    "LOCATE": re.compile(r'^LOCATE\s+COMP\s+"([^"]+)"\s+SITE\s+"([^"]+)"$'),
    "IOBUF": re.compile(r'^IOBUF\s+PORT\s+"([^"]+)"((?:\s+\w+=\w+)*)$'),
    "FREQUENCY": re.compile(r'^FREQUENCY\s+PORT\s+"([^"]+)"\s+([0-9.]+)\s+(MHZ|KHZ|HZ)$', re.I),
}


def parse_lpf(path, errors):
    locate, iobuf, frequency = {}, {}, {}
    text = ""
    with open(path) as handle:
        for line in handle:
            line = re.split(r"#|//", line, maxsplit=1)[0]
            text += " " + line.strip()
    if text.strip() and not text.rstrip().endswith(";"):
        errors.append("%s: text after the last semicolon" % path)
    for statement in text.split(";"):
        statement = " ".join(statement.split())
        if not statement:
            continue
        verb = statement.split()[0]
        pattern = STATEMENT.get(verb)
        match = pattern.match(statement) if pattern else None
        if match is None:
            errors.append("unparsed LPF statement: %s" % statement)
            continue
        name = match.group(1)
        if verb == "LOCATE":
            locate.setdefault(name, []).append(match.group(2))
        elif verb == "IOBUF":
            attributes = dict(item.split("=") for item in match.group(2).split())
            if name in iobuf:
                errors.append("%s has more than one IOBUF" % name)
            iobuf[name] = attributes
        else:
            scale = {"MHZ": 1.0, "KHZ": 1e-3, "HZ": 1e-6}[match.group(3).upper()]
            frequency[name] = float(match.group(2)) * scale
    return locate, iobuf, frequency


# ---- RTL top-level ports ---------------------------------------------------
def package_constants(paths):
    constants = {}
    for path in paths:
        if not os.path.exists(path):
            continue
        with open(path) as handle:
            for name, value in re.findall(r"(?:localparam|parameter)\s+(?:int\s+)?(\w+)\s*=\s*(\d+)\s*[;,)]", handle.read()):
                constants[name] = int(value)
    return constants


def evaluate(expression, constants):
    expression = re.sub(r"\w+::", "", expression)
    for name, value in constants.items():
        expression = re.sub(r"\b%s\b" % name, str(value), expression)
    if not re.fullmatch(r"[0-9+\-*/() ]+", expression):
        raise ValueError(expression)
    return int(eval(expression))


def rtl_ports(path, constants):
    with open(path) as handle:
        source = re.sub(r"//[^\n]*|/\*.*?\*/", "", handle.read(), flags=re.S)
    header = re.search(r"\bmodule\s+tie_top\s*(?:#\s*\(.*?\)\s*)?\((.*?)\)\s*;", source, re.S)
    if header is None:
        raise ValueError("no ANSI port list for module tie_top")
    ports = {}
    declaration = re.compile(
        r"^(input|output|inout)\s+(?:wire\s+|logic\s+|tri\s+)?(?:\[([^:\]]+):([^\]]+)\]\s*)?(\w+)$")
    for item in header.group(1).split(","):
        item = " ".join(item.split())
        match = declaration.match(item)
        if match is None:
            raise ValueError("cannot read port declaration '%s'" % item)
        direction, high, low, name = match.groups()
        width = 1 if high is None else evaluate(high, constants) - evaluate(low, constants) + 1
        ports[name] = (width, {"input": "in", "output": "out", "inout": "inout"}[direction])
    return ports


# ---- checks ------------------------------------------------------------------
def check(lpf_path, iodb_path, rtl_path):
    errors = []
    notes = []

    for path, what in ((lpf_path, "constraint file"), (iodb_path, "Trellis iodb.json")):
        if not os.path.isfile(path):
            return ["%s not found: %s" % (what, path)], notes

    pins = load_pins(iodb_path)
    if not pins:
        return ["no %s pins read from %s" % (PACKAGE, iodb_path)], notes

    ports = PORTS
    if os.path.isfile(rtl_path):
        constants = package_constants([os.path.join(ROOT, "rtl/common/tie_pkg.sv"), rtl_path])
        try:
            found = rtl_ports(rtl_path, constants)
        except ValueError as reason:
            return ["%s: %s" % (rtl_path, reason)], notes
        for name in sorted(set(found) | set(PORTS)):
            if name not in PORTS:
                errors.append("RTL port %s has no place in the pin plan" % name)
            elif name not in found:
                errors.append("planned port %s is missing from the RTL top level" % name)
            elif found[name] != PORTS[name]:
                errors.append("RTL port %s is %d bits %s, the plan says %d bits %s"
                              % ((name,) + found[name] + PORTS[name]))
        notes.append("ports read from %s" % os.path.relpath(rtl_path, ROOT))
    else:
        notes.append("%s not found, ports checked against the plan table only" % rtl_path)

    locate, iobuf, frequency = parse_lpf(lpf_path, errors)
    signals = bit_names(ports)

    for name in sorted(set(locate) | set(iobuf) | set(frequency)):
        if name not in signals:
            errors.append("%s is constrained but is not a top-level port" % name)

    used = {}
    for name, (base, bit, direction) in sorted(signals.items()):
        sites = locate.get(name, [])
        if not sites:
            errors.append("%s has no LOCATE" % name)
            continue
        if len(sites) > 1:
            errors.append("%s is located more than once (%s)" % (name, ", ".join(sites)))
        pin = sites[-1]
        if pin not in pins:
            errors.append("%s on %s: no such pin in %s" % (name, pin, PACKAGE))
            continue
        if pin in used:
            errors.append("pin %s used by both %s and %s" % (pin, used[pin], name))
        used[pin] = name

        bank = pins[pin]["bank"]
        function = pins[pin]["function"]
        if bank not in planned_banks(base, bit):
            errors.append("%s on %s is in bank %d, the plan says bank %s"
                          % (name, pin, bank, "/".join(str(b) for b in sorted(planned_banks(base, bit)))))
        if bank not in BANK_VCCIO:
            errors.append("%s on %s is in bank %d, which carries no user I/O" % (name, pin, bank))

        if base == "rgmii_rxc" and function != RX_CLOCK_FUNCTION[bit]:
            errors.append("%s on %s (%s) must be on %s" % (name, pin, function or "no clock function",
                                                            RX_CLOCK_FUNCTION[bit]))
        if base == "clk_ref" and function != REFERENCE_FUNCTION:
            errors.append("%s on %s (%s) must be on %s" % (name, pin, function or "no clock function",
                                                            REFERENCE_FUNCTION))

        attributes = iobuf.get(name)
        if attributes is None:
            errors.append("%s has no IOBUF" % name)
            continue
        io_type = attributes.get("IO_TYPE")
        if io_type not in IO_VOLTAGE:
            errors.append("%s has unknown or missing IO_TYPE %s" % (name, io_type))
        elif bank in BANK_VCCIO and IO_VOLTAGE[io_type] != BANK_VCCIO[bank]:
            errors.append("%s is %s (%.1f V) in bank %d at %.1f V"
                          % (name, io_type, IO_VOLTAGE[io_type], bank, BANK_VCCIO[bank]))
        if direction == "in" and ("DRIVE" in attributes or "SLEWRATE" in attributes):
            errors.append("%s is an input but has DRIVE or SLEWRATE" % name)
        if direction != "in":
            three_volt = IO_VOLTAGE.get(io_type) == 3.3
            if three_volt and attributes.get("DRIVE") not in DRIVE_VALUES:
                errors.append("%s has no valid DRIVE" % name)
            if not three_volt and "DRIVE" in attributes:
                errors.append("%s sets DRIVE, which the bitstream tools accept on 3.3 V pins only" % name)
            if attributes.get("SLEWRATE") not in SLEW_VALUES:
                errors.append("%s has no valid SLEWRATE" % name)
        if "PULLMODE" in attributes and attributes["PULLMODE"] not in PULL_VALUES:
            errors.append("%s has PULLMODE %s" % (name, attributes["PULLMODE"]))

    for name, mhz in sorted(FREQUENCY_MHZ.items()):
        if name not in frequency:
            errors.append("%s has no FREQUENCY constraint" % name)
        elif abs(frequency[name] - mhz) > 1e-6:
            errors.append("%s is constrained to %g MHz, the plan says %g MHz" % (name, frequency[name], mhz))

    notes.append("%d pins in %d banks" % (len(used), len({pins[p]["bank"] for p in used})))
    return errors, notes


def main():
    parser = argparse.ArgumentParser(description="Check the LPF against the pin plan and iodb.json.")
    parser.add_argument("--lpf", default=os.path.join(ROOT, "constraints/tie_top.lpf"))
    parser.add_argument("--iodb", default=IODB_DEFAULT)
    parser.add_argument("--rtl", default=os.path.join(ROOT, "rtl/tie_top.sv"))
    args = parser.parse_args()

    try:
        errors, notes = check(args.lpf, args.iodb, args.rtl)
    except Exception as failure:
        errors, notes = ["check could not run: %s: %s" % (type(failure).__name__, failure)], []

    for note in notes:
        print("pin_check: note: %s" % note)
    for error in errors:
        print("pin_check: ERROR: %s" % error)
    if errors:
        print("pin_check: FAIL, %d errors in %s" % (len(errors), args.lpf))
        return 1
    print("pin_check: PASS, %s" % args.lpf)
    return 0


if __name__ == "__main__":
    sys.exit(main())
