#!/usr/bin/env python3
# ===========================================================================
# io_budget.py : external interface budgets against routed delays
# ===========================================================================

import argparse
import json
import os
import re
import sys

# ---- figures -----------------------------------------------------------------
# Every figure of doc/interface_budgets.rst that no routed run gives, in ns
# unless named otherwise, as (smallest, largest, source, meaning). A DB figure
# carries its Trellis database entry and is compared with it on every run.
FIGURES = {
    # receive
    "phy_valid_before":  (1.2,    1.2,    "assumed", "PHY data valid before each RXC edge"),
    "phy_valid_after":   (1.2,    1.2,    "assumed", "PHY data valid after each RXC edge"),
    "rx_board_skew":     (0.1,    0.1,    "assumed", "board skew between RXC and RXD"),
    "insertion":         (2.0,    2.0,    "assumed", "primary clock network insertion G"),
    "io_clock_skew":     (0.10,   0.10,   "assumed", "clock skew between the I/O cells of a port"),
    "delay_step":        (0.025,  0.025,  "assumed", "DELAYF step"),
    "delay_steps":       (128,    128,    "device",  "DELAYF settings"),

    # transmit
    "tx_allowed_skew":   (0.50,   0.50,   "assumed", "allowed skew, data to clock at the PHY"),
    "tx_board_skew":     (0.10,   0.10,   "assumed", "board skew between TXC and TXD"),

    # SRAM
    "sram_period":       (8.0,    8.0,    "design",  "sram_clk period"),
    "sram_phase_step":   (0.16667, 0.16667, "design", "SRAM_RD_PHASE step, one eighth of the VCO period"),
    "sram_odd_skew":     (0.3,    0.3,    "assumed", "skew between two ODDRX1F outputs, t_skew"),
    "sram_pll_skew":     (0.3,    0.3,    "assumed", "PLL_SRAM CLKOP to CLKOS skew at the I/O cells, t_pll"),
    "sram_board":        (0.3,    0.7,    "assumed", "board trace each way, t_board"),
    "sram_trace_skew":   (0.2,    0.2,    "assumed", "trace skew between SRAM signals, t_trace"),
    "sram_setup":        (1.4,    1.4,    "assumed", "SRAM setup, t_s"),
    "sram_hold":         (0.4,    0.4,    "assumed", "SRAM hold, t_h"),
    "sram_clock_to_out": (3.2,    3.2,    "assumed", "SRAM clock to data valid, t_co"),
    "sram_data_hold":    (1.0,    1.0,    "assumed", "SRAM data hold after clock, t_doh"),
    "sram_bus_turn":     (1.0,    3.0,    "assumed", "SRAM clock to high impedance and to drive, t_chz"),

    # QSPI
    "host_period":       (20.0,   20.0,   "design",  "host_clk period"),
    "qspi_io_setup":     (5.0,    5.0,    "spec",    "IO setup before SCLK rise, host driving"),
    "qspi_io_hold":      (25.0,   25.0,   "spec",    "IO hold after SCLK rise, host driving"),
    "qspi_cs_lead":      (40.0,   40.0,   "spec",    "CS_N fall to first SCLK rise"),
    "qspi_cs_lag":       (40.0,   40.0,   "spec",    "last SCLK rise to CS_N rise"),
    "qspi_available":    (20.0,   20.0,   "design",  "latest nibble change to the host sample"),
    "slow_buffer":       (5.0,    5.0,    "assumed", "output buffer, slow slew"),
    "qspi_board":        (1.0,    1.0,    "assumed", "board, FPGA to host"),
    "host_setup":        (5.0,    5.0,    "assumed", "host setup"),

    # MDIO
    "mdio_sample":       (440.0,  440.0,  "design",  "master sample after its own MDC rise"),
    "mdc_half":          (240.0,  240.0,  "design",  "MDC half period"),
    "phy_mdio_out":      (300.0,  300.0,  "assumed", "PHY output after MDC rise, clause 22 maximum"),
    "phy_mdio_window":   (10.0,   10.0,   "assumed", "PHY setup and hold, clause 22 minimum"),
    "mdio_board":        (2.0,    2.0,    "assumed", "board, both ways"),

    # reference clock
    "oscillator_ppm":    (50.0,   50.0,   "assumed", "reference oscillator error, ppm"),
    "line_ppm":          (100.0,  100.0,  "assumed", "allowed transmit clock error, ppm"),

    # device
    "lvcmos25_in":       (0.826,  0.876,  "DB", "LVCMOS25 input, pad to fabric"),
    "lvcmos25_out":      (1.736,  1.766,  "DB", "LVCMOS25 output, fast slew"),
    "lvcmos33_in":       (0.921,  0.970,  "DB", "LVCMOS33 input, pad to fabric"),
    "lvcmos33_out":      (1.819,  2.193,  "DB", "LVCMOS33 output, fast slew"),
    "lvcmos33_tristate": (2.113,  2.542,  "DB", "LVCMOS33 tristate control to pad"),
    "iddr_setup":        (0.305,  0.305,  "DB", "IDDRX1F setup at the I/O cell"),
    "iddr_hold":         (0.197,  0.197,  "DB", "IDDRX1F hold at the I/O cell"),
    "oddr_out":          (0.739,  0.743,  "DB", "ODDRX1F clock to output"),
    "tristate_out":      (0.763,  0.763,  "DB", "I/O cell tristate register, clock to output"),
    "register_out":      (0.328,  0.395,  "DB", "slice register, clock to output"),
    "register_setup":    (0.0,    0.0,    "DB", "slice register setup"),
    "register_hold":     (0.196,  0.232,  "DB", "slice register hold"),
    "lut":               (0.153,  0.180,  "DB", "LUT4 input to output"),
}

