# ===========================================================================
# registers.py : register map, host operations and register-file model
# ===========================================================================

from typing import NamedTuple

from . import formats as fmt
from .table import TableImage

# ---- shell registers --------------------------------------------------------
ID = 0x0000
BUILD = 0x0001
SOFT_RESET = 0x0002
STATUS = 0x0003
IRQ_STATUS = 0x0004
IRQ_ENABLE = 0x0005
PHY_RESET = 0x0006
LOCAL_MAC_HI = 0x0008
LOCAL_MAC_LO = 0x0009
PEER_MAC_HI = 0x000A
PEER_MAC_LO = 0x000B
PORT_CONFIG = 0x0010
TBL_INDEX = 0x0020
TBL_DATA0 = 0x0021
TBL_DATA1 = 0x0022
TBL_DATA2 = 0x0023
TBL_DATA3 = 0x0024
TBL_CMD = 0x0025
TBL_STATUS = 0x0026
COMMIT = 0x0028
COMMIT_STATUS = 0x0029
ACTIVE_GEN = 0x0030
ABORTED = 0x0034
UNSYNCED = 0x0038
CORE_ADDR = 0x0040
CORE_WDATA = 0x0041
CORE_CMD = 0x0042
CORE_STATUS = 0x0043
CORE_RDATA_LO = 0x0044
CORE_RDATA_HI = 0x0045
MAC_SEL = 0x0050
MAC_CMD = 0x0051
MAC_STATUS = 0x0052
MAC_DATA = 0x0053
MDIO_CMD = 0x0060
MDIO_STATUS = 0x0061

ID_VALUE = 0x54494531

SOFT_RESET_TX = 1 << 8
SOFT_RESET_CORE = 1 << 9
SOFT_RESET_SRAM = 1 << 10
STATUS_LOOKUPS_READY = 1 << 13
PHY_RESET_VALUE = 0xFF
MDIO_WRITE = 1
MDIO_READ = 2

TBL_OP_BUCKET = 1
TBL_OP_OVERFLOW = 2
COMMIT_OP_COMMIT = 0
COMMIT_OP_SYNC = 1
COMMIT_OP_CLEAR_ABORTED = 2

# ---- core registers ---------------------------------------------------------
UNIT_SHAPER = 0
UNIT_TENANT_COUNTERS = 1
UNIT_PORT_COUNTERS = 2
UNIT_CUTOFF = 3

SHAPER_RATE = 0x00
SHAPER_BURST = 0x01
SHAPER_GUARD = 0x02
CUTOFF_FLAG = 0x00
CUTOFF_MAP = 0x01


def core_address(unit, port, tenant, register):
    return ((unit & 0xF) << 28) | ((port & 7) << 24) | ((tenant & 0x7F) << 16) \
        | (register & 0xFF)


def split_core_address(address):
    return ((address >> 28) & 0xF, (address >> 24) & 7, (address >> 16) & 0x7F,
            address & 0xFF)


def shaper_writes(setting):
    """Core register writes that program one tenant's shaper."""
    guard = (setting.threshold & 0xFF) | ((min(16, setting.window) & 0x1F) << 16)
    return [(SHAPER_RATE, setting.rate & 0xFFFF),
            (SHAPER_BURST, setting.burst & 0xFFFF),
            (SHAPER_GUARD, guard)]


# ---- host operations --------------------------------------------------------
# Readback labels: kind in 31:28, port in 26:24, tenant or reason in 22:16,
# index in 11:4 and the half of a 36-bit value in 0.
LABEL_TENANT_COUNTER = 1
LABEL_PORT_COUNTER = 2
LABEL_CUTOFF = 3
LABEL_MAC_COUNTER = 4
LABEL_REGISTER = 5


def make_label(kind, port=0, tenant=0, index=0, high=0):
    return ((kind & 0xF) << 28) | ((port & 7) << 24) | ((tenant & 0x7F) << 16) \
        | ((index & 0xFF) << 4) | (high & 1)


def split_label(label):
    return ((label >> 28) & 0xF, (label >> 24) & 7, (label >> 16) & 0x7F,
            (label >> 4) & 0xFF, label & 1)


class Op(NamedTuple):
    name: str
    a: int = 0
    b: int = 0
    c: int = 0
    note: str = ""

    def line(self):
        text = "%-4s %08x %08x %08x" % (self.name, self.a, self.b, self.c)
        if self.note:
            text += "  # " + self.note
        return text


# host_reset drops the PLL_SYS lock for a nanoseconds, which resets every
# domain, and the testbench then reads ID from the first host cycle after the
# host domain's release.
OP_NAMES = {"wr", "rd", "poll", "log", "at", "wait", "go", "host_reset"}


