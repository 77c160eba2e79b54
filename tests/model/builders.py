# ===========================================================================
# builders.py : frames, keys and table words for the model tests
# ===========================================================================

import os
import zlib
from typing import NamedTuple

from tiemodel import formats as fmt
from tiemodel.engine import Engine, Config, Frame, ShaperSetting
from tiemodel.table import TableImage, overflow_position

TAG = 0
TUNNEL = 1
INSERT = {TAG: 8, TUNNEL: 24}
KEY_WIDTH = {TAG: 48, TUNNEL: 51}
UNIT = 65536


# ---- CRC-32 -----------------------------------------------------------------
def crc32_bitwise(data):
    crc = 0xFFFFFFFF
    for byte in data:
        crc ^= byte
        for _ in range(8):
            crc = (crc >> 1) ^ (0xEDB88320 if crc & 1 else 0)
    return crc ^ 0xFFFFFFFF


def with_fcs(body):
    return bytes(body) + zlib.crc32(bytes(body)).to_bytes(4, "little")


def inverted_fcs(body):
    value = zlib.crc32(bytes(body)) ^ 0xFFFFFFFF
    return bytes(body) + value.to_bytes(4, "little")


def break_fcs(frame):
    return bytes(frame[:-1]) + bytes([frame[-1] ^ 0x01])


# ---- frames -----------------------------------------------------------------
def mac(value):
    return value.to_bytes(6, "big")


def word(value):
    return (value & 0xFFFF).to_bytes(2, "big")


def address(a, b, c, d):
    return (a << 24) | (b << 16) | (c << 8) | d


def frame_body(destination, source, ethertype, payload=b"", vlan=None, length=64):
    """Frame bytes without FCS, zero-padded or cut to length - 4."""
    body = mac(destination) + mac(source)
    if vlan is not None:
        body += word(0x8100) + word(vlan)
    body += word(ethertype) + bytes(payload)
    body += bytes(max(0, length - 4 - len(body)))
    return body[:length - 4]


def ethernet(destination, source, ethertype, payload=b"", vlan=None, length=64):
    return with_fcs(frame_body(destination, source, ethertype, payload, vlan, length))


def ipv4(source, destination, protocol, payload=b"", ihl=5):
    options = bytes([1] * (4 * max(0, ihl - 5)))
    total = 20 + len(options) + len(payload)
    header = bytes([0x40 | (ihl & 0xF), 0]) + word(total) + bytes(4) \
        + bytes([64, protocol]) + bytes(2) \
        + source.to_bytes(4, "big") + destination.to_bytes(4, "big") + options
    return header + bytes(payload)


def l4(source_port, destination_port, size=8):
    return word(source_port) + word(destination_port) + bytes(size - 4)


def arp(sender_mac, sender_ip, target_ip):
    return word(1) + word(0x0800) + bytes([6, 4]) + word(1) + mac(sender_mac) \
        + sender_ip.to_bytes(4, "big") + bytes(6) + target_ip.to_bytes(4, "big")


def tag_bytes(tenant, port):
    return bytes([0x88, 0xB5, 0x01, tenant, port, 0, 0, 0])


def outer_bytes(peer_mac, local_mac, tenant, port, inner_length):
    return mac(peer_mac) + mac(local_mac) + bytes([0x88, 0xB6, 0x01, tenant, port, 0]) \
        + word(inner_length) + bytes(4)


def tagged(frame, tenant, port=0):
    """A server frame as it arrives on an uplink in the tag variant."""
    body = frame[:-4]
    return with_fcs(body[:12] + tag_bytes(tenant, port) + body[12:])


def tunnelled(frame, tenant, port=0, peer_mac=0x02BB00000001, local_mac=0x02AA00000001):
    """A server frame as it arrives on an uplink in the tunnel variant."""
    body = frame[:-4]
    return with_fcs(outer_bytes(peer_mac, local_mac, tenant, port, len(body)) + body)


def on_uplink(variant, frame, tenant):
    return tagged(frame, tenant) if variant == TAG else tunnelled(frame, tenant)


