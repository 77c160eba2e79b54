#!/usr/bin/env python3
# ===========================================================================
# cdc_check.py : clock crossings in the netlist against the crossing list
# ===========================================================================

import argparse
import fnmatch
import json
import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BUILD = os.path.join(ROOT, "build", "clocking", "cdc")
PROG = "cdc_check"

# ---- clock sources ---------------------------------------------------------
# Domains are found by tracing every clock pin back to a top-level input or a
# PLL output. The tables below only give those sources their usual names.
PIN_CLOCKS = {"clk_ref": ("ref_clk", 25.0)}
PIN_CLOCKS.update({"rgmii_rxc[%d]" % n: ("rx_clk[%d]" % n, 125.0) for n in range(8)})

PLL_OUTPUTS = {
    ("X2/Y94/EHXPLL_LL", "CLKOP"):    "tx_clk",
    ("X2/Y94/EHXPLL_LL", "CLKOS2"):   "core_clk",
    ("X2/Y94/EHXPLL_LL", "CLKOS3"):   "host_clk",
    ("X124/Y94/EHXPLL_LR", "CLKOP"):  "sram_clk",
    ("X124/Y94/EHXPLL_LR", "CLKOS"):  "sram_rd_clk",
}

PLAN_MHZ = {
    "ref_clk": 25.0, "tx_clk": 125.0, "core_clk": 93.75, "host_clk": 50.0,
    "sram_clk": 125.0, "sram_rd_clk": 125.0,
}
PLAN_MHZ.update({"rx_clk[%d]" % n: 125.0 for n in range(8)})