def parse_op(line):
    text = line.split("#", 1)
    fields = text[0].split()
    if not fields:
        return None
    if len(fields) != 4 or fields[0] not in OP_NAMES:
        raise ValueError("bad host operation: %r" % line.rstrip())
    note = text[1].strip() if len(text) > 1 else ""
    return Op(fields[0], int(fields[1], 16), int(fields[2], 16),
              int(fields[3], 16), note)


class OpList:
    """Register operations in the order the QSPI host issues them."""

    def __init__(self):
        self.ops = []

    def add(self, name, a=0, b=0, c=0, note=""):
        self.ops.append(Op(name, a, b, c, note))

    def write(self, address, data, note=""):
        self.add("wr", address, data & 0xFFFFFFFF, 0, note)

    def read(self, address, mask, value, note=""):
        self.add("rd", address, mask, value, note)

    def poll(self, address, mask, value, note=""):
        self.add("poll", address, mask, value, note)

    def log(self, address, label, note=""):
        self.add("log", address, label, 0, note)

    def host_reset(self, duration_ns, note=""):
        self.add("host_reset", duration_ns, 0, 0, note)

    # ---- composite accesses -------------------------------------------------
    def core_write(self, address, data, note=""):
        self.write(CORE_ADDR, address, note)
        self.write(CORE_WDATA, data)
        self.write(CORE_CMD, 1)
        self.poll(CORE_STATUS, 1, 0)
        self.read(CORE_STATUS, 2, 0)

    def core_read(self, address, label, note=""):
        self.write(CORE_ADDR, address, note)
        self.write(CORE_CMD, 0)
        self.poll(CORE_STATUS, 1, 0)
        self.log(CORE_RDATA_LO, label)
        self.log(CORE_RDATA_HI, label | 1)

    def mdio(self, request, phy, register, data=0, note=""):
        self.write(MDIO_CMD, ((request & 3) << 30) | ((phy & 0x1F) << 25)
                   | ((register & 0x1F) << 20) | (data & 0xFFFF), note)

    def mac_read(self, port, index, note=""):
        self.write(MAC_SEL, (port & 7) | ((index & 0xF) << 4), note)
        self.write(MAC_CMD, 1)
        self.poll(MAC_STATUS, 1, 0)
        self.log(MAC_DATA, make_label(LABEL_MAC_COUNTER, port, 0, index))

    def lines(self):
        return [op.line() for op in self.ops]


# ---- register-file model ----------------------------------------------------
class TableVersion(NamedTuple):
    op_index: int
    table: TableImage
    tenant: int


class PortSetting(NamedTuple):
    op_index: int
    roles: object


class Event(NamedTuple):
    op_index: int
    kind: str
    port: int = 0
    tenant: int = 0
    setting: object = None