# ---- keys and hash split ------------------------------------------------------
def tunnel_key(kind, key_class, l4_port, ip):
    return (kind << 50) | (key_class << 48) | (l4_port << 32) | ip


def flood_key(tenant):
    return (0xFF_FFFF_FFFF << 8) | (tenant & 0x7F)


def fold(stored):
    return (stored & 0x1FFFF) ^ ((stored >> 17) & 0x1FFFF) ^ ((stored >> 34) & 0x7)


def split(key):
    stored = key >> 17
    return (key & 0x1FFFF) ^ fold(stored), stored


def join(index, stored):
    return (stored << 17) | ((index ^ fold(stored)) & 0x1FFFF)


def keys_in_bucket(index, count, first=1, group_free=True):
    """Distinct keys that share one bucket index."""
    keys = []
    stored = first
    while len(keys) < count:
        if not (group_free and (stored >> 23) & 1):
            keys.append(join(index, stored))
        stored += 1
    return keys


# ---- ways -------------------------------------------------------------------
def way_value(gen_mask, tenant, stored, port_mask):
    return (gen_mask << 52) | (tenant << 45) | (stored << 8) | port_mask


def way_fields(value):
    return ((value >> 52) & 3, (value >> 45) & 0x7F, (value >> 8) & ((1 << 37) - 1),
            value & 0xFF)


class TableBuilder:
    """Places entries the way the host does, on the model's table image."""

    def __init__(self):
        self.table = TableImage()

    def add(self, tenant, key, port_mask, gen_mask=3):
        index, stored = split(key)
        way = fmt.Way(gen_mask, tenant, stored, port_mask)
        way0, way1 = self.table.bucket(index)
        if way0.free():
            self.table.write_bucket(index, way, way1)
        elif way1.free():
            self.table.write_bucket(index, way0, way)
        else:
            slot = next(number for number in range(fmt.OVERFLOW_SET_WAYS)
                        if self.table.overflow[overflow_position(index, number)][1].free())
            self.table.write_overflow(slot, index, way)
        return index


# ---- register file as sections 8.2 and 3.8 give it ------------------------
TBL_INDEX, TBL_DATA0, TBL_DATA1, TBL_DATA2, TBL_DATA3, TBL_CMD = range(0x20, 0x26)
COMMIT = 0x28
SOFT_RESET = 0x02


class RegisterOracle:
    """Table writes and commits decoded from host operations."""

    def __init__(self):
        self.registers = {}
        self.buckets = {}
        self.overflow = {}
        self.active = [0] * 128
        self.writes = 0

    def apply(self, op):
        if op.name != "wr":
            return False
        address, data = op.a, op.b
        self.registers[address] = data
        value = self.registers.get
        if address == TBL_CMD:
            index = value(TBL_INDEX, 0)
            if data & 3 == 1:
                self.buckets[index & 0x1FFFF] = value(TBL_DATA0, 0) \
                    | (value(TBL_DATA1, 0) << 32) | (value(TBL_DATA2, 0) << 64) \
                    | ((value(TBL_DATA3, 0) & 0xFFF) << 96)
            elif data & 3 == 2:
                way = value(TBL_DATA0, 0) | ((value(TBL_DATA1, 0) & 0x3FFFFF) << 32)
                self.overflow[overflow_position(index, (index >> 24) & 0xF)] = \
                    (index & 0x1FFFF, way)
            self.writes += 1
            return True
        if address == COMMIT and (data >> 8) & 3 == 0:
            self.active[data & 0x7F] ^= 1
            return True
        return False

    def ways(self):
        """(bucket index, way value) in probe order of every bucket."""
        found = []
        for index in sorted(self.buckets):
            value = self.buckets[index]
            found.append((index, value & ((1 << 54) - 1)))
            found.append((index, value >> 54))
        for slot in sorted(self.overflow):
            found.append(self.overflow[slot])
        return found

    def visible(self, tenant):
        """Keys of a tenant live in its active generation, with port masks."""
        generation = self.active[tenant]
        result = {}
        for index, value in self.ways():
            gen_mask, owner, stored, port_mask = way_fields(value)
            if owner == tenant and (gen_mask >> generation) & 1:
                result.setdefault(join(index, stored), port_mask)
        return result

    def masks(self, tenant):
        """Generation mask of every way of a tenant, by key."""
        result = {}
        for index, value in self.ways():
            gen_mask, owner, stored, _ = way_fields(value)
            if owner == tenant and gen_mask:
                result.setdefault(join(index, stored), []).append(gen_mask)
        return result


