# ===========================================================================
# test_keys.py : classification, lookup keys and the hash split
# ===========================================================================

import random

import pytest

from tiemodel import formats as fmt
from tiemodel import parse

from builders import (TAG, TUNNEL, KEY_WIDTH, address, arp, ethernet, frame_body, fold,
                      ipv4, join, l4, split, tag_bytes, tagged, tunnel_key, tunnelled,
                      with_fcs, flood_key)

SOURCE_MAC = 0x0200_0001_0001
DESTINATION_MAC = 0x0200_0001_0101
SOURCE_IP = address(10, 1, 0, 1)
DESTINATION_IP = address(10, 1, 1, 1)


def ip_frame(protocol, destination_port=80, vlan=None, ihl=5, length=None):
    payload = ipv4(SOURCE_IP, DESTINATION_IP, protocol, l4(40000, destination_port, 20),
                   ihl=ihl)
    body_length = 14 + (4 if vlan is not None else 0) + len(payload) + 4
    return ethernet(DESTINATION_MAC, SOURCE_MAC, 0x0800, payload, vlan,
                    length=max(64, body_length) if length is None else length)


# ---- tag variant --------------------------------------------------------------
def test_tag_unicast_keys():
    """A tag unicast frame has the source MAC as source key and the destination MAC as destination key."""
    header = parse.classify(TAG, False, ethernet(DESTINATION_MAC, SOURCE_MAC, 0x0800))
    assert header.frame_class == parse.TAG_UNICAST
    assert header.source_key == 0x0200_0001_0001
    assert header.destination_key == 0x0200_0001_0101
    assert not header.flood


def test_tag_keys_ignore_vlan():
    """Tag keys are the MAC addresses whatever follows them, an 802.1Q tag included."""
    header = parse.classify(TAG, False, ethernet(DESTINATION_MAC, SOURCE_MAC, 0x0800,
                                                 vlan=12))
    assert (header.source_key, header.destination_key) == (SOURCE_MAC, DESTINATION_MAC)


@pytest.mark.parametrize("destination", [0xFFFF_FFFF_FFFF, 0x0100_5E00_0001,
                                         0x3333_0000_0001])
def test_tag_group_destination_floods(destination):
    """A destination with the group bit set is a flood and uses the tenant's flood key."""
    header = parse.classify(TAG, False, ethernet(destination, SOURCE_MAC, 0x0806))
    assert header.frame_class == parse.TAG_FLOOD
    assert header.flood
    assert header.source_key == SOURCE_MAC


@pytest.mark.parametrize("tenant", [0, 1, 63, 127])
def test_flood_key_layout(tenant):
    """The flood key of tenant T is 40 one bits, a zero and T in seven bits."""
    assert fmt.flood_key(tenant) == flood_key(tenant)
    assert fmt.flood_key(tenant) >> 8 == 0xFF_FFFF_FFFF
    assert (fmt.flood_key(tenant) >> 7) & 1 == 0
    assert fmt.flood_key(tenant) & 0x7F == tenant


def test_tag_uplink_keys():
    """On a tag uplink the tenant comes from the tag and only the destination is looked up."""
    inner = ethernet(DESTINATION_MAC, SOURCE_MAC, 0x0800)
    header = parse.classify(TAG, True, tagged(inner, 9))
    assert header.tag_tenant == 9
    assert header.source_key is None
    assert header.destination_key == DESTINATION_MAC


@pytest.mark.parametrize("change, valid", [
    (None, True),
    ((12, 0x88), True),
    ((13, 0xB6), False),
    ((14, 0x02), False),
    ((15, 0x80 | 9), False),
    ((15, 0xFF), False),
    ((15, 63), True),
    ((16, 0x07), True),
    ((17, 0xFF), True),
])
def test_tag_validity(change, valid):
    """An uplink tag is valid with 0x88B5, version 1, bit 7 clear and a tenant below 64, and reserved bytes are ignored."""
    inner = frame_body(DESTINATION_MAC, SOURCE_MAC, 0x0800, length=100)
    body = bytearray(inner[:12] + tag_bytes(9, 0) + inner[12:])
    if change is not None:
        body[change[0]] = change[1]
    header = parse.classify(TAG, True, with_fcs(bytes(body)))
    if valid:
        assert header.frame_class == parse.TAG_UNICAST
        assert header.tag_tenant == body[15]
    else:
        assert header.frame_class == parse.NO_TENANT
        assert header.reason == fmt.NO_TENANT


