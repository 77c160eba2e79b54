# ===========================================================================
# formats.py : frame, key, way and descriptor formats
# ===========================================================================

import zlib
from typing import NamedTuple

# ---- sizes ------------------------------------------------------------------
PORTS = 8
SHELL_TENANTS = 128
CORE_TENANTS = 128
BUCKETS = 131072
OVERFLOW_SETS = 256
OVERFLOW_SET_WAYS = 4
OVERFLOW_WAYS = OVERFLOW_SETS * OVERFLOW_SET_WAYS
SRAM_WORDS = 524288

TAG = 0
TUNNEL = 1

ETYPE_TAG = 0x88B5
ETYPE_TUNNEL = 0x88B6
ETYPE_VLAN = 0x8100
ETYPE_IPV4 = 0x0800
ETYPE_ARP = 0x0806
EDIT_VERSION = 0x01

MIN_FRAME = 64
MAX_SERVER_FRAME = 1522
MAX_RECEIVED = 2047
PREAMBLE_AND_GAP = 20
BYTE_UNIT = 65536

PROTOCOL_TCP = 6
PROTOCOL_UDP = 17


def insert_bytes(variant):
    return 24 if variant == TUNNEL else 8


def key_width(variant):
    return 51 if variant == TUNNEL else 48


def largest_frame(variant, uplink):
    return MAX_SERVER_FRAME + (insert_bytes(variant) if uplink else 0)


def smallest_frame(variant, uplink):
    return MIN_FRAME + (insert_bytes(variant) if uplink else 0)


# ---- drop reasons -----------------------------------------------------------
NONE = 0
FCS = 1
RUNT = 2
OVERSIZE = 3
STALLED = 4
UNKNOWN_SOURCE = 5
SPOOF = 6
NO_TENANT = 7
NOT_IP = 8
NO_ROUTE = 9
LOOKUP_LATE = 10
POLICED = 11
CUTOFF = 12
PARSE = 13
BUFFER_FULL = 14
PORT_DOWN = 15

REASON_NAMES = {
    NONE: "NONE", FCS: "FCS", RUNT: "RUNT", OVERSIZE: "OVERSIZE",
    STALLED: "STALLED", UNKNOWN_SOURCE: "UNKNOWN_SOURCE", SPOOF: "SPOOF",
    NO_TENANT: "NO_TENANT", NOT_IP: "NOT_IP", NO_ROUTE: "NO_ROUTE",
    LOOKUP_LATE: "LOOKUP_LATE", POLICED: "POLICED", CUTOFF: "CUTOFF",
    PARSE: "PARSE", BUFFER_FULL: "BUFFER_FULL", PORT_DOWN: "PORT_DOWN",
}
REASON_CODES = {name: code for code, name in REASON_NAMES.items()}

# First entry wins when several reasons apply.
PRECEDENCE = [PORT_DOWN, STALLED, FCS, RUNT, OVERSIZE, NO_TENANT, PARSE,
              NOT_IP, UNKNOWN_SOURCE, SPOOF, LOOKUP_LATE, CUTOFF, NO_ROUTE,
              BUFFER_FULL, POLICED, NONE]
RANK = {reason: position for position, reason in enumerate(PRECEDENCE)}

TENANT_CHARGED = {STALLED, FCS, RUNT, OVERSIZE, CUTOFF, NO_ROUTE, POLICED,
                  NONE}
END_OF_FRAME_REASONS = {STALLED, FCS, RUNT, OVERSIZE}
VIOLATION_REASONS = {RUNT, OVERSIZE, STALLED, POLICED}


def reason_name(code):
    return REASON_NAMES.get(code, str(code))


# ---- tenant counters --------------------------------------------------------
FWD_FRAMES = 0
FWD_BYTES = 1
POLICED_FRAMES = 2
NO_ROUTE_FRAMES = 3
ERRORS = 4
CUTOFF_FRAMES = 5
VIOLATIONS = 6
CUTOFF_EVENTS = 7
TENANT_COUNTER_NAMES = ["FWD_FRAMES", "FWD_BYTES", "POLICED", "NO_ROUTE",
                        "ERRORS", "CUTOFF", "VIOLATIONS", "CUTOFF_EVENTS"]
TENANT_COUNTER_MASK = (1 << 36) - 1
PORT_COUNTER_MASK = (1 << 32) - 1

# ---- MAC counters -----------------------------------------------------------
RX_FRAMES = 0
RX_BYTES = 1
RX_FCS_ERRORS = 2
RX_FIFO_DROPS = 3
TX_FRAMES = 4
TX_BYTES = 5
TX_UNDERRUNS = 6
LOST_CLOCK = 7
MAC_COUNTER_NAMES = ["RX_FRAMES", "RX_BYTES", "RX_FCS_ERRORS",
                     "RX_FIFO_DROPS", "TX_FRAMES", "TX_BYTES",
                     "TX_UNDERRUNS", "LOST_CLOCK"]