# ---- one port through the engine ---------------------------------------------
class Lane:
    """Frames of one port through the engine on unwrapped byte times."""

    def __init__(self, engine, table, port, version=0):
        self.engine = engine
        self.table = table
        self.port = port
        self.version = version
        self.index = 0
        self.offset = None

    def send(self, data, at, **flags):
        frame = Frame(self.port, self.index, bytes(data), stamp=at & 0xFFFF,
                      time_ns=at * 8.0, **flags)
        self.index += 1
        time = self.engine.begin_frame(frame)
        self.offset = time - at
        outcome = self.engine.evaluate(frame, self.table, self.version, time)
        self.engine.apply(frame, outcome, time)
        return outcome

    def sweep(self, tenant, at):
        """Token and guard bucket updates to a stamp, as the background sweep makes them."""
        setting = self.engine.config.setting(self.port, tenant)
        state = self.engine.ports[self.port]
        state.tokens[tenant].update(at + self.offset, setting.rate, setting.burst * UNIT)
        if setting.threshold:
            state.guards[tenant].update(at + self.offset, 1 << (16 - setting.window),
                                        setting.threshold * UNIT)

    def counters(self, tenant):
        return list(self.engine.ports[self.port].tenant_counters[tenant])

    def port_counters(self):
        return list(self.engine.ports[self.port].port_counters)


def engine_for(variant, uplinks=(7,), shapers=None, local_mac=0x02AA00000001,
               peer_mac=0x02BB00000001):
    config = Config(variant)
    for port in uplinks:
        config.uplink[port] = True
    config.local_mac = local_mac
    config.peer_mac = peer_mac
    for (port, tenant), values in (shapers or {}).items():
        config.shaper[(port, tenant)] = ShaperSetting(*values)
    return Engine(config)


# ---- a small world of stations -----------------------------------------------
UPLINK = 7


class Station(NamedTuple):
    tenant: int
    port: int
    mac: int
    ip: int


class World:
    """Stations of a few tenants, their table entries and frames between them."""

    def __init__(self, variant):
        self.variant = variant
        self.builder = TableBuilder()
        self.table = self.builder.table
        self.shapers = {}

    def station(self, tenant, port, number, gen_mask=3, port_mask=None, source=True):
        remote = port == UPLINK
        station = Station(tenant, port,
                          (0x0201 if remote else 0x0200) << 32 | tenant << 16 | port << 8
                          | number,
                          address(10, tenant, 100 + port if remote else port, number))
        mask = 1 << port if port_mask is None else port_mask
        if self.variant == TAG:
            self.builder.add(tenant, station.mac, mask, gen_mask)
        else:
            if source and not remote:
                self.builder.add(tenant, station.ip, mask, gen_mask)
            self.builder.add(tenant, tunnel_key(1, 2, 53, station.ip), mask, gen_mask)
        self.shapers.setdefault((port, tenant), (32768, 20000, 0, 0))
        return station

    def inner(self, source, destination, length=64):
        destination_mac = destination.mac if destination else 0x020000FFFF01
        destination_ip = destination.ip if destination else address(10, 99, 9, 9)
        payload = ipv4(source.ip, destination_ip, 17, l4(1024, 53))
        return ethernet(destination_mac, source.mac, 0x0800, payload, length=length)

    def frame(self, source, destination, length=None):
        """Frame as received on the source's port, smallest by default."""
        if source.port == UPLINK:
            insert = INSERT[self.variant]
            length = 64 + insert if length is None else length
            return on_uplink(self.variant, self.inner(source, destination, length - insert),
                             source.tenant)
        return self.inner(source, destination, 64 if length is None else length)

    def lane(self, port):
        engine = engine_for(self.variant, shapers=self.shapers)
        return Lane(engine, self.table, port)

    def lanes(self, *ports):
        """Lanes of several ports that share one engine."""
        engine = engine_for(self.variant, shapers=self.shapers)
        return [Lane(engine, self.table, port) for port in ports]