def test_tag_parse_lengths():
    """A tag frame is PARSE when it ends before byte 12 on a server port or byte 20 on an uplink."""
    full = frame_body(DESTINATION_MAC, SOURCE_MAC, 0x0800, length=64)
    assert parse.classify(TAG, False, full[:11]).frame_class == parse.PARSE
    assert parse.classify(TAG, False, full[:12]).frame_class == parse.TAG_UNICAST
    uplink = full[:12] + tag_bytes(9, 0) + full[12:]
    assert parse.classify(TAG, True, uplink[:19]).frame_class == parse.PARSE
    assert parse.classify(TAG, True, uplink[:20]).frame_class == parse.TAG_UNICAST


# ---- tunnel variant -----------------------------------------------------------
@pytest.mark.parametrize("protocol, frame_class, key_class, port", [
    (6, parse.IPV4_TCP, 1, 80),
    (17, parse.IPV4_UDP, 2, 53),
    (47, parse.IPV4_OTHER, 0, 0),
    (1, parse.IPV4_OTHER, 0, 0),
])
def test_tunnel_ip_keys(protocol, frame_class, key_class, port):
    """A tunnel source key is type 0, class 0, port 0 and source IP, a destination key type 1, class, port and destination IP."""
    header = parse.classify(TUNNEL, False, ip_frame(protocol, destination_port=port or 99))
    assert header.frame_class == frame_class
    assert header.source_key == 0x0_0_0000_0A010001
    expected = (1 << 50) | (key_class << 48) | (port << 32) | 0x0A010101
    assert header.destination_key == expected


def test_tunnel_arp_keys():
    """ARP uses the sender protocol address as source and the target protocol address as destination."""
    sender, target = address(10, 1, 0, 7), address(10, 1, 2, 9)
    frame = ethernet(0xFFFF_FFFF_FFFF, SOURCE_MAC, 0x0806, arp(SOURCE_MAC, sender, target))
    header = parse.classify(TUNNEL, False, frame)
    assert header.frame_class == parse.ARP
    assert header.source_key == 0x0A010007
    assert header.destination_key == (1 << 50) | 0x0A010209


def test_tunnel_arp_after_vlan():
    """One 802.1Q tag before the EtherType is skipped, also for ARP."""
    sender, target = address(10, 1, 0, 7), address(10, 1, 2, 9)
    frame = ethernet(0xFFFF_FFFF_FFFF, SOURCE_MAC, 0x0806, arp(SOURCE_MAC, sender, target),
                     vlan=3)
    header = parse.classify(TUNNEL, False, frame)
    assert header.frame_class == parse.ARP
    assert header.destination_key == (1 << 50) | 0x0A010209


@pytest.mark.parametrize("vlan", [None, 100])
@pytest.mark.parametrize("ihl", range(5, 16))
def test_tunnel_ihl(ihl, vlan):
    """The L4 destination port is read at 14 + 4v + 4 IHL + 2, for IHL 5 to 15."""
    frame = ip_frame(6, destination_port=0x1F90, vlan=vlan, ihl=ihl)
    header = parse.classify(TUNNEL, False, frame)
    assert header.frame_class == parse.IPV4_TCP
    assert header.destination_key == tunnel_key(1, 1, 0x1F90, DESTINATION_IP)


@pytest.mark.parametrize("ihl", range(0, 5))
def test_tunnel_ihl_below_five(ihl):
    """An IPv4 header length below five is PARSE."""
    frame = bytearray(ip_frame(17, 53))
    frame[14] = 0x40 | ihl
    assert parse.classify(TUNNEL, False, bytes(frame)).frame_class == parse.PARSE


@pytest.mark.parametrize("vlan", [None, 5])
def test_tunnel_port_presence(vlan):
    """A field is present when its last byte lies within the length, FCS included."""
    offset = 14 + (4 if vlan is not None else 0) + 4 * 15 + 2
    frame = ip_frame(6, destination_port=443, vlan=vlan, ihl=15, length=offset + 40)
    assert parse.classify(TUNNEL, False, frame[:offset + 2]).frame_class == parse.IPV4_TCP
    assert parse.classify(TUNNEL, False, frame[:offset + 1]).frame_class == parse.PARSE


