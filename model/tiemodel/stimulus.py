# ===========================================================================
# stimulus.py : seeded scenarios for the top-level testbench
# ===========================================================================

import random
from collections import Counter
from typing import NamedTuple

from . import formats as fmt
from . import registers as reg
from .engine import Config, ShaperSetting
from .host import HostModel, check_limits, clear_cutoff, configure_ports, \
    configure_shapers

# ---- injections -------------------------------------------------------------
INJECT_NONE = 0
INJECT_FCS = 1
INJECT_RX_ER = 2
INJECT_PAUSE = 3
INJECT_STALL = 4
INJECT_RELEASE = 5
INJECTION_NAMES = {INJECT_NONE: "none", INJECT_FCS: "fcs", INJECT_RX_ER: "rx_er",
                   INJECT_PAUSE: "pause", INJECT_STALL: "stall",
                   INJECT_RELEASE: "release"}

# A pause of the receive clock up to PAUSE_SAFE byte times is never seen by
# the supervisor (32 host cycles, 80 byte times), and one of PAUSE_LOST or
# more always is. The generator uses nothing in between.
PAUSE_SAFE = 50
PAUSE_LOST = 120
REJOIN_BYTES = 2500
REJOIN_GAP = 3500

MIN_GAP = 12
BYTE_NS = 8.0
WRITE_NS = 1300
READ_NS = 1600
DRAIN_NS = 20480
LOCAL_MAC = 0x02AA00000001
PEER_MAC = 0x02BB00000001


def rate_of(fraction):
    return min(0xFFFF, int(fraction * 65536))


class StimulusFrame(NamedTuple):
    index: int
    gap: int
    data: bytes
    injection: int = INJECT_NONE
    offset: int = 0
    duration: int = 0
    note: str = ""

    @property
    def lost_clock(self):
        return self.injection == INJECT_PAUSE and self.duration >= PAUSE_LOST


class ProtectedFlow(NamedTuple):
    port: int
    tenant: int
    egress: int


class TimedFrame(NamedTuple):
    frame: StimulusFrame
    stamp: int
    time_ns: float
    end_ns: float


def schedule(frames):
    """Nominal START stamp and SFD time of every frame of one port."""
    result = []
    cycles = 0
    wall = 0.0
    base = 0
    for frame in frames:
        cycles += frame.gap + 7
        wall += (frame.gap + 7) * BYTE_NS
        stamp = (cycles - base) & 0xFFFF
        sfd_ns = wall
        cycles += 1 + len(frame.data)
        wall += (1 + len(frame.data)) * BYTE_NS
        if frame.injection == INJECT_PAUSE:
            wall += frame.duration * BYTE_NS
            if frame.lost_clock:
                base = cycles - len(frame.data) + frame.offset + REJOIN_BYTES
        result.append(TimedFrame(frame, stamp, sfd_ns, wall))
    return result


# ---- hosts and tables -------------------------------------------------------
class Station(NamedTuple):
    tenant: int
    port: int
    number: int
    mac: int
    ip: int
    remote: bool