# Where each DB figure is in the database: cell, then a from and to pin of an
# IOPath, or "setup" or "hold" and the pins whose worst figure is taken.
DATABASE = {
    "lvcmos25_in":       ("PIO:IOTYPE=LVCMOS25", "path", [("PAD", "PADDI")]),
    "lvcmos25_out":      ("PIO:IOTYPE=LVCMOS25", "path", [("PADDO", "PAD")]),
    "lvcmos33_in":       ("PIO:IOTYPE=LVCMOS33", "path", [("PAD", "PADDI")]),
    "lvcmos33_out":      ("PIO:IOTYPE=LVCMOS33", "path", [("PADDO", "PAD")]),
    "lvcmos33_tristate": ("PIO:IOTYPE=LVCMOS33", "path", [("PADDT", "PAD")]),
    "iddr_setup":        ("IOLOGIC:MODE=IDDRX1F", "setup", ["DI"]),
    "iddr_hold":         ("IOLOGIC:MODE=IDDRX1F", "hold", ["DI"]),
    "oddr_out":          ("IOLOGIC:MODE=ODDRX1F", "path", [("CLK", "IOLDO")]),
    "tristate_out":      ("IOLOGIC:MODE=TSREG", "path", [("CLK", "IOLTO")]),
    "register_out":      ("SLOGICB", "path", [("CLK", "Q0"), ("CLK", "Q1")]),
    "register_setup":    ("SLOGICB", "setup", ["M0", "M1", "DI0", "DI1"]),
    "register_hold":     ("SLOGICB", "hold", ["M0", "M1", "DI0", "DI1"]),
    "lut":               ("SLOGICB", "path", [("A0", "F0"), ("B0", "F0"), ("C0", "F0"), ("D0", "F0")]),
}

PORTS = range(8)


class BudgetError(Exception):
    pass


def low(name):
    return FIGURES[name][0]


def high(name):
    return FIGURES[name][1]


def spread(name):
    return FIGURES[name][1] - FIGURES[name][0]


# ---- database ------------------------------------------------------------------
def database_figure(cells, cell, kind, pins):
    entries = cells.get(cell)
    if entries is None:
        raise BudgetError("database has no cell %s" % cell)
    smallest, largest = [], []
    for entry in entries:
        if kind == "path" and entry.get("type") == "IOPath" \
                and (entry.get("from_pin"), entry.get("to_pin")) in pins:
            for edge in ("rising", "falling"):
                smallest.append(entry[edge][0])
                largest.append(entry[edge][2])
        elif kind in ("setup", "hold") and entry.get("type") == "SetupHold" and entry.get("pin") in pins:
            smallest.append(entry[kind][0])
            largest.append(entry[kind][2])
    if not smallest:
        raise BudgetError("database cell %s has no %s for %s" % (cell, kind, pins))
    return min(smallest) / 1000.0, max(largest) / 1000.0


