# ===========================================================================
# parse.py : frame classification and lookup keys
# ===========================================================================

from typing import NamedTuple, Optional

from . import formats as fmt

TAG_UNICAST = "TAG_UNICAST"
TAG_FLOOD = "TAG_FLOOD"
IPV4_TCP = "IPV4_TCP"
IPV4_UDP = "IPV4_UDP"
IPV4_OTHER = "IPV4_OTHER"
ARP = "ARP"
NOT_IP = "NOT_IP"
NO_TENANT = "NO_TENANT"
PARSE = "PARSE"

CLASS_REASON = {NOT_IP: fmt.NOT_IP, NO_TENANT: fmt.NO_TENANT,
                PARSE: fmt.PARSE}


class Header(NamedTuple):
    frame_class: str
    tag_tenant: Optional[int]
    source_key: Optional[int]
    destination_key: Optional[int]
    flood: bool

    @property
    def reason(self):
        return CLASS_REASON.get(self.frame_class, fmt.NONE)

    def needs_lookup(self):
        return self.frame_class not in CLASS_REASON


def _word(data, offset):
    return (data[offset] << 8) | data[offset + 1]


def _edit_header_tenant(variant, data):
    """Tenant of a valid tag or outer header, else None."""
    if len(data) < 16:
        return None
    ethertype = fmt.ETYPE_TUNNEL if variant == fmt.TUNNEL else fmt.ETYPE_TAG
    if _word(data, 12) != ethertype or data[14] != fmt.EDIT_VERSION:
        return None
    tenant = data[15]
    if tenant & 0x80 or tenant >= fmt.CORE_TENANTS:
        return None
    return tenant


def classify(variant, uplink, data):
    """Header record of a frame as the parser sees it (FCS bytes included)."""
    length = len(data)
    tag_tenant = None
    if uplink:
        tag_tenant = _edit_header_tenant(variant, data)
        if tag_tenant is None:
            return Header(NO_TENANT, None, None, None, False)

    if variant == fmt.TAG:
        return _classify_tag(uplink, data, length, tag_tenant)
    return _classify_tunnel(uplink, data, length, tag_tenant)


def _classify_tag(uplink, data, length, tag_tenant):
    needed = 20 if uplink else 12
    if length < needed:
        return Header(PARSE, tag_tenant, None, None, False)
    destination = fmt.mac_value(data[0:6])
    source = fmt.mac_value(data[6:12])
    source_key = None if uplink else fmt.mac_key(source)
    if fmt.is_group_mac(destination):
        return Header(TAG_FLOOD, tag_tenant, source_key, None, True)
    return Header(TAG_UNICAST, tag_tenant, source_key,
                  fmt.mac_key(destination), False)


def _classify_tunnel(uplink, data, length, tag_tenant):
    base = 24 if uplink else 0

    # EtherType after one optional 802.1Q tag
    if length < base + 14:
        return Header(PARSE, tag_tenant, None, None, False)
    ethertype = _word(data, base + 12)
    network = base + 14
    if ethertype == fmt.ETYPE_VLAN:
        if length < base + 18:
            return Header(PARSE, tag_tenant, None, None, False)
        ethertype = _word(data, base + 16)
        network = base + 18

    if ethertype == fmt.ETYPE_ARP:
        if length < network + 28:
            return Header(PARSE, tag_tenant, None, None, False)
        sender = int.from_bytes(data[network + 14:network + 18], "big")
        target = int.from_bytes(data[network + 24:network + 28], "big")
        source_key = None if uplink else fmt.tunnel_key(
            fmt.KEY_SOURCE, fmt.CLASS_HOST, 0, sender)
        destination_key = fmt.tunnel_key(fmt.KEY_DESTINATION, fmt.CLASS_HOST,
                                         0, target)
        return Header(ARP, tag_tenant, source_key, destination_key, False)

    if ethertype != fmt.ETYPE_IPV4:
        return Header(NOT_IP, tag_tenant, None, None, False)

    # IPv4 with its header length honoured
    if length < network + 1:
        return Header(PARSE, tag_tenant, None, None, False)
    header_words = data[network] & 0xF
    if header_words < 5 or length < network + 20:
        return Header(PARSE, tag_tenant, None, None, False)
    protocol = data[network + 9]
    source_ip = int.from_bytes(data[network + 12:network + 16], "big")
    destination_ip = int.from_bytes(data[network + 16:network + 20], "big")
    source_key = None if uplink else fmt.tunnel_key(
        fmt.KEY_SOURCE, fmt.CLASS_HOST, 0, source_ip)

    if protocol in (fmt.PROTOCOL_TCP, fmt.PROTOCOL_UDP):
        port_offset = network + 4 * header_words + 2
        if length < port_offset + 2:
            return Header(PARSE, tag_tenant, None, None, False)
        l4_port = _word(data, port_offset)
        if protocol == fmt.PROTOCOL_TCP:
            key_class, frame_class = fmt.CLASS_TCP, IPV4_TCP
        else:
            key_class, frame_class = fmt.CLASS_UDP, IPV4_UDP
        destination_key = fmt.tunnel_key(fmt.KEY_DESTINATION, key_class,
                                         l4_port, destination_ip)
        return Header(frame_class, tag_tenant, source_key, destination_key,
                      False)

    destination_key = fmt.tunnel_key(fmt.KEY_DESTINATION, fmt.CLASS_HOST, 0,
                                     destination_ip)
    return Header(IPV4_OTHER, tag_tenant, source_key, destination_key, False)