MAC_COUNTER_MASK = (1 << 32) - 1


# ---- FCS --------------------------------------------------------------------
def crc32(data):
    return zlib.crc32(bytes(data)) & 0xFFFFFFFF


def append_fcs(data):
    return bytes(data) + crc32(data).to_bytes(4, "little")


def fcs_ok(frame):
    if len(frame) < 4:
        return False
    return crc32(frame[:-4]) == int.from_bytes(frame[-4:], "little")


def corrupt_fcs(frame):
    return bytes(frame[:-4]) + bytes(b ^ 0xFF for b in frame[-4:])


# ---- addresses --------------------------------------------------------------
def mac_bytes(value):
    return value.to_bytes(6, "big")


def mac_value(data):
    return int.from_bytes(data[:6], "big")


def ip_bytes(value):
    return value.to_bytes(4, "big")


def ip_text(value):
    return ".".join(str(b) for b in ip_bytes(value))


def mac_text(value):
    return ":".join("%02x" % b for b in mac_bytes(value))


def is_group_mac(value):
    return (value >> 40) & 1 == 1


# ---- tag and outer header ---------------------------------------------------
# The tenant byte is written whole, so a case can place tenants 128 to 255
# on the wire; it is never folded onto a valid tenant.
def tenant_tag(tenant, ingress):
    return bytes([ETYPE_TAG >> 8, ETYPE_TAG & 0xFF, EDIT_VERSION,
                  tenant, ingress & 0x7, 0, 0, 0])


def outer_header(peer_mac, local_mac, tenant, ingress, inner_length):
    return (mac_bytes(peer_mac) + mac_bytes(local_mac)
            + bytes([ETYPE_TUNNEL >> 8, ETYPE_TUNNEL & 0xFF, EDIT_VERSION,
                     tenant, ingress & 0x7, 0])
            + inner_length.to_bytes(2, "big") + bytes(4))


def edit_copy(variant, frame, ingress_uplink, egress_uplink, tenant, ingress,
              local_mac, peer_mac):
    """Bytes of one egress copy, FCS included, or None for uplink to uplink."""
    if ingress_uplink and egress_uplink:
        return None
    if not ingress_uplink and not egress_uplink:
        return bytes(frame)

    body = bytes(frame[:-4])
    if not ingress_uplink:
        if variant == TAG:
            edited = body[:12] + tenant_tag(tenant, ingress) + body[12:]
        else:
            edited = outer_header(peer_mac, local_mac, tenant, ingress,
                                  len(body)) + body
    else:
        if variant == TAG:
            edited = body[:12] + body[20:]
        else:
            edited = body[24:]

    # A wrong received FCS leaves as the correct value inverted.
    result = append_fcs(edited)
    if not fcs_ok(frame):
        result = corrupt_fcs(result)
    return result


# ---- lookup keys ------------------------------------------------------------
KEY_SOURCE = 0
KEY_DESTINATION = 1
CLASS_HOST = 0
CLASS_TCP = 1
CLASS_UDP = 2


def mac_key(mac):
    return mac & ((1 << 48) - 1)


def flood_key(tenant):
    return (0xFFFFFFFFFF << 8) | (tenant & 0x7F)


def tunnel_key(key_type, key_class, l4_port, address):
    return ((key_type & 1) << 50) | ((key_class & 3) << 48) \
        | ((l4_port & 0xFFFF) << 32) | (address & 0xFFFFFFFF)


def fold(stored):
    return (stored & 0x1FFFF) ^ ((stored >> 17) & 0x1FFFF) \
        ^ ((stored >> 34) & 0x7)


def split_key(variant, key):
    """Bucket index and stored key of a key."""
    width = key_width(variant)
    key &= (1 << width) - 1
    stored = key >> 17
    index = (key & 0x1FFFF) ^ fold(stored)
    return index, stored


def join_key(variant, index, stored):
    return (stored << 17) | ((index ^ fold(stored)) & 0x1FFFF)


# ---- ways and buckets -------------------------------------------------------
class Way(NamedTuple):
    gen_mask: int
    tenant: int
    stored: int
    port_mask: int

    def live(self, generation):
        return (self.gen_mask >> generation) & 1 == 1

    def free(self):
        return self.gen_mask == 0


FREE_WAY = Way(0, 0, 0, 0)


def pack_way(way):
    return ((way.gen_mask & 3) << 52) | ((way.tenant & 0x7F) << 45) \
        | ((way.stored & ((1 << 37) - 1)) << 8) | (way.port_mask & 0xFF)