def check_database(path):
    if not os.path.isfile(path):
        raise BudgetError("timing database %s not found" % path)
    with open(path) as handle:
        cells = json.load(handle)
    for name, (cell, kind, pins) in sorted(DATABASE.items()):
        found = database_figure(cells, cell, kind, pins)
        if abs(found[0] - low(name)) > 0.0005 or abs(found[1] - high(name)) > 0.0005:
            raise BudgetError("%s is %.3f to %.3f ns in the table but %.3f to %.3f ns in the database"
                              % (name, low(name), high(name), found[0], found[1]))


# ---- routed runs -----------------------------------------------------------------
def expected_pins():
    names = ["clk_ref", "mdc", "mdio", "sram_clk", "sram_ce_n", "sram_we_n", "sram_oe_n",
             "sram_adv_ld_n", "qspi_sclk", "qspi_cs_n", "irq_n"]
    for bus, width in (("rgmii_rxc", 8), ("rgmii_rx_ctl", 8), ("rgmii_rxd", 32), ("rgmii_txc", 8),
                       ("rgmii_tx_ctl", 8), ("rgmii_txd", 32), ("phy_rst_n", 8), ("sram_a", 19),
                       ("sram_dq", 36), ("qspi_io", 4), ("led", 8)):
        names += ["%s[%d]" % (bus, bit) for bit in range(width)]
    return names


class Run:
    def __init__(self, name, path):
        self.name = name
        if not os.path.isfile(path):
            raise BudgetError("%s: %s not found" % (name, path))
        try:
            with open(path) as handle:
                data = json.load(handle)
        except ValueError as problem:
            raise BudgetError("%s: %s is not JSON: %s" % (name, path, problem))
        if "error" in data:
            raise BudgetError("%s: the hook failed: %s" % (name, data["error"].strip().splitlines()[-1]))
        if not isinstance(data.get("pins"), dict):
            raise BudgetError("%s: %s has no pins" % (name, path))
        self.pins = data["pins"]
        missing = [pin for pin in expected_pins() if pin not in self.pins]
        extra = [pin for pin in self.pins if pin not in expected_pins()]
        if missing:
            raise BudgetError("%s: no routed figures for %s" % (name, ", ".join(missing)))
        if extra:
            raise BudgetError("%s: pin %s has no budget" % (name, ", ".join(extra)))

    def paths(self, pin, kind, end, clock=None):
        """Paths of one pin ending at one kind of cell, each with its routed delay."""
        found = []
        for path in self.pins[pin]["paths"].get(kind, []):
            if path.get("end") != end:
                raise BudgetError("%s: %s %s path ends at %s %s, not at a %s"
                                  % (self.name, pin, kind, path.get("end"), path.get("cell"), end))
            if clock is not None and not re.search(clock, path.get("clock") or ""):
                raise BudgetError("%s: %s %s path ends at %s on clock %s, not %s"
                                  % (self.name, pin, kind, path.get("cell"), path.get("clock"), clock))
            found.append(self.delay(pin, kind, path))
        if not found:
            raise BudgetError("%s: %s has no %s path" % (self.name, pin, kind))
        return found

    def delay(self, pin, kind, path):
        delays = [route[1] for route in path.get("routes", [])]
        if not delays or any(not isinstance(delay, (int, float)) for delay in delays):
            raise BudgetError("%s: %s %s path has an unrouted net" % (self.name, pin, kind))
        return sum(delays) + len(path.get("logic", [])) * high("lut")

    def one(self, pin, kind, end, clock=None):
        found = self.paths(pin, kind, end, clock)
        if len(found) != 1:
            raise BudgetError("%s: %s has %d %s paths, one expected" % (self.name, pin, len(found), kind))
        return found[0]


