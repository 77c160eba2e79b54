#!/usr/bin/env python3
# ===========================================================================
# run_case.py : builds, runs and checks top-level testbench cases
# ===========================================================================

import argparse
import concurrent.futures
import glob
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))

from tiemodel import exchange, stimulus
from tiemodel import registers as reg
from tiemodel import formats as fmt

BUILD = os.path.join(ROOT, "build", "topbench")
VARIANTS = {"tag": 0, "tunnel": 1}
OP_CODES = {"wr": 0, "rd": 1, "poll": 2, "log": 3, "at": 4, "wait": 5, "go": 6,
            "host_reset": 7}
OP_FILES = (("load", "table_load.txt"), ("ops", "host_ops.txt"),
            ("readback", "readback.txt"))

# QSPI operation times at 12.5 MHz with the host's CS_N gaps, rounded up
WRITE_US = 1.5
READ_US = 2.0
START_US = 150.0
RELOCK_US = 3.0

# Case settings handed to the bench as plusargs of the same name
BENCH_SETTINGS = ("first_cycle", "mdio_frames", "delay_traffic", "quiet_ports",
                  "busy_ports")

# Cases of the CI set and the variants each runs in, longest first so that
# the pool finishes together (case times of two CI runs on a loaded machine)
CI_CASES = [
    ("domain_resets", ("tag", "tunnel")),
    ("mid_update", ("tag", "tunnel")),
    ("smallest", ("tag", "tunnel")),
    ("rebase", ("tag", "tunnel")),
    ("mdio", ("tag", "tunnel")),
    ("largest", ("tag", "tunnel")),
    ("rx_delay", ("tag", "tunnel")),
    ("r19_two_congested", ("tag", "tunnel")),
    ("role_change", ("tag", "tunnel")),
    ("r6_ip_options", ("tunnel",)),
    ("resets", ("tag", "tunnel")),
    ("enable_change", ("tag", "tunnel")),
    ("disabled_port", ("tag", "tunnel")),
    ("tenant_range", ("tag", "tunnel")),
    ("core_reset_idle", ("tag", "tunnel")),
    ("core_reset_busy", ("tag", "tunnel")),
    ("r8_runt_flood", ("tag", "tunnel")),
    ("r15_multicast_flood", ("tag", "tunnel")),
    ("smoke", ("tag", "tunnel")),
    ("errors", ("tag", "tunnel")),
    ("r1_broadcast", ("tag", "tunnel")),
    ("r7_clock_loss", ("tag", "tunnel")),
    ("r18_smallest_burst", ("tag", "tunnel")),
    ("r3_bursts", ("tag", "tunnel")),
    ("sram_reset", ("tag", "tunnel")),
]

# Readback kept in the short runs: the upper four bits of the 36-bit tenant
# counters are left out, and the tag variant reads only the frame counters
# of each MAC, because the shell netlist is the same in both variants.
LABEL_TENANT = 1
LABEL_MAC = 4
MAC_FRAME_COUNTERS = (0, 4)
FULL_CASES = [("attack", ("tag", "tunnel"))]


# ---- sources ----------------------------------------------------------------
def design_sources():
    rtl = sorted(glob.glob(os.path.join(ROOT, "rtl", "common", "*.sv")))
    rtl += sorted(glob.glob(os.path.join(ROOT, "rtl", "shell", "*.sv")))
    rtl += sorted(glob.glob(os.path.join(ROOT, "rtl", "core", "*.sv")))
    rtl.append(os.path.join(ROOT, "rtl", "tie_top.sv"))
    packages = [path for path in rtl if is_package(path)]
    return packages + [path for path in rtl if path not in packages]


def is_package(path):
    with open(path) as handle:
        return re.search(r"^\s*package\s+\w+", handle.read(), re.M) is not None


def bench_sources():
    return [os.path.join(ROOT, "tb", "prims", "ecp5_prims.sv"),
            os.path.join(ROOT, "tb", "models", "sram_model.sv"),
            os.path.join(ROOT, "tb", "models", "qspi_host.sv"),
            os.path.join(ROOT, "tb", "top", "rgmii_phy.sv"),
            os.path.join(ROOT, "tb", "top", "mdio_phy.sv"),
            os.path.join(ROOT, "tb", "top", "tb_top.sv")]


def memory_files():
    return sorted(glob.glob(os.path.join(ROOT, "rtl", "core", "*.mem")))


# ---- netlist runs -------------------------------------------------------------
# A netlist run replaces the RTL below tb_top with the synthesized netlist of
# the variant and the probe wrapper that tb/top/netlist_top.py writes for it.
# Logic cells come from the cell library of yosys, read in place, and the
# block RAM, DDR, delay, PLL and pad cells from tb/prims.
NETLIST_FILES = ("tie_top_netlist.v", "tie_top.sv")
NETLIST_KNOWN = "desc_known.txt"


def yosys_cells():
    try:
        result = subprocess.run(["yosys-config", "--datdir"], capture_output=True, text=True)
    except OSError:
        return None
    if result.returncode != 0 or not result.stdout.strip():
        return None
    return result.stdout.strip()