def world_of(variant):
    world = World(variant)
    world.a = world.station(1, 0, 1)
    world.a2 = world.station(1, 0, 2)
    world.b = world.station(1, 1, 1)
    world.r = world.station(1, UPLINK, 1)
    world.r2 = world.station(1, UPLINK, 2)
    world.c = world.station(2, 2, 1)
    world.stranger = Station(3, 0, 0x020000030001, address(10, 3, 0, 1))
    return world


# ---- egress copies as section 4.4 gives them -----------------------------------
LOCAL_MAC = 0x02AA00000001
PEER_MAC = 0x02BB00000001


def expected_copy(variant, frame, ingress_uplink, egress_uplink, tenant, ingress):
    """Bytes of one egress copy, or None for a copy that is never sent."""
    if ingress_uplink and egress_uplink:
        return None
    if not ingress_uplink and not egress_uplink:
        return bytes(frame)
    body = bytes(frame[:-4])
    if not ingress_uplink:
        if variant == TAG:
            return with_fcs(body[:12] + tag_bytes(tenant, ingress) + body[12:])
        return with_fcs(outer_bytes(PEER_MAC, LOCAL_MAC, tenant, ingress, len(body)) + body)
    if variant == TAG:
        return with_fcs(body[:12] + body[20:])
    return with_fcs(body[24:])


# ---- case and result files for the checker ------------------------------------
def op_line(name, a=0, b=0, c=0):
    return "%-4s %08x %08x %08x" % (name, a, b, c)


def core_write_lines(unit, port, tenant, register, value):
    return [op_line("wr", 0x40, (unit << 28) | (port << 24) | (tenant << 16) | register),
            op_line("wr", 0x41, value),
            op_line("wr", 0x42, 1),
            op_line("poll", 0x43, 1, 0)]


def port_config_value(uplink, enable=True, quantum=1536):
    return (1 if uplink else 0) | (2 if enable else 0) | (quantum << 16)


def label(kind, port=0, tenant=0, index=0, high=0):
    return (kind << 28) | (port << 24) | (tenant << 16) | (index << 4) | high