class RegisterModel:
    """Effects of the host operations on the tables and the core settings.

    Table versions change only at accepted commits. Every other write leaves
    the active view of the table unchanged when the host follows the update
    procedure, so frames are judged against the version of a commit.
    """

    def __init__(self, variant, config):
        self.variant = variant
        self.config = config
        self.registers = {}
        self.table = TableImage()
        self.aborted = [False] * fmt.SHELL_TENANTS
        self.unsynced = [False] * fmt.SHELL_TENANTS
        self.sram_reset = False
        self.last_write_lost = False
        self.last_commit_refused = False
        self.versions = []
        self.settings = []
        self.events = []
        self.go_index = None
        self.traffic_config = None

    def run(self, ops):
        """Replay every operation; frames use the settings in force at go."""
        for index, op in enumerate(ops):
            if op.name == "go" and self.go_index is None:
                self.start_traffic(index)
            elif op.name == "wr":
                self.write(index, op.a, op.b)
            elif op.name == "host_reset":
                self.host_reset(index)
        if self.go_index is None:
            self.start_traffic(len(ops))
        return self

    def start_traffic(self, index):
        self.go_index = index
        self.versions.append(TableVersion(index, self.table.copy(), -1))
        self.settings.append(PortSetting(index, self.config.roles()))
        self.traffic_config = self.config.copy()

    def write(self, index, address, data):
        self.registers[address] = data
        if address == SOFT_RESET:
            self.sram_reset = bool(data & SOFT_RESET_SRAM)
            self.events.append(Event(index, "soft_reset", setting=data))
        elif address == TBL_CMD:
            self._table_command(data)
        elif address == COMMIT:
            self._commit(index, data)
        elif address == CORE_CMD and data & 1:
            self._core_write(index)
        elif PORT_CONFIG <= address < PORT_CONFIG + fmt.PORTS:
            port = address - PORT_CONFIG
            self.config.uplink[port] = bool(data & 1)
            self.config.enable[port] = bool(data & 2)
            self.config.quantum[port] = (data >> 16) & 0xFFFF
            # Roles and enables written during traffic start a new setting;
            # the quantum and receive delay are not modelled
            roles = self.config.roles()
            if self.go_index is not None and roles != self.settings[-1].roles:
                self.settings.append(PortSetting(index, roles))
        elif address in (LOCAL_MAC_HI, LOCAL_MAC_LO, PEER_MAC_HI, PEER_MAC_LO):
            self.config.local_mac = ((self.registers.get(LOCAL_MAC_HI, 0) & 0xFFFF) << 32) \
                | self.registers.get(LOCAL_MAC_LO, 0)
            self.config.peer_mac = ((self.registers.get(PEER_MAC_HI, 0) & 0xFFFF) << 32) \
                | self.registers.get(PEER_MAC_LO, 0)

    def host_reset(self, index):
        """Every shell register back at its reset value; the SRAM keeps the tables."""
        self.registers = {}
        self.aborted = [False] * fmt.SHELL_TENANTS
        self.unsynced = [False] * fmt.SHELL_TENANTS
        self.sram_reset = False
        self.last_write_lost = False
        self.last_commit_refused = False
        if any(self.table.active):
            self.table.active = [0] * len(self.table.active)
            if self.go_index is not None:
                self.versions.append(TableVersion(index, self.table.copy(), -1))

    def _table_command(self, data):
        op = data & 3
        tenant = (data >> 8) & 0x7F
        if self.sram_reset:
            self.last_write_lost = True
            self.aborted[tenant] = True
            return
        self.last_write_lost = False
        index = self.registers.get(TBL_INDEX, 0)
        words = [self.registers.get(address, 0)
                 for address in (TBL_DATA0, TBL_DATA1, TBL_DATA2, TBL_DATA3)]
        if op == TBL_OP_BUCKET:
            value = words[0] | (words[1] << 32) | (words[2] << 64) \
                | ((words[3] & 0xFFF) << 96)
            way0, way1 = fmt.unpack_bucket(value)
            self.table.write_bucket(index & 0x1FFFF, way0, way1)
        elif op == TBL_OP_OVERFLOW:
            value = words[0] | ((words[1] & 0x3FFFFF) << 32)
            self.table.write_overflow((index >> 24) & 0xF, index & 0x1FFFF,
                                      fmt.unpack_way(value))

    def _commit(self, index, data):
        tenant = data & 0x7F
        op = (data >> 8) & 3
        if op == COMMIT_OP_COMMIT:
            if self.aborted[tenant] or self.unsynced[tenant] or self.sram_reset:
                self.last_commit_refused = True
                return
            self.last_commit_refused = False
            self.table.set_active(tenant, 1 - self.table.active[tenant])
            self.unsynced[tenant] = True
            if self.go_index is not None:
                self.versions.append(TableVersion(index, self.table.copy(), tenant))
        elif op == COMMIT_OP_SYNC:
            self.unsynced[tenant] = False
        elif op == COMMIT_OP_CLEAR_ABORTED:
            self.aborted[tenant] = False

    def _core_write(self, index):
        address = self.registers.get(CORE_ADDR, 0)
        data = self.registers.get(CORE_WDATA, 0)
        unit, port, tenant, register = split_core_address(address)
        if tenant >= fmt.CORE_TENANTS:
            return
        if unit == UNIT_SHAPER and register in (SHAPER_RATE, SHAPER_BURST,
                                                SHAPER_GUARD):
            setting = self.config.setting(port, tenant)
            if register == SHAPER_RATE:
                setting = setting._replace(rate=data & 0xFFFF)
            elif register == SHAPER_BURST:
                setting = setting._replace(burst=data & 0xFFFF)
            else:
                setting = setting._replace(threshold=data & 0xFF,
                                           window=min(16, (data >> 16) & 0x1F))
            self.config.shaper[(port, tenant)] = setting
            if self.go_index is not None:
                self.events.append(Event(index, "shaper", port, tenant, (setting, register)))
        elif unit == UNIT_CUTOFF and register == CUTOFF_FLAG and data & 1:
            self.events.append(Event(index, "clear_cutoff", port, tenant))

    # ---- expected register values -------------------------------------------
    def flag_word(self, flags, word):
        return sum(1 << bit for bit in range(32) if flags[32 * word + bit])

    def expected_register(self, address):
        if ACTIVE_GEN <= address < ACTIVE_GEN + 4:
            return self.flag_word(self.table.active, address - ACTIVE_GEN)
        if ABORTED <= address < ABORTED + 4:
            return self.flag_word(self.aborted, address - ABORTED)
        if UNSYNCED <= address < UNSYNCED + 4:
            return self.flag_word(self.unsynced, address - UNSYNCED)
        if address == ID:
            return ID_VALUE
        return None