# ---- source-synchronous inputs ---------------------------------------------
# These pins are captured in the named domain and are timed in the interface
# budgets. Every other input pin is asynchronous and must be synchronised.
def pin_capture(pin):
    match = re.fullmatch(r"rgmii_rxd\[(\d+)\]", pin)
    if match:
        return "rx_clk[%d]" % (int(match.group(1)) // 4)
    match = re.fullmatch(r"rgmii_rx_ctl\[(\d+)\]", pin)
    if match:
        return "rx_clk[%d]" % int(match.group(1))
    if re.fullmatch(r"sram_dq\[\d+\]", pin):
        return "sram_clk"
    return None

# ---- synchronisers ---------------------------------------------------------
# module: (register, first-stage bit or None for every bit)
SYNC_FIRST_STAGE = {
    "sync_bits":  ("stage", None),
    "reset_sync": ("chain", 0),
}
RESET_SYNC = {"reset_sync": "chain"}

RESET_LABEL   = "reset assertion"
CLEARED_LABEL = "asynchronous clear"
EDGE_LABEL    = "clear before the hold"
EVERY_RESET   = "<every reset>"

# ---- crossing list ---------------------------------------------------------
# kind, source module, source register, destination module, destination
# register, reason and, where the entry holds for one pair of domains only,
# that pair. Registers are glob patterns on the name inside the module, and a
# destination module may name its parent, as in core_sync.u_port_down_sync.
# A level entry is a reset output read as data in its own clock, and its
# source may name its parent too.
ALLOWED = [
    ("gray", "async_fifo", "wr_gray", "async_fifo.u_wr_ptr_sync", "stage",
     "write pointer in gray code, one bit changes per write"),
    ("gray", "async_fifo", "rd_gray", "async_fifo.u_rd_ptr_sync", "stage",
     "read pointer in gray code, one bit changes per read"),
    ("gray", "mac_tx_fifo", "ready_gray", "mac_tx_fifo.u_ready_sync", "stage",
     "frame-ready count in gray code, one bit changes per frame"),
    ("gray", "sram_ctrl", "answer*.write_gray", "sram_ctrl.answer*.u_answer_write_sync", "stage",
     "answer write pointer in gray code, one bit changes per answer"),
    ("gray", "sram_ctrl", "answer*.read_gray", "sram_ctrl.answer*.u_answer_read_sync", "stage",
     "answer read pointer in gray code, one bit changes per answer"),
    ("ram", "async_fifo", "mem", "async_fifo", "rd_data",
     "entry read only after its write pointer has crossed"),
    ("ram", "sram_ctrl", "answer_mem", "sram_ctrl", "answer_mem[[]read[]]",
     "answer read only after its port's write pointer has crossed"),
    ("held", "handshake", "held", "*", "*",
     "held from start to done, stable two cycles before the toggle is seen"),
    ("held", "sram_ctrl", "command_held", "sram_ctrl*", "*",
     "held from the request toggle until the acknowledge, stable two cycles before "
     "the toggle is seen"),
    ("held", "core_bridge", "held_*", "core_bridge", "creg_*",
     "held from the request toggle until the answer returns"),
    ("held", "core_bridge", "result_*", "core_bridge", "read_data",
     "held from the answer toggle until the next request"),
    ("held", "core_bridge", "result_*", "core_bridge", "error",
     "held from the answer toggle until the next request"),
    ("held", "mac_counters", "rx_capture", "mac_counters", "cnt_data",
     "captured before the acknowledge, held until the next request"),
    ("held", "mac_counters", "tx_capture", "mac_counters", "cnt_data",
     "captured before the acknowledge, held until the next request"),
    ("independent", "reset_sync", "chain", "clock_reset.u_status_sync", "stage",
     "domain reset states, each bit used alone"),
    ("independent", "<pll>", "LOCK", "clock_reset.u_status_sync", "stage",
     "PLL locks, each bit used alone"),
    ("independent", "rgmii_mac", "alive_count", "lost_clock.u_alive_sync", "stage",
     "receive clock toggles, each port used alone"),
    ("independent", "<pin>", "qspi_*", "qspi_slave.u_pin_sync", "stage",
     "QSPI pins, IO taken with the SCLK edge through equal stages"),
    ("logic", "clock_reset", "rx_request", "core_sync.u_port_down_sync", "stage",
     "receive reset request ORed with the power-on and lock-loss reset, a "
     "level whose inputs change only between resets"),
    ("logic", "clock_reset", "power_count", "core_sync.u_port_down_sync", "stage",
     "power-on count ORed into the receive reset, a level that changes only "
     "between resets"),
    ("logic", "clock_reset", "power_started", "core_sync.u_port_down_sync", "stage",
     "power-on start ORed into the receive reset, a level that changes only "
     "between resets"),
    ("logic", "<pll>", "LOCK", "core_sync.u_port_down_sync", "stage",
     "system PLL lock ORed into the receive reset, a level that changes only "
     "between resets"),
    ("delay", "delay_stepper", "loadn", "<DELAYF>", "LOADN",
     "DELAYF has no clock, so the crossing has no bound. A frame received "
     "during a step can arrive with a bad FCS (interface section 3.5)"),
    ("delay", "delay_stepper", "move", "<DELAYF>", "MOVE",
     "DELAYF has no clock, so the crossing has no bound. A frame received "
     "during a step can arrive with a bad FCS (interface section 3.5)"),
    ("delay", "delay_stepper", "direction", "<DELAYF>", "DIRECTION",
     "DELAYF has no clock, so the crossing has no bound. A frame received "
     "during a step can arrive with a bad FCS (interface section 3.5)"),
    ("level", "sram_ctrl.u_answer_write_hold", "chain", "sram_ctrl", "answer_mem",
     "writes stop while the answer FIFO is held, and an answer written as the "
     "hold asserts is never read because both pointers are reset by it"),
    ("level", "clock_reset.u_core_rst", "chain", "core_bridge", "*",
     "core_rst rises only with host_rst_at_core or on a SOFT_RESET write, "
     "which takes 14 SCLK cycles (105 core cycles) after the command's own "
     "write, longer than a command's 48-cycle window"),
    ("level", "sram_ctrl", "pin_oe_n", "sram_phy.u_oe", "D[01]",
     "OE_n only stops the SRAM driving, and sram_rst releases the bus drivers "
     "of every data pin at once, so a sample one cycle late meets no driven bus"),

    # Registers cleared asynchronously on a reset request and read in their
    # own clock by a register that the request does not hold. The last field
    # names the request.
    ("cleared", "*", "*", "*", "*",
     "the power-on and system PLL lock-loss reset asserts every reset "
     "synchronizer. The reader has no reset, so it holds an unknown value "
     "after power-up too, and the four-state run shows that no such value "
     "reaches a control output after the release", EVERY_RESET),
    ("cleared", "async_fifo", "rd_bin", "async_fifo", "rd_data",
     "rd_data is used only while rd_valid is set, and the hold that clears "
     "rd_bin clears rd_valid at once", "*"),
    ("cleared", "sram_arbiter", "after_last", "sram_ctrl", "answer_port",
     "answer_port is used only with answer_valid, which the same hold "
     "clears at once", "*"),
    ("cleared", "sram_ctrl", "answer_valid", "sram_ctrl", "lk_rsp_valid*",
     "each port's valid takes answer_valid with answer_port, a register, so "
     "at most one port takes the answer, whole with lk_rsp. An answer lost "
     "this way is one that the SRAM-domain reset drops (clocks and resets "
     "section 2.3)", "*sram_hold*"),
    ("cleared", "async_fifo", "rd_valid", "sram_ctrl", "eligible",
     "a request taken as a core reset asserts is probed, and its answer is "
     "dropped by the answer hold that the same reset asserts. port_inflight "
     "counts it back with the dropped answer", "*core_request*"),
    ("cleared", "sram_ctrl", "command_ack", "sram_ctrl", "acknowledge_toggle",
     "one bit read by the toggle alone, so the toggle moves once or not at "
     "all, and the host sees the command done or lost (interface section "
     "2.3)", "*sram_hold*"),
    ("cleared", "sram_ctrl", "*", "sram_ctrl", "next_*",
     "request data taken with fetched_valid, used only behind next_valid, "
     "which sram_rst clears at once", "*sram_hold*"),
    ("cleared", "sram_arbiter", "after_last", "sram_ctrl", "fetched_port",
     "taken with grant_valid, used only behind fetched_valid, which sram_rst "
     "clears at once", "*sram_hold*"),
    ("cleared", "sram_ctrl", "*", "sram_ctrl", "pin_address",
     "drives the address pins, and CE_N leaves the I/O register that takes "
     "pin_ce_n, which the reset sets at once, so the SRAM ignores the "
     "address from the first edge after the assertion", "*sram_hold*"),
    ("cleared", "sram_ctrl", "probe_allowed", "sram_ctrl", "probe_plus?",
     "next probe addresses, used only by a probe that sram_rst has not "
     "cancelled", "*sram_hold*"),
    ("cleared", "sram_ctrl", "state", "sram_ctrl", "write_stage1",
     "write data, driven only during a write burst, which the reset ends. "
     "The word cut this way is the limit of specification section 5.1",
     "*sram_hold*"),
    ("cleared", "sram_ctrl", "*", "sram_ctrl", "bucket_data",
     "bucket words taken behind word_marker and used only behind "
     "bucket_done, both of which sram_rst clears at once", "*sram_hold*"),
    ("cleared", "sram_ctrl", "mirror", "*", "*group*",
     "lookup pipeline data, used only behind the pipeline's valid bits, "
     "which sram_rst clears at once", "*"),
    ("cleared", "sram_ctrl", "ring_write", "sram_ctrl", "probe_ring",
     "an entry written as the reset asserts is never read, because "
     "ring_write and ring_read are cleared together", "*"),
    ("cleared", "overflow_ways", "write_held", "overflow_ways", "position?",
     "one enable writes the whole entry from registers, so the entry is "
     "written whole or not at all, as any table write that a reset cuts", "*"),
    ("cleared", "mac_counters", "rx_read_capture", "mac_counters", "rx_capture",
     "a capture that the receive reset cuts is reported only by an "
     "acknowledge toggled at the same edge, and the same reset reaches "
     "rx_down_q before that acknowledge has crossed two stages and been "
     "copied", "*"),
    ("cleared", "mac_counters", "rx_read_capture", "mac_counters.u_rx_link", "ack_toggle",
     "one bit read by the toggle alone, so a capture that the receive reset "
     "cuts toggles it once or not at all, and a toggle without its capture "
     "is never reported, for the reason of the capture", "*"),
    ("cleared", "mac_counters", "tx_read_capture", "mac_counters", "tx_capture",
     "a capture that the transmit reset cuts is reported only by an "
     "acknowledge toggled at the same edge, and the same reset reaches "
     "tx_down_q before that acknowledge has crossed two stages and been "
     "copied", "*"),
    ("cleared", "mac_counters", "tx_read_capture", "mac_counters.u_tx_link", "ack_toggle",
     "one bit read by the toggle alone, so a capture that the transmit reset "
     "cuts toggles it once or not at all, and a toggle without its capture "
     "is never reported, for the reason of the capture", "*"),
    ("cleared", "mac_counters", "rx_index_q", "mac_counters", "rx_table",
     "a word written as the reset asserts reads as zero until it is written "
     "again, because rx_written is cleared with it", "*"),
    ("cleared", "mac_counters", "tx_index_q", "mac_counters", "tx_table",
     "a word written as the reset asserts reads as zero until it is written "
     "again, because tx_written is cleared with it", "*"),
    ("cleared", "handshake", "src_done", "mac_counters", "?x_done_q",
     "the done pulse is read by its copy alone, and the word is taken under "
     "that copy, so no reset can cut the enable of some of its bits", "*"),
    ("cleared", "mac_tx_fifo", "*", "mac_tx_fifo", "ready_gray",
     "each frame changes one bit of the count, so a count that the hold cuts "
     "is the old one or the new one. The core side reads it again only after "
     "core_hold ends, and the transmit side follows it through the hold", "*"),
    ("cleared", "rgmii_tx", "*", "mac_tx_fifo", "started*",
     "a count that tx_rst cuts is loaded again from the ready count under "
     "fifo_hold, which the same reset sets, and rgmii_tx is held by that "
     "reset until long after, so no start or compare that reaches the pins "
     "uses it", "*tx_request*"),
    ("cleared", "sync_bits", "q", "shaper", "stage_mem",
     "two entries whose pointers the same reset clears, so an entry written "
     "as it asserts is never read", "*"),

    # Registers cleared asynchronously on a reset request and read, on the
    # edges before a clocked copy of the hold asserts, by a register that the
    # copy clears. The reason must hold for the cleared value beside every
    # other input that the copy has not yet cleared.
    ("edge", "*", "*", "*", "*",
     "every reset synchronizer asserts, so every register with a reset is "
     "cleared while the reset lasts and a value taken before its copy "
     "asserts is gone by the release. Registers and memories without a "
     "reset hold unknown values after power-up too", EVERY_RESET),
    ("edge", "async_fifo.u_rd_ptr_sync", "q", "async_fifo", "rd_bin_q",
     "rd_bin_q takes the cleared read pointer whole, and from that edge "
     "wr_hold_q holds wr_ready low until the edge at which it clears "
     "rd_bin_q and wr_count together. Every reader of wr_used takes wr_ready "
     "but the ready of sram_ctrl's request FIFOs, which can then take one "
     "request into a FIFO that the SRAM-domain reset empties, a lookup "
     "dropped as that reset drops every lookup in flight (clocks and resets "
     "section 2.3)", "*"),
    ("edge", "*", "wr_valid", "async_fifo", "wr_count",
     "a cleared write valid reads as no write, and wr_bin, which the same "
     "hold clears at once, takes none either. wr_count is cleared with "
     "rd_bin_q one edge later", "*"),
    ("edge", "sram_ctrl", "port*.ready", "async_fifo", "wr_count",
     "a cleared ready reads as no write, and wr_bin, which the same hold "
     "clears at once, takes none either. wr_count is cleared with rd_bin_q "
     "one edge later", "*core_request*"),
    ("edge", "*", "*", "async_fifo", "wr_full",
     "wr_full is read only through wr_ready, and wr_hold_q holds wr_ready "
     "low from the edge at which wr_full can first take the cleared value "
     "until the edge at which it clears wr_full", "*"),
    ("edge", "*", "*", "async_fifo", "mem",
     "an entry written before wr_hold_q asserts lands at the cleared wr_bin, "
     "and after the release that entry is written again before the read "
     "side can see the write pointer move past it", "*"),
    ("edge", "async_fifo", "rd_valid", "mac_rx_fifo", "*",
     "the cleared rd_valid reads as an empty FIFO, so the output takes the "
     "skid entry whole or nothing, and the skid register takes nothing", "*"),
    ("edge", "async_fifo", "rd_valid", "mac_tx_fifo", "entry*",
     "the cleared rd_valid reads as an empty FIFO, so entry_valid takes no "
     "entry and entry keeps its word", "*"),
    ("edge", "rgmii_tx", "state", "*", "*",
     "tx_rst clears state to GAP with count zero, which starts no frame, "
     "takes no data entry and sets no discard", "*tx_request*"),
    ("edge", "rgmii_tx", "cut", "rgmii_tx", "discard",
     "cut is read only with state, which tx_rst clears to GAP at once with "
     "it, and GAP sets no discard", "*tx_request*"),
    ("edge", "rgmii_tx", "count", "mac_tx_fifo", "*",
     "count is read only with state, which tx_rst clears to GAP, and GAP "
     "with count zero starts no frame", "*tx_request*"),
    ("edge", "sram_ctrl", "port*.ready", "access_check", "*",
     "the cleared ready reads as the SRAM controller not taking the request "
     "for a cycle, as it may at any time, and the unit reset one edge later "
     "clears the request, its wait pointers and the slot flags that a "
     "withdrawal sets", "*core_request*"),
    ("edge", "sram_ctrl", "lk_rsp_valid*", "access_check", "answer_valid",
     "the cleared valid reads as no answer, and the answer lost this way "
     "belongs to a request that the same core reset drops", "*core_request*"),
]

# ---- known misses ------------------------------------------------------------
# Crossings of the two reset rules without a reason that makes them safe. Each
# entry must still match, so the list never outlives its fault.
KNOWN_MISSES = [
]

# ---- cell classes ----------------------------------------------------------
FLOP_PORTS = {
    "$dff":    ("D", "EN", "SRST"), "$dffe":   ("D", "EN", "SRST"),
    "$adff":   ("D", "EN", "SRST"), "$adffe":  ("D", "EN", "SRST"),
    "$aldff":  ("D", "EN", "SRST"), "$aldffe": ("D", "EN", "SRST"),
    "$sdff":   ("D", "EN", "SRST"), "$sdffe":  ("D", "EN", "SRST"),
    "$sdffce": ("D", "EN", "SRST"), "$dffsr":  ("D", "EN", "SRST"),
    "$dffsre": ("D", "EN", "SRST"),
}
ASYNC_PORTS = ("ARST", "ALOAD", "AD", "SET", "CLR")
PER_BIT_PORTS = ("D", "AD", "SET", "CLR")

BITWISE = {"$and", "$or", "$xor", "$xnor", "$not", "$pos", "$bweqx"}
NO_OUTPUT = {"$scopeinfo", "$meminit", "$meminit_v2", "$print", "$check",
             "$assert", "$assume", "$cover", "$live", "$fair"}
FULL_DEPENDENCY = {
    "$add", "$sub", "$mul", "$div", "$mod", "$divfloor", "$modfloor", "$pow",
    "$neg", "$eq", "$ne", "$eqx", "$nex", "$lt", "$le", "$gt", "$ge",
    "$logic_and", "$logic_or", "$logic_not", "$reduce_and", "$reduce_or",
    "$reduce_xor", "$reduce_xnor", "$reduce_bool", "$shl", "$shr", "$sshl",
    "$sshr", "$shift", "$shiftx", "$alu", "$lcu", "$macc", "$macc_v2",
    "$lut", "$sop", "$fa", "$concat", "$slice", "$bmux", "$demux",
}
PRIMITIVES = {"IDDRX1F", "ODDRX1F", "DELAYF", "DCCA", "EHXPLLL", "BB"}


class CheckError(Exception):
    pass


def param_int(value):
    if isinstance(value, int):
        return value
    if re.fullmatch(r"[01]+", value):
        return int(value, 2)
    return int(value)


# ===========================================================================
# Netlist
# ===========================================================================

class Netlist:
    def __init__(self, data, top):
        if not isinstance(data, dict) or "modules" not in data:
            raise CheckError("netlist has no modules")
        if top is None:
            tops = [name for name, mod in data["modules"].items()
                    if param_int(mod.get("attributes", {}).get("top", "0"))]
            if len(tops) != 1:
                raise CheckError("netlist does not name one top module")
            top = tops[0]
        if top not in data["modules"]:
            raise CheckError("top module %s is not in the netlist" % top)
        extra = [name for name in data["modules"] if name != top
                 and not data["modules"][name].get("attributes", {}).get("blackbox")]
        if extra:
            raise CheckError("netlist is not flat, module %s is left" % extra[0])
        self.top = top
        module = data["modules"][top]
        self.cells = module.get("cells", {})
        self.ports = module.get("ports", {})
        self.netnames = module.get("netnames", {})

        # pins
        self.pin_bits = {}
        self.output_bits = {}
        for name, port in self.ports.items():
            width = len(port["bits"])
            for index, bit in enumerate(port["bits"]):
                label = name if width == 1 else "%s[%d]" % (name, index)
                if isinstance(bit, int) and port["direction"] in ("input", "inout"):
                    self.pin_bits[bit] = label
                if isinstance(bit, int) and port["direction"] in ("output", "inout"):
                    self.output_bits[bit] = label

        # drivers and loads
        self.driver = {}
        self.loads = {}
        both = []
        for cell_name, cell in self.cells.items():
            directions = cell.get("port_directions")
            if directions is None:
                raise CheckError("cell %s has no port directions" % cell_name)
            for port, bits in cell.get("connections", {}).items():
                direction = directions.get(port)
                for index, bit in enumerate(bits):
                    if not isinstance(bit, int):
                        continue
                    if direction == "output":
                        if bit in self.driver and bit not in self.pin_bits:
                            raise CheckError("net bit %d has two drivers" % bit)
                        self.driver[bit] = (cell_name, port, index)
                    elif direction == "input":
                        self.loads.setdefault(bit, []).append((cell_name, port, index))
                    elif direction == "inout":
                        self.loads.setdefault(bit, []).append((cell_name, port, index))
                        both.append((bit, (cell_name, port, index)))
                    else:
                        raise CheckError("cell %s port %s has direction %s"
                                         % (cell_name, port, direction))
        for bit, driver in both:
            self.driver.setdefault(bit, driver)

        # module of every scope
        self.scope_module = {"": top}
        for cell_name, cell in self.cells.items():
            if cell["type"] == "$scopeinfo" and cell["parameters"].get("TYPE") == "module":
                self.scope_module[cell_name.replace("\\", "")] = \
                    cell["attributes"].get("module", "?").split("$")[0]

        # public names
        self.bit_name = {}
        for name, net in self.netnames.items():
            if "$" in name:
                continue
            depth = name.count(".")
            for index, bit in enumerate(net["bits"]):
                if not isinstance(bit, int):
                    continue
                label = name if len(net["bits"]) == 1 else "%s[%d]" % (name, index)
                known = self.bit_name.get(bit)
                if known is None or depth > known[0]:
                    self.bit_name[bit] = (depth, label)

        # registers named by their driver cells
        self.register_cell = {}
        for cell_name in self.cells:
            match = re.match(r"^(?:(.*)\.)?\$driver\$(.+)$", clean_name(cell_name))
            if match:
                self.register_cell[(match.group(1) or "", match.group(2))] = cell_name

    def split_scope(self, path):
        # A path is a module instance, then generate blocks and a name.
        parts = path.split(".")
        for cut in range(len(parts) - 1, -1, -1):
            scope = ".".join(parts[:cut])
            if scope in self.scope_module:
                return scope, self.scope_module[scope], ".".join(parts[cut:])
        return "", self.top, path

    def instance_label(self, scope):
        # parent module and instance name, for example core_sync.u_port_down_sync
        if not scope:
            return self.top
        parent, module, local = self.split_scope(scope)
        return "%s.%s" % (module, local)

    def cell_register(self, cell_name, bit_index, q_bits):
        match = re.match(r"^(?:(.*)\.)?\$driver\$(.+)$", clean_name(cell_name))
        if match:
            path = (match.group(1) + "." if match.group(1) else "") + match.group(2)
            scope, module, local = self.split_scope(path)
            return module, scope, local, bit_index
        bit = q_bits[bit_index] if bit_index < len(q_bits) else None
        if isinstance(bit, int) and bit in self.bit_name:
            label = self.bit_name[bit][1]
            index = re.search(r"\[(\d+)\]$", label)
            scope, module, local = self.split_scope(strip_index(label))
            return module, scope, local, int(index.group(1)) if index else 0
        scope, module, local = self.split_scope(clean_name(cell_name))
        return module, scope, local, bit_index


# ===========================================================================
# Clock domains
# ===========================================================================

class Domains:
    def __init__(self, net):
        self.net = net
        self.info = {}
        self.cache = {}

    def clock_of(self, bit, where):
        if bit in self.cache:
            return self.cache[bit]
        label = self._trace(bit, where, 0)
        self.cache[bit] = label
        return label

    def _trace(self, bit, where, depth):
        if depth > 8:
            raise CheckError("clock of %s does not reach a source" % where)
        if not isinstance(bit, int):
            raise CheckError("clock of %s is the constant %s" % (where, bit))
        if bit in self.net.pin_bits:
            pin = self.net.pin_bits[bit]
            label, mhz = PIN_CLOCKS.get(pin, (pin, None))
            self.info.setdefault(label, ("pin %s" % pin, mhz))
            return label
        if bit not in self.net.driver:
            raise CheckError("clock of %s is undriven" % where)
        cell_name, port, _ = self.net.driver[bit]
        cell = self.net.cells[cell_name]
        if cell["type"] == "DCCA" and port == "CLKO":
            return self._trace(cell["connections"]["CLKI"][0], where, depth + 1)
        if cell["type"] == "EHXPLLL" and port in ("CLKOP", "CLKOS", "CLKOS2", "CLKOS3"):
            bel = cell.get("attributes", {}).get("BEL", cell_name)
            label = PLL_OUTPUTS.get((bel, port), "%s.%s" % (cell_name, port))
            if label not in self.info:
                self.info[label] = ("PLL %s %s" % (bel, port),
                                    self._pll_mhz(cell, port, where, depth))
            return label
        raise CheckError("clock of %s comes from %s %s.%s, not from a pin or a PLL"
                         % (where, cell["type"], cell_name, port))

    def _pll_mhz(self, cell, port, where, depth):
        params = cell["parameters"]
        reference = self._trace(cell["connections"]["CLKI"][0], where, depth + 1)
        ref_mhz = self.info[reference][1]
        if ref_mhz is None:
            return None
        feedback = params.get("FEEDBK_PATH", "CLKOP")
        if feedback not in ("CLKOP", "CLKOS", "CLKOS2", "CLKOS3"):
            raise CheckError("PLL feedback %s is not understood" % feedback)
        vco = ref_mhz * param_int(params["CLKFB_DIV"]) * param_int(params[feedback + "_DIV"]) \
            / param_int(params["CLKI_DIV"])
        return vco / param_int(params[port + "_DIV"])


# ===========================================================================
# Crossing analysis
# ===========================================================================

class Analysis:
    def __init__(self, net):
        self.net = net
        self.domains = Domains(net)
        self.errors = []
        self.seq = {}          # cell name: domain
        self.mem_domain = {}   # memory cell name: write domain
        self.memo = {}
        self.crossings = {}
        self.used_entries = set()
        self.used_misses = set()

    def error(self, text):
        self.errors.append(text)

    # ---- sequential cells --------------------------------------------------
    def classify_cells(self):
        for name, cell in self.net.cells.items():
            kind = cell["type"]
            if kind in FLOP_PORTS:
                self.seq[name] = self.domains.clock_of(cell["connections"]["CLK"][0], name)
            elif kind in ("IDDRX1F", "ODDRX1F"):
                self.seq[name] = self.domains.clock_of(cell["connections"]["SCLK"][0], name)
            elif kind == "$mem_v2":
                self._classify_memory(name, cell)
            elif "latch" in kind or kind in ("$ff", "$sr", "$_FF_"):
                self.error("%s is a %s, which has no clock edge to check against" % (name, kind))
            elif kind in PRIMITIVES or kind in BITWISE or kind in FULL_DEPENDENCY \
                    or kind in NO_OUTPUT or kind in ("$mux", "$pmux", "$bwmux", "$tribuf"):
                continue
            else:
                self.error("cell %s of type %s is not understood" % (name, kind))

    def _classify_memory(self, name, cell):
        params = cell["parameters"]
        write_ports = param_int(params["WR_PORTS"])
        enables = str(params["WR_CLK_ENABLE"]).rjust(write_ports, "0")
        clocks = set()
        for port in range(write_ports):
            if enables[-1 - port] != "1":
                self.error("memory %s has an unclocked write port" % name)
                continue
            clocks.add(self.domains.clock_of(cell["connections"]["WR_CLK"][port], name))
        if len(clocks) > 1:
            self.error("memory %s is written in %s" % (name, " and ".join(sorted(clocks))))
        self.mem_domain[name] = min(clocks) if clocks else None

    def _read_port(self, cell, index):
        params = cell["parameters"]
        ports = param_int(params["RD_PORTS"])
        port = index // param_int(params["WIDTH"])
        clocked = str(params["RD_CLK_ENABLE"]).rjust(ports, "0")[-1 - port] == "1"
        return port, clocked

    def memory_name(self, cell_name):
        scope, module, local = self.net.split_scope(clean_name(cell_name))
        return module, scope, local

    # ---- what a net bit is computed from ------------------------------------
    def source_of(self, bit):
        # (domain, (module, scope, register, bit)) for a bit that starts a path
        if isinstance(bit, tuple):
            module, scope, local = self.memory_name(bit[1])
            return (self.mem_domain[bit[1]], (module, scope, local, 0))
        if bit in self.net.pin_bits:
            pin = self.net.pin_bits[bit]
            name = ("<pin>", "", pin, 0)
            captured = pin_capture(pin)
            if captured:
                return (captured, name)
            if pin in PIN_CLOCKS:
                return ("clock " + PIN_CLOCKS[pin][0], name)
            return ("async " + pin, name)
        if bit not in self.net.driver:
            return None
        cell_name, port, index = self.net.driver[bit]
        cell = self.net.cells[cell_name]
        kind = cell["type"]
        if cell_name in self.seq:
            return (self.seq[cell_name],
                    self.net.cell_register(cell_name, index, cell["connections"][port]))
        if kind == "$mem_v2":
            read_port, clocked = self._read_port(cell, index)
            if not clocked:
                return None
            module, scope, local = self.memory_name(cell_name)
            home = self.domains.clock_of(cell["connections"]["RD_CLK"][read_port], cell_name)
            return (home, (module, scope, local + "[read]", 0))
        if kind == "EHXPLLL":
            if port == "LOCK":
                return ("async %s.LOCK" % cell_name, ("<pll>", cell_name, "LOCK", 0))
            return ("clock " + self.domains.clock_of(bit, cell_name), ("<pll>", cell_name, port, 0))
        if kind == "DCCA":
            return ("clock " + self.domains.clock_of(bit, cell_name), ("<dcca>", cell_name, port, 0))
        if kind == "DELAYF":
            if port == "Z":
                return None
            return ("unclocked " + cell_name, ("<DELAYF>", cell_name, port, 0))
        if kind == "BB":
            # a bidirectional pad reads back its own pin
            return self.source_of(cell["connections"]["B"][0])
        if kind not in PRIMITIVES and not kind.startswith("$"):
            return ("unknown " + cell_name, ("<cell>", cell_name, port, 0))
        return None

    def fanin_of(self, bit):
        cell_name, port, index = self.net.driver[bit]
        cell = self.net.cells[cell_name]
        kind = cell["type"]
        conns = cell["connections"]
        params = cell["parameters"]
        if kind == "DELAYF":
            return conns["A"]
        if kind == "$mem_v2":
            read_port, _ = self._read_port(cell, index)
            abits = param_int(params["ABITS"])
            return conns["RD_ADDR"][read_port * abits:(read_port + 1) * abits] + [("mem", cell_name)]
        if kind in BITWISE:
            widths = {param_int(params[key]) for key in ("A_WIDTH", "B_WIDTH", "Y_WIDTH")
                      if key in params}
            if len(widths) == 1:
                return [conns[key][index] for key in ("A", "B") if key in conns]
        elif kind == "$mux":
            return [conns["A"][index], conns["B"][index]] + conns["S"]
        elif kind == "$bwmux":
            return [conns["A"][index], conns["B"][index], conns["S"][index]]
        elif kind == "$pmux":
            width = param_int(params["WIDTH"])
            return [conns["A"][index]] + conns["B"][index::width] + conns["S"]
        elif kind == "$tribuf":
            return [conns["A"][index]] + conns["EN"]
        result = []
        for other, bits in conns.items():
            if cell["port_directions"].get(other) == "input":
                result.extend(bits)
        return result

    def domains_of(self, bit):
        # every source domain behind one net bit, found without recursion
        if not isinstance(bit, (int, tuple)):
            return frozenset()
        if bit in self.memo:
            return self.memo[bit]
        stack = [bit]
        expanded = set()
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            source = self.source_of(current)
            if source is not None or (isinstance(current, int) and current not in self.net.driver):
                self.memo[current] = frozenset([source[0]] if source and source[0] else [])
                stack.pop()
                continue
            fanin = [b for b in self.fanin_of(current) if isinstance(b, (int, tuple))]
            pending = [b for b in fanin if b not in self.memo]
            if pending:
                if current in expanded:
                    raise CheckError("combinational loop through %s"
                                     % self.net.driver[current][0])
                expanded.add(current)
                stack.extend(pending)
                continue
            result = set()
            for item in fanin:
                result |= self.memo[item]
            self.memo[current] = frozenset(result)
            stack.pop()
        return self.memo[bit]

    def foreign_sources(self, bit, home):
        # registers of other domains behind one sink bit
        found = []
        seen = set()
        stack = [bit]
        while stack:
            current = stack.pop()
            if current in seen or not isinstance(current, (int, tuple)):
                continue
            seen.add(current)
            if not (self.domains_of(current) - {home}):
                continue
            source = self.source_of(current)
            if source is not None:
                found.append(source)
                continue
            stack.extend(self.fanin_of(current))
        return found

    # ---- sinks ---------------------------------------------------------------
    def sinks(self):
        # (bit, home domain, where, is asynchronous, port); where is resolved
        # to a register name only when a crossing is found
        for name, cell in self.net.cells.items():
            kind = cell["type"]
            conns = cell["connections"]
            if kind in FLOP_PORTS:
                home = self.seq[name]
                for port in FLOP_PORTS[kind] + ASYNC_PORTS:
                    is_async = port in ASYNC_PORTS
                    for index, bit in enumerate(conns.get(port, [])):
                        q_index = index if port in PER_BIT_PORTS else 0
                        yield bit, home, ("cell", name, q_index), is_async, port
            elif kind in ("IDDRX1F", "ODDRX1F"):
                home = self.seq[name]
                for port in ("D", "D0", "D1", "RST"):
                    for bit in conns.get(port, []):
                        yield bit, home, (kind, name, port, 0), port == "RST", port
            elif kind == "$mem_v2":
                for item in self._memory_sinks(name, cell):
                    yield item
            elif kind == "DELAYF":
                for port in ("LOADN", "MOVE", "DIRECTION"):
                    for bit in conns.get(port, []):
                        yield bit, "unclocked " + name, ("<DELAYF>", name, port, 0), False, port
            elif kind in ("DCCA", "EHXPLLL"):
                for port, bits in conns.items():
                    if port in ("CLKI", "CLKFB") or cell["port_directions"][port] != "input":
                        continue
                    for bit in bits:
                        yield bit, "unclocked " + name, ("<%s>" % kind, name, port, 0), False, port

    def _memory_sinks(self, name, cell):
        params = cell["parameters"]
        conns = cell["connections"]
        module, scope, local = self.memory_name(name)
        write_domain = self.mem_domain[name]
        if write_domain is not None:
            for port in ("WR_EN", "WR_ADDR", "WR_DATA"):
                for bit in conns.get(port, []):
                    yield bit, write_domain, (module, scope, local, 0), False, port
        ports = param_int(params["RD_PORTS"])
        clocked = str(params["RD_CLK_ENABLE"]).rjust(ports, "0")
        abits = param_int(params["ABITS"])
        for port in range(ports):
            if clocked[-1 - port] != "1":
                continue
            home = self.domains.clock_of(conns["RD_CLK"][port], name)
            where = (module, scope, local + "[read]", 0)
            for bit in conns["RD_ADDR"][port * abits:(port + 1) * abits]:
                yield bit, home, where, False, "RD_ADDR"
            for key in ("RD_EN", "RD_SRST"):
                if key in conns:
                    yield conns[key][port], home, where, False, key
            if "RD_ARST" in conns:
                yield conns["RD_ARST"][port], home, where, True, "RD_ARST"
            if write_domain is not None:
                yield ("mem", name), home, where, False, "content"

    # ---- the check -----------------------------------------------------------
    def run(self):
        self.classify_cells()
        if self.errors:
            return
        for bit, home, where, is_async, port in self.sinks():
            if not (self.domains_of(bit) - {home}):
                continue
            if where[0] == "cell":
                cell = self.net.cells[where[1]]
                where = self.net.cell_register(where[1], where[2], cell["connections"]["Q"])
            direct = isinstance(bit, int) and self.source_of(bit) is not None
            for domain, source in self.foreign_sources(bit, home):
                self._record(domain, source, home, where, is_async, port, direct)
        self._judge()
        self.resets = ResetLevels(self)
        self.resets.run()

    def _record(self, domain, source, home, where, is_async, port, direct):
        module, scope, local, bit_index = where
        source_module, source_scope, source_reg, _ = source
        key = (domain, home, module, scope, strip_index(local),
               source_module, source_scope, strip_index(source_reg))
        entry = self.crossings.setdefault(key, {"bits": set(), "kind": None, "direct": True,
                                                "async": False, "port": port, "need": None})
        entry["bits"].add((local, bit_index))
        entry["direct"] = entry["direct"] and direct
        entry["async"] = entry["async"] or is_async
        if is_async:
            entry["port"] = port

    def _judge(self):
        # Crossings into one synchroniser instance are judged together, so a
        # bus or logic in front of the stage is seen.
        per_stage = {}
        for key, entry in self.crossings.items():
            domain, home, module, scope, base = key[:5]
            if domain.startswith("unknown"):
                entry["need"] = "unknown"
                continue
            if entry["async"]:
                if RESET_SYNC.get(module) == base:
                    entry["kind"] = "reset"
                continue
            stage = SYNC_FIRST_STAGE.get(module)
            if stage and stage[0] == base and (stage[1] is None
                                               or {b for _, b in entry["bits"]} == {stage[1]}):
                per_stage.setdefault((scope, home), []).append(key)
        for (scope, home), keys in per_stage.items():
            width = len(keys) if len(keys) > 1 else len(self.crossings[keys[0]]["bits"])
            direct = all(self.crossings[key]["direct"] for key in keys)
            for key in keys:
                entry = self.crossings[key]
                if not direct:
                    entry["need"] = "logic"
                elif width > 1:
                    entry["need"] = "multi"
                else:
                    entry["kind"] = "sync"
            self._stage_fanout(scope, SYNC_FIRST_STAGE[keys[0][2]][0])

        for key, entry in self.crossings.items():
            if entry["kind"]:
                continue
            if entry["need"] != "unknown":
                entry["kind"] = self._allowed(key, entry)
            if entry["kind"]:
                continue
            domain, home, module, scope, base, source_module, source_scope, source_reg = key
            what = {"logic": "logic in front of the synchroniser",
                    "multi": "a multi-bit synchroniser",
                    "unknown": "the driving cell cannot be seen into"}.get(entry["need"])
            if entry["async"] and what is None:
                what = "asynchronous %s from another domain" % entry["port"]
            if what is None and RESET_SYNC.get(source_module) == source_reg:
                what = "reset output used as data"
            source = "%s.%s" % (source_scope, source_reg) if source_scope else source_reg
            self.error("unlisted crossing %s -> %s: %s.%s <- %s%s"
                       % (domain, home, scope or self.net.top, base, source,
                          " (%s)" % what if what else ""))

    def _stage_fanout(self, scope, register):
        # The first stage may only feed the second, so that a metastable
        # level never reaches logic.
        cell_name = self.net.register_cell.get((scope, register))
        if cell_name is None:
            self.error("first synchroniser stage %s.%s is not a single register" % (scope, register))
            return
        home = self.seq[cell_name]
        for bit in self.net.cells[cell_name]["connections"]["Q"]:
            for load_cell, load_port, _ in self.net.loads.get(bit, []):
                load = self.net.cells[load_cell]
                if load["type"] in FLOP_PORTS and load_port == "D" and self.seq[load_cell] == home:
                    continue
                self.error("first synchroniser stage %s.%s drives %s %s"
                           % (scope, register, load["type"], clean_name(load_cell)))

    def _allowed(self, key, entry):
        domain, home, module, scope, base, source_module, source_scope, source_reg = key
        if entry["async"]:
            return None
        instance = self.net.instance_label(scope)
        for index, item in enumerate(ALLOWED):
            kind, src_module, src_reg, dst_module, dst_reg = item[:5]
            if kind == "level" or (entry["need"] == "logic") != (kind == "logic"):
                continue
            if len(item) > 6 and item[6] != (domain, home):
                continue
            if fnmatch.fnmatchcase(source_module, src_module) \
                    and fnmatch.fnmatchcase(source_reg, src_reg) \
                    and (fnmatch.fnmatchcase(module, dst_module)
                         or fnmatch.fnmatchcase(instance, dst_module)) \
                    and fnmatch.fnmatchcase(base, dst_reg):
                self.used_entries.add(index)
                return kind
        return None


# ===========================================================================
# Reset outputs used as levels
# ===========================================================================

COMBINATIONAL = BITWISE | FULL_DEPENDENCY | {"$mux", "$pmux", "$bwmux", "$tribuf"}
RESET_PORTS = {"ARST", "ALOAD", "SET", "CLR", "SRST"}
UNKNOWN = "x"


class ResetLevels:
    # A reset synchroniser's output asserts at any point of its clock's
    # cycle, so in its own domain it may only reset. A load counts as a reset
    # when asserting the output fixes the register's next value whatever the
    # other inputs are. A register set asynchronously from resets that takes
    # nothing else asserts the same way and is followed too. A copy taken on
    # the clock edge alone changes only on edges and is not.

    def __init__(self, analysis):
        self.analysis = analysis
        self.net = analysis.net
        self.forward = {}
        self.sources = {}      # bit: register name
        self.roots = set()
        self.uses = {}         # crossings key: entry, as in Analysis
        self.counts = {"reset": 0, "held": 0, "synchronised": 0, "data": 0, "cleared": 0}
        self.copies = 0

    # ---- structure ---------------------------------------------------------
    def _build_forward(self):
        analysis = self.analysis
        for bit in self.net.driver:
            if bit in self.net.pin_bits or analysis.source_of(bit) is not None:
                continue
            for item in analysis.fanin_of(bit):
                if isinstance(item, int):
                    self.forward.setdefault(item, []).append(bit)

    def _reach(self, start):
        seen = {start}
        stack = [start]
        while stack:
            for bit in self.forward.get(stack.pop(), ()):
                if bit not in seen:
                    seen.add(bit)
                    stack.append(bit)
        return seen

    def _synchroniser_stage(self, cell_name, index):
        module, scope, local, bit = self.net.cell_register(
            cell_name, index, self.net.cells[cell_name]["connections"]["Q"])
        stage = SYNC_FIRST_STAGE.get(module)
        return bool(stage) and stage[0] == local and (stage[1] is None or stage[1] == bit)

    def _reset_chain(self, cell_name):
        module, _, local, _ = self.net.cell_register(
            cell_name, 0, self.net.cells[cell_name]["connections"]["Q"])
        return RESET_SYNC.get(module) == local

    def _only_resets(self, bits):
        # every register, pin or RAM behind these bits is a known reset
        seen = set()
        stack = list(bits)
        while stack:
            bit = stack.pop()
            if bit in seen or not isinstance(bit, (int, tuple)):
                continue
            seen.add(bit)
            if bit in self.sources:
                continue
            if isinstance(bit, tuple) or bit not in self.net.driver \
                    or self.analysis.source_of(bit) is not None:
                return False
            stack.extend(self.analysis.fanin_of(bit))
        return True

    # ---- three-valued evaluation -----------------------------------------
    def _evaluator(self, forced, region):
        net = self.net
        cell_memo = {}

        def value(bit):
            if bit == "0":
                return 0
            if bit == "1":
                return 1
            if bit in forced:
                return forced[bit]
            if not isinstance(bit, int) or bit not in region:
                return UNKNOWN
            cell_name, port, index = net.driver[bit]
            if port != "Y":
                return UNKNOWN
            if cell_name not in cell_memo:
                settle(cell_name)
            return cell_memo[cell_name][index]

        def settle(start):
            # inputs first, without recursion, as in domains_of
            stack = [start]
            expanded = set()
            while stack:
                name = stack[-1]
                if name in cell_memo:
                    stack.pop()
                    continue
                cell = net.cells[name]
                pending = []
                for port, bits in cell["connections"].items():
                    if cell["port_directions"].get(port) != "input":
                        continue
                    for bit in bits:
                        if isinstance(bit, int) and bit in region and bit not in forced:
                            driver, out_port, _ = net.driver[bit]
                            if out_port == "Y" and driver not in cell_memo:
                                pending.append(driver)
                if pending:
                    if name in expanded:
                        raise CheckError("combinational loop through %s" % name)
                    expanded.add(name)
                    stack.extend(pending)
                    continue
                cell_memo[name] = evaluate(cell)
                stack.pop()

        def vector(cell, port, width=None):
            values = [value(bit) for bit in cell["connections"][port]]
            if width is None or len(values) >= width:
                return values[:width] if width else values
            signed = param_int(cell["parameters"].get(port + "_SIGNED", "0"))
            fill = values[-1] if signed and values else 0
            return values + [fill] * (width - len(values))

        def truth(values):
            if 1 in values:
                return 1
            return UNKNOWN if UNKNOWN in values else 0

        def number(values):
            if UNKNOWN in values:
                return None
            return sum(bit << index for index, bit in enumerate(values))

        def merge(options):
            return [first if all(option[index] == first for option in options) else UNKNOWN
                    for index, first in enumerate(options[0])]

        def evaluate(cell):
            kind = cell["type"]
            width = len(cell["connections"].get("Y", []))
            result = [UNKNOWN] * width
            if kind in ("$not", "$pos"):
                a = vector(cell, "A", width)
                result = a if kind == "$pos" else [x if x == UNKNOWN else 1 - x for x in a]
            elif kind in ("$and", "$or", "$xor", "$xnor"):
                for index, (x, y) in enumerate(zip(vector(cell, "A", width),
                                                   vector(cell, "B", width))):
                    if kind == "$and":
                        result[index] = 0 if 0 in (x, y) else (1 if x == y == 1 else UNKNOWN)
                    elif kind == "$or":
                        result[index] = 1 if 1 in (x, y) else (0 if x == y == 0 else UNKNOWN)
                    elif UNKNOWN not in (x, y):
                        result[index] = (x ^ y) if kind == "$xor" else 1 - (x ^ y)
            elif kind in ("$logic_not", "$reduce_bool", "$reduce_or", "$reduce_and",
                          "$logic_and", "$logic_or"):
                a = vector(cell, "A")
                if kind == "$reduce_and":
                    bit = 0 if 0 in a else truth(a)
                elif kind == "$logic_not":
                    bit = truth(a)
                    bit = bit if bit == UNKNOWN else 1 - bit
                elif kind in ("$reduce_bool", "$reduce_or"):
                    bit = truth(a)
                else:
                    x, y = truth(a), truth(vector(cell, "B"))
                    if kind == "$logic_and":
                        bit = 0 if 0 in (x, y) else (1 if x == y == 1 else UNKNOWN)
                    else:
                        bit = 1 if 1 in (x, y) else (0 if x == y == 0 else UNKNOWN)
                result = [bit] + [0] * (width - 1)
            elif kind in ("$eq", "$ne", "$eqx", "$nex"):
                size = max(len(cell["connections"]["A"]), len(cell["connections"]["B"]))
                pairs = list(zip(vector(cell, "A", size), vector(cell, "B", size)))
                if any(UNKNOWN not in pair and pair[0] != pair[1] for pair in pairs):
                    bit = 0
                elif any(UNKNOWN in pair for pair in pairs):
                    bit = UNKNOWN
                else:
                    bit = 1
                if kind in ("$ne", "$nex") and bit != UNKNOWN:
                    bit = 1 - bit
                result = [bit] + [0] * (width - 1)
            elif kind == "$mux":
                select = value(cell["connections"]["S"][0])
                if select == UNKNOWN:
                    result = merge([vector(cell, "A"), vector(cell, "B")])
                else:
                    result = vector(cell, "B" if select else "A")
            elif kind == "$bwmux":
                a, b, s = vector(cell, "A"), vector(cell, "B"), vector(cell, "S")
                result = [x if c == 0 else y if c == 1 else (x if x == y else UNKNOWN)
                          for x, y, c in zip(a, b, s)]
            elif kind == "$pmux":
                size = param_int(cell["parameters"]["WIDTH"])
                selects = vector(cell, "S")
                cases = cell["connections"]["B"]
                options = [] if 1 in selects else [vector(cell, "A")]
                for index, select in enumerate(selects):
                    if select != 0:
                        options.append([value(bit) for bit in cases[index * size:(index + 1) * size]])
                if selects.count(1) > 1 or not options:
                    options = [[UNKNOWN] * width]
                result = merge(options)
            elif kind in ("$add", "$sub", "$lt", "$le", "$gt", "$ge"):
                a, b = number(vector(cell, "A")), number(vector(cell, "B"))
                if a is not None and b is not None:
                    total = {"$add": a + b, "$sub": a - b, "$lt": int(a < b),
                             "$le": int(a <= b), "$gt": int(a > b), "$ge": int(a >= b)}[kind]
                    result = [(total >> index) & 1 for index in range(width)]
            return result

        return value

    def _active(self, value, bit, polarity):
        level = value(bit)
        return level if level == UNKNOWN else int(level == polarity)

    def _held(self, cell, index, value):
        # None when the next value is not fixed, otherwise whether the
        # register asserts asynchronously and the value it takes
        params = cell["parameters"]
        conns = cell["connections"]
        options = []
        for port, polarity, load in (
                ("ARST", "ARST_POLARITY", lambda: (param_int(params["ARST_VALUE"]) >> index) & 1),
                ("ALOAD", "ALOAD_POLARITY", lambda: value(conns["AD"][index])),
                ("SET", "SET_POLARITY", lambda: 1),
                ("CLR", "CLR_POLARITY", lambda: 0)):
            if port not in conns:
                continue
            bits = conns[port]
            active = self._active(value, bits[index if len(bits) > 1 else 0],
                                  param_int(params[polarity]))
            if active == 1:
                level = load()
                return None if level == UNKNOWN else (True, level)
            if active == UNKNOWN:
                options.append(load())
        clocked = value(conns["D"][index])
        if "EN" in conns:
            enable = self._active(value, conns["EN"][0], param_int(params["EN_POLARITY"]))
            if enable != 1:
                clocked = UNKNOWN
        if "SRST" in conns:
            reset = self._active(value, conns["SRST"][0], param_int(params["SRST_POLARITY"]))
            if reset == 1:
                clocked = (param_int(params["SRST_VALUE"]) >> index) & 1
            elif reset == UNKNOWN:
                options.append((param_int(params["SRST_VALUE"]) >> index) & 1)
        options.append(clocked)
        return None if UNKNOWN in options else (False, clocked)

    # ---- registers cleared asynchronously ----------------------------------
    def _asserted(self, forced, delayed):
        # The bits that assert with this reset. Reset synchronisers and copies
        # set asynchronously by it assert at the same instant. With delayed,
        # registers of its clock that copy only asserted bits on the clock
        # edge are added too: they assert a few cycles later.
        net = self.net
        asserted = dict(forced)
        while True:
            region = set()
            for bit in asserted:
                region |= self._reach(bit)
            value = self._evaluator(asserted, region)
            added = {}
            for bit in region:
                for cell_name, port, index in net.loads.get(bit, []):
                    cell = net.cells[cell_name]
                    if cell["type"] not in FLOP_PORTS:
                        continue
                    q_bits = cell["connections"]["Q"]
                    for q_index in ([index] if port in PER_BIT_PORTS else range(len(q_bits))):
                        q_bit = q_bits[q_index]
                        if not isinstance(q_bit, int) or q_bit in asserted or q_bit in added:
                            continue
                        held = self._held(cell, q_index, value)
                        if held is None:
                            continue
                        if held[0] and (self._reset_chain(cell_name)
                                        or self._only_from(cell, q_index, asserted)):
                            added[q_bit] = held[1]
                        elif delayed and not held[0] \
                                and self._only_from(cell, q_index, asserted):
                            added[q_bit] = held[1]
            if not added:
                return asserted, region, value
            asserted.update(added)

    def _only_from(self, cell, index, asserted):
        # every input of this register bit is computed from asserted bits
        bits = [bits[index if port in PER_BIT_PORTS else 0]
                for port, bits in cell["connections"].items()
                if port not in ("CLK", "Q") and cell["port_directions"].get(port) == "input"]
        seen = set()
        stack = list(bits)
        while stack:
            bit = stack.pop()
            if bit in seen or bit in ("0", "1"):
                continue
            seen.add(bit)
            if bit in asserted:
                continue
            if not isinstance(bit, int) or bit not in self.net.driver \
                    or self.analysis.source_of(bit) is not None:
                return False
            stack.extend(self.analysis.fanin_of(bit))
        return True

    def _cleared_readers(self, forced):
        # A register that this reset clears asynchronously changes between
        # the edges of its clock. A register of the same clock that reads it
        # must be held by the same reset, else it can take a value in which
        # some bits are cleared and others are not, or take one bit in
        # different cycles, and keep it. A memory written from it must not be
        # written while the reset is asserted.
        #
        # A reader that the reset holds only through a clocked copy is free
        # on the edges before the copy asserts, so it takes the cleared value
        # beside registers that the copy has not yet cleared. These readers
        # are returned apart, each with the registers cleared at once and
        # the registers held through a copy that it reads.
        net = self.net
        analysis = self.analysis
        asserted, region, value = self._asserted(forced, False)
        cleared = {}
        for bit in region:
            for cell_name, port, index in net.loads.get(bit, []):
                cell = net.cells[cell_name]
                if cell["type"] not in FLOP_PORTS or port not in ASYNC_PORTS \
                        or self._reset_chain(cell_name):
                    continue
                q_bits = cell["connections"]["Q"]
                for q_index in ([index] if port in PER_BIT_PORTS else range(len(q_bits))):
                    q_bit = q_bits[q_index]
                    if isinstance(q_bit, int) and q_bit not in asserted:
                        held = self._held(cell, q_index, value)
                        if held is not None and held[0]:
                            cleared[q_bit] = (cell_name, q_index)
        if not cleared:
            return [], []
        later, later_region, later_value = self._asserted(asserted, True)
        origin = {}
        stack = []
        for bit in sorted(cleared):
            origin[bit] = bit
            stack.append(bit)
        while stack:
            bit = stack.pop()
            for reached in self.forward.get(bit, ()):
                if reached not in origin:
                    origin[reached] = origin[bit]
                    stack.append(reached)
        found = {}
        for bit, source in origin.items():
            domain = analysis.seq[cleared[source][0]]
            for cell_name, port, index in net.loads.get(bit, []):
                cell = net.cells[cell_name]
                kind = cell["type"]
                if kind in FLOP_PORTS:
                    if analysis.seq[cell_name] != domain:
                        continue
                    q_bits = cell["connections"]["Q"]
                    for q_index in ([index] if port in PER_BIT_PORTS else range(len(q_bits))):
                        if q_bits[q_index] not in cleared and q_bits[q_index] not in later:
                            found.setdefault((cell_name, q_index), source)
                elif kind == "$mem_v2" and port.startswith("WR_") \
                        and analysis.mem_domain[cell_name] == domain:
                    found.setdefault((cell_name, -1), source)
        uses = []
        edge = []
        for (cell_name, index), source in sorted(found.items()):
            cell = net.cells[cell_name]
            domain = analysis.seq[cleared[source][0]]
            if index < 0:
                enables = cell["connections"]["WR_EN"]
                module, scope, local = analysis.memory_name(cell_name)
                if any(later_value(bit) != 0 for bit in enables):
                    uses.append((domain, (module, scope, local, 0), source, False))
                elif any(value(bit) != 0 for bit in enables):
                    inputs = [bit for port in ("WR_EN", "WR_ADDR", "WR_DATA")
                              for bit in cell["connections"].get(port, [])]
                    edge.append((domain, (module, scope, local, 0)) + self._edge_cone(
                        inputs, domain, cleared, asserted, later, value, later_value))
                continue
            if self._held(cell, index, later_value) is None:
                reset_free = not any(port in cell["connections"] for port in RESET_PORTS)
                uses.append((domain, net.cell_register(cell_name, index, cell["connections"]["Q"]),
                             source, reset_free))
            elif self._held(cell, index, value) is None:
                inputs = [bits[index if port in PER_BIT_PORTS else 0]
                          for port, bits in cell["connections"].items()
                          if port not in ("CLK", "Q")
                          and cell["port_directions"].get(port) == "input"]
                edge.append((domain, net.cell_register(cell_name, index, cell["connections"]["Q"]))
                            + self._edge_cone(inputs, domain, cleared, asserted, later, value,
                                              later_value))
        return uses, edge

    def _edge_cone(self, inputs, domain, cleared, asserted, later, value, later_value):
        # The registers cleared at once and those held only through a clocked
        # copy that one reader takes through logic, as two sorted lists of
        # their bits. The copies themselves are the hold, not data.
        net = self.net
        analysis = self.analysis
        at_once = set()
        on_edge = set()
        seen = set()
        stack = list(inputs)
        while stack:
            bit = stack.pop()
            if bit in seen or not isinstance(bit, int):
                continue
            seen.add(bit)
            if bit in cleared:
                at_once.add(bit)
                continue
            if bit in asserted or bit in later or bit not in net.driver:
                continue
            cell_name, port, index = net.driver[bit]
            if analysis.source_of(bit) is not None:
                cell = net.cells[cell_name]
                if cell["type"] in FLOP_PORTS and analysis.seq.get(cell_name) == domain \
                        and self._held(cell, index, later_value) is not None \
                        and self._held(cell, index, value) is None:
                    on_edge.add(bit)
                continue
            stack.extend(analysis.fanin_of(bit))
        return sorted(at_once), sorted(on_edge)

    # ---- loads of one reset ----------------------------------------------
    def _loads(self, forced, domain):
        # Loads of a reset and of the registers that assert with it, judged
        # with all of them asserted. Returns the copies found on the way.
        net = self.net
        analysis = self.analysis
        # each load is named after the reset itself where it reaches it
        origin = {}
        for bit in forced:
            for reached in self._reach(bit):
                origin.setdefault(reached, bit)
        value = self._evaluator(forced, origin)
        owners = {net.driver[bit][0] for bit in forced}
        registers = {}
        others = {}
        uses = []
        for bit, source in origin.items():
            if bit in net.output_bits:
                uses.append((domain, ("<pin>", "", net.output_bits[bit], 0), source))
            for cell_name, port, index in net.loads.get(bit, []):
                cell = net.cells[cell_name]
                kind = cell["type"]
                if cell_name in owners or kind in COMBINATIONAL or kind in NO_OUTPUT:
                    continue
                if kind in FLOP_PORTS:
                    width = len(cell["connections"]["Q"])
                    for q_index in ([index] if port in PER_BIT_PORTS else range(width)):
                        ports, sources = registers.setdefault((cell_name, q_index), (set(), set()))
                        ports.add(port)
                        sources.add(source)
                else:
                    others.setdefault(cell_name, []).append((port, index, source))

        counts = dict.fromkeys(self.counts, 0)
        copies = {}
        for (cell_name, index), (ports, sources) in sorted(registers.items()):
            cell = net.cells[cell_name]
            if analysis.seq[cell_name] != domain:
                continue
            if self._synchroniser_stage(cell_name, index) and ports <= {"D"}:
                counts["synchronised"] += 1
                continue
            held = self._held(cell, index, value)
            if held is None:
                uses.append((domain, net.cell_register(cell_name, index, cell["connections"]["Q"]),
                             min(sources, key=lambda bit: (bit not in self.roots, bit))))
                continue
            counts["reset" if ports <= RESET_PORTS else "held"] += 1
            q_bit = cell["connections"]["Q"][index]
            if held[0] and q_bit not in forced and isinstance(q_bit, int) \
                    and not self._reset_chain(cell_name) \
                    and not self._synchroniser_stage(cell_name, index) and self._only_resets(
                        [bits[index if port in PER_BIT_PORTS else 0]
                         for port, bits in cell["connections"].items()
                         if port not in ("CLK", "Q")]):
                copies[q_bit] = held[1]

        for cell_name, ports in sorted(others.items()):
            cell = net.cells[cell_name]
            kind = cell["type"]
            conns = cell["connections"]
            if kind == "$mem_v2":
                for port, index, source in ports:
                    use = self._memory_load(cell_name, cell, port, index, domain, value)
                    if use == "reset":
                        counts["reset"] += 1
                    elif use:
                        uses.append(use + (source,))
            elif kind in ("IDDRX1F", "ODDRX1F"):
                if analysis.seq[cell_name] != domain:
                    continue
                if "RST" in conns and value(conns["RST"][0]) == 1:
                    counts["reset"] += len(ports)
                else:
                    for port, _, source in ports:
                        uses.append((domain, (kind, clean_name(cell_name), port, 0), source))
            elif kind == "DELAYF" and "LOADN" in conns and value(conns["LOADN"][0]) == 0:
                # LOADN low returns the cell to its default delay
                counts["reset"] += len(ports)
            else:
                for port, _, source in ports:
                    uses.append(("unclocked " + cell_name,
                                 ("<%s>" % kind, clean_name(cell_name), port, 0), source))
        return copies, counts, uses

    def _memory_load(self, cell_name, cell, port, index, domain, value):
        analysis = self.analysis
        module, scope, local = analysis.memory_name(cell_name)
        params = cell["parameters"]
        if port.startswith("WR_"):
            home, where = analysis.mem_domain[cell_name], (module, scope, local, 0)
        else:
            read_port = index // (param_int(params["ABITS"]) if port == "RD_ADDR" else 1)
            clocked = str(params["RD_CLK_ENABLE"]).rjust(
                param_int(params["RD_PORTS"]), "0")[-1 - read_port] == "1"
            if not clocked:
                return None
            home = analysis.domains.clock_of(cell["connections"]["RD_CLK"][read_port], cell_name)
            where = (module, scope, local + "[read]", 0)
        if home != domain:
            return None
        if port in ("RD_ARST", "RD_SRST") and value(cell["connections"][port][index]) == 1:
            return "reset"
        return (home, where)

    def _data(self, home, where, source, label=RESET_LABEL, event=None, beside=()):
        module, scope, local, bit_index = where
        source_module, source_scope, source_reg, _ = source
        key = (label, home, module, scope, strip_index(local),
               source_module, source_scope, strip_index(source_reg))
        if event is not None:
            key += (event,)
        entry = self.uses.setdefault(key, {"bits": set(), "kind": None, "beside": set()})
        entry["bits"].add((local, bit_index))
        entry["beside"].update(beside)

    # ---- the check ---------------------------------------------------------
    def run(self):
        net = self.net
        analysis = self.analysis
        self._build_forward()
        roots = []
        for (scope, register), cell_name in net.register_cell.items():
            if RESET_SYNC.get(net.scope_module.get(scope)) != register:
                continue
            q_bits = net.cells[cell_name]["connections"]["Q"]
            for index, bit in enumerate(q_bits):
                if any(load[0] != cell_name for load in net.loads.get(bit, [])):
                    self.sources[bit] = net.cell_register(cell_name, index, q_bits)
                    roots.append((bit, analysis.seq[cell_name]))
        self.roots = {bit for bit, _ in roots}

        # A copy asserts with its reset, so the two are judged together. A
        # copy found under one reset can make a register a copy under
        # another, so the groups are formed again until none grows.
        while True:
            known = len(self.sources)
            groups = [(root, domain, self._group(root, domain)) for root, domain in sorted(roots)]
            if len(self.sources) == known:
                break
        self.copies = len(self.sources) - len(roots)
        for root, domain, (counts, uses) in groups:
            for key in counts:
                self.counts[key] += counts[key]
            self.counts["data"] += len(uses)
            for home, where, source in uses:
                self._data(home, where, self.sources[source])
        events = self._events()
        every = set().union(*(chains for _, chains in events)) if events else set()
        self.events = []
        for event, chains in events:
            whole = chains == every
            self.events.append((event, len(chains), whole))
            cleared_uses, edge_uses = self._cleared_readers({bit: 1 for bit in chains})
            self.counts["cleared"] += len(cleared_uses)
            for home, where, source, reset_free in cleared_uses:
                self._data(home, where, self._register_of(source),
                           CLEARED_LABEL, EVERY_RESET if whole and reset_free else event)
            for home, where, at_once, on_edge in edge_uses:
                beside = {self._register_label(bit) for bit in on_edge}
                for source in at_once:
                    self._data(home, where, self._register_of(source), EDGE_LABEL,
                               EVERY_RESET if whole else event, beside)
        self._judge()

    def _register_of(self, bit):
        cell_name, _, index = self.net.driver[bit]
        return self.net.cell_register(cell_name, index,
                                      self.net.cells[cell_name]["connections"]["Q"])

    def _register_label(self, bit):
        _, scope, local, _ = self._register_of(bit)
        return "%s.%s" % (scope, strip_index(local)) if scope else strip_index(local)

    def _events(self):
        # A reset request reaches every synchroniser behind it at the same
        # instant. The requests are the registers, pins and PLL outputs that
        # the asynchronous inputs of the synchronisers are computed from;
        # each request is judged with every synchroniser behind it asserted.
        # A register that copies a reset on the clock edge joins the request
        # of that reset, one cycle later.
        net = self.net
        analysis = self.analysis
        chain_bits = {}
        feeds = {}
        for cell_name, cell in net.cells.items():
            if cell["type"] not in FLOP_PORTS or not self._reset_chain(cell_name):
                continue
            q_bits = [bit for bit in cell["connections"]["Q"] if isinstance(bit, int)]
            for bit in q_bits:
                chain_bits[bit] = cell_name
            for port in ASYNC_PORTS:
                for bit in cell["connections"].get(port, []):
                    feeds.setdefault(cell_name, set()).add(bit)
        while True:
            added = False
            for cell_name, cell in net.cells.items():
                if cell["type"] not in FLOP_PORTS or cell_name in feeds:
                    continue
                q_bits = cell["connections"]["Q"]
                if len(q_bits) != 1 or not isinstance(q_bits[0], int) \
                        or not any(bit in chain_bits for bit in cell["connections"].get("D", [])) \
                        or not self._only_from(cell, 0, chain_bits):
                    continue
                chain_bits[q_bits[0]] = cell_name
                feeds[cell_name] = {bit for port, bits in cell["connections"].items()
                                    if port not in ("CLK", "Q") for bit in bits}
                added = True
            if not added:
                break
        behind = {}
        for cell_name, bits in feeds.items():
            seen = set()
            stack = list(bits)
            while stack:
                bit = stack.pop()
                if bit in seen or bit in ("0", "1"):
                    continue
                seen.add(bit)
                if bit in chain_bits:
                    behind.setdefault(("chain", chain_bits[bit]), set()).add(cell_name)
                    continue
                source = analysis.source_of(bit) if isinstance(bit, int) else None
                if source is not None or not isinstance(bit, int) or bit not in net.driver:
                    label = source[1] if source else ("?", "", str(bit), 0)
                    behind.setdefault(("request", label), set()).add(cell_name)
                    continue
                stack.extend(analysis.fanin_of(bit))
        events = {}
        for key, first in behind.items():
            if key[0] != "request":
                continue
            cells = set()
            stack = list(first)
            while stack:
                cell_name = stack.pop()
                if cell_name in cells:
                    continue
                cells.add(cell_name)
                stack.extend(behind.get(("chain", cell_name), ()))
            module, scope, local, bit = key[1]
            name = "%s.%s" % (scope, local) if scope else local
            if any(other[0] == "request" and other[1][:3] == key[1][:3] and other[1][3] != bit
                   for other in behind):
                name += "[%d]" % bit
            bits = frozenset(bit for bit, owner in chain_bits.items() if owner in cells
                             and self._reset_chain(owner))
            events.setdefault(bits, []).append(name)
        return sorted((" or ".join(sorted(names)), bits) for bits, names in events.items())

    def _group(self, root, domain):
        forced = {root: 1}
        while True:
            copies, counts, uses = self._loads(forced, domain)
            if not copies:
                return counts, uses
            for bit in copies:
                cell_name, _, index = self.net.driver[bit]
                self.sources.setdefault(bit, self.net.cell_register(
                    cell_name, index, self.net.cells[cell_name]["connections"]["Q"]))
            forced.update(copies)

    def _judge(self):
        analysis = self.analysis
        for key, entry in self.uses.items():
            kind = {RESET_LABEL: "level", CLEARED_LABEL: "cleared", EDGE_LABEL: "edge"}[key[0]]
            found = self._match(key, ALLOWED, kind)
            if found is not None:
                entry["kind"] = kind
                analysis.used_entries.add(found)
                continue
            found = self._match(key, KNOWN_MISSES, kind)
            if found is not None:
                entry["kind"] = "miss"
                entry["miss"] = found
                analysis.used_misses.add(found)
                continue
            label, home, module, scope, base, source_module, source_scope, source_reg = key[:8]
            source = "%s.%s" % (source_scope, source_reg) if source_scope else source_reg
            if kind == "cleared":
                what = "cleared on a reset requested by %s, read outside that reset" % key[8]
            elif kind == "edge" and entry["beside"]:
                beside = sorted(entry["beside"])
                what = ("cleared at once on a reset requested by %s, read beside %s, which a "
                        "clocked copy of the hold clears on a later edge"
                        % (key[8], ", ".join(beside[:3]) + (" and %d more" % (len(beside) - 3)
                                                            if len(beside) > 3 else "")))
            elif kind == "edge":
                what = ("cleared at once on a reset requested by %s, read where only a "
                        "clocked copy of the hold holds the reader" % key[8])
            elif module == "<pin>":
                what = "reset output drives a pin"
            else:
                what = "reset output used as data"
            analysis.error("unlisted crossing %s -> %s: %s.%s <- %s (%s)"
                           % (label, home, scope or self.net.top, base, source, what))

    def _match(self, key, table, wanted):
        module, scope, base, source_module, source_scope, source_reg = key[2:8]
        event = key[8] if len(key) > 8 else None
        net = self.net
        instance = net.instance_label(scope) if scope else net.top
        source_instance = net.instance_label(source_scope) if source_scope else net.top
        for index, item in enumerate(table):
            kind, src_module, src_reg, dst_module, dst_reg = item[:5]
            if kind != wanted:
                continue
            if event is not None and not fnmatch.fnmatchcase(event, item[6]):
                continue
            if (fnmatch.fnmatchcase(source_module, src_module)
                    or fnmatch.fnmatchcase(source_instance, src_module)) \
                    and fnmatch.fnmatchcase(source_reg, src_reg) \
                    and (fnmatch.fnmatchcase(module, dst_module)
                         or fnmatch.fnmatchcase(instance, dst_module)) \
                    and fnmatch.fnmatchcase(base, dst_reg):
                return index
        return None


def clean_name(cell_name):
    return cell_name.replace("$flatten", "", 1).replace("\\", "")


def strip_index(name):
    return re.sub(r"\[\d+\]$", "", name)


# ===========================================================================
# Reports
# ===========================================================================

def report(analysis, require_all_entries):
    net = analysis.net
    for label in sorted(analysis.domains.info):
        source, mhz = analysis.domains.info[label]
        figure = "%8.3f MHz" % mhz if mhz else "   unknown"
        print("%s: domain %-12s %s  %s" % (PROG, label, figure, source))
        plan = PLAN_MHZ.get(label)
        if plan is not None and (mhz is None or abs(mhz - plan) > 1e-6):
            analysis.error("domain %s runs at %s MHz, the plan says %s MHz" % (label, mhz, plan))

    rows = []
    misses = []
    resets = getattr(analysis, "resets", None)
    found = list(analysis.crossings.items()) + (list(resets.uses.items()) if resets else [])
    for key, entry in found:
        domain, home, module, scope, base, source_module, source_scope, source_reg = key[:8]
        if not entry["kind"]:
            continue
        source = "%s.%s" % (source_scope, source_reg) if source_scope else source_reg
        row = (domain, home, entry["kind"], "%s.%s" % (scope or net.top, base),
               len(entry["bits"]), source)
        if entry["kind"] == "miss":
            misses.append((entry["miss"],) + row)
        else:
            rows.append(row)
    for row in sorted(rows):
        print("%s: crossing %-22s -> %-22s %-11s %s (%d bits) <- %s" % ((PROG,) + row))
    for row in sorted(misses):
        print("%s: miss     %-22s -> %-22s %-11s %s (%d bits) <- %s" % ((PROG,) + row[1:]))

    if resets:
        counts = resets.counts
        print("%s: reset outputs %d (%d copies), loads %d resets, %d held while asserted, "
              "%d synchronised, %d read as data"
              % (PROG, len(resets.sources), resets.copies, counts["reset"], counts["held"],
                 counts["synchronised"], counts["data"]))

    if require_all_entries:
        for index, entry in enumerate(ALLOWED):
            if index not in analysis.used_entries:
                analysis.error("list entry %s %s.%s -> %s.%s matches no crossing"
                               % (entry[0], entry[1], entry[2], entry[3], entry[4]))
        for index, entry in enumerate(KNOWN_MISSES):
            if index not in analysis.used_misses:
                analysis.error("known miss %s.%s -> %s.%s matches no crossing"
                               % (entry[1], entry[2], entry[3], entry[4]))

    for index in sorted(analysis.used_misses):
        entry = KNOWN_MISSES[index]
        count = sum(1 for row in misses if row[0] == index)
        print("known miss: cdc_check %s.%s -> %s.%s, %d registers: %s"
              % (entry[1], entry[2], entry[3], entry[4], count, entry[5]))

    for text in analysis.errors:
        print("%s: ERROR %s" % (PROG, text))
    kinds = {}
    for row in rows:
        kinds[row[2]] = kinds.get(row[2], 0) + 1
    summary = ", ".join("%d %s" % (kinds[k], k) for k in sorted(kinds))
    print("%s: %d crossings listed (%s), %d errors, %d known misses"
          % (PROG, len(rows), summary or "none", len(analysis.errors), len(misses)))
    return 1 if analysis.errors else 0


# ===========================================================================
# Routed delays
# ===========================================================================

TIMING_CLOCKS = [
    (r"rgmii_rxc\[(\d)\]|g_mac\[(\d)\]", "rx_clk[%s]"),
    (r"(^|\.)rx_clk(_out)?$", "rx_clk[0]"),
    (r"sram_rd_clk", "sram_rd_clk"),
    (r"sram_clk", "sram_clk"),
    (r"core_clk", "core_clk"),
    (r"tx_clk", "tx_clk"),
    (r"host_clk", "host_clk"),
    (r"clk_ref|ref_global", "ref_clk"),
]


def timing_domain(name):
    for pattern, label in TIMING_CLOCKS:
        match = re.search(pattern, name)
        if match:
            if "%s" in label:
                return label % next(g for g in match.groups() if g is not None)
            return label
    return None


def check_timing(path, rd_phase_steps):
    if not os.path.isfile(path):
        print("%s: ERROR timing log %s is missing" % (PROG, path))
        return 1
    blocks = []
    current = None
    pattern = re.compile(r"^Info: Max delay (?:(posedge|negedge) )?(\S+?)\s*-> "
                         r"(?:(posedge|negedge) )?(\S+?)\s*: ([0-9.]+) ns$")
    with open(path) as handle:
        for line in handle:
            line = line.rstrip("\n")
            if "Max delay" not in line:
                if current is not None and line.strip():
                    current = None
                continue
            match = pattern.match(line)
            if not match:
                print("%s: ERROR unparsed timing line: %s" % (PROG, line))
                return 1
            if current is None:
                current = []
                blocks.append(current)
            current.append(match.groups())
    if not blocks:
        print("%s: ERROR no cross-domain delays in %s" % (PROG, path))
        return 1

    errors = 0
    for launch_edge, launch, capture_edge, capture, delay in blocks[-1]:
        delay = float(delay)
        if launch == "<async>" or capture == "<async>":
            print("%s: delay %-24s -> %-24s %6.2f ns  pin path, timed in the interface budget"
                  % (PROG, launch, capture, delay))
            continue
        source, destination = timing_domain(launch), timing_domain(capture)
        if source is None or destination is None:
            print("%s: ERROR clock %s is not a known domain"
                  % (PROG, launch if source is None else capture))
            errors += 1
            continue
        bound = 1000.0 / PLAN_MHZ[destination]
        rule = "one %s period" % destination
        if source == "sram_rd_clk" and destination == "sram_clk":
            # Both clocks run at one frequency, so the path has only the time
            # from its launching edge to the next capturing edge.
            if rd_phase_steps is None:
                print("%s: ERROR sram_rd_clk to sram_clk needs --sram-rd-phase" % PROG)
                errors += 1
                continue
            period = bound
            launch_time = rd_phase_steps * 1000.0 / 750.0 / 8.0
            if launch_edge == "negedge":
                launch_time += period / 2
            if capture_edge == "negedge":
                launch_time -= period / 2
            fraction = launch_time % period
            bound = period - fraction if fraction > 1e-9 else period
            rule = "to the next sram_clk edge"
        verdict = "ok" if delay < bound else "OVER"
        print("%s: delay %-24s -> %-24s %6.2f ns  bound %5.2f ns (%s) %s"
              % (PROG, "%s %s" % (launch_edge, launch), "%s %s" % (capture_edge, capture),
                 delay, bound, rule, verdict))
        if delay >= bound:
            print("%s: ERROR %s -> %s routed delay %.2f ns is not below %.2f ns"
                  % (PROG, launch, capture, delay, bound))
            errors += 1
    print("%s: %d clock pairs, %d errors" % (PROG, len(blocks[-1]), errors))
    return 1 if errors else 0


# ===========================================================================
# Netlist build
# ===========================================================================

def build_netlist(sources, files_list, top, variant, out):
    yosys = os.environ.get("YOSYS", "yosys")
    if shutil.which(yosys) is None:
        raise CheckError("yosys not found (%s)" % yosys)
    cells = os.path.join(subprocess.run([yosys + "-config", "--datdir"], capture_output=True,
                                        text=True).stdout.strip() or "/usr/local/share/yosys",
                         "ecp5", "cells_bb.v") if shutil.which(yosys + "-config") else \
        "/usr/local/share/yosys/ecp5/cells_bb.v"
    cells = os.environ.get("ECP5_CELLS", cells)
    if not os.path.isfile(cells):
        raise CheckError("ECP5 cell library %s is missing" % cells)
    for path in sources + ([files_list] if files_list else []):
        if not os.path.isfile(os.path.join(ROOT, path)) and not os.path.isfile(path):
            raise CheckError("source %s is missing" % path)

    read = "read_slang -v %s" % cells
    if files_list:
        read += " -f %s" % files_list
    read += "".join(" " + path for path in sources)
    read += " --top %s --best-effort-hierarchy" % top
    if variant is not None:
        read += " -G VARIANT=%s" % variant
    script = "; ".join([
        read,
        "hierarchy -top %s" % top,
        "proc",
        "flatten",
        "opt_clean",
        "memory -nomap",
        "opt_clean",
        "write_json %s" % out,
    ])
    os.makedirs(os.path.dirname(out), exist_ok=True)
    if os.path.exists(out):
        os.remove(out)
    log = out[:-5] + ".log"
    result = subprocess.run([yosys, "-q", "-l", log, "-p", script], cwd=ROOT,
                            capture_output=True, text=True)
    if result.returncode != 0 or not os.path.isfile(out):
        lines = (result.stdout + result.stderr).strip().splitlines()
        if os.path.isfile(log):
            with open(log) as handle:
                lines = [line.strip() for line in handle if "error" in line.lower()] or lines
        raise CheckError("yosys failed (%s): %s" % (log, " | ".join(lines[-3:])))


def check_netlist(path, top, require_all_entries):
    if not os.path.isfile(path):
        print("%s: ERROR netlist %s is missing" % (PROG, path))
        return 1
    try:
        with open(path) as handle:
            data = json.load(handle)
        net = Netlist(data, top)
        analysis = Analysis(net)
        analysis.run()
    except (ValueError, KeyError, IndexError, TypeError) as error:
        print("%s: ERROR netlist %s could not be parsed: %s %s"
              % (PROG, path, type(error).__name__, error))
        return 1
    except CheckError as error:
        print("%s: ERROR %s" % (PROG, error))
        return 1
    return report(analysis, require_all_entries)


# ===========================================================================
# Bad inputs
# ===========================================================================

def run_cases(directory):
    listing = os.path.join(directory, "cases.txt")
    if not os.path.isfile(listing):
        print("%s: ERROR case list %s is missing" % (PROG, listing))
        return 1
    failures = 0
    count = 0
    with open(listing) as handle:
        lines = [line.strip() for line in handle if line.strip() and not line.startswith("#")]
    for line in lines:
        fields = [field.strip() for field in line.split("|")]
        if len(fields) != 5:
            print("%s: ERROR unparsed case line: %s" % (PROG, line))
            return 1
        mode, name, top, expected, message = fields
        count += 1
        path = os.path.join(directory, name)
        command = [sys.executable, os.path.abspath(__file__)]
        env = dict(os.environ)
        if mode in ("sv", "alone"):
            common = ["rtl/common/sync_bits.sv", "rtl/common/reset_sync.sv"] if mode == "sv" else []
            command += ["--sv"] + common + [path, "--top", top,
                                            "--out", os.path.join(BUILD, "cases", top + ".json")]
        elif mode == "netlist":
            command += ["--netlist", path, "--top", top]
        elif mode == "timing":
            command += ["--timing", path]
        elif mode == "noyosys":
            env["YOSYS"] = "/nonexistent/yosys"
            command += ["--sv", path, "--top", top, "--out",
                        os.path.join(BUILD, "cases", top + ".json")]
        else:
            print("%s: ERROR unknown case mode %s" % (PROG, mode))
            return 1
        result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, env=env)
        output = result.stdout + result.stderr
        ok = str(result.returncode) == expected and message in output
        if ok:
            print("PASS  %-24s exit %d: %s" % (name, result.returncode, message))
        else:
            print(output.rstrip())
            print("FAIL  %-24s exit %d, expected exit %s and '%s'"
                  % (name, result.returncode, expected, message))
            failures += 1
    print("%s: cases %d passed, %d failed" % (PROG, count - failures, failures))
    return 1 if failures or count == 0 else 0