def unpack_way(value):
    return Way((value >> 52) & 3, (value >> 45) & 0x7F,
               (value >> 8) & ((1 << 37) - 1), value & 0xFF)


def pack_bucket(way0, way1):
    return pack_way(way0) | (pack_way(way1) << 54)


def unpack_bucket(value):
    return unpack_way(value & ((1 << 54) - 1)), unpack_way(value >> 54)


def bucket_words(value):
    mask = (1 << 36) - 1
    return [value & mask, (value >> 36) & mask, (value >> 72) & mask]


# ---- descriptor and egress header -------------------------------------------
class Descriptor(NamedTuple):
    reason: int
    tenant: int
    gen: int
    egress: int
    length: int
    uplink_in: int = 0
    insert: int = 0


def pack_descriptor(descriptor):
    return ((descriptor.reason & 0xF) << 36) | ((descriptor.tenant & 0x7F) << 29) \
        | ((descriptor.gen & 1) << 28) | ((descriptor.egress & 0xFF) << 20) \
        | ((descriptor.uplink_in & 1) << 19) | ((descriptor.insert & 0xFF) << 11) \
        | (descriptor.length & 0x7FF)


def unpack_descriptor(value):
    return Descriptor((value >> 36) & 0xF, (value >> 29) & 0x7F,
                      (value >> 28) & 1, (value >> 20) & 0xFF, value & 0x7FF,
                      (value >> 19) & 1, (value >> 11) & 0xFF)


def insert_mask(egress, ingress_uplink, egress_uplink):
    """Copies edited for an uplink egress: none from an uplink."""
    return 0 if ingress_uplink else egress & egress_uplink & 0xFF


def pack_egress_header(length, tenant, ingress, uplink_in, insert=False):
    return ((length & 0x7FF) << 21) | ((tenant & 0x7F) << 14) \
        | ((ingress & 7) << 11) | ((1 if uplink_in else 0) << 10) \
        | ((1 if insert else 0) << 9)


# ---- frame building ---------------------------------------------------------
def ethernet(destination, source, ethertype, payload, vlan=None, pad=True):
    """Frame bytes without FCS, padded to 60 bytes unless pad is false."""
    header = mac_bytes(destination) + mac_bytes(source)
    if vlan is not None:
        header += ETYPE_VLAN.to_bytes(2, "big") + (vlan & 0xFFFF).to_bytes(2, "big")
    data = header + ethertype.to_bytes(2, "big") + bytes(payload)
    if pad and len(data) < MIN_FRAME - 4:
        data += bytes(MIN_FRAME - 4 - len(data))
    return data


def ones_complement_sum(data):
    if len(data) % 2:
        data = bytes(data) + b"\x00"
    total = 0
    for position in range(0, len(data), 2):
        total += (data[position] << 8) | data[position + 1]
    while total >> 16:
        total = (total & 0xFFFF) + (total >> 16)
    return total


def ipv4_packet(source, destination, protocol, payload, options=b"",
                identification=0, ttl=64, ihl=None):
    """IPv4 header with a correct checksum, then payload."""
    if len(options) % 4:
        options = bytes(options) + bytes(4 - len(options) % 4)
    header_words = 5 + len(options) // 4 if ihl is None else ihl
    total_length = 20 + len(options) + len(payload)
    header = bytes([0x40 | (header_words & 0xF), 0]) \
        + total_length.to_bytes(2, "big") \
        + (identification & 0xFFFF).to_bytes(2, "big") + bytes(2) \
        + bytes([ttl, protocol]) + bytes(2) \
        + ip_bytes(source) + ip_bytes(destination) + bytes(options)
    checksum = (~ones_complement_sum(header)) & 0xFFFF
    header = header[:10] + checksum.to_bytes(2, "big") + header[12:]
    return header + bytes(payload)


def tcp_segment(source_port, destination_port, payload, sequence=0):
    return source_port.to_bytes(2, "big") + destination_port.to_bytes(2, "big") \
        + (sequence & 0xFFFFFFFF).to_bytes(4, "big") + bytes(4) \
        + bytes([0x50, 0x18]) + (8192).to_bytes(2, "big") + bytes(4) \
        + bytes(payload)


def udp_datagram(source_port, destination_port, payload):
    return source_port.to_bytes(2, "big") + destination_port.to_bytes(2, "big") \
        + (8 + len(payload)).to_bytes(2, "big") + bytes(2) + bytes(payload)


def arp_packet(operation, sender_mac, sender_ip, target_mac, target_ip):
    return (1).to_bytes(2, "big") + ETYPE_IPV4.to_bytes(2, "big") \
        + bytes([6, 4]) + operation.to_bytes(2, "big") \
        + mac_bytes(sender_mac) + ip_bytes(sender_ip) \
        + mac_bytes(target_mac) + ip_bytes(target_ip)