# ---- report ------------------------------------------------------------------------
class Report:
    def __init__(self):
        self.rows = 0
        self.failures = []

    def section(self, title):
        print()
        print(title)
        print("  %-44s %-8s %10s %11s  %s" % ("Row", "Run", "Routed", "Margin", "Result"))

    def row(self, name, run, routed, margin, unit="ns", allowed=True):
        """One row; a margin of None marks a routed figure that has no limit."""
        self.rows += 1
        passed = allowed and (margin is None or margin >= 0)
        if not passed:
            self.failures.append("%s %s" % (run, name))
        routed_text = "-" if routed is None else "%.3f" % routed
        margin_text = "-" if margin is None else "%7.3f %-3s" % (margin, unit)
        print("  %-44s %-8s %10s %11s  %s" % (name, run, routed_text, margin_text,
                                             "found" if margin is None else "pass" if passed else "FAIL"))


# ---- RGMII receive -------------------------------------------------------------------
def receive(runs, report):
    setup = low("phy_valid_before") - high("rx_board_skew")
    hold = low("phy_valid_after") - high("rx_board_skew")
    uncertainty = spread("lvcmos25_in") + high("io_clock_skew") + high("delay_step") / 2
    earliest = -setup + high("iddr_setup") + uncertainty
    latest = hold - high("iddr_hold") - uncertainty
    centre = (earliest + latest) / 2
    report.section("RGMII receive: sample window %.3f to %.3f ns after RXC, centre %.3f ns"
                   % (earliest, latest, centre))
    for port in PORTS:
        pins = ["rgmii_rxd[%d]" % (4 * port + bit) for bit in range(4)] + ["rgmii_rx_ctl[%d]" % port]
        clock = r"^rgmii_rxc\[%d\]\$TRELLIS_IO_IN$" % port
        entry, data = {}, {}
        for run in runs:
            entry[run.name] = run.one("rgmii_rxc[%d]" % port, "in", "clock_buffer")
            data[run.name] = {pin: run.one(pin, "in", "io_register", clock) for pin in pins}

        # One setting per port serves every run, centred on the mean lag.
        lags = [high("insertion") + entry[run.name] - data[run.name][pin] for run in runs for pin in pins]
        setting = round((sum(lags) / len(lags) - centre) / high("delay_step"))
        inside = 0 <= setting < high("delay_steps")
        for run in runs:
            worst = min(min(sample - earliest, latest - sample)
                        for sample in (high("insertion") + entry[run.name] - data[run.name][pin]
                                       - setting * high("delay_step") for pin in pins))
            # A setting beyond the DELAYF range fails the row whatever its margin.
            report.row("port %d sample, setting %d%s, RXC entry"
                       % (port, setting, "" if inside else " out of range"), run.name,
                       entry[run.name], worst, allowed=inside)


# ---- RGMII transmit -------------------------------------------------------------------
def transmit(runs, report):
    report.section("RGMII transmit: skew between TXC and data at the PHY")
    fixed = spread("oddr_out") + spread("lvcmos25_out") + high("io_clock_skew") + high("tx_board_skew")
    for port in PORTS:
        for run in runs:
            clock = run.one("rgmii_txc[%d]" % port, "out", "io_register", r"\btx_clk$")
            pins = ["rgmii_txd[%d]" % (4 * port + bit) for bit in range(4)] + ["rgmii_tx_ctl[%d]" % port]
            difference = max(abs(run.one(pin, "out", "io_register", r"\btx_clk$") - clock) for pin in pins)
            report.row("port %d route difference" % port, run.name, difference,
                       high("tx_allowed_skew") - fixed - difference)