def netlist_sources(variant, netlist):
    cells = yosys_cells()
    if cells is None:
        return None, []
    library = [os.path.join(cells, "ecp5", "common_sim.vh"),
               os.path.join(cells, "ecp5", "ccu2c_sim.vh"),
               os.path.join(cells, "simcells.v")]
    sources = library + [os.path.join(ROOT, "rtl", "common", "tie_pkg.sv"),
                         os.path.join(ROOT, "tb", "prims", "dp16kd.sv")]
    sources += [os.path.join(netlist, variant, name) for name in NETLIST_FILES]
    sources += bench_sources()
    return sources, ["-DNO_INCLUDES", "-DTB_NETLIST", "-I" + os.path.join(cells, "ecp5")]


def netlist_plusargs(variant, netlist):
    with open(os.path.join(netlist, variant, NETLIST_KNOWN)) as handle:
        return ["+desc_known=%s" % handle.read().strip()]


def has_stall(case):
    return any(frame.injection == stimulus.INJECT_STALL
               for frames in exchange.read_case(case).frames for frame in frames)


# ---- build ------------------------------------------------------------------
def binary_path(variant, coverage, tag="", netlist=None):
    name = "obj_%s%s%s%s" % (variant, "_cov" if coverage else "", "_" + tag if tag else "",
                             "_netlist" if netlist else "")
    return os.path.join(BUILD, name), os.path.join(BUILD, name, "Vtb_top")


def build(variant, coverage=False, jobs=2, log=print, replacements=None, tag="", netlist=None):
    """Builds the simulator; replacements maps a source to the copy built instead."""
    directory, binary = binary_path(variant, coverage, tag, netlist)
    sources = design_sources() + bench_sources()
    options = []
    if netlist:
        sources, options = netlist_sources(variant, netlist)
        if sources is None:
            log("build %s: yosys-config gives no cell library" % variant)
            return False
    if replacements:
        unknown = [path for path in replacements if path not in sources]
        if unknown:
            log("build %s: no source %s to replace" % (variant, ", ".join(unknown)))
            return False
        sources = [replacements.get(path, path) for path in sources]
    missing = [path for path in sources if not os.path.isfile(path)]
    if missing:
        log("build %s: missing %s" % (variant, ", ".join(os.path.relpath(p, ROOT)
                                                        for p in missing)))
        return False
    command = ["verilator", "--binary", "--timing", "-O2", "--top-module", "tb_top",
               "-GVARIANT=%d" % VARIANTS[variant], "--timescale", "1ns/1ps",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-TIMESCALEMOD",
               "-Wno-MULTIDRIVEN", "--output-split", "20000", "--output-split-cfuncs", "2000",
               "-MAKEFLAGS", "OPT_FAST=-O2 OPT_SLOW=-O0 OPT_GLOBAL=-O1",
               "-j", str(jobs), "-Mdir", directory]
    if coverage:
        command.append("--coverage-line")
    command += options + sources

    stamp = os.path.join(directory, "command.txt")
    wanted = " ".join(command)
    if os.path.isfile(binary) and os.path.isfile(stamp):
        with open(stamp) as handle:
            same = handle.read() == wanted
        newest = max(os.path.getmtime(path) for path in sources + memory_files())
        if same and os.path.getmtime(binary) > newest:
            log("build %s%s%s: up to date" % (variant, " with coverage" if coverage else "",
                                              " netlist" if netlist else ""))
            return True

    os.makedirs(directory, exist_ok=True)
    started = time.time()
    with open(os.path.join(directory, "build.log"), "w") as output:
        result = subprocess.run(command, cwd=ROOT, stdout=output, stderr=subprocess.STDOUT,
                                env=dict(os.environ, OBJCACHE=""))
    if result.returncode != 0 or not os.path.isfile(binary):
        log("build %s: FAILED, see %s" % (variant, os.path.relpath(
            os.path.join(directory, "build.log"), ROOT)))
        with open(os.path.join(directory, "build.log")) as handle:
            errors = [line.rstrip() for line in handle if "%Error" in line]
        for line in errors[:20]:
            log("  " + line)
        return False
    with open(stamp, "w") as handle:
        handle.write(wanted)
    log("build %s%s%s: %.0f s" % (variant, " with coverage" if coverage else "",
                                  " netlist" if netlist else "", time.time() - started))
    return True


# ---- case preparation -------------------------------------------------------
def parse_ops(path):
    ops = []
    with open(path) as handle:
        for line in handle:
            fields = line.split("#", 1)[0].split()
            if not fields:
                continue
            if len(fields) != 4 or fields[0] not in OP_CODES:
                raise ValueError("%s: bad operation %r" % (path, line.rstrip()))
            ops.append((fields[0], int(fields[1], 16), int(fields[2], 16),
                        int(fields[3], 16)))
    return ops


TBL_INDEX, TBL_DATA0, TBL_CMD = 0x20, 0x21, 0x25