def main():
    parser = argparse.ArgumentParser(description="Clock-domain crossing check.")
    parser.add_argument("--netlist", help="check this flat yosys JSON netlist")
    parser.add_argument("--sv", nargs="+", default=[], help="build from these sources")
    parser.add_argument("--top", default=None)
    parser.add_argument("--variant", nargs="+", default=["0", "1"], help="VARIANT values of tie_top")
    parser.add_argument("--files", default="flow/files.f", help="file list of the whole design")
    parser.add_argument("--out", default=None, help="netlist written here")
    parser.add_argument("--cases", help="run the bad inputs in this directory")
    parser.add_argument("--timing", help="check the routed cross-domain delays of a nextpnr log")
    parser.add_argument("--sram-rd-phase", type=int, default=None,
                        help="SRAM_RD_PHASE steps, for the sram_rd_clk to sram_clk bound")
    args = parser.parse_args()

    if args.cases:
        return run_cases(args.cases)
    if args.timing:
        return check_timing(args.timing, args.sram_rd_phase)
    if args.netlist:
        return check_netlist(args.netlist, args.top, False)

    if args.sv:
        if args.top is None:
            print("%s: ERROR --sv needs --top" % PROG)
            return 1
        out = args.out or os.path.join(BUILD, "cases", args.top + ".json")
        try:
            build_netlist(args.sv, None, args.top, None, out)
        except CheckError as error:
            print("%s: ERROR %s" % (PROG, error))
            return 1
        return check_netlist(out, args.top, False)

    # whole design, every variant
    status = 0
    for variant in args.variant:
        print("%s: tie_top VARIANT=%s" % (PROG, variant))
        out = os.path.join(BUILD, "tie_top_%s.json" % variant)
        try:
            build_netlist([], args.files, "tie_top", variant, out)
        except CheckError as error:
            print("%s: ERROR %s" % (PROG, error))
            status = 1
            continue
        status |= check_netlist(out, "tie_top", True)
    return status


if __name__ == "__main__":
    sys.exit(main())