# ---- SRAM ----------------------------------------------------------------------------
def sram(runs, report, phase):
    phi = phase * high("sram_phase_step")
    report.section("SRAM at SRAM_RD_PHASE %d (%.2f ns)" % (phase, phi))
    control = ["sram_a[%d]" % bit for bit in range(19)] + ["sram_ce_n", "sram_we_n", "sram_oe_n"]
    data = ["sram_dq[%d]" % bit for bit in range(36)]
    period = high("sram_period")
    for run in runs:
        # sram_adv_ld_n is tied low and has no timing.
        for path in run.pins["sram_adv_ld_n"]["paths"].get("out", []):
            if path.get("end") != "constant":
                raise BudgetError("%s: sram_adv_ld_n is driven by %s" % (run.name, path.get("cell")))

        clock = run.one("sram_clk", "out", "io_register", r"\bsram_rd_clk$")
        address = [run.one(pin, "out", "io_register", r"\bsram_clk$") for pin in control]
        write = [run.one(pin, "out", "io_register", r"\bsram_clk$") for pin in data]
        read = [run.one(pin, "in", "io_register", r"\bsram_clk$") for pin in data]
        driver = [run.one(pin, "enable", "io_register", r"\bsram_clk$") for pin in data]

        common = high("sram_odd_skew") + high("sram_pll_skew") + high("sram_trace_skew")
        for label, routes in (("address and control", address), ("write data", write)):
            late = max(0.0, max(routes) - clock)
            early = max(0.0, clock - min(routes))
            report.row("%s setup" % label, run.name, late, phi - common - late - high("sram_setup"))
            report.row("%s hold" % label, run.name, early,
                       period - phi - common - early - high("sram_hold"))

        clock_late = high("oddr_out") + clock + high("lvcmos33_out")
        clock_early = low("oddr_out") + clock + low("lvcmos33_out")
        valid_from = (period + phi + clock_late + high("sram_board") + high("sram_clock_to_out")
                      + high("sram_board") + high("lvcmos33_in") + max(read))
        valid_until = (2 * period + phi + clock_early + low("sram_board") + low("sram_data_hold")
                       + low("sram_board") + low("lvcmos33_in") + min(read))
        capture = 3 * period
        report.row("read capture setup", run.name, max(read),
                   capture - valid_from - high("sram_pll_skew") - high("iddr_setup"))
        report.row("read capture hold", run.name, min(read),
                   valid_until - capture - high("sram_pll_skew") - high("iddr_hold"))

        driver_on = 4 * period + high("tristate_out") + min(driver) + low("lvcmos33_tristate") + low("sram_board")
        sram_off = 2 * period + phi + clock_late + high("sram_board") + high("sram_bus_turn")
        report.row("read then write turnaround", run.name, min(driver), driver_on - sram_off)
        sram_on = period + phi + clock_early + low("sram_board") + low("sram_bus_turn")
        driver_off = period + high("tristate_out") + max(driver) + high("lvcmos33_tristate") + high("sram_board")
        report.row("write then read turnaround", run.name, max(driver), sram_on - driver_off)


# ---- QSPI ------------------------------------------------------------------------------
def qspi(runs, report):
    report.section("QSPI, host to FPGA: skew of each input against SCLK at its first stage")
    aperture = high("register_setup") + high("register_hold") + spread("lvcmos33_in")
    host = r"\bhost_clk$"
    for run in runs:
        sclk = run.one("qspi_sclk", "in", "register", host)
        for bit in range(4):
            skew = run.one("qspi_io[%d]" % bit, "in", "register", host) - sclk
            report.row("qspi_io[%d] setup" % bit, run.name, skew, high("qspi_io_setup") - aperture - skew)
            report.row("qspi_io[%d] hold" % bit, run.name, skew,
                       high("qspi_io_hold") - high("host_period") - aperture + skew)
        skew = run.one("qspi_cs_n", "in", "register", host) - sclk
        report.row("CS_N fall before the first SCLK rise", run.name, skew, high("qspi_cs_lead") - aperture - skew)
        report.row("last SCLK rise before CS_N rise", run.name, skew, high("qspi_cs_lag") - aperture + skew)

    report.section("QSPI, FPGA to host: host_clk register to the host sample")
    for run in runs:
        for bit in range(4):
            pin = "qspi_io[%d]" % bit
            route = max(run.paths(pin, "out", "register", host) + run.paths(pin, "enable", "register", host))
            report.row("%s data and enable" % pin, run.name, route,
                       high("qspi_available") - high("insertion") - high("register_out") - route
                       - high("slow_buffer") - high("qspi_board") - high("host_setup"))