def write_image(case, out):
    """SRAM words of the tables that table_load.txt writes, for the backdoor load.

    Returns False when the load writes an overflow way, which lives in the
    controller, so the bench must run the load over QSPI instead.
    """
    registers = {}
    words = {}
    for op, a, b, _ in parse_ops(os.path.join(case, "table_load.txt")):
        if op != "wr":
            continue
        registers[a] = b
        if a != TBL_CMD:
            continue
        if b & 3 != 1:
            return False
        bucket = registers.get(TBL_INDEX, 0) & 0x1FFFF
        data = 0
        for number in range(4):
            data |= registers.get(TBL_DATA0 + number, 0) << (32 * number)
        data &= (1 << 108) - 1
        for number in range(3):
            words[3 * bucket + number] = (data >> (36 * number)) & ((1 << 36) - 1)
    with open(os.path.join(out, "tb_image.hex"), "w") as handle:
        handle.write("// tables of table_load.txt, written by tb/top/run_case.py\n")
        for address in sorted(words):
            handle.write("@%05x %09x\n" % (address, words[address]))
    return True


def read_config(case):
    settings = {}
    with open(os.path.join(case, "config.txt")) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) == 2 and not fields[0].startswith("#"):
                settings[fields[0]] = fields[1]
    return settings


def write_tb_ops(case, out):
    """Numbers every host operation as the checker does and writes them for the bench."""
    estimate = START_US
    lines = []
    for number, (kind, name) in enumerate(OP_FILES):
        for index, (op, a, b, c) in enumerate(parse_ops(os.path.join(case, name))):
            lines.append("%d %d %d %08x %08x %08x" % (number, index, OP_CODES[op], a, b, c))
            if kind == "load":
                continue
            if op == "wr":
                estimate += WRITE_US
            elif op in ("rd", "log"):
                estimate += READ_US
            elif op == "poll":
                estimate += 25 * READ_US
            elif op == "wait":
                estimate += a / 1000.0
            elif op == "host_reset":
                estimate += a / 1000.0 + RELOCK_US + READ_US
            elif op == "at":
                estimate = max(estimate, a / 1000.0 + START_US)
    with open(os.path.join(out, "tb_ops.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return estimate


def generate(scenario, variant, seed, scale, readback, out):
    command = [sys.executable, "-m", "tiemodel.gen", scenario, "--variant", variant,
               "--seed", str(seed), "--scale", str(scale), "--out", out,
               "--readback", "all" if readback in ("all", "rates") else "used"]
    result = subprocess.run(command, cwd=ROOT, env=model_env(), capture_output=True, text=True)
    if result.returncode == 0 and scenario == "errors":
        add_stall(out)
    if result.returncode == 0 and readback == "short":
        trim_readback(out, variant)
    if result.returncode == 0 and readback == "rates":
        attacker = stimulus.build(scenario, VARIANTS[variant], seed, scale).attacker
        trim_rates_readback(out, attacker)
    return result


# The generator's errors scenario has no stall, so the largest frame of port 1
# is given one after byte 200, held for more than STALL_TIMEOUT core cycles.
STALL_PORT = 1
STALL_LENGTH = 1522
STALL_OFFSET = 200
STALL_CYCLES = 400


def add_stall(case):
    path = os.path.join(case, "port%d.txt" % STALL_PORT)
    with open(path) as handle:
        lines = handle.read().splitlines()
    for number, line in enumerate(lines):
        fields = line.split()
        if len(fields) > 6 and fields[2] == "0" and int(fields[5]) == STALL_LENGTH:
            fields[2:5] = ["4", str(STALL_OFFSET), str(STALL_CYCLES)]
            lines[number] = " ".join(fields)
            break
    else:
        raise ValueError("%s has no %d-byte frame for the stall" % (path, STALL_LENGTH))
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def trim_readback(case, variant):
    """Cuts the readback of a generated case down to the short-run set."""
    path = os.path.join(case, "readback.txt")
    with open(path) as handle:
        lines = handle.read().splitlines()
    kept = ["# short-run readback written by tb/top/run_case.py from the generated file"]
    group = []
    dropped = 0
    for line in lines:
        fields = line.split("#", 1)[0].split()
        if not fields:
            kept.append(line)
            continue
        group.append(line)
        if fields[0] != "log":
            continue
        label = int(fields[2], 16)
        kind, index = label >> 28, (label >> 4) & 0xFF
        if kind == LABEL_TENANT and label & 1:
            kept += group[:-1]
            dropped += 1
        elif kind == LABEL_MAC and variant == "tag" and index not in MAC_FRAME_COUNTERS:
            dropped += len(group)
        else:
            kept += group
        group = []
    kept += group
    with open(path, "w") as handle:
        handle.write("\n".join(kept) + "\n")
    return dropped


# The full-length readback keeps, for every tenant but the attacker, the low
# words of the counters that the rate table needs (FWD_FRAMES, FWD_BYTES) and
# of POLICED. The attacker's counters and cut-off flags are read whole, as are
# the port and MAC counters. A low word costs 5.8 us of QSPI, a high word 1.6 us.
RATES_COUNTERS = (fmt.FWD_FRAMES, fmt.FWD_BYTES, fmt.POLICED_FRAMES)
LABEL_CUTOFF = 3


def trim_rates_readback(case, attacker):
    """Cuts the readback of a generated case down to the full-length set."""
    path = os.path.join(case, "readback.txt")
    with open(path) as handle:
        lines = handle.read().splitlines()
    kept = ["# full-length readback written by tb/top/run_case.py from the generated file"]
    group = []
    dropped = 0
    for line in lines:
        fields = line.split("#", 1)[0].split()
        if not fields:
            kept.append(line)
            continue
        group.append(line)
        if fields[0] != "log":
            continue
        label = int(fields[2], 16)
        kind, tenant, index = label >> 28, (label >> 16) & 0x7F, (label >> 4) & 0xFF
        partial = kind in (LABEL_TENANT, LABEL_CUTOFF) and tenant != attacker
        if partial and (kind == LABEL_CUTOFF or label & 1 or index not in RATES_COUNTERS):
            kept += [item for item in group if item.split()[0] in ("at", "wait")]
            dropped += 1
        else:
            kept += group
        group = []
    kept += group
    with open(path, "w") as handle:
        handle.write("\n".join(kept) + "\n")
    return dropped


def model_env():
    path = os.path.join(ROOT, "model")
    old = os.environ.get("PYTHONPATH")
    return dict(os.environ, PYTHONPATH=path + (os.pathsep + old if old else ""))


# ---- one case ---------------------------------------------------------------
class Result:
    def __init__(self, name):
        self.name = name
        self.passed = False
        self.lines = []
        self.seconds = 0.0
        self.sim_us = 0.0


def run_one(name, variant, case, out, coverage, wall_limit, extra, tag="", netlist=None):
    result = Result(name)
    started = time.time()
    os.makedirs(out, exist_ok=True)
    for pattern in ("rx*.txt", "tx*.txt", "host_log.txt", "discards.txt", "tb_status.txt"):
        for path in glob.glob(os.path.join(out, pattern)):
            os.remove(path)

    try:
        settings = read_config(case)
        estimate = write_tb_ops(case, out)
    except (OSError, ValueError) as error:
        result.lines.append("cannot read the case: %s" % error)
        return result
    limit_us = estimate + float(settings.get("traffic_ns", 0)) / 1000.0 + 300.0

    try:
        backdoor = write_image(case, out)
    except (OSError, ValueError) as error:
        result.lines.append("cannot read the table load: %s" % error)
        return result
    if not backdoor:
        limit_us += 15.0 * len(parse_ops(os.path.join(case, "table_load.txt")))

    _, binary = binary_path(variant, coverage, tag, netlist)
    command = [binary, "+case=%s" % case, "+out=%s" % out, "+limit_us=%.0f" % limit_us]
    if netlist:
        try:
            command += netlist_plusargs(variant, netlist)
        except OSError as error:
            result.lines.append("cannot read the netlist's descriptor bits: %s" % error)
            return result
    command.append("+image=%s" % os.path.join(out, "tb_image.hex") if backdoor
                   else "+qspi_load=1")
    command += ["+ppm%d=%s" % (port, settings.get("ppm%d" % port, "0")) for port in range(8)]
    command += ["+%s=%s" % (name, settings[name]) for name in BENCH_SETTINGS if name in settings]
    if coverage:
        command.append("+verilator+coverage+file+%s" % os.path.join(out, "coverage.dat"))
    command += extra
    sim_log = os.path.join(out, "sim.log")
    try:
        with open(sim_log, "w") as output:
            sim = subprocess.run(command, cwd=ROOT, stdout=output, stderr=subprocess.STDOUT,
                                 timeout=wall_limit)
        sim_code = sim.returncode
    except subprocess.TimeoutExpired:
        sim_code = None
    except OSError as error:
        result.lines.append("cannot start the simulation: %s" % error)
        return result

    ok = True
    if sim_code is None:
        result.lines.append("simulation passed the wall-clock limit of %d s" % wall_limit)
        ok = False
    elif sim_code != 0:
        result.lines.append("simulation exited with %d, see %s" % (sim_code, sim_log))
        ok = False

    status = read_status(os.path.join(out, "tb_status.txt"))
    if status is None:
        result.lines.append("testbench wrote no status")
        ok = False
    else:
        result.sim_us = status["end"] / 1000.0
        for line in status["fail"][:20]:
            result.lines.append("testbench: " + line)
        unknown = [line for line in status["fail"] if not known_miss(line)]
        if status["timeout"] != 0 or (status["failures"] != 0 and
                                      (unknown or len(status["fail"]) != status["failures"])):
            ok = False
        elif status["failures"] != 0:
            result.lines.append("testbench: known miss only, see README known issues")
            record_known_misses(status["fail"])
        result.lines.append("testbench: %d checks, %d failures, %.0f us simulated"
                            % (status["checks"], status["failures"], status["end"] / 1000.0))
        result.lines.append("testbench: first cycle after reset: %s" % status["first"])
        result.lines += ["testbench: " + line for line in status["info"]]

    check = subprocess.run([sys.executable, "-m", "tiemodel.check", case, "--results", out],
                           cwd=ROOT, env=model_env(), capture_output=True, text=True)
    with open(os.path.join(out, "check.log"), "w") as handle:
        handle.write(check.stdout + check.stderr)
    check_lines = check.stdout.splitlines()
    result.lines += ["checker: " + line for line in check_lines[:30]]
    if len(check_lines) > 30:
        result.lines.append("checker: ... see %s" % os.path.join(out, "check.log"))
    if check.returncode != 0 or not check_lines or \
            not re.match(r"^\d+ passed, \d+ failed$", check_lines[-1]):
        ok = False

    scenario_lines, scenario_ok = check_scenario(case, out)
    result.lines += scenario_lines
    ok = ok and scenario_ok

    result.passed = ok
    result.seconds = time.time() - started
    return result


# ---- protected flows and disabled ports --------------------------------------
# A scenario names the flows that must lose nothing. Their frames are counted
# here from the records directly, because the checker accepts BUFFER_FULL and
# crossbar discards on ports outside strict_ports. A port disabled in the
# scenario's configuration must take no frame in and send none. Beyond
# FLOW_LINES flows only the failing ones are printed, with a count.
FLOW_LINES = 16


def check_scenario(case, out):
    try:
        stimulus_case = exchange.read_case(case)
    except exchange.CaseError as error:
        return ["scenario: cannot read the case: %s" % error], False
    settings = stimulus_case.settings
    name = settings.get("scenario")
    if name not in stimulus.SCENARIOS:
        return [], True
    scenario = stimulus.build(name, settings["variant"], settings.get("seed", 1),
                              settings.get("scale", 1))
    disabled = [port for port in range(fmt.PORTS) if not scenario.config.enable[port]]
    reset_ports = settings.get("quiet_ports", 0) | settings.get("busy_ports", 0)
    if not scenario.protected and not disabled and not scenario.rejoin_ports \
            and not scenario.queued_checks and not reset_ports:
        return [], True
    try:
        results = exchange.read_results(out)
    except exchange.CaseError as error:
        return ["scenario: cannot read the results: %s" % error], False

    lines = []
    ok = True
    for port in disabled:
        frames = [entry for entry in results.rx[port] if isinstance(entry, exchange.RxRecord)]
        received = sum(1 for entry in frames if entry.status != "lost")
        sent = sum(1 for entry in results.tx[port] if isinstance(entry, exchange.TxRecord))
        passed = received == 0 and sent == 0
        lines.append("disabled: port %d, %d of %d frames received, %d frames sent%s"
                     % (port, received, len(frames), sent, "" if passed else ", FAILED"))
        ok = ok and bool(passed)

    delivered_frames = [{} for _ in range(fmt.PORTS)]
    for egress in range(fmt.PORTS):
        for entry in results.tx[egress]:
            if isinstance(entry, exchange.TxRecord) and entry.good:
                counts = delivered_frames[egress]
                counts[entry.data] = counts.get(entry.data, 0) + 1

    config = scenario.config
    flows_passed = 0
    for flow in scenario.protected:
        frames = scenario.frames_of(flow.port, flow.tenant)
        sent = stimulus_case.frames[flow.port]
        if any(frame.index >= len(sent) or sent[frame.index].data != frame.data
               for frame in frames):
            lines.append("protected: port %d differs from scenario %s" % (flow.port, name))
            ok = False
            continue
        records = {entry.index: entry for entry in results.rx[flow.port]
                   if isinstance(entry, exchange.RxRecord)}
        forwarded = copies = delivered = 0
        for frame in frames:
            record = records.get(frame.index)
            if record is not None and record.status == "core" \
                    and record.reason == fmt.NONE and record.egress == flow.egress:
                forwarded += 1
            for egress in range(fmt.PORTS):
                if not (flow.egress >> egress) & 1:
                    continue
                copies += 1
                data = fmt.edit_copy(settings["variant"], frame.data, config.uplink[flow.port],
                                     config.uplink[egress], flow.tenant, flow.port,
                                     config.local_mac, config.peer_mac)
                if delivered_frames[egress].get(data, 0) > 0:
                    delivered_frames[egress][data] -= 1
                    delivered += 1
        passed = frames and forwarded == len(frames) and delivered == copies
        if passed:
            flows_passed += 1
        if not passed or len(scenario.protected) <= FLOW_LINES:
            lines.append("protected: tenant %d on port %d, %d sent, %d forwarded to 0x%02x, "
                         "%d of %d copies delivered%s"
                         % (flow.tenant, flow.port, len(frames), forwarded, flow.egress,
                            delivered, copies, "" if passed else ", FAILED"))
        ok = ok and bool(passed)
    if len(scenario.protected) > FLOW_LINES:
        lines.append("protected: %d of %d flows lost nothing"
                     % (flows_passed, len(scenario.protected)))

    for port in range(fmt.PORTS):
        if (scenario.rejoin_ports >> port) & 1:
            port_lines, port_ok = check_rejoin(port, stimulus_case.frames[port], results,
                                               delivered_frames, settings["variant"], config)
            lines += port_lines
            ok = ok and port_ok

    for queued in scenario.queued_checks:
        queued_lines, queued_ok = check_queued(scenario, stimulus_case, results, queued)
        lines += queued_lines
        ok = ok and queued_ok

    if reset_ports:
        underrun_lines, underrun_ok = check_underruns(stimulus_case, results)
        lines += underrun_lines
        ok = ok and underrun_ok

    # A scenario with an attacker is also judged by the rate of every tenant
    if scenario.attacker is not None:
        table = os.path.join(out, "rates.txt")
        rates = subprocess.run([sys.executable, "-m", "tiemodel.rates", case, "--results",
                                out, "--table", table],
                               cwd=ROOT, env=model_env(), capture_output=True, text=True)
        rate_lines = rates.stdout.splitlines()
        lines += ["rates: " + line for line in rate_lines[:40]]
        lines.append("rates: every tenant in %s" % os.path.relpath(table, ROOT))
        if rates.returncode != 0 or not rate_lines or \
                not re.match(r"^\d+ held, 0 short$", rate_lines[-1]):
            lines += ["rates: " + line for line in rates.stderr.splitlines()[-5:]]
            ok = False
    return lines, ok


# ---- frames after a rejoin ------------------------------------------------------
# On a port in rejoin_ports every frame from the first one that the core takes
# after a receive or core reset must be forwarded and every copy delivered.
# Frames whose SFD falls within REJOIN_MARGIN_NS before the next reset are left
# out, because that reset may cut them or empty the queue they wait in. Each
# rejoin must be followed by REJOIN_LEAST frames at least.
REJOIN_MARKERS = ("rx_reset", "core_reset", "lost_clock", "host_reset")
REJOIN_MARGIN_NS = 10000
REJOIN_LEAST = 20


def check_rejoin(port, sent, results, delivered_frames, variant, config):
    segments = []
    current = None
    for entry in results.rx[port]:
        if isinstance(entry, exchange.Marker):
            if entry.kind not in REJOIN_MARKERS:
                continue
            if current is not None and entry.time_ns is not None:
                current = [record for record in current
                           if record.time_ns is None
                           or record.time_ns < entry.time_ns - REJOIN_MARGIN_NS]
            if current is not None:
                segments.append(current)
            current = []
            continue
        if current is None or (not current and entry.status != "core"):
            continue
        current.append(entry)
    if current:
        segments.append(current)

    lines = []
    ok = bool(segments)
    checked = forwarded = copies = delivered = 0
    for segment in segments:
        ok = ok and len(segment) >= REJOIN_LEAST
        for record in segment:
            checked += 1
            if record.status != "core" or record.reason != fmt.NONE \
                    or not record.egress or record.index >= len(sent):
                if checked - forwarded <= 4:
                    lines.append("rejoin: port %d frame %d %s after a rejoin, FAILED"
                                 % (port, record.index, record.status if record.status != "core"
                                    else fmt.reason_name(record.reason)))
                continue
            forwarded += 1
            frame = sent[record.index]
            for egress in range(fmt.PORTS):
                if not (record.egress >> egress) & 1:
                    continue
                copies += 1
                data = fmt.edit_copy(variant, frame.data, config.uplink[port],
                                     config.uplink[egress], record.tenant, port,
                                     config.local_mac, config.peer_mac)
                if delivered_frames[egress].get(data, 0) > 0:
                    delivered_frames[egress][data] -= 1
                    delivered += 1
    ok = ok and forwarded == checked and delivered == copies
    lines.append("rejoin: port %d, %d rejoins, %d frames after them, %d forwarded, %d of %d "
                 "copies delivered%s" % (port, len(segments), checked, forwarded, delivered,
                                         copies, "" if ok else ", FAILED"))
    return lines, ok


# ---- copies queued across a setting change ------------------------------------
# A scenario names frames sent just before the n-th PORT_CONFIG write of a
# port after go. QUEUED_LEAST of their copies to that port, edited under the
# role the port had before the write, must leave it QUEUED_AFTER_NS or more
# after the write's QSPI transfer ends. The TX FIFO holds at most 2,048
# bytes, so at least two of those copies were still in the egress queue,
# not yet edited, when the new setting reached the core.
QUEUED_AFTER_NS = 1000
QUEUED_LEAST = 3


def check_queued(scenario, stimulus_case, results, queued):
    port, number, uplink_before, frames = queued
    ops = stimulus_case.ops["ops"]
    go = [index for index, op in enumerate(ops) if op.name == "go"]
    writes = [index for index, op in enumerate(ops)
              if go and index > go[0] and op.name == "wr" and op.a == reg.PORT_CONFIG + port]
    if number >= len(writes) or ("ops", writes[number]) not in results.log:
        return ["queued: port %d has no logged write %d" % (port, number)], False
    landed = results.log["ops", writes[number]].end_ns + QUEUED_AFTER_NS

    config = scenario.config
    variant = stimulus_case.settings["variant"]
    expected = {}
    for ingress, index in frames:
        data = fmt.edit_copy(variant, stimulus_case.frames[ingress][index].data,
                             config.uplink[ingress], uplink_before,
                             scenario.frame_tenants[ingress, index], ingress,
                             config.local_mac, config.peer_mac)
        expected[data] = expected.get(data, 0) + 1
    late = sum(1 for entry in results.tx[port]
               if isinstance(entry, exchange.TxRecord) and entry.good
               and entry.time_ns is not None and entry.time_ns > landed
               and expected.get(entry.data, 0) > 0)
    ok = late >= QUEUED_LEAST
    return ["queued: port %d write %d, %d of %d copies judged before it sent after it "
            "lands%s" % (port, number, late, len(frames), "" if ok else ", FAILED")], ok


# ---- TX_UNDERRUNS across a core reset --------------------------------------------
# A case that names quiet_ports or busy_ports reads TX_UNDERRUNS of each of
# those ports once before its core reset and once after. A quiet port must
# read the same value both times. A busy port must have gained exactly the
# frames recorded with TX_ER between the two reads.
def check_underruns(stimulus_case, results):
    settings = stimulus_case.settings
    quiet = settings.get("quiet_ports", 0)
    busy = settings.get("busy_ports", 0)
    lines = []
    ok = True
    for port in range(fmt.PORTS):
        if not ((quiet | busy) >> port) & 1:
            continue
        label = reg.make_label(reg.LABEL_MAC_COUNTER, port, 0, fmt.TX_UNDERRUNS)
        reads = [results.log.get(("ops", index))
                 for index, op in enumerate(stimulus_case.ops["ops"])
                 if op.name == "log" and op.a == reg.MAC_DATA and op.b == label]
        if len(reads) != 2 or None in reads:
            lines.append("underruns: port %d has %d logged TX_UNDERRUNS reads, 2 needed, FAILED"
                         % (port, sum(1 for read in reads if read is not None)))
            ok = False
            continue
        before, after = reads
        errored = sum(1 for entry in results.tx[port]
                      if isinstance(entry, exchange.TxRecord) and not entry.good
                      and entry.time_ns is not None
                      and before.end_ns < entry.time_ns < after.start_ns)
        expected = before.value + (0 if (quiet >> port) & 1 else errored)
        passed = after.value == expected & fmt.MAC_COUNTER_MASK
        lines.append("underruns: port %d %s, TX_UNDERRUNS %d before the core reset and %d "
                     "after, %d frames with TX_ER between%s"
                     % (port, "quiet" if (quiet >> port) & 1 else "busy", before.value,
                        after.value, errored, "" if passed else ", FAILED"))
        ok = ok and passed
    return lines, ok


# ---- known misses -------------------------------------------------------------
# A testbench failure listed here is reported and recorded but does not fail
# the case, while its cause is open in the README's known issues. The
# checker's comparison with the reference model must still pass.
KNOWN_MISSES = []


def known_miss(line):
    return any(re.search(pattern, line) for pattern, _ in KNOWN_MISSES)


def record_known_misses(lines):
    os.makedirs(os.path.join(ROOT, "build", "ci"), exist_ok=True)
    with open(os.path.join(ROOT, "build", "ci", "known-misses-tb.txt"), "a") as handle:
        for line in lines:
            reason = [text for pattern, text in KNOWN_MISSES if re.search(pattern, line)][0]
            handle.write("known miss: %s (%s)\n" % (line, reason))


def read_status(path):
    if not os.path.isfile(path):
        return None
    status = {"fail": [], "failures": None, "timeout": None, "checks": 0, "end": 0.0,
              "first": "-", "info": []}
    with open(path) as handle:
        for line in handle:
            fields = line.split(None, 1)
            if not fields:
                continue
            key, rest = fields[0], fields[1].strip() if len(fields) > 1 else ""
            if key == "FAIL":
                status["fail"].append(rest)
            elif key == "FAILURES":
                status["failures"] = int(rest)
            elif key == "TIMEOUT":
                status["timeout"] = int(rest)
            elif key == "CHECKS":
                status["checks"] = int(rest)
            elif key == "END":
                status["end"] = float(rest)
            elif key == "FIRST":
                status["first"] = rest
            elif key == "INFO":
                status["info"].append(rest)
    if status["failures"] is None or status["timeout"] is None:
        return None
    return status


# ---- line coverage ----------------------------------------------------------
COVERAGE_TARGET = 90.0


def coverage_report(out, names, log=print):
    """Merges the runs' line coverage and reports it for the files under rtl/."""
    data = [os.path.join(out, name, "coverage.dat") for name in names]
    missing = [path for path in data if not os.path.isfile(path)]
    if missing or not data:
        log("coverage: no data from %s" % ", ".join(missing) if missing else "coverage: no runs")
        return False
    info = os.path.join(out, "coverage.info")
    merged = subprocess.run(["verilator_coverage", "--write-info", info] + data,
                            cwd=ROOT, capture_output=True, text=True)
    if merged.returncode != 0 or not os.path.isfile(info):
        log("coverage: verilator_coverage failed: %s" % merged.stderr.strip())
        return False

    lines = {}
    current = None
    with open(info) as handle:
        for line in handle:
            line = line.strip()
            if line.startswith("SF:"):
                current = os.path.relpath(os.path.abspath(os.path.join(ROOT, line[3:])), ROOT)
                lines.setdefault(current, {})
            elif line.startswith("DA:") and current is not None:
                number, count = line[3:].split(",")[:2]
                hits = lines[current]
                hits[int(number)] = max(hits.get(int(number), 0), int(count))
    rtl = {path: hits for path, hits in lines.items() if path.startswith("rtl" + os.sep)}
    if not rtl:
        log("coverage: no line of rtl/ in %s" % info)
        return False

    found = hit = 0
    report = ["%-36s %7s %7s %7s" % ("file", "lines", "hit", "cover")]
    for path in sorted(rtl):
        file_found = len(rtl[path])
        file_hit = sum(1 for count in rtl[path].values() if count > 0)
        found += file_found
        hit += file_hit
        report.append("%-36s %7d %7d %6.1f%%" % (path, file_found, file_hit,
                                                100.0 * file_hit / max(1, file_found)))
    total = 100.0 * hit / max(1, found)
    report.append("%-36s %7d %7d %6.1f%%" % ("rtl/ total", found, hit, total))
    with open(os.path.join(out, "coverage.txt"), "w") as handle:
        handle.write("\n".join(report) + "\n")
    for line in report:
        log("coverage: " + line)
    met = total >= COVERAGE_TARGET
    log("coverage: line coverage of rtl/ is %.1f%%, target %.0f%% %s"
        % (total, COVERAGE_TARGET, "met" if met else "NOT met"))
    return met


# ---- command line -----------------------------------------------------------
def expand(names, variants):
    known = dict(CI_CASES + FULL_CASES)
    cases = []
    for name in names:
        if name == "ci":
            cases += [(s, v) for s, vs in CI_CASES for v in vs if v in variants]
        elif name == "full":
            cases += [(s, v) for s, vs in FULL_CASES for v in vs if v in variants]
        elif ":" in name:
            scenario, variant = name.split(":", 1)
            cases.append((scenario, variant))
        elif name in known:
            cases += [(name, v) for v in known[name] if v in variants]
        else:
            cases += [(name, v) for v in variants]
    return cases


def main(argv=None):
    parser = argparse.ArgumentParser(description="Run top-level testbench cases.")
    parser.add_argument("cases", nargs="+",
                        help="scenario names, scenario:variant, 'ci' or 'full'")
    parser.add_argument("--variants", default="tag,tunnel")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--scale", type=int, default=1)
    parser.add_argument("--readback", choices=("short", "used", "all", "rates"),
                        default="short",
                        help="short: the trimmed set, used: the generator's default, "
                        "all: every counter, rates: the full-length set")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--coverage", action="store_true")
    parser.add_argument("--case-dir", help="run this case directory instead of generating")
    parser.add_argument("--out", default=os.path.join(BUILD, "runs"))
    parser.add_argument("--wall-limit", type=int, default=1500,
                        help="seconds before one simulation is stopped")
    parser.add_argument("--plusarg", action="append", default=[])
    parser.add_argument("--replace", action="append", default=[], metavar="SOURCE=COPY",
                        help="build with COPY in place of SOURCE, for planted faults")
    parser.add_argument("--tag", default="",
                        help="name of the simulator build, needed with --replace")
    parser.add_argument("--netlist", help="directory with a netlist and probe wrapper per "
                        "variant, run in place of the RTL")
    options = parser.parse_args(argv)
    netlist = os.path.abspath(options.netlist) if options.netlist else None

    replacements = {}
    for item in options.replace:
        source, _, copy = item.partition("=")
        replacements[os.path.abspath(source)] = os.path.abspath(copy)
    if replacements and not options.tag:
        print("--replace needs --tag, so the normal simulator is not overwritten")
        print("0 passed, 1 failed")
        return 1

    variants = [v for v in options.variants.split(",") if v]
    cases = expand(options.cases, variants)
    if not cases:
        print("no case selected")
        print("0 passed, 1 failed")
        return 1

    built = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=2) as pool:
        futures = {variant: pool.submit(build, variant, options.coverage,
                                        max(1, options.jobs // 2), print, replacements,
                                        options.tag, netlist)
                   for variant in sorted({v for _, v in cases})}
        for variant, future in futures.items():
            built[variant] = future.result()

    def task(item):
        try:
            return run_item(item)
        except Exception as error:
            result = Result("%s_%s" % item)
            result.lines.append("run_case.py failed: %r" % error)
            return result

    def run_item(item):
        scenario, variant = item
        name = "%s_%s" % (scenario, variant)
        if not built.get(variant):
            result = Result(name)
            result.lines.append("no simulator for the %s variant" % variant)
            return result
        out = os.path.join(options.out, name)
        if options.case_dir:
            case = os.path.abspath(options.case_dir)
        else:
            case = os.path.join(out, "case")
            if os.path.isdir(case):
                shutil.rmtree(case)
            generated = generate(scenario, variant, options.seed, options.scale,
                                 options.readback, case)
            if generated.returncode != 0:
                result = Result(name)
                result.lines.append("generator failed: " + (generated.stderr.strip()
                                                            or generated.stdout.strip()))
                return result
        # Stalls are forced on the probe wrapper's copy of rx_valid and rx_ready,
        # which does not reach the netlist.
        if netlist and has_stall(case):
            result = Result(name)
            result.lines.append("the case injects a stall, which a netlist run cannot apply")
            return result
        return run_one(name, variant, case, out, options.coverage, options.wall_limit,
                       options.plusarg, options.tag, netlist)

    passed = failed = 0
    with concurrent.futures.ThreadPoolExecutor(max_workers=options.jobs) as pool:
        for result in pool.map(task, cases):
            verdict = "PASS" if result.passed else "FAIL"
            print("case %s: %s (%.0f s, %.0f us simulated)" % (
                result.name, verdict, result.seconds, result.sim_us))
            for line in result.lines:
                print("  " + line)
            sys.stdout.flush()
            if result.passed:
                passed += 1
            else:
                failed += 1
    if options.coverage:
        names = ["%s_%s" % case for case in cases]
        if coverage_report(options.out, names):
            passed += 1
        else:
            failed += 1
    print("%d passed, %d failed" % (passed, failed))
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