class World:
    """Tenants, their stations and the tables and frames derived from them."""

    def __init__(self, variant, uplinks):
        self.variant = variant
        self.uplinks = list(uplinks)
        self.stations = {}
        self.groups = {}

    def station(self, tenant, port, number, remote=None):
        """A station on a port, behind it when the port is an uplink unless told."""
        # Tenant, port and the low number bits fill the 17 bits that the hash
        # split keeps as the bucket index, so distinct stations of one kind
        # never share a bucket.
        if not (0 <= tenant < fmt.CORE_TENANTS and 0 <= port < fmt.PORTS
                and 0 <= number < 256):
            raise ValueError("station %d/%d/%d outside the numbering" % (tenant, port, number))
        if remote is None:
            remote = port in self.uplinks
        low = (number >> 7) << 17 | tenant << 10 | port << 7 | (number & 0x7F)
        mac = (0x020100000000 if remote else 0x020000000000) | low
        ip = (10 << 24) | (4 << 16 if remote else 0) | low
        found = Station(tenant, port, number, mac, ip, remote)
        self.stations.setdefault(tenant, []).append(found)
        return found

    def flood_mask(self, tenant):
        mask = 0
        for station in self.stations.get(tenant, []):
            mask |= 1 << station.port
        return mask

    def broadcast_ip(self, tenant):
        return (10 << 24) | (tenant << 16) | 0xFFFF

    def group(self, tenant, number):
        """A multicast group of a tenant, sent to the ports of its flood mask."""
        mac = 0x01005E000000 | (tenant << 8) | number
        ip = (239 << 24) | (tenant << 16) | number
        found = Station(tenant, None, number, mac, ip, False)
        self.groups.setdefault(tenant, []).append(found)
        return found

    def station_entries(self, station, port_mask=None):
        """Table entries of one station, on its own port unless told."""
        mask = 1 << station.port if port_mask is None else port_mask
        if self.variant == fmt.TAG:
            return {fmt.mac_key(station.mac): mask}
        result = {}
        if not station.remote:
            result[fmt.tunnel_key(fmt.KEY_SOURCE, fmt.CLASS_HOST, 0, station.ip)] = mask
        for key_class, l4_port in ((fmt.CLASS_HOST, 0), (fmt.CLASS_TCP, 80),
                                   (fmt.CLASS_UDP, 53)):
            result[fmt.tunnel_key(fmt.KEY_DESTINATION, key_class, l4_port,
                                  station.ip)] = mask
        return result

    def flood_entries(self, tenant, port_mask=None):
        mask = self.flood_mask(tenant) if port_mask is None else port_mask
        if self.variant == fmt.TAG:
            return {fmt.flood_key(tenant): mask}
        address = self.broadcast_ip(tenant)
        return {fmt.tunnel_key(fmt.KEY_DESTINATION, fmt.CLASS_HOST, 0, address): mask,
                fmt.tunnel_key(fmt.KEY_DESTINATION, fmt.CLASS_UDP, 53, address): mask}

    def group_entries(self, group):
        # The tag variant resolves every group address through the flood key
        if self.variant == fmt.TAG:
            return {}
        mask = self.flood_mask(group.tenant)
        return {fmt.tunnel_key(fmt.KEY_DESTINATION, key_class, l4_port, group.ip): mask
                for key_class, l4_port in ((fmt.CLASS_HOST, 0), (fmt.CLASS_UDP, 53))}

    def entries(self, tenant):
        result = {}
        for station in self.stations.get(tenant, []):
            result.update(self.station_entries(station))
        result.update(self.flood_entries(tenant))
        for group in self.groups.get(tenant, []):
            result.update(self.group_entries(group))
        return result

    # ---- frames -------------------------------------------------------------
    def inner_frame(self, source, destination, length, kind="udp", vlan=None,
                    options=b"", sequence=0):
        """Frame bytes with FCS as a server port would send them."""
        if destination == "broadcast":
            destination_mac = 0xFFFFFFFFFFFF
            destination_ip = self.broadcast_ip(source.tenant)
        else:
            destination_mac = destination.mac
            destination_ip = destination.ip
        marker = bytes([source.port, (sequence >> 16) & 0xFF, (sequence >> 8) & 0xFF,
                        sequence & 0xFF])
        link = 14 + (4 if vlan is not None else 0)

        if kind == "arp":
            packet = fmt.arp_packet(1, source.mac, source.ip, 0, destination_ip)
            data = fmt.ethernet(destination_mac, source.mac, fmt.ETYPE_ARP,
                                packet + marker, vlan, pad=False)
            data += bytes(max(0, length - 4 - len(data)))
            return fmt.append_fcs(data)

        transport = {"udp": 8, "tcp": 20, "other": 0}[kind]
        payload_length = length - 4 - link - 20 - len(options) - transport
        if payload_length < 0:
            raise ValueError("frame of %d bytes is too short for its headers" % length)
        payload = (marker * (payload_length // 4 + 1))[:payload_length]
        if kind == "udp":
            segment = fmt.udp_datagram(1024 + sequence % 4096, 53, payload)
            protocol = fmt.PROTOCOL_UDP
        elif kind == "tcp":
            segment = fmt.tcp_segment(1024 + sequence % 4096, 80, payload, sequence)
            protocol = fmt.PROTOCOL_TCP
        else:
            segment = payload
            protocol = 47
        packet = fmt.ipv4_packet(source.ip, destination_ip, protocol, segment,
                                 options, identification=sequence)
        data = fmt.ethernet(destination_mac, source.mac, fmt.ETYPE_IPV4, packet,
                            vlan, pad=False)
        return fmt.append_fcs(data)

    def frame(self, source, destination, length, kind="udp", vlan=None,
              options=b"", sequence=0):
        """Frame as received on the source's port, edits included."""
        if not source.remote:
            return self.inner_frame(source, destination, length, kind, vlan,
                                    options, sequence)
        insert = fmt.insert_bytes(self.variant)
        inner = self.inner_frame(source, destination, length - insert, kind, vlan,
                                 options, sequence)[:-4]
        if self.variant == fmt.TAG:
            body = inner[:12] + fmt.tenant_tag(source.tenant, 0) + inner[12:]
        else:
            body = fmt.outer_header(LOCAL_MAC, PEER_MAC, source.tenant, 0,
                                    len(inner)) + inner
        return fmt.append_fcs(body)


def raw_frame(length, destination=0x020000000001, source=0x020000000002,
              fill=0x5A):
    """A frame of any length with a correct FCS, for runts."""
    data = (fmt.mac_bytes(destination) + fmt.mac_bytes(source)
            + bytes([fill]) * max(0, length - 16))[:max(0, length - 4)]
    return fmt.append_fcs(data)


# ---- scenario ---------------------------------------------------------------
class Scenario:
    def __init__(self, name, variant, seed, scale, uplinks=(7,)):
        self.name = name
        self.variant = variant
        self.seed = seed
        self.scale = max(1, scale)
        self.random = random.Random("%s-%d-%d" % (name, variant, seed))
        self.world = World(variant, uplinks)
        self.config = Config(variant)
        for port in uplinks:
            self.config.uplink[port] = True
        self.config.local_mac = LOCAL_MAC
        self.config.peer_mac = PEER_MAC
        self.load_ops = reg.OpList()
        self.host_ops = reg.OpList()
        self.readback_ops = reg.OpList()
        self.load_ops.poll(reg.STATUS, reg.STATUS_LOOKUPS_READY, reg.STATUS_LOOKUPS_READY,
                           "lookups ready")
        self.host = HostModel(variant, self.load_ops)
        self.ports = [[] for _ in range(fmt.PORTS)]
        self.ppm = [self.random.choice((-100, -60, -20, 20, 60, 100))
                    for _ in range(fmt.PORTS)]
        self.strict_ports = 0
        self.tenants = set()
        self.description = ""
        self.warnings = []
        self.sequence = 0
        self.timed_ops = []
        self.frame_tenants = {}
        self.protected = []
        self.always_read = set()
        self.bench = {}
        self.attacker = None
        self.rejoin_ports = 0
        self.queued_checks = []
        self.port_changes = {}

    # ---- set-up -------------------------------------------------------------
    def shaper(self, port, tenant, rate, burst, threshold=0, window=12):
        self.config.shaper[(port, tenant)] = ShaperSetting(rate, burst, threshold,
                                                           window)
        self.tenants.add(tenant)

    def load_tables(self):
        for tenant in sorted(self.world.stations):
            self.host.preload(tenant, self.world.entries(tenant))
            self.tenants.add(tenant)

    def protect(self, port, tenant, egress):
        """Every frame of this tenant on this port must reach every port of egress."""
        self.protected.append(ProtectedFlow(port, tenant, egress))

    def add(self, port, data, gap=MIN_GAP, injection=INJECT_NONE, offset=0,
            duration=0, note=""):
        frame = StimulusFrame(len(self.ports[port]), max(MIN_GAP, gap), bytes(data),
                              injection, offset, duration, note)
        self.ports[port].append(frame)
        return frame

    def length(self, low, high):
        return self.random.randint(low, high)

    def next_sequence(self):
        self.sequence += 1
        return self.sequence

    def send(self, source, destination, length, gap=MIN_GAP, kind="udp", vlan=None,
             options=b"", note=""):
        data = self.world.frame(source, destination, length, kind, vlan, options,
                                self.next_sequence())
        frame = self.add(source.port, data, gap, note=note)
        self.frame_tenants[source.port, frame.index] = source.tenant
        return frame

    def frames_of(self, port, tenant):
        return [frame for frame in self.ports[port]
                if self.frame_tenants.get((port, frame.index)) == tenant]

    def port_time(self, port):
        timed = schedule(self.ports[port])
        return timed[-1].end_ns if timed else 0.0

    def at(self, time_ns, note=""):
        self.host_ops.add("at", int(time_ns), 0, 0, note)

    def set_port(self, time_ns, port, uplink=None, enable=None, note=""):
        """A PORT_CONFIG write during traffic, at time_ns after go.

        The set-up keeps the values of self.config, so the roles and enables
        written during traffic are tracked here, each write starting from the
        last one of the port.
        """
        current = self.port_changes.get(port, (self.config.uplink[port],
                                               self.config.enable[port]))
        wanted = (current[0] if uplink is None else bool(uplink),
                  current[1] if enable is None else bool(enable))
        self.port_changes[port] = wanted
        self.at(time_ns, note or "port %d %s, %s" % (
            port, "uplink" if wanted[0] else "server",
            "enabled" if wanted[1] else "disabled"))
        value = (1 if wanted[0] else 0) | (2 if wanted[1] else 0) \
            | ((self.config.quantum[port] & 0xFFFF) << 16)
        self.host_ops.write(reg.PORT_CONFIG + port, value)

    # ---- output -------------------------------------------------------------
    def finish(self):
        """Configuration, go, timed operations and the readback list."""
        self.warnings = check_limits(self.variant, self.config, self.host.entries)
        setup = reg.OpList()
        setup.read(reg.ID, 0xFFFFFFFF, reg.ID_VALUE, "identify")
        setup.read(reg.BUILD, 1, self.variant)
        setup.poll(reg.STATUS, reg.STATUS_LOOKUPS_READY, reg.STATUS_LOOKUPS_READY)
        setup.write(reg.PHY_RESET, 0, "release PHY resets")
        configure_ports(setup, self.config)
        configure_shapers(setup, self.config)
        setup.add("go", note="start traffic")
        self.host_ops.ops = setup.ops + self.host_ops.ops
        self.build_readback()

    def traffic_end_ns(self):
        return max(self.port_time(port) for port in range(fmt.PORTS))

    def build_readback(self, pairs=None, reasons=None):
        """Counter reads after traffic, all of them unless narrowed."""
        ops = self.readback_ops = reg.OpList()
        ops.add("at", int(self.traffic_end_ns() + 60000), 0, 0, "traffic drained")
        active_ports = [port for port in range(fmt.PORTS) if self.ports[port]]
        if pairs is None:
            pairs = {(port, tenant) for (port, tenant) in self.config.shaper
                     if port in active_ports}
        pairs = sorted(set(pairs) | self.always_read)
        for port, tenant in pairs:
            for index in range(8):
                address = reg.core_address(reg.UNIT_TENANT_COUNTERS, port, tenant, index)
                label = reg.make_label(reg.LABEL_TENANT_COUNTER, port, tenant, index)
                ops.core_read(address, label, "port %d tenant %d %s" % (
                    port, tenant, fmt.TENANT_COUNTER_NAMES[index]))
            address = reg.core_address(reg.UNIT_CUTOFF, port, tenant, reg.CUTOFF_FLAG)
            ops.core_read(address, reg.make_label(reg.LABEL_CUTOFF, port, tenant),
                          "port %d tenant %d cut-off" % (port, tenant))
        for port in active_ports:
            for reason in sorted(fmt.REASON_NAMES):
                if reason in (fmt.NONE, fmt.POLICED, fmt.CUTOFF):
                    continue
                if reasons is not None and reason not in reasons.get(port, ()):
                    continue
                address = reg.core_address(reg.UNIT_PORT_COUNTERS, port, 0, reason)
                label = reg.make_label(reg.LABEL_PORT_COUNTER, port, reason)
                ops.core_read(address, label, "port %d %s" % (port, fmt.reason_name(reason)))
        for port in range(fmt.PORTS):
            for index in range(8):
                ops.mac_read(port, index, "port %d %s" % (port, fmt.MAC_COUNTER_NAMES[index]))
        for word in range(4):
            for base in (reg.ACTIVE_GEN, reg.ABORTED, reg.UNSYNCED):
                ops.log(base + word, reg.make_label(reg.LABEL_REGISTER, 0, 0, base + word))


# ---- traffic helpers --------------------------------------------------------
PAIRS = ((0, 1), (2, 3), (4, 5), (6, 7))

# Tenants of the pair and ring scenarios, one from each half of the 128 in
# every pair of ports and every two neighbours of a ring
PAIR_TENANTS = (1, 127, 2, 64, 63, 100, 3, 126)
RING_TENANTS = (1, 127, 2, 100, 3, 64, 63, 90)


def tenant_world(scenario, tenants, ports, stations_per_port=1):
    """Stations of each tenant on the given ports, by tenant and port."""
    result = {}
    for tenant in tenants:
        result[tenant] = {}
        for port in ports:
            result[tenant][port] = [scenario.world.station(tenant, port, number + 1)
                                    for number in range(stations_per_port)]
    return result


def pair_world(scenario, tenants_per_pair, tenants=PAIR_TENANTS):
    """Tenants that live on one pair of ports each, as (tenant, port, peer)."""
    flows = []
    numbers = iter(tenants)
    for port, peer in PAIRS:
        for _ in range(tenants_per_pair):
            tenant = next(numbers)
            near = scenario.world.station(tenant, port, 1)
            far = scenario.world.station(tenant, peer, 1)
            flows.append((tenant, near, far))
            flows.append((tenant, far, near))
    return flows


def shape_stations(scenario, rate, burst, threshold=0, window=12):
    for tenant, stations in scenario.world.stations.items():
        for port in sorted({station.port for station in stations}):
            scenario.shaper(port, tenant, rate, burst, threshold, window)


def fit_rates(scenario, limit=0.97):
    """Scale committed rates so that every egress port stays inside its limit."""
    from .host import senders, RATE_SUM_LIMIT
    entries = {tenant: scenario.world.entries(tenant) for tenant in scenario.world.stations}
    worst = 0
    for egress in range(fmt.PORTS):
        pairs = senders(scenario.variant, scenario.config, entries, egress)
        worst = max(worst, sum(scenario.config.setting(port, tenant).rate
                               for port, tenant in pairs))
    if worst > RATE_SUM_LIMIT * limit:
        factor = RATE_SUM_LIMIT * limit / worst
        for key, setting in list(scenario.config.shaper.items()):
            scenario.config.shaper[key] = setting._replace(rate=int(setting.rate * factor))


def charge_on_wire(variant, length, ingress_uplink, egress_uplink):
    insert = fmt.insert_bytes(variant)
    if ingress_uplink:
        return length - insert + fmt.PREAMBLE_AND_GAP
    if egress_uplink:
        return length + insert + fmt.PREAMBLE_AND_GAP
    return length + fmt.PREAMBLE_AND_GAP


def pacing_gap(variant, length, ingress_uplink, egress_uplink, load=1.0):
    """Gap that keeps one port's frames at a share of the egress line rate."""
    charge = charge_on_wire(variant, length, ingress_uplink, egress_uplink)
    return max(MIN_GAP, -(-int(charge * 1000) // int(load * 1000)) - length - 8)


def pair_traffic(scenario, flows, length_of, count, kind="udp", vlan=None, options=b"",
                 load=1.0):
    """Round-robin frames of every flow on its port, paced below line rate."""
    by_port = {}
    for _, source, destination in flows:
        by_port.setdefault(source.port, []).append((source, destination))
    for port, port_flows in sorted(by_port.items()):
        uplink = scenario.config.uplink[port]
        egress_uplink = scenario.config.uplink[port_flows[0][1].port]
        length = length_of(uplink)
        gap = pacing_gap(scenario.variant, length, uplink, egress_uplink, load)
        for number in range(count):
            source, destination = port_flows[number % len(port_flows)]
            scenario.send(source, destination, length, gap, kind, vlan, options)


def conforming_rate(scenario, flows, length_of, load=1.0, margin=1.02):
    """Committed rate for pair_traffic, within the limit of every egress port.

    At full load the rate falls short of the frames by the 200 ppm margin, and
    the burst covers the difference over a short run.
    """
    from .host import RATE_SUM_LIMIT
    per_port = {}
    for _, source, _ in flows:
        per_port[source.port] = per_port.get(source.port, 0) + 1
    share = max(1, max(per_port.values()))
    return min(rate_of(load * margin / share), RATE_SUM_LIMIT // share)


def copy_charge(scenario, length, ingress, egress_mask):
    """Charge of a frame counted once for each egress copy."""
    uplink = scenario.config.uplink
    return sum(charge_on_wire(scenario.variant, length, uplink[ingress], uplink[egress])
               for egress in range(fmt.PORTS) if (egress_mask >> egress) & 1)


def committed_starts(rate, charges, first=0.0, margin=1.01):
    """START times in byte times of frames that keep within a committed rate."""
    starts = []
    time = first
    for charge in charges:
        starts.append(time)
        time += charge * 65536.0 / rate * margin
    return starts


def place(scenario, port, planned):
    """Send (start, source, destination, length, kind, note) frames of one port.

    Planned times are in byte times from the first possible START. A frame
    starts at its planned time, or after the frame before it when the wire is
    still busy.
    """
    free = scenario.port_time(port) / BYTE_NS
    origin = free + MIN_GAP + 7
    for start, source, destination, length, kind, note in sorted(planned,
                                                                 key=lambda item: item[0]):
        gap = max(MIN_GAP, int(origin + start - 7 - free + 0.999))
        scenario.send(source, destination, length, gap, kind=kind, note=note)
        free += gap + 8 + length


# ---- scenarios --------------------------------------------------------------
def smoke(scenario):
    scenario.description = "a few frames of every kind on four ports"
    world = scenario.world
    stations = tenant_world(scenario, [1, 127], [0, 1, 2, 7], 2)
    shape_stations(scenario, rate_of(0.12), 3000, threshold=4)
    scenario.load_tables()
    a0, a1, a2, ar = (stations[1][port][0] for port in (0, 1, 2, 7))
    b1, b2, br = (stations[127][port][0] for port in (1, 2, 7))
    insert = fmt.insert_bytes(scenario.variant)
    for _ in range(scenario.scale):
        scenario.send(a0, a1, 64, 100, note="server to server")
        scenario.send(a0, ar, 128, 100, kind="tcp", note="server to uplink")
        scenario.send(a0, "broadcast", 96, 100, note="broadcast")
        scenario.send(b1, b2, 200, 100, kind="other", note="other IP")
        scenario.send(b1, br, 1522, 100, note="largest to uplink")
        scenario.send(ar, a0, 64 + insert, 100, note="uplink to server")
        scenario.send(br, b2, 300, 100, kind="tcp", note="uplink to server")
        scenario.send(ar, "broadcast", 120, 100, note="uplink broadcast")
        scenario.send(b2, stations[1][0][1], 80, 100, note="other tenant, no route")
        data = world.frame(a2, a0, 100, sequence=scenario.next_sequence())
        scenario.add(2, fmt.corrupt_fcs(data), 100, INJECT_FCS, note="bad FCS")
        stranger = Station(99, 2, 9, 0x020000630209, (10 << 24) | (99 << 16) | 0x0209, False)
        scenario.add(2, world.frame(stranger, a0, 90, sequence=scenario.next_sequence()),
                     100, note="unknown source")
        scenario.add(0, world.frame(a1._replace(port=0), a2, 90,
                                    sequence=scenario.next_sequence()),
                     100, note="spoofed source")


def smallest(scenario):
    scenario.description = "smallest frames on all eight ports at line rate"
    flows = pair_world(scenario, 2)
    length_of = lambda uplink: fmt.smallest_frame(scenario.variant, uplink)
    shape_stations(scenario, conforming_rate(scenario, flows, length_of), 4000)
    scenario.load_tables()
    pair_traffic(scenario, flows, length_of, 40 * scenario.scale)
    scenario.strict_ports = 0xFF


def largest(scenario):
    scenario.description = "largest frames on all eight ports at line rate"
    flows = pair_world(scenario, 2)
    length_of = lambda uplink: fmt.largest_frame(scenario.variant, uplink)
    shape_stations(scenario, conforming_rate(scenario, flows, length_of), 8000)
    scenario.load_tables()
    pair_traffic(scenario, flows, length_of, 6 * scenario.scale, kind="tcp")
    scenario.strict_ports = 0xFF


def errors(scenario):
    scenario.description = "receive errors, runts, oversize frames and parse cases"
    world = scenario.world
    variant = scenario.variant
    insert = fmt.insert_bytes(variant)
    stations = tenant_world(scenario, [127, 2], [0, 1, 2, 3, 7])
    shape_stations(scenario, rate_of(0.1), 3000, threshold=3, window=14)
    scenario.load_tables()
    a = {port: stations[127][port][0] for port in (0, 1, 2, 3, 7)}
    b = {port: stations[2][port][0] for port in (0, 1, 2, 3, 7)}
    gap = 200
    for _ in range(scenario.scale):
        good = world.frame(a[0], a[1], 100, sequence=scenario.next_sequence())
        scenario.add(0, good, gap, INJECT_RX_ER, 40, note="RX_ER")
        bad = world.frame(a[0], a[1], 100, sequence=scenario.next_sequence())
        scenario.add(0, fmt.corrupt_fcs(bad), gap, INJECT_FCS, note="bad FCS")
        paused = world.frame(a[0], a[1], 300, sequence=scenario.next_sequence())
        scenario.add(0, paused, gap, INJECT_PAUSE, 120, PAUSE_SAFE - 10,
                     note="short clock pause")
        scenario.send(a[0], a[1], 64, gap, note="good")

        for length in (16, 40, 60, 63):
            scenario.add(1, raw_frame(length, a[2].mac, a[1].mac), gap, note="runt")
        scenario.send(a[1], a[2], 1522, gap, note="largest")
        scenario.send(a[1], a[2], 1523, gap, note="oversize")
        scenario.send(a[1], a[2], 2100, gap, note="above 2,047 bytes")

        scenario.send(b[2], b[3], 64, gap, note="good")
        if variant == fmt.TUNNEL:
            frame = world.inner_frame(b[2], b[3], 90, sequence=scenario.next_sequence())
            scenario.add(2, fmt.append_fcs(frame[:14] + bytes([0x44]) + frame[15:-4]), gap,
                         note="IHL below five")
            long_header = world.inner_frame(b[2], b[3], 130, kind="tcp", vlan=5,
                                            options=bytes(40),
                                            sequence=scenario.next_sequence())
            scenario.add(2, fmt.append_fcs(long_header[:66]), gap,
                         note="L4 port beyond the frame end")
            other = fmt.ethernet(b[3].mac, b[2].mac, 0x8137, bytes(80))
            scenario.add(2, fmt.append_fcs(other), gap, note="not IP")
            scenario.send(b[2], b[3], 64, gap, kind="arp", note="ARP")
        else:
            group = b[2]._replace(mac=b[2].mac | (1 << 40))
            scenario.add(2, world.frame(group, b[3], 80, sequence=scenario.next_sequence()),
                         gap, note="group source address")

        tagged = bytearray(world.frame(b[7], b[3], 100 + insert,
                                       sequence=scenario.next_sequence())[:-4])
        tagged[14] = 0x02
        scenario.add(7, fmt.append_fcs(bytes(tagged)), gap, note="bad edit version")
        scenario.send(b[7], b[3], 63 + insert, gap, note="uplink runt")
        scenario.send(b[7], b[3], 1523 + insert, gap, note="uplink oversize")
        scenario.send(b[7], a[2], 100 + insert, gap, note="other tenant, no route")
        scenario.send(b[7], b[3], 100 + insert, gap, note="good")


def r1_broadcast(scenario):
    scenario.description = "broadcast from a server port to a server port and an uplink"
    tenants = (1, 127)
    stations = tenant_world(scenario, tenants, [0, 1, 7])
    shape_stations(scenario, rate_of(0.15), 3000)
    scenario.load_tables()
    insert = fmt.insert_bytes(scenario.variant)
    kind = "arp" if scenario.variant == fmt.TAG else "udp"
    for number in range(6 * scenario.scale):
        length = (64, 200, 1500)[number % 3]
        for tenant in tenants:
            scenario.send(stations[tenant][0][0], "broadcast", length, 3000, kind=kind,
                          note="broadcast to ports 1 and 7")
            scenario.send(stations[tenant][7][0], "broadcast", length + insert, 3000,
                          note="uplink broadcast to ports 0 and 1")
    scenario.strict_ports = 0xFF


def r3_bursts(scenario):
    scenario.description = "0.6 of line rate to the uplink plus six bursts of one largest frame"
    steady = 127
    bursting = {1: 2, 2: 64, 3: 3, 4: 100, 5: 63, 6: 126}
    stations = {tenant: tenant_world(scenario, [tenant], [port, 7])[tenant]
                for port, tenant in [(0, steady)] + sorted(bursting.items())}
    scenario.load_tables()
    scenario.shaper(0, steady, rate_of(0.6), 3000)
    for port, tenant in sorted(bursting.items()):
        scenario.shaper(port, tenant, rate_of(0.066), 1600)
    charge = charge_on_wire(scenario.variant, 64, False, True)
    gap = int(charge / 0.59) - 64 - 8
    for _ in range(120 * scenario.scale):
        scenario.send(stations[steady][0][0], stations[steady][7][0], 64, gap,
                      note="tenant A")
    for port, tenant in sorted(bursting.items()):
        scenario.send(stations[tenant][port][0], stations[tenant][7][0], 1522, 2000,
                      note="one-frame burst")
    scenario.strict_ports = 0xFF


def r6_ip_options(scenario):
    scenario.description = "VLAN IPv4 with the largest IP options at line rate"
    flows = pair_world(scenario, 2)
    insert = fmt.insert_bytes(scenario.variant)
    length_of = lambda uplink: 90 + (insert if uplink else 0)
    shape_stations(scenario, conforming_rate(scenario, flows, length_of), 6000)
    scenario.load_tables()
    options = bytes([1] * 39 + [0])
    pair_traffic(scenario, flows, length_of, 40 * scenario.scale, vlan=100,
                 options=options)
    scenario.strict_ports = 0xFF


def r7_clock_loss(scenario):
    scenario.description = "receive clock of port 2 stopped inside frames three times"
    stations = tenant_world(scenario, [127, 2], [0, 1, 2, 3, 7])
    shape_stations(scenario, rate_of(0.08), 3000, threshold=2, window=16)
    scenario.load_tables()
    victim, peer = stations[127][2][0], stations[127][3][0]
    for _ in range(3 * scenario.scale):
        for _ in range(5):
            scenario.send(victim, peer, 200, 200)
        data = scenario.world.frame(victim, peer, 600, sequence=scenario.next_sequence())
        scenario.add(2, data, 200, INJECT_PAUSE, 300, 400, note="clock lost")
        scenario.send(victim, peer, 200, REJOIN_GAP, note="after rejoin")
        for _ in range(8):
            scenario.send(stations[2][0][0], stations[2][1][0], scenario.length(64, 600), 300)
            scenario.send(stations[2][1][0], stations[2][7][0], scenario.length(64, 600), 300)


def r8_runt_flood(scenario):
    scenario.description = "runt floods on ports 0 and 1, smallest frames on the other six"
    flows = [flow for flow in pair_world(scenario, 2) if flow[1].port >= 2]
    length_of = lambda uplink: fmt.smallest_frame(scenario.variant, uplink)
    shape_stations(scenario, conforming_rate(scenario, flows, length_of), 4000)
    scenario.load_tables()
    pair_traffic(scenario, flows, length_of, 60 * scenario.scale)
    for port in (0, 1):
        sources = [station for station in scenario.world.stations[PAIR_TENANTS[port]]
                   if station.port == port]
        source = sources[0]
        for _ in range(120 * scenario.scale):
            scenario.add(port, raw_frame(16, 0x020000000000 | (source.tenant << 16) | 0x0101,
                                         source.mac), MIN_GAP, note="runt")
    scenario.strict_ports = 0xFC


def update_stations(scenario, tenant, home):
    """Stations of a tenant on its home port that a mid-traffic update removes,
    adds, moves to another port, and adds only in a second update."""
    world = scenario.world
    extra = {name: world.station(tenant, home, number)
             for name, number in (("removed", 2), ("added", 3), ("moved", 4), ("later", 5))}
    for name in ("added", "later"):
        world.stations[tenant].remove(extra[name])
    return extra


def updated_entries(scenario, tenant, extra, moved_to):
    """Entries of the first update of a tenant and of the second after it."""
    world = scenario.world
    first = dict(scenario.host.entries[tenant])
    for key in world.station_entries(extra["removed"]):
        del first[key]
    first.update(world.station_entries(extra["added"]))
    first.update(world.station_entries(extra["moved"], 1 << moved_to))
    second = dict(first)
    second.update(world.station_entries(extra["later"]))
    return first, second


def mid_update(scenario):
    scenario.description = ("updates of tenants 127, 64 and 1 in mid-traffic, tenant 127 "
                            "twice, the second after sync")
    world = scenario.world
    stations = tenant_world(scenario, [127, 2], [0, 1, 2, 7])
    stations.update(tenant_world(scenario, [64], [3, 4, 5]))
    stations.update(tenant_world(scenario, [1], [4, 5, 6]))
    extra = {127: update_stations(scenario, 127, 1),
             64: update_stations(scenario, 64, 4),
             1: update_stations(scenario, 1, 5)}
    moved_to = {127: 2, 64: 5, 1: 6}
    shape_stations(scenario, rate_of(0.16), 3000)
    scenario.load_tables()

    # Each update removes one station, adds one and moves one to another port
    updates = {tenant: updated_entries(scenario, tenant, extra[tenant], moved_to[tenant])
               for tenant in extra}

    targets = {tenant: [extra[tenant][name] for name in ("removed", "added", "moved", "later")]
               for tenant in extra}
    targets[127].insert(0, stations[127][2][0])
    targets[64].insert(0, stations[64][5][0])
    targets[1].insert(0, stations[1][6][0])
    sources = {127: stations[127][0][0], 64: stations[64][3][0], 1: stations[1][4][0]}
    gaps = {127: 700, 64: 760, 1: 820}
    for number in range(90 * scenario.scale):
        for tenant in (127, 64, 1):
            scenario.send(sources[tenant], targets[tenant][number % len(targets[tenant])],
                          scenario.length(64, 200), gaps[tenant])
        scenario.send(stations[2][1][0], stations[2][7][0], scenario.length(64, 400), 900)
        remote_target = targets[127][2 + number % 3] if number % 2 else sources[127]
        scenario.send(stations[127][7][0], remote_target, scenario.length(100, 200), 800)

    scenario.host.ops = scenario.host_ops
    for time_ns, tenant, number in ((30000, 127, 0), (110000, 64, 0), (170000, 1, 0),
                                    (230000, 127, 1)):
        scenario.at(time_ns, "update %d of tenant %d" % (number + 1, tenant))
        scenario.host.update(tenant, updates[tenant][number])


def sram_reset(scenario):
    scenario.description = "SRAM-domain reset in mid-update, a lost write and a refused commit"
    world = scenario.world
    updated, other = 127, 2
    stations = tenant_world(scenario, [updated, other], [0, 1, 7])
    late = world.station(updated, 1, 7)
    world.stations[updated].remove(late)
    shape_stations(scenario, rate_of(0.15), 3000)
    scenario.load_tables()
    for number in range(60 * scenario.scale):
        scenario.send(stations[updated][0][0], late if number % 2 else stations[updated][1][0],
                      scenario.length(64, 300), 400)
        scenario.send(stations[other][1][0], stations[other][7][0], scenario.length(64, 300),
                      400)

    staged = dict(scenario.host.entries[updated])
    staged.update(world.station_entries(late))
    host = scenario.host
    host.ops = scenario.host_ops
    ops = scenario.host_ops
    scenario.at(20000, "SRAM-domain reset while an update is staged")
    ops.write(reg.SOFT_RESET, reg.SOFT_RESET_SRAM, "hold the SRAM domain in reset")
    host.stage(updated, staged, expect_lost=True)
    flag = 1 << (updated % 32)
    ops.read(reg.ABORTED + updated // 32, flag, flag, "tenant %d aborted" % updated)
    ops.write(reg.SOFT_RESET, 0, "release the SRAM domain")
    ops.poll(reg.STATUS, reg.STATUS_LOOKUPS_READY, reg.STATUS_LOOKUPS_READY)
    ops.write(reg.COMMIT, updated, "commit refused while aborted")
    ops.poll(reg.COMMIT_STATUS, 1, 0)
    ops.read(reg.COMMIT_STATUS, 2, 2)
    host.rewrite_tenant(updated)
    host.commit(updated)
    host.reconcile(updated)


def resets(scenario):
    scenario.description = "each domain reset alone in mid-traffic"
    stations = tenant_world(scenario, [100, 2], [0, 1, 2, 7])
    shape_stations(scenario, rate_of(0.08), 3000)
    scenario.load_tables()
    for _ in range(100 * scenario.scale):
        scenario.send(stations[100][0][0], stations[100][1][0], scenario.length(64, 300), 300)
        scenario.send(stations[2][1][0], stations[2][7][0], scenario.length(64, 300), 300)
        scenario.send(stations[100][7][0], stations[100][2][0], scenario.length(100, 300), 300)
    ops = scenario.host_ops
    for time_ns, bits, name in ((40000, 1 << 0, "receive port 0"),
                                (100000, reg.SOFT_RESET_TX, "transmit"),
                                (160000, reg.SOFT_RESET_CORE, "core"),
                                (220000, reg.SOFT_RESET_SRAM, "SRAM")):
        scenario.at(time_ns, "reset the %s domain" % name)
        ops.write(reg.SOFT_RESET, bits)
        ops.add("wait", 2000)
        ops.write(reg.SOFT_RESET, 0)
        if bits == reg.SOFT_RESET_SRAM:
            ops.poll(reg.STATUS, reg.STATUS_LOOKUPS_READY, reg.STATUS_LOOKUPS_READY)


def r15_multicast_flood(scenario):
    scenario.description = ("tenant X floods largest broadcasts at half of line rate from "
                            "port 0, tenant Z on the same port sends at 0.4 to port 2")
    world = scenario.world
    variant = scenario.variant
    flooding, steady_tenant = 127, 2
    flooder = world.station(flooding, 0, 1)
    for port in range(1, fmt.PORTS):
        world.station(flooding, port, 1)
    steady, steady_peer = world.station(steady_tenant, 0, 1), world.station(steady_tenant, 2, 1)
    scenario.load_tables()

    # X is paced for a frame charged once, at its largest copy
    largest = fmt.largest_frame(variant, False)
    flood_charge = charge_on_wire(variant, largest, False, True)
    flood_rate, steady_rate = rate_of(0.5), rate_of(0.4)
    scenario.shaper(0, flooding, flood_rate, 2 * flood_charge + 800)
    scenario.shaper(0, steady_tenant, steady_rate, 4000)

    count = 16 * scenario.scale
    planned = [(start, flooder, "broadcast", largest, "udp", "X broadcast")
               for start in committed_starts(flood_rate, [flood_charge] * count)]
    span = planned[-1][0] + 2 * flood_charge
    lengths = []
    while sum(length + fmt.PREAMBLE_AND_GAP for length in lengths) * 2.5 < span:
        lengths.append(scenario.length(64, 1000))
    starts = committed_starts(steady_rate, [length + fmt.PREAMBLE_AND_GAP
                                            for length in lengths], first=40)
    planned += [(start, steady, steady_peer, length, "udp", "Z")
                for start, length in zip(starts, lengths)]
    place(scenario, 0, planned)
    scenario.protect(0, steady_tenant, 1 << 2)
    scenario.strict_ports = 0x01


def r18_smallest_burst(scenario):
    scenario.description = ("tenants whose burst is one smallest frame send broadcasts "
                            "and multicast at their committed rates")
    world = scenario.world
    variant = scenario.variant
    spread, paired = 127, 1
    everywhere = {port: world.station(spread, port, 1) for port in range(fmt.PORTS)}
    pair = {port: world.station(paired, port, 1) for port in (0, 1, 7)}
    group = world.group(paired, 1)
    scenario.load_tables()

    # The burst holds the largest copy of a smallest frame and nothing more
    smallest = fmt.smallest_frame(variant, False)
    burst = charge_on_wire(variant, smallest, False, True)
    rate = rate_of(0.3)
    scenario.shaper(2, spread, rate, burst, threshold=2, window=12)
    scenario.shaper(0, paired, rate, burst, threshold=2, window=12)
    broadcast_kind = "arp" if variant == fmt.TAG else "udp"

    flood_mask = 0xFF & ~(1 << 2)
    count = 12 * scenario.scale
    charge = copy_charge(scenario, smallest, 2, flood_mask)
    place(scenario, 2, [(start, everywhere[2], "broadcast", smallest, broadcast_kind,
                         "broadcast to seven ports")
                        for start in committed_starts(rate, [charge] * count, margin=1.02)])

    pair_mask = (1 << 1) | (1 << 7)
    charge = copy_charge(scenario, smallest, 0, pair_mask)
    planned = []
    for number, start in enumerate(committed_starts(rate, [charge] * (2 * count),
                                                    margin=1.02)):
        if number % 2:
            planned.append((start, pair[0], group, smallest, "udp", "multicast to ports 1 and 7"))
        else:
            planned.append((start, pair[0], "broadcast", smallest, broadcast_kind,
                            "broadcast to ports 1 and 7"))
    place(scenario, 0, planned)

    scenario.protect(2, spread, flood_mask)
    scenario.protect(0, paired, pair_mask)
    scenario.strict_ports = 0xFF


def r19_two_congested(scenario):
    scenario.description = ("ports 2 to 4 congest egress 0 and ports 5 to 7 egress 3, port 1 "
                            "holds copies for both and tenant Y sends at 900 Mb/s to port 2")
    world = scenario.world
    variant = scenario.variant
    congested = {2: 0, 3: 0, 4: 0, 5: 3, 6: 3, 7: 3}
    congesting = {2: 3, 3: 70, 4: 5, 5: 90, 6: 63, 7: 110}
    waiting_tenant, steady_tenant = 2, 127
    senders = {}
    for port, egress in congested.items():
        tenant = congesting[port]
        senders[port] = (world.station(tenant, port, 1), world.station(tenant, egress, 1))
    waiting = tuple(world.station(waiting_tenant, port, 1) for port in (1, 0, 3))
    steady = world.station(steady_tenant, 1, 1)
    steady_peer = world.station(steady_tenant, 2, 1)
    scenario.load_tables()
    scenario.config.quantum[1] = 64

    # Line rate fills both egress queues, then 1.08 of line rate keeps them full
    fill_end = 12500
    hold_end = 34000 * scenario.scale
    for port, (source, destination) in senders.items():
        scenario.shaper(port, congesting[port], rate_of(0.3), 16000)
        length = fmt.largest_frame(variant, scenario.config.uplink[port])
        charge = charge_on_wire(variant, length, scenario.config.uplink[port], False)
        starts = []
        time = 0.0
        while time < hold_end:
            starts.append(time)
            time += charge if time < fill_end else charge / 0.36
        place(scenario, port, [(start, source, destination, length, "tcp", "congestion")
                               for start in starts])

    # Port 1 queues smallest frames for egress 0 and 3 while they are full
    scenario.shaper(1, waiting_tenant, rate_of(0.05), 6000)
    smallest = fmt.smallest_frame(variant, False)
    planned = [(fill_end + 500 + number * (smallest + 20), waiting[0], waiting[1 + number % 2],
                smallest, "udp", "waits for a congested egress") for number in range(64)]

    # Y at 900 Mb/s to the idle egress 2
    largest = fmt.largest_frame(variant, False)
    steady_rate = rate_of(0.9)
    scenario.shaper(1, steady_tenant, steady_rate, 4000)
    first = planned[-1][0] + 200
    count = int((hold_end - first) * 0.9 / (largest + 20))
    planned += [(start, steady, steady_peer, largest, "udp", "Y")
                for start in committed_starts(steady_rate, [largest + 20] * count,
                                              first=first)]
    place(scenario, 1, planned)
    scenario.protect(1, steady_tenant, 1 << 2)


def disabled_port(scenario):
    scenario.description = ("server port 3 and uplink port 7 disabled, frames into them "
                            "discarded and copies to them removed")
    world = scenario.world
    variant = scenario.variant
    insert = fmt.insert_bytes(variant)
    first, second, charged_tenant = 1, 127, 64
    stations = tenant_world(scenario, [first, second], [0, 1, 3, 7])
    for port in (0, 1, 7):
        world.station(charged_tenant, port, 1)
    scenario.config.enable[3] = scenario.config.enable[7] = False
    scenario.load_tables()
    scenario.shaper(0, first, rate_of(0.45), 3000)
    scenario.shaper(1, second, rate_of(0.3), 3000)
    for port in (3, 7):
        for tenant in (first, second):
            scenario.shaper(port, tenant, rate_of(0.05), 3000)

    # The broadcasting tenant's bucket holds a smallest frame to a server port
    # only, so its broadcasts conform only when the disabled uplink is left out
    # of the charge
    smallest = fmt.smallest_frame(variant, False)
    scenario.shaper(0, charged_tenant, rate_of(0.1), smallest + fmt.PREAMBLE_AND_GAP)
    charged = world.stations[charged_tenant][0]

    a, b = ({port: stations[tenant][port][0] for port in (0, 1, 3, 7)}
            for tenant in (first, second))
    gap = 300
    for _ in range(6 * scenario.scale):
        scenario.send(a[0], a[1], scenario.length(64, 600), gap, note="to an enabled port")
        scenario.send(a[0], a[3], scenario.length(64, 600), gap, note="to a disabled port")
        scenario.send(charged, "broadcast", smallest, gap, note="broadcast, uplink disabled")
        scenario.send(a[0], a[7], scenario.length(64, 600), gap, note="to the disabled uplink")
        scenario.send(a[0], "broadcast", scenario.length(64, 600), gap,
                      note="broadcast, one port left")
        scenario.send(b[1], b[0], scenario.length(64, 600), gap, note="to an enabled port")
        scenario.send(b[1], b[3], scenario.length(64, 600), gap, note="to a disabled port")

        scenario.send(a[3], a[0], scenario.length(64, 600), gap, note="into a disabled port")
        scenario.send(b[3], "broadcast", scenario.length(64, 600), gap,
                      note="broadcast into a disabled port")
        data = world.frame(a[3], a[1], 200, sequence=scenario.next_sequence())
        scenario.add(3, fmt.corrupt_fcs(data), gap, INJECT_FCS, note="bad FCS, disabled")
        scenario.add(3, raw_frame(40, a[0].mac, a[3].mac), gap, note="runt, disabled")
        scenario.send(a[7], a[0], scenario.length(64, 600) + insert, gap,
                      note="into the disabled uplink")
        scenario.send(b[7], "broadcast", scenario.length(64, 600) + insert, gap,
                      note="broadcast into the disabled uplink")

    scenario.protect(0, charged_tenant, 1 << 1)
    scenario.always_read |= {(port, tenant) for port in (3, 7) for tenant in (first, second)}
    scenario.strict_ports = 0xFF


# ---- tenants above 63 ---------------------------------------------------------
OUT_OF_RANGE = (128, 129, 191, 255)


def with_tenant_byte(data, value):
    """An uplink frame with the tenant byte of its tag or outer header replaced."""
    body = bytearray(data[:-4])
    body[15] = value
    return fmt.append_fcs(bytes(body))


def tenant_range(scenario):
    scenario.description = ("tenant bytes 128 to 255 in the tag or outer header on the "
                            "uplink dropped as NO_TENANT beside traffic of tenants 0 and 127")
    world = scenario.world
    insert = fmt.insert_bytes(scenario.variant)
    uplink = 7
    served = (0, 1, 63, 127)
    stations = tenant_world(scenario, served, [0, 1, uplink])
    shape_stations(scenario, rate_of(0.1), 4000)
    scenario.load_tables()

    # Each out-of-range byte names the stations of the tenant it would alias
    # to if bit 7 were dropped, so an alias is forwarded and seen.
    gap = 200
    for _ in range(3 * scenario.scale):
        scenario.send(stations[0][uplink][0], stations[0][0][0],
                      scenario.length(64, 300) + insert, gap, note="tenant 0")
        scenario.send(stations[127][uplink][0], stations[127][1][0],
                      scenario.length(64, 300) + insert, gap, note="tenant 127")
        for value in OUT_OF_RANGE:
            alias = value & 0x7F
            data = world.frame(stations[alias][uplink][0], stations[alias][0][0],
                               scenario.length(64, 300) + insert,
                               sequence=scenario.next_sequence())
            scenario.add(uplink, with_tenant_byte(data, value), gap,
                         note="tenant byte %d" % value)
        data = world.frame(stations[0][uplink][0], "broadcast", 100 + insert,
                           sequence=scenario.next_sequence())
        scenario.add(uplink, with_tenant_byte(data, 0x80), gap,
                     note="broadcast, tenant byte 128")
        scenario.send(stations[0][0][0], stations[0][uplink][0], scenario.length(64, 300),
                      gap, note="tenant 0 to the uplink")
        scenario.send(stations[127][1][0], stations[127][uplink][0],
                      scenario.length(64, 300), gap, note="tenant 127 to the uplink")

    scenario.protect(uplink, 0, 1 << 0)
    scenario.protect(uplink, 127, 1 << 1)
    scenario.protect(0, 0, 1 << uplink)
    scenario.protect(1, 127, 1 << uplink)
    scenario.strict_ports = 0xFF


# ---- re-basing after resets ---------------------------------------------------
# Each strict port carries smallest frames at line rate, in rounds of one frame
# per tenant. A round is REBASE_TENANTS x 84 byte times, and a tenant's bucket
# holds exactly the REBASE_ROUNDS rounds of one phase at half its offered rate,
# plus REBASE_MARGIN bytes. A filler tenant with a large bucket keeps the wire
# at line rate between phases and across each reset.
REBASE_TENANTS = 8
REBASE_ROUNDS = 5
REBASE_MARGIN = 20
REBASE_SHARE = 0.5
FILLER_RATE = 0.45
FILLER_BURST = 8000


def rebase_tenants(first, last):
    return [first + number * (last - first) // (REBASE_TENANTS - 1)
            for number in range(REBASE_TENANTS)]


def rebase(scenario):
    scenario.description = ("receive reset of port 0, then a core reset, with smallest "
                            "frames at line rate from eight tenants on each of ports 0 "
                            "and 2, spread over 0 to 127, each bucket just holding one "
                            "phase")
    world = scenario.world
    smallest = fmt.smallest_frame(scenario.variant, False)
    charge = smallest + fmt.PREAMBLE_AND_GAP
    round_bytes = REBASE_TENANTS * charge
    rate = int(REBASE_SHARE * 65536 * charge / round_bytes)
    drain = charge - rate * round_bytes / 65536.0
    burst = int(charge + (REBASE_ROUNDS - 1) * drain + REBASE_MARGIN)

    lanes = {0: (1, rebase_tenants(0, 127), 65), 2: (3, rebase_tenants(9, 126), 66)}
    flows = {}
    for port, (peer, tenants, filler) in lanes.items():
        for tenant in tenants:
            flows[port, tenant] = (world.station(tenant, port, 1),
                                   world.station(tenant, peer, 1))
            scenario.shaper(port, tenant, rate, burst)
        flows[port, filler] = (world.station(filler, port, 1), world.station(filler, peer, 1))
        scenario.shaper(port, filler, rate_of(FILLER_RATE), FILLER_BURST)
    scenario.load_tables()

    phase_ns = REBASE_ROUNDS * round_bytes * BYTE_NS
    receive_reset_ns = phase_ns + 3000
    core_reset_ns = receive_reset_ns + RELEASE_LEAD_NS + phase_ns + 3000
    phases = [0.0, receive_reset_ns + RELEASE_LEAD_NS, core_reset_ns + 6000]

    for port, (peer, tenants, filler) in lanes.items():
        for number, start_ns in enumerate(phases):
            filler_source, filler_target = flows[port, filler]
            while scenario.port_time(port) + (MIN_GAP + 8 + 2 * smallest) * BYTE_NS < start_ns:
                scenario.send(filler_source, filler_target, smallest, note="filler")
            for round_number in range(REBASE_ROUNDS):
                for position, tenant in enumerate(tenants):
                    source, target = flows[port, tenant]
                    if port == 0 and number == 1 and round_number == 0 and position == 0:
                        add_release_frame(scenario, source, target, smallest, start_ns,
                                          "first frame after the receive reset")
                    else:
                        gap = MIN_GAP
                        if round_number == 0 and position == 0:
                            free = scenario.port_time(port)
                            gap = max(MIN_GAP, int((start_ns - free) / BYTE_NS) - 7)
                        scenario.send(source, target, smallest, gap, note="phase %d" % number)

    ops = scenario.host_ops
    for time_ns, bits, name in ((receive_reset_ns, 1 << 0, "receive port 0"),
                                (core_reset_ns, reg.SOFT_RESET_CORE, "core")):
        scenario.at(time_ns, "reset the %s domain at line rate" % name)
        ops.write(reg.SOFT_RESET, bits)
        ops.add("wait", RESET_HOLD_NS)
        ops.write(reg.SOFT_RESET, 0)
    scenario.strict_ports = 0x05
    scenario.rejoin_ports = 0x05


# ---- port settings changed during traffic ---------------------------------------
# A PORT_CONFIG write reaches the core within 1 us of its QSPI transfer, and
# the frames of a port whose START leaves the guard meanwhile may be judged
# under either setting. No frame of a port whose outcome depends on the
# setting has its SFD from SETTING_LEAD_NS before a write's start to
# SETTING_TAIL_NS after its start, so every frame has one expected outcome.
SETTING_LEAD_NS = 3000
SETTING_TAIL_NS = WRITE_NS + 1000 + 3000
QUEUED_FRAMES = 3
SETTING_GAP = 1200
SETTING_BURST = 12000


def phase_traffic(scenario, port, flows, start_ns, end_ns, lengths, gap):
    """Frames of the flows in turn, each starting after start_ns and ending by end_ns.

    A flow is (source, destination, kind); a destination of None sends the
    source's frame in server format whatever the source is.
    """
    insert = fmt.insert_bytes(scenario.variant)
    number = 0
    while True:
        source, destination, kind = flows[number % len(flows)]
        length = scenario.length(*lengths)
        remote = source.remote and destination is not None
        if remote:
            length += insert
        free = scenario.port_time(port)
        wait = max(gap, -(-int(start_ns - free) // int(BYTE_NS)) - 7)
        if free + (wait + 8 + length) * BYTE_NS > end_ns:
            return
        if destination is None:
            local = source._replace(remote=False)
            data = scenario.world.inner_frame(local, scenario.world.stations[source.tenant][0],
                                              length, sequence=scenario.next_sequence())
            scenario.add(port, data, wait, note="server format")
        else:
            scenario.send(source, destination, length, wait, kind=kind)
        number += 1


def queue_span(scenario, source):
    length = fmt.largest_frame(scenario.variant, source.remote)
    return QUEUED_FRAMES * (length + 8 + MIN_GAP) * BYTE_NS


def queue_largest(scenario, ports_and_flows, end_ns):
    """QUEUED_FRAMES largest frames back to back on each port, ending by end_ns,
    so that copies still wait at their egress port when a setting changes."""
    sent = []
    for port, (source, destination) in ports_and_flows.items():
        length = fmt.largest_frame(scenario.variant, source.remote)
        start = end_ns - queue_span(scenario, source)
        free = scenario.port_time(port)
        gap = max(MIN_GAP, int((start - free) / BYTE_NS) - 7)
        for number in range(QUEUED_FRAMES):
            frame = scenario.send(source, destination, length,
                                  gap if number == 0 else MIN_GAP, kind="tcp",
                                  note="queued for the setting change")
            sent.append((port, frame.index))
    return sent


def check_quiet(scenario, ports, writes):
    for port in ports:
        for item in schedule(scenario.ports[port]):
            for time_ns in writes:
                if time_ns - SETTING_LEAD_NS <= item.time_ns <= time_ns + SETTING_TAIL_NS:
                    raise ValueError("%s: port %d frame %d has its SFD at %.0f ns, inside "
                                     "the window of the write at %d ns"
                                     % (scenario.name, port, item.frame.index, item.time_ns,
                                        time_ns))


def role_change(scenario):
    scenario.description = ("port 3 changed from server to uplink and back during traffic, "
                            "with copies queued to it and frames arriving on it")
    world = scenario.world
    changed, uplink = 3, 7
    tenants = (5, 100)
    local = {tenant: {port: world.station(tenant, port, 1) for port in (0, 1, changed)}
             for tenant in tenants}
    behind = {tenant: world.station(tenant, changed, 2, remote=True) for tenant in tenants}
    remote = {tenant: world.station(tenant, uplink, 1) for tenant in tenants}
    shape_stations(scenario, rate_of(0.15), SETTING_BURST)
    scenario.load_tables()
    low, high = tenants

    # Port 3 is a server until the first write and after the second
    first_write, second_write, end = 62000, 152000, 222000
    as_server = {
        0: [(local[low][0], local[low][changed], "udp"),
            (local[high][0], local[high][changed], "udp"),
            (local[low][0], local[low][1], "udp"), (local[high][0], "broadcast", "udp")],
        1: [(local[high][1], local[high][changed], "udp"),
            (local[low][1], local[low][changed], "udp"), (local[high][1], remote[high], "udp")],
        uplink: [(remote[low], local[low][changed], "udp"),
                 (remote[high], local[high][1], "udp"),
                 (remote[high], local[high][changed], "udp")],
        changed: [(local[high][changed], local[high][0], "udp"),
                  (local[low][changed], remote[low], "tcp"),
                  (local[low][changed], local[low][1], "udp")],
    }
    as_uplink = {
        0: [(local[low][0], behind[low], "udp"), (local[high][0], behind[high], "udp"),
            (local[low][0], local[low][1], "udp"), (local[high][0], "broadcast", "udp")],
        1: [(local[high][1], behind[high], "udp"), (local[low][1], behind[low], "udp"),
            (local[high][1], remote[high], "udp")],
        uplink: [(remote[low], behind[low], "udp"), (remote[high], local[high][1], "udp"),
                 (remote[high], local[high][changed], "udp")],
        changed: [(behind[high], local[high][0], "udp"), (behind[low], "broadcast", "udp"),
                  (local[low][changed], None, "udp"), (behind[low], local[low][1], "udp")],
    }
    phases = ((0, first_write, as_server, {0: (local[low][0], local[low][changed]),
                                           1: (local[high][1], local[high][changed]),
                                           uplink: (remote[low], local[low][changed])},
               {changed: (local[high][changed], local[high][0])}),
              (first_write, second_write, as_uplink, {0: (local[low][0], behind[low]),
                                                      1: (local[high][1], behind[high])},
               {changed: (behind[high], local[high][0])}),
              (second_write, end, as_server, {}, {}))
    queued = setting_phases(scenario, phases, end)
    scenario.queued_checks = [(changed, 0, False, queued[0]), (changed, 1, True, queued[1])]

    scenario.set_port(first_write, changed, uplink=True, note="port 3 becomes an uplink")
    scenario.set_port(second_write, changed, uplink=False,
                      note="port 3 becomes a server again")
    check_quiet(scenario, (0, 1, changed, uplink), (first_write, second_write))
    scenario.strict_ports = 0xFF


def enable_change(scenario):
    scenario.description = ("server port 2 disabled and enabled again during traffic, "
                            "with copies queued to it and frames arriving on it")
    world = scenario.world
    changed, uplink = 2, 7
    tenants = (6, 120)
    local = {tenant: {port: world.station(tenant, port, 1) for port in (0, 1, changed)}
             for tenant in tenants}
    remote = {tenant: world.station(tenant, uplink, 1) for tenant in tenants}
    shape_stations(scenario, rate_of(0.15), SETTING_BURST)
    scenario.load_tables()
    low, high = tenants

    disable_write, enable_write, end = 62000, 152000, 222000
    flows = {
        0: [(local[low][0], local[low][changed], "udp"),
            (local[high][0], local[high][changed], "udp"),
            (local[low][0], "broadcast", "udp"), (local[high][0], local[high][1], "udp")],
        1: [(local[high][1], local[high][changed], "udp"),
            (local[low][1], local[low][0], "udp"), (local[low][1], local[low][changed], "udp")],
        uplink: [(remote[low], local[low][changed], "udp"),
                 (remote[high], local[high][1], "udp"),
                 (remote[high], local[high][changed], "udp")],
        changed: [(local[high][changed], local[high][0], "udp"),
                  (local[low][changed], remote[low], "tcp"),
                  (local[low][changed], "broadcast", "udp"),
                  (local[high][changed], local[high][1], "udp")],
    }
    queued = {0: (local[low][0], local[low][changed]),
              1: (local[high][1], local[high][changed]),
              uplink: (remote[low], local[low][changed])}
    phases = ((0, disable_write, flows, queued, {}), (disable_write, enable_write, flows, {}, {}),
              (enable_write, end, flows, {}, {}))
    queued_frames = setting_phases(scenario, phases, end)
    scenario.queued_checks = [(changed, 0, False, queued_frames[0])]

    scenario.set_port(disable_write, changed, enable=False, note="port 2 disabled")
    scenario.set_port(enable_write, changed, enable=True, note="port 2 enabled again")
    check_quiet(scenario, (0, 1, changed, uplink), (disable_write, enable_write))
    scenario.strict_ports = 0xFF


def setting_phases(scenario, phases, end):
    """Traffic of each phase between the quiet windows, the queued frames at
    its end, which are returned by phase, and the frames across its write.

    A phase is (start, stop, flows, queued, across). A flow of across sends
    one largest frame whose SFD comes just before the quiet window of the
    write that ends the phase and whose end comes after the new setting is
    in the core, so the frame must still be judged and edited wholly under
    the old setting.
    """
    queued_frames = []
    for start, stop, flows, queued, across in phases:
        begin = start + SETTING_TAIL_NS + 200 if start else 0
        finish = stop - SETTING_LEAD_NS - 200 if stop != end else end
        for port, port_flows in sorted(flows.items()):
            stop_ns = finish
            if port in queued:
                stop_ns -= queue_span(scenario, queued[port][0]) + 1000
            if port in across:
                stop_ns = min(stop_ns, finish - 2000)
            phase_traffic(scenario, port, port_flows, begin, stop_ns, (64, 200), SETTING_GAP)
        queued_frames.append(queue_largest(scenario, queued, finish))
        for port, (source, destination) in sorted(across.items()):
            length = fmt.largest_frame(scenario.variant, source.remote)
            gap = max(MIN_GAP, int((finish + 100 - scenario.port_time(port)) / BYTE_NS) - 7)
            scenario.send(source, destination, length, gap, note="across the write")
    return queued_frames


# ---- full-length attack -------------------------------------------------------
# Committed rates of the attack scenario. The honest tenants of the server
# ports share CONVERGE_SHARE of the rate limit of uplink port 7, and the uplink
# tenants take what the server egress ports leave. A quarter of the honest
# tenants offer OVER_OFFER times their committed rate and are policed down to
# it. The others offer OFFER_MARGIN of their rate, which their burst covers.
ATTACKER = 20
ATTACK_RATE = 256
ATTACK_BURST = 400
ATTACK_THRESHOLD = 6
ATTACK_PHASES = 8
CONVERGE_SHARE = 0.97
CONVERGE_FLOOR = 0.95
HONEST_WEIGHTS = (1, 2, 3, 4)
HONEST_BURST_FRAMES = 2
OFFER_MARGIN = 1.005
OVER_OFFER = 1.5
SCALE_BYTE_TIMES = 25100
STALL_OFFSET = 100
STALL_CYCLES = 400
OWED_WAIT = 8192


def attack_rates(scenario, servers, uplink):
    """Committed rate of every tenant on every port, by (port, tenant)."""
    from .host import RATE_SUM_LIMIT
    honest = [tenant for tenant in range(fmt.CORE_TENANTS) if tenant != ATTACKER]
    rates = {}

    def share(port, total):
        weights = {tenant: HONEST_WEIGHTS[(tenant + port) % len(HONEST_WEIGHTS)]
                   for tenant in honest}
        whole = sum(weights.values())
        for tenant in honest:
            rates[port, tenant] = total * weights[tenant] // whole
        rates[port, ATTACKER] = ATTACK_RATE

    for port in servers:
        share(port, int(CONVERGE_SHARE * RATE_SUM_LIMIT / len(servers)))
    port_sums = [sum(rates[port, tenant] for tenant in range(fmt.CORE_TENANTS))
                 for port in servers]
    share(uplink, RATE_SUM_LIMIT - sum(port_sums) + min(port_sums) - ATTACK_RATE)

    converging = sum(rates[port, tenant] for port in servers for tenant in honest)
    if converging < CONVERGE_FLOOR * RATE_SUM_LIMIT:
        raise ValueError("honest rates to port %d sum to %d, below %.0f"
                         % (uplink, converging, CONVERGE_FLOOR * RATE_SUM_LIMIT))
    return rates


def attack_over_offering(port, tenant):
    """Honest tenants that offer OVER_OFFER times their rate: blocks of four
    tenants, every fourth block, shifted by one block from port to port."""
    return tenant != ATTACKER and ((tenant >> 2) + port) % 4 == 0


def attack_stations(scenario):
    """One station of every tenant on every port, numbered so that no bucket
    of the tables holds more than its two ways.

    An entry in an overflow way is not in the backdoor image of the tables, and
    the bench then loads every entry over QSPI, which at 128 tenants adds tens
    of milliseconds. The first number tried is the one release 1.0 used.
    """
    world = scenario.world
    ways = Counter()

    def fits(entries):
        wanted = Counter(fmt.split_key(scenario.variant, key)[0] for key in entries)
        if any(ways[index] + count > 2 for index, count in wanted.items()):
            return False
        ways.update(wanted)
        return True

    stations = {}
    for tenant in range(fmt.CORE_TENANTS):
        if not fits(world.flood_entries(tenant)):
            raise ValueError("flood keys of tenant %d find no free way" % tenant)
        for port in range(fmt.PORTS):
            for step in range(250):
                station = world.station(tenant, port, 1 + (tenant * 8 + port + step) % 250)
                if fits(world.station_entries(station)):
                    break
                world.stations[tenant].pop()
            else:
                raise ValueError("no station number of tenant %d on port %d fits the "
                                 "tables" % (tenant, port))
            stations[tenant, port] = station
    return stations


class AttackStream:
    """Frames of the attacker on one port: a flood with runts, oversize and stalls.

    Of every 128 frames of the pattern one is stalled, two are oversize, 16 are
    runts and five are broadcasts, and the rest are smallest unicast frames.
    Oversize and stalled frames wait for a gap long enough to hold them, while
    the rest of the pattern goes on, and go out anyway after OWED_WAIT byte
    times.
    """

    def __init__(self, scenario, port, source, targets):
        self.scenario = scenario
        self.port = port
        self.source = source
        self.targets = targets
        self.uplink = scenario.config.uplink[port]
        self.smallest = fmt.MIN_FRAME + (fmt.insert_bytes(scenario.variant)
                                         if self.uplink else 0)
        self.position = 0
        self.sent = 0
        self.owed = []

    def pattern(self):
        if self.position % 128 == 64:
            return "stall", self.smallest + 136
        if self.position % 64 == 32:
            extra = 77 * (self.position // 64 % 2)
            return "oversize", self.smallest + fmt.MAX_SERVER_FRAME - fmt.MIN_FRAME + 1 + extra
        if self.position % 8 == 4:
            return "runt", self.smallest - 1 if self.uplink else 40
        if self.position % 16 == 0:
            return "broadcast", self.smallest
        return "flood", self.smallest

    def pick(self, space, now):
        """The next frame that fits in space bytes, as (kind, length), or None."""
        kind, length = self.pattern()
        while kind in ("stall", "oversize"):
            self.owed.append((now, kind, length))
            self.position += 1
            kind, length = self.pattern()
        for number, (since, owed_kind, owed_length) in enumerate(self.owed):
            if owed_length <= space or (number == 0 and now - since > OWED_WAIT):
                del self.owed[number]
                return owed_kind, owed_length
        if length <= space:
            self.position += 1
            return kind, length
        return None

    def send(self, kind, length):
        scenario = self.scenario
        target = self.targets[self.sent % len(self.targets)]
        self.sent += 1
        if kind == "broadcast":
            frame = scenario.send(self.source, "broadcast", length, note="attacker broadcast")
        elif kind == "stall":
            data = scenario.world.frame(self.source, target, length,
                                        sequence=scenario.next_sequence())
            frame = scenario.add(self.port, data, MIN_GAP, INJECT_STALL, STALL_OFFSET,
                                 STALL_CYCLES, note="attacker stall")
        elif kind == "runt" and not self.uplink:
            whole = scenario.world.frame(self.source, target, 100,
                                         sequence=scenario.next_sequence())
            frame = scenario.add(self.port, fmt.append_fcs(whole[:length - 4]),
                                 note="attacker runt")
        else:
            frame = scenario.send(self.source, target, length, note="attacker " + kind)
        scenario.frame_tenants[self.port, frame.index] = self.source.tenant


def fill_port(scenario, port, planned, stream, end):
    """Honest frames at their planned STARTs, the attacker in every gap that fits.

    An attacker frame goes out only when it ends early enough for the next
    honest frame to keep its planned START. The one exception is an oversize
    or stalled frame that has waited OWED_WAIT byte times for such a gap,
    which delays the honest frames behind it.
    """
    free = scenario.port_time(port) / BYTE_NS
    origin = free + MIN_GAP + 7
    planned = sorted(planned, key=lambda item: item[0])
    number = 0
    while True:
        due = origin + (planned[number][0] if number < len(planned) else end)
        chosen = stream.pick(due - 7 - MIN_GAP - free - MIN_GAP - 8, free - origin)
        if chosen is not None:
            stream.send(*chosen)
            free += MIN_GAP + 8 + chosen[1]
            continue
        if number >= len(planned):
            break
        _, source, destination, length = planned[number]
        gap = max(MIN_GAP, int(due - 7 - free + 0.999))
        scenario.send(source, destination, length, gap, note="committed")
        free += gap + 8 + length
        number += 1


def attack(scenario):
    scenario.description = ("%d tenants on every port, smallest frames at line rate, the "
                            "server ports converging on the uplink, a quarter of the "
                            "honest tenants over their rate, and tenant %d attacking on "
                            "every port" % (fmt.CORE_TENANTS, ATTACKER))
    world = scenario.world
    variant = scenario.variant
    config = scenario.config
    uplink = fmt.PORTS - 1
    servers = [port for port in range(fmt.PORTS) if not config.uplink[port]]
    stations = attack_stations(scenario)
    scenario.load_tables()

    # Committed rates and bursts
    rates = attack_rates(scenario, servers, uplink)
    smallest = fmt.smallest_frame(variant, False)
    insert = fmt.insert_bytes(variant)
    for (port, tenant), rate in sorted(rates.items()):
        if tenant == ATTACKER:
            scenario.shaper(port, tenant, rate, ATTACK_BURST, threshold=ATTACK_THRESHOLD,
                            window=12)
            continue
        to_uplink = not config.uplink[port]
        charge = charge_on_wire(variant, smallest + (0 if to_uplink else insert),
                                not to_uplink, to_uplink)
        scenario.shaper(port, tenant, rate, HONEST_BURST_FRAMES * charge)
    scenario.attacker = ATTACKER
    scenario.over_offering = []

    # Honest frames: server tenants to their station behind the uplink, uplink
    # tenants to their station on one server port, evenly spread in phase
    end = SCALE_BYTE_TIMES * scenario.scale
    for port in range(fmt.PORTS):
        planned = []
        for tenant in range(fmt.CORE_TENANTS):
            if tenant == ATTACKER:
                continue
            if config.uplink[port]:
                destination = stations[tenant, servers[tenant % len(servers)]]
                length = smallest + insert
            else:
                destination = stations[tenant, uplink]
                length = smallest
            charge = charge_on_wire(variant, length, config.uplink[port],
                                    config.uplink[destination.port])
            over = attack_over_offering(port, tenant)
            offer = OVER_OFFER if over else OFFER_MARGIN
            period = charge * 65536.0 / (rates[port, tenant] * offer)
            start = period * ((tenant * 41 + port * 13) % 128) / 128.0
            while start < end:
                planned.append((start, stations[tenant, port], destination, length))
                start += period
            flow = ProtectedFlow(port, tenant, 1 << destination.port)
            if over:
                scenario.over_offering.append(flow)
            else:
                scenario.protected.append(flow)
        if config.uplink[port]:
            targets = [stations[ATTACKER, other] for other in servers]
        else:
            targets = [stations[ATTACKER, uplink]]
        stream = AttackStream(scenario, port, stations[ATTACKER, port], targets)
        fill_port(scenario, port, planned, stream, end)

    # The host clears the attacker's cut-off on every port ATTACK_PHASES - 1
    # times, and the attacker is cut off again each time
    for phase in range(1, ATTACK_PHASES):
        time_ns = end * BYTE_NS * phase / ATTACK_PHASES
        scenario.at(time_ns, "clear the attacker's cut-off, phase %d" % phase)
        for port in range(fmt.PORTS):
            clear_cutoff(scenario.host_ops, port, ATTACKER)


# ---- resets of one domain, MDIO and receive delay ---------------------------
# The bench's first_cycle bits follow SOFT_RESET, with the host domain in bit 11.
FIRST_HOST = 1 << 11
RESET_HOLD_NS = 2000
RELEASE_LEAD_NS = 2600


def mdio_register_value(phy, register):
    """Contents of a register of the testbench's PHYs before any write."""
    return 0x8000 | (phy << 9) | (register << 4) | 0x5


def port_config_value(config, port, rx_delay=0):
    return (1 if config.uplink[port] else 0) | (2 if config.enable[port] else 0) \
        | ((rx_delay & 0x7F) << 2) | ((config.quantum[port] & 0xFFFF) << 16)


def add_release_frame(scenario, source, destination, length, start_ns, note):
    """A frame planned to start at start_ns, held by its PHY until the port's
    receive reset ends and then started at the first RXC edge after."""
    gap = max(MIN_GAP, int((start_ns - scenario.port_time(source.port)) / BYTE_NS))
    data = scenario.world.frame(source, destination, length,
                                sequence=scenario.next_sequence())
    frame = scenario.add(source.port, data, gap, INJECT_RELEASE, note=note)
    scenario.frame_tenants[source.port, frame.index] = source.tenant
    return frame


def ring_flows(scenario, ports):
    """One tenant on each pair of neighbours in the list, which sends both ways,
    so every egress port has two senders and no flood reaches further."""
    flows = {port: [] for port in ports}
    for position, port in enumerate(ports):
        peer = ports[(position + 1) % len(ports)]
        tenant = RING_TENANTS[position]
        near = scenario.world.station(tenant, port, 1)
        far = scenario.world.station(tenant, peer, 1)
        flows[port].append((near, far))
        flows[peer].append((far, near))
    return flows


def ring_traffic(scenario, flows, end_ns, gap, lengths, releases=None):
    """Frames of every port's flows in turn until end_ns, with a release
    frame at each planned time of the port."""
    insert = fmt.insert_bytes(scenario.variant)
    for port, port_flows in sorted(flows.items()):
        targets = sorted((releases or {}).get(port, []))
        number = 0
        while scenario.port_time(port) < end_ns or targets:
            source, destination = port_flows[number % len(port_flows)]
            length = scenario.length(*lengths) + (insert if scenario.config.uplink[port] else 0)
            free = scenario.port_time(port)
            if targets and free + (gap + 8 + length + MIN_GAP) * BYTE_NS > targets[0]:
                add_release_frame(scenario, source, destination, length, targets.pop(0),
                                  "first frame after the receive reset")
            else:
                scenario.send(source, destination, length, gap)
            number += 1


def restore_shell_registers(ops, config):
    """PORT_CONFIG and the edit addresses again after a host reset.

    The uplink ports and the edit addresses go first, so the core has them
    before the supervisor releases the ports 20 us after the host domain.
    """
    writes = reg.OpList()
    configure_ports(writes, config)
    uplinks = {reg.PORT_CONFIG + port for port in range(fmt.PORTS) if config.uplink[port]}
    addresses = {reg.LOCAL_MAC_HI, reg.LOCAL_MAC_LO, reg.PEER_MAC_HI, reg.PEER_MAC_LO}
    rank = lambda op: 0 if op.a in uplinks else 1 if op.a in addresses else 2
    ops.ops += sorted(writes.ops, key=rank)


def domain_resets(scenario):
    scenario.description = ("every receive port, transmit, core, SRAM and host reset alone in "
                            "mid-traffic, each with a transfer in its first cycle after")
    ports = list(range(fmt.PORTS))
    flows = ring_flows(scenario, ports)
    shape_stations(scenario, rate_of(0.4), 3000)
    scenario.load_tables()

    spacing = 20000
    resets = [(30000 + spacing * port, 1 << port, "receive port %d" % port) for port in ports]
    later = resets[-1][0] + spacing
    resets += [(later, reg.SOFT_RESET_TX, "transmit"),
               (later + spacing, reg.SOFT_RESET_CORE, "core"),
               (later + 2 * spacing, reg.SOFT_RESET_SRAM, "SRAM")]
    host_time = later + 3 * spacing + 5000
    releases = {port: [resets[port][0] + RELEASE_LEAD_NS, host_time + 10000] for port in ports}
    ring_traffic(scenario, flows, host_time + 60000, 300, (64, 300), releases)

    ops = scenario.host_ops
    for time_ns, bits, name in resets:
        scenario.at(time_ns, "reset the %s domain alone" % name)
        ops.write(reg.SOFT_RESET, bits)
        ops.add("wait", RESET_HOLD_NS)
        ops.write(reg.SOFT_RESET, 0)
        if bits == reg.SOFT_RESET_SRAM:
            ops.poll(reg.STATUS, reg.STATUS_LOOKUPS_READY, reg.STATUS_LOOKUPS_READY)

    # The host domain has no reset of its own in operation: a PLL_SYS lock
    # loss asserts it, and with it every other domain.
    scenario.at(host_time, "reset the host domain")
    ops.host_reset(RESET_HOLD_NS, "PLL_SYS lock lost, ID read in the first host cycle after")
    ops.read(reg.PHY_RESET, 0xFF, reg.PHY_RESET_VALUE, "PHY resets asserted again")
    restore_shell_registers(ops, scenario.config)
    ops.write(reg.PHY_RESET, 0, "release PHY resets")
    ops.poll(reg.STATUS, reg.STATUS_LOOKUPS_READY, reg.STATUS_LOOKUPS_READY)
    scenario.bench["first_cycle"] = 0xFF | reg.SOFT_RESET_TX | reg.SOFT_RESET_CORE \
        | reg.SOFT_RESET_SRAM | FIRST_HOST


# ---- core reset with idle transmitters ----------------------------------------
# A port whose TX FIFO holds nothing sends nothing at a core reset and keeps
# its TX_UNDERRUNS (interface section 1.3). Every port sends frames first,
# and the reset comes after QUIET_NS with nothing queued. The bench's
# quiet_ports must then show no TX_EN and no TX_ER from the reset write on,
# and busy_ports may end only a frame already on the wire with TX_ER.
QUIET_NS = 20000
READS_NS = 80000
SETTLE_NS = 10000
BUSY_GAP = 300
BUSY_RATE = 0.9
BUSY_BURST = 8000
LIGHT_RATE = 0.04


def underrun_reads(ops, note):
    for port in range(fmt.PORTS):
        ops.mac_read(port, fmt.TX_UNDERRUNS, "port %d TX_UNDERRUNS %s" % (port, note))
        ops.read(reg.MAC_STATUS, 2, 0)


def core_reset_reads(scenario, reset_ns):
    """TX_UNDERRUNS of every port before and after a core reset at reset_ns."""
    ops = scenario.host_ops
    scenario.at(reset_ns - READS_NS, "every port's TX_UNDERRUNS before the core reset")
    underrun_reads(ops, "before the core reset")
    scenario.at(reset_ns, "reset the core domain alone")
    ops.write(reg.SOFT_RESET, reg.SOFT_RESET_CORE)
    ops.add("wait", RESET_HOLD_NS)
    ops.write(reg.SOFT_RESET, 0)
    ops.add("wait", SETTLE_NS)
    underrun_reads(ops, "after the core reset")


def partner_flows(scenario):
    """One tenant on each pair of ports, each port sending to its partner, so
    every port sends and receives and each egress port has one sender."""
    flows = {}
    for tenant, near, far in pair_world(scenario, 1):
        flows[near.port] = [(near, far)]
    return flows


def core_reset_idle(scenario):
    scenario.description = ("frames sent on all eight ports, then a core reset with every "
                            "port idle, no TX_EN or TX_ER after it and TX_UNDERRUNS unchanged")
    flows = partner_flows(scenario)
    shape_stations(scenario, rate_of(0.4), 3000)
    scenario.load_tables()
    ring_traffic(scenario, flows, 6000, 300, (64, 300))

    core_reset_reads(scenario, scenario.traffic_end_ns() + QUIET_NS + READS_NS)
    scenario.bench["quiet_ports"] = 0xFF


def core_reset_busy(scenario):
    scenario.description = ("frames sent on all eight ports, then a core reset while ports "
                            "1, 3 and 5 send largest frames and the others are idle")
    flows = partner_flows(scenario)
    busy = (0, 2, 4)
    for port, port_flows in flows.items():
        source = port_flows[0][0]
        if port in busy:
            scenario.shaper(port, source.tenant, rate_of(BUSY_RATE), BUSY_BURST)
        else:
            scenario.shaper(port, source.tenant, rate_of(LIGHT_RATE), 3000)
    scenario.load_tables()
    ring_traffic(scenario, flows, 6000, 300, (64, 300))

    busy_ns = scenario.traffic_end_ns() + QUIET_NS
    reset_ns = busy_ns + READS_NS + QUIET_NS
    length = fmt.largest_frame(scenario.variant, False)
    for port in busy:
        source, destination = flows[port][0]
        gap = max(MIN_GAP, int((busy_ns - scenario.port_time(port)) / BYTE_NS) - 7)
        while scenario.port_time(port) < reset_ns + 3 * QUIET_NS // 2:
            scenario.send(source, destination, length, gap, kind="tcp",
                          note="through the core reset")
            gap = BUSY_GAP

    core_reset_reads(scenario, reset_ns)
    scenario.bench["quiet_ports"] = 0xFF & ~0x2A
    scenario.bench["busy_ports"] = 0x2A

def mdio(scenario):
    scenario.description = "MDIO reads and writes to the PHYs during traffic"
    flows = ring_flows(scenario, [0, 1, 7])
    shape_stations(scenario, rate_of(0.2), 3000)
    scenario.load_tables()
    ring_traffic(scenario, flows, 380000, 2000, (64, 600))

    ops = scenario.host_ops
    frames = 0

    def command(request, phy, register, data=0, note=""):
        nonlocal frames
        ops.mdio(request, phy, register, data, note)
        frames += 1

    def expect(value, note=""):
        ops.poll(reg.MDIO_STATUS, 1, 0)
        ops.read(reg.MDIO_STATUS, 0xFFFF0000, value << 16, note)

    scenario.at(20000, "management accesses")
    command(reg.MDIO_READ, 2, 2, note="read PHY 2 register 2")
    ops.read(reg.MDIO_STATUS, 1, 1, "busy while the frame runs")
    expect(mdio_register_value(2, 2))
    command(reg.MDIO_WRITE, 5, 4, 0x1DE1, "write PHY 5 register 4")
    expect(mdio_register_value(2, 2), "a write leaves the data of the last read")
    command(reg.MDIO_READ, 5, 4)
    expect(0x1DE1, "written value read back")
    command(reg.MDIO_READ, 4, 4)
    expect(mdio_register_value(4, 4), "the write reached PHY 5 only")
    command(reg.MDIO_READ, 31, 1, note="no PHY at address 31")
    expect(0xFFFF, "the pull-up reads as ones")

    for request in (0, 3):
        ops.mdio(request, 3, 3, 0x1234, "request %d is ignored" % request)
        ops.read(reg.MDIO_STATUS, 0xFFFF0001, 0xFFFF << 16, "not busy, data kept")

    command(reg.MDIO_READ, 7, 0, note="read PHY 7 register 0")
    ops.mdio(reg.MDIO_WRITE, 7, 0, 0x0BAD, "written while busy, ignored")
    expect(mdio_register_value(7, 0))
    command(reg.MDIO_READ, 7, 0)
    expect(mdio_register_value(7, 0), "the write while busy took no effect")

    for value in (0xA5A5, 0x5A5A):
        command(reg.MDIO_WRITE, 0, 31, value, "PHY 0 register 31")
        ops.poll(reg.MDIO_STATUS, 1, 0)
        command(reg.MDIO_READ, 0, 31)
        expect(value)
    scenario.bench["mdio_frames"] = frames


def rx_delay(scenario):
    scenario.description = ("receive delays moved up and down during traffic, the whole "
                            "range on an idle port")
    flows = ring_flows(scenario, [0, 1, 2, 7])
    shape_stations(scenario, rate_of(0.45), 4000)
    scenario.load_tables()
    ring_traffic(scenario, flows, 240000, 200, (64, 600))

    # Ports with traffic stay at 40 steps or less (1 ns), inside the 2 ns
    # that the PHY model leaves before each RXC edge. Port 5 has no traffic
    # and takes the whole range.
    moves = [(20000, 2, 40), (40000, 2, 12), (60000, 0, 30), (60000, 7, 25),
             (90000, 0, 0), (110000, 7, 25), (130000, 5, 127), (150000, 5, 0),
             (170000, 1, 1), (190000, 2, 0)]
    for time_ns, port, steps in moves:
        scenario.at(time_ns, "port %d receive delay %d" % (port, steps))
        scenario.host_ops.write(reg.PORT_CONFIG + port,
                                port_config_value(scenario.config, port, steps))
    scenario.bench["delay_traffic"] = (1 << 0) | (1 << 2) | (1 << 7)


SCENARIOS = {
    "smoke": smoke,
    "smallest": smallest,
    "largest": largest,
    "errors": errors,
    "r1_broadcast": r1_broadcast,
    "r3_bursts": r3_bursts,
    "r6_ip_options": r6_ip_options,
    "r7_clock_loss": r7_clock_loss,
    "r8_runt_flood": r8_runt_flood,
    "mid_update": mid_update,
    "sram_reset": sram_reset,
    "resets": resets,
    "r15_multicast_flood": r15_multicast_flood,
    "r18_smallest_burst": r18_smallest_burst,
    "r19_two_congested": r19_two_congested,
    "disabled_port": disabled_port,
    "tenant_range": tenant_range,
    "rebase": rebase,
    "role_change": role_change,
    "enable_change": enable_change,
    "attack": attack,
    "domain_resets": domain_resets,
    "core_reset_idle": core_reset_idle,
    "core_reset_busy": core_reset_busy,
    "mdio": mdio,
    "rx_delay": rx_delay,
}


def build(name, variant, seed=1, scale=1):
    if name not in SCENARIOS:
        raise KeyError("unknown scenario %r, known: %s"
                       % (name, ", ".join(sorted(SCENARIOS))))
    scenario = Scenario(name, variant, seed, scale)
    SCENARIOS[name](scenario)
    scenario.finish()
    return scenario