# ---- MDIO ------------------------------------------------------------------------------
def mdio(runs, report):
    # MDC and the MDIO sample register are both on host_clk, so the clock
    # insertion cancels and is left out.
    report.section("MDIO")
    host = r"\bhost_clk$"
    for run in runs:
        mdc = run.one("mdc", "out", "register", host)
        driven = run.paths("mdio", "out", "register", host) + run.paths("mdio", "enable", "register", host)
        sampled = run.one("mdio", "in", "register", host)
        mdc_out = high("register_out") + mdc + high("slow_buffer")
        mdio_in = high("lvcmos25_in") + sampled + high("register_setup")
        report.row("read, PHY output to the master sample", run.name, mdc + sampled,
                   high("mdio_sample") - high("phy_mdio_out") - mdc_out - mdio_in - high("mdio_board"))
        late = max(0.0, max(driven) - mdc)
        early = max(0.0, mdc - min(driven))
        report.row("write setup at the PHY", run.name, late,
                   high("mdc_half") - late - high("mdio_board") - high("phy_mdio_window"))
        report.row("write hold at the PHY", run.name, early,
                   high("mdc_half") - early - high("mdio_board") - high("phy_mdio_window"))


# ---- reference clock and static pins ---------------------------------------------------
def reference(runs, report):
    report.section("Reference clock")
    for run in runs:
        paths = run.pins["clk_ref"]["paths"].get("in", [])
        plls = [p for p in paths if p.get("end") == "pll"]
        buffers = [p for p in paths if p.get("end") == "clock_buffer"]
        if len(paths) != 2 or len(plls) != 1 or len(buffers) != 1:
            raise BudgetError("%s: clk_ref must reach one PLL and one DCCA, it reaches %s"
                              % (run.name, ", ".join("%s %s" % (p.get("end"), p.get("cell")) for p in paths)))
        if plls[0].get("bel") != "X124/Y94/EHXPLL_LR" or plls[0].get("port") != "CLKI":
            raise BudgetError("%s: clk_ref reaches %s %s, not CLKI of the lower-right PLL"
                              % (run.name, plls[0].get("bel"), plls[0].get("port")))
        report.row("PLL_SRAM reference input", run.name, run.delay("clk_ref", "in", plls[0]), None)
        report.row("PLL_SYS reference through its DCCA", run.name, run.delay("clk_ref", "in", buffers[0]), None)
    report.row("transmit clock frequency error", "all", None,
               high("line_ppm") - high("oscillator_ppm"), "ppm")

    for run in runs:
        for pin in ["irq_n"] + ["phy_rst_n[%d]" % bit for bit in range(8)] + ["led[%d]" % bit for bit in range(8)]:
            run.one(pin, "out", "register", r"\bhost_clk$")


BUDGETS = {"receive": receive, "transmit": transmit, "sram": sram, "qspi": qspi, "mdio": mdio,
           "reference": reference}


def main():
    parser = argparse.ArgumentParser(description="Interface budgets against routed delays.")
    parser.add_argument("--run", action="append", default=[], metavar="NAME=FILE",
                        help="io_delays.json of a routed run")
    parser.add_argument("--sram-rd-phase", type=int, required=True, help="SRAM_RD_PHASE of tie_shell")
    parser.add_argument("--only", choices=sorted(BUDGETS), help="check one budget")
    parser.add_argument("--database", default=os.path.join(
        os.environ.get("TRELLIS_DB", "/usr/local/share/trellis/database"), "ECP5/timing/speed_8/cells.json"))
    args = parser.parse_args()

    print("Figures:")
    for name, (smallest, largest, source, text) in FIGURES.items():
        value = "%g" % smallest if smallest == largest else "%g to %g" % (smallest, largest)
        print("  %-60s %-14s %s" % (text, value, source))

    report = Report()
    try:
        check_database(args.database)
        runs = []
        for item in args.run:
            name, _, path = item.partition("=")
            if not name or not path:
                raise BudgetError("--run %s is not NAME=FILE" % item)
            runs.append(Run(name, path))
        if not runs:
            raise BudgetError("no routed run given")
        for name, budget in BUDGETS.items():
            if args.only in (None, name):
                if name == "sram":
                    budget(runs, report, args.sram_rd_phase)
                else:
                    budget(runs, report)
    except BudgetError as error:
        print("io_budget: ERROR: %s" % error)
        return 1

    print()
    if report.failures:
        print("io_budget: FAIL on %d of %d rows: %s" % (len(report.failures), report.rows,
                                                    ", ".join(report.failures)))
        return 1
    print("io_budget: %d rows checked, every margin positive" % report.rows)
    return 0


if __name__ == "__main__":
    sys.exit(main())