def test_tunnel_other_ip_needs_no_port():
    """Protocols other than TCP and UDP need only the 20-byte IPv4 header."""
    frame = ip_frame(47, length=64)
    assert parse.classify(TUNNEL, False, frame[:34]).frame_class == parse.IPV4_OTHER
    assert parse.classify(TUNNEL, False, frame[:33]).frame_class == parse.PARSE


@pytest.mark.parametrize("ethertype", [0x86DD, 0x8137, 0x88B6, 0x88B5, 0x0000])
def test_tunnel_not_ip(ethertype):
    """Any EtherType other than IPv4 and ARP is NOT_IP on a server port."""
    header = parse.classify(TUNNEL, False, ethernet(DESTINATION_MAC, SOURCE_MAC, ethertype))
    assert header.frame_class == parse.NOT_IP
    assert header.reason == fmt.NOT_IP


def test_tunnel_uplink_reads_inner():
    """On a tunnel uplink the fields are read from the inner frame at offset 24."""
    received = tunnelled(ip_frame(17, destination_port=53, vlan=8), 12)
    header = parse.classify(TUNNEL, True, received)
    assert header.tag_tenant == 12
    assert header.frame_class == parse.IPV4_UDP
    assert header.source_key is None
    assert header.destination_key == tunnel_key(1, 2, 53, DESTINATION_IP)


@pytest.mark.parametrize("position, value", [(12, 0x88), (13, 0xB5), (14, 0x00),
                                             (15, 0x80), (15, 0xFF)])
def test_tunnel_bad_outer_header(position, value):
    """An uplink frame without a valid outer header is NO_TENANT."""
    received = bytearray(tunnelled(ip_frame(17, 53), 12))
    received[position] = value
    if position == 12:
        received[13] = 0xB5
    header = parse.classify(TUNNEL, True, bytes(received))
    assert header.frame_class == parse.NO_TENANT


# ---- hash split ---------------------------------------------------------------
def test_split_hand_vectors():
    """index = key[16:0] xor fold(key[K-1:17]) and the stored key is key[K-1:17]."""
    assert fmt.split_key(TAG, 1 << 17) == (1, 1)
    assert fmt.split_key(TAG, 0x1FFFF) == (0x1FFFF, 0)
    assert fmt.split_key(TUNNEL, 1 << 50) == (0x10000, 1 << 33)
    assert fmt.split_key(TUNNEL, (1 << 34) | 5) == (5 ^ 1, 1 << 17)
    assert fmt.split_key(TAG, 0xFFFF_FFFF_FFFF) == (0x1FFFF ^ 0x1FFFF ^ 0x3FFF, 0x7FFF_FFFF)


@pytest.mark.parametrize("variant", [TAG, TUNNEL])
def test_split_recovers_random_keys(variant):
    """A key is recovered from its index and stored key."""
    generator = random.Random(7 + variant)
    width = KEY_WIDTH[variant]
    seen = {}
    for _ in range(20000):
        key = generator.getrandbits(width)
        index, stored = fmt.split_key(variant, key)
        assert (index, stored) == split(key)
        assert 0 <= index < 1 << 17
        assert stored < 1 << (width - 17)
        assert join(index, stored) == key
        assert fmt.join_key(variant, index, stored) == key
        assert seen.setdefault((index, stored), key) == key


@pytest.mark.parametrize("variant", [TAG, TUNNEL])
def test_split_is_a_permutation_per_stored_key(variant):
    """For one stored key the 2^17 low parts map to 2^17 distinct indices."""
    generator = random.Random(11 + variant)
    stored = generator.getrandbits(KEY_WIDTH[variant] - 17)
    indices = {fmt.split_key(variant, (stored << 17) | low)[0] for low in range(1 << 17)}
    assert len(indices) == 1 << 17


def test_stored_key_widths():
    """Stored keys are 31 bits in the tag variant and 34 bits in the tunnel variant."""
    assert fmt.split_key(TAG, (1 << 48) - 1)[1] == (1 << 31) - 1
    assert fmt.split_key(TUNNEL, (1 << 51) - 1)[1] == (1 << 34) - 1
    assert fold((1 << 34) - 1) == 0x1FFFF ^ 0x1FFFF ^ 0