class CaseFiles:
    """Stimulus and testbench results of one small case, written for the checker.

    Frames are given with their SFD time, the descriptor fields that the
    testbench would record and the copies that would leave each egress port.
    """

    def __init__(self, variant, strict_ports=0, uplinks=(UPLINK,)):
        self.variant = variant
        self.strict_ports = strict_ports
        self.buckets = {}
        self.setup = []
        for port in range(fmt.PORTS):
            self.setup.append(op_line("wr", 0x10 + port,
                                      port_config_value(port in uplinks)))
        self.setup += [op_line("wr", 0x08, LOCAL_MAC >> 32),
                       op_line("wr", 0x09, LOCAL_MAC & 0xFFFFFFFF),
                       op_line("wr", 0x0A, PEER_MAC >> 32),
                       op_line("wr", 0x0B, PEER_MAC & 0xFFFFFFFF)]
        self.timed = []
        self.readback = []
        self.frames = {port: [] for port in range(fmt.PORTS)}
        self.copies = {port: [] for port in range(fmt.PORTS)}

    def entry(self, tenant, key, port_mask, gen_mask=3):
        index, stored = split(key)
        ways = self.buckets.setdefault(index, [])
        assert len(ways) < 2, "case tables use bucket ways only"
        ways.append((tenant, way_value(gen_mask, tenant, stored, port_mask)))

    def shaper(self, port, tenant, rate, burst, guard=0):
        for register, value in ((0, rate), (1, burst), (2, guard)):
            self.setup += core_write_lines(0, port, tenant, register, value)

    def frame(self, port, sfd_ns, data, fields, copies=None, status="core"):
        """fields: 'REASON tenant gen egress' as in rxN.txt; copies: {egress: (time, bytes)}."""
        self.frames[port].append((sfd_ns, bytes(data), fields, status))
        for egress, (time, copy) in (copies or {}).items():
            self.copies[egress].append((time, copy))

    def op(self, line, start_ns, end_ns):
        self.timed.append((line, start_ns, end_ns))

    def port_config(self, port, start_ns, uplink, enable=True, quantum=1536):
        """A PORT_CONFIG write during traffic, one QSPI transfer of 1.3 us."""
        self.op(op_line("wr", 0x10 + port, port_config_value(uplink, enable, quantum)),
                start_ns, start_ns + 1300)

    def read(self, address, tag, value):
        self.readback.append((op_line("log", address, tag), value))

    def write(self, directory):
        directory = str(directory)

        def put(name, lines):
            with open(os.path.join(directory, name), "w") as handle:
                handle.write("".join(line + "\n" for line in lines))

        put("config.txt", ["scenario single", "variant %d" % self.variant, "seed 1",
                           "scale 1", "strict_ports %d" % self.strict_ports])
        load = [op_line("poll", 0x03, 0x2000, 0x2000)]
        for index, ways in sorted(self.buckets.items()):
            value = ways[0][1] | ((ways[1][1] if len(ways) > 1 else 0) << 54)
            load += [op_line("wr", 0x20, index),
                     op_line("wr", 0x21, value & 0xFFFFFFFF),
                     op_line("wr", 0x22, (value >> 32) & 0xFFFFFFFF),
                     op_line("wr", 0x23, (value >> 64) & 0xFFFFFFFF),
                     op_line("wr", 0x24, (value >> 96) & 0xFFF),
                     op_line("wr", 0x25, 1 | (ways[0][0] << 8)),
                     op_line("poll", 0x26, 1, 0)]
        put("table_load.txt", load)
        setup = self.setup + [op_line("go")]
        put("host_ops.txt", setup + [line for line, _, _ in self.timed])
        put("readback.txt", [line for line, _ in self.readback])

        for port in range(fmt.PORTS):
            put("port%d.txt" % port,
                ["%d 12 0 0 0 %d %s" % (number, len(data), " ".join("%02x" % b for b in data))
                 for number, (_, data, _, _) in enumerate(self.frames[port])])
            records = []
            for number, (time, _, fields, status) in enumerate(self.frames[port]):
                if status == "core":
                    records.append("F %d core %d %d %s" % (number, time, (time // 8) & 0xFFFF,
                                                           fields))
                else:
                    records.append("F %d %s %d - - - - -" % (number, status, time))
            put("rx%d.txt" % port, records)
            put("tx%d.txt" % port,
                ["F %d %d %s" % (time, len(data), " ".join("%02x" % b for b in data))
                 for time, data in sorted(self.copies[port], key=lambda item: item[0])])

        log = ["ops %d %d %d 0" % (number, 10 * number - 100000, 10 * number - 99995)
               for number in range(len(setup))]
        log += ["ops %d %d %d 0" % (len(setup) + number, start, end)
                for number, (_, start, end) in enumerate(self.timed)]
        log += ["readback %d %d %d %x" % (number, 9000000 + 100 * number,
                                          9000050 + 100 * number, value)
                for number, (_, value) in enumerate(self.readback)]
        put("host_log.txt", log)
        put("discards.txt", [])


def judge_case(directory):
    """The checker's report on a written case, run in this process."""
    from tiemodel import exchange
    from tiemodel.judge import Judge
    return Judge(exchange.read_case(str(directory)),
                 exchange.read_results(str(directory))).run()
