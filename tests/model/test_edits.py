# ===========================================================================
# test_edits.py : tenant tag, outer header and egress edits
# ===========================================================================

import pytest

from tiemodel import formats as fmt
from tiemodel.engine import Frame

from builders import (TAG, TUNNEL, TableBuilder, Lane, engine_for, ethernet,
                      inverted_fcs, ipv4, l4, address, break_fcs, with_fcs, flood_key)

LOCAL = 0x02AA00000001
PEER = 0x02BB00000001


def server_frame(length=64):
    payload = ipv4(address(10, 1, 0, 1), address(10, 1, 107, 1), 17, l4(1024, 53))
    return ethernet(0x020100010701, 0x020000010001, 0x0800, payload, length=length)


def edit(variant, frame, ingress_uplink, egress_uplink, tenant=5, ingress=3):
    return fmt.edit_copy(variant, frame, ingress_uplink, egress_uplink, tenant, ingress,
                         LOCAL, PEER)


# ---- formats ------------------------------------------------------------------
def test_tenant_tag_bytes():
    """The tag is EtherType 0x88B5, version 1, tenant, ingress port and three zero bytes."""
    assert fmt.tenant_tag(5, 3) == bytes.fromhex("88b5010503000000")
    assert fmt.tenant_tag(63, 7) == bytes.fromhex("88b5013f07000000")
    assert fmt.tenant_tag(0, 0) == bytes.fromhex("88b5010000000000")


def test_outer_header_bytes():
    """The outer header is PEER_MAC, LOCAL_MAC, 0x88B6, version, tenant, port, zero, inner length, four zeros."""
    header = fmt.outer_header(0x0A0B0C0D0E0F, 0x111213141516, 9, 6, 0x05EE)
    assert header == bytes.fromhex("0a0b0c0d0e0f" "111213141516" "88b6" "01" "09" "06"
                                   "00" "05ee" "00000000")
    assert len(header) == 24


# ---- server to uplink -------------------------------------------------------
def test_tag_insert():
    """Server to uplink in the tag variant puts the tag at bytes 12 to 19 and a new FCS."""
    frame = server_frame(64)
    copy = edit(TAG, frame, False, True)
    expected = with_fcs(frame[:12] + bytes.fromhex("88b5010503000000") + frame[12:60])
    assert copy == expected
    assert len(copy) == 72


def test_tag_insert_before_vlan():
    """The tag goes before an 802.1Q tag, which follows it unchanged."""
    frame = ethernet(0x020100010701, 0x020000010001, 0x0800, bytes(50), vlan=0x0123,
                     length=80)
    copy = edit(TAG, frame, False, True)
    assert copy[12:24] == bytes.fromhex("88b5010503000000" "81000123")
    assert copy == with_fcs(frame[:12] + bytes.fromhex("88b5010503000000") + frame[12:76])


def test_tunnel_insert():
    """Server to uplink in the tunnel variant puts the 24-byte header first, inner length without FCS."""
    frame = server_frame(100)
    copy = edit(TUNNEL, frame, False, True)
    header = bytes.fromhex("02bb00000001" "02aa00000001" "88b6" "01" "05" "03" "00"
                           "0060" "00000000")
    assert copy == with_fcs(header + frame[:96])
    assert len(copy) == 124


# ---- uplink to server ---------------------------------------------------------
def test_tag_strip():
    """Uplink to server in the tag variant removes bytes 12 to 19 and regenerates the FCS."""
    inner = server_frame(80)
    received = with_fcs(inner[:12] + bytes.fromhex("88b5010500000000") + inner[12:76])
    copy = edit(TAG, received, True, False)
    assert copy == inner


def test_tunnel_strip():
    """Uplink to server in the tunnel variant removes the first 24 bytes and regenerates the FCS."""
    inner = server_frame(80)
    header = bytes.fromhex("02aa00000001" "02bb00000001" "88b6" "01" "05" "00" "00"
                           "004c" "00000000")
    received = with_fcs(header + inner[:76])
    assert edit(TUNNEL, received, True, False) == inner


def test_strip_ignores_inner_length():
    """The inner length of a received outer header is not used by the strip."""
    inner = server_frame(80)
    header = bytes.fromhex("02aa00000001" "02bb00000001" "88b6" "01" "05" "00" "00"
                           "ffff" "00000000")
    received = with_fcs(header + inner[:76])
    assert edit(TUNNEL, received, True, False) == inner


# ---- unchanged and never ----------------------------------------------------
@pytest.mark.parametrize("variant", [TAG, TUNNEL])
def test_server_to_server_unchanged(variant):
    """Server to server copies are sent unchanged with the received FCS."""
    frame = server_frame(90)
    assert edit(variant, frame, False, False) == frame


@pytest.mark.parametrize("variant", [TAG, TUNNEL])
def test_uplink_to_uplink_never(variant):
    """An uplink to uplink copy never happens."""
    frame = with_fcs(bytes(100))
    assert edit(variant, frame, True, True) is None


# ---- bad received FCS -------------------------------------------------------
@pytest.mark.parametrize("variant", [TAG, TUNNEL])
def test_bad_fcs_insert_gives_inverted(variant):
    """An edited copy of a frame with a wrong FCS carries the correct FCS inverted."""
    frame = break_fcs(server_frame(64))
    copy = edit(variant, frame, False, True)
    good = edit(variant, server_frame(64), False, True)
    assert copy == inverted_fcs(good[:-4])
    assert copy[:-4] == good[:-4]


@pytest.mark.parametrize("variant", [TAG, TUNNEL])
def test_bad_fcs_strip_gives_inverted(variant):
    """A stripped copy of an uplink frame with a wrong FCS carries the correct FCS inverted."""
    inner = server_frame(80)
    if variant == TAG:
        received = with_fcs(inner[:12] + bytes.fromhex("88b5010500000000") + inner[12:76])
    else:
        header = bytes.fromhex("02aa00000001" "02bb00000001" "88b6" "01" "05" "00" "00"
                               "004c" "00000000")
        received = with_fcs(header + inner[:76])
    copy = edit(variant, break_fcs(received), True, False)
    assert copy == inverted_fcs(inner[:-4])


# ---- edits per egress copy through the engine -------------------------------
@pytest.mark.parametrize("variant", [TAG, TUNNEL])
def test_broadcast_copies_per_role(variant):
    """A broadcast from a server port is sent unchanged to a server port and edited to the uplink."""
    builder = TableBuilder()
    source_mac = 0x020000010001
    if variant == TAG:
        builder.add(1, source_mac, 0x01)
        builder.add(1, flood_key(1), 0x83)
        frame = ethernet(0xFFFFFFFFFFFF, source_mac, 0x0806, bytes(28), length=64)
    else:
        source_ip, broadcast = address(10, 1, 0, 1), address(10, 1, 255, 255)
        builder.add(1, source_ip, 0x01)
        builder.add(1, (1 << 50) | (2 << 48) | (53 << 32) | broadcast, 0x83)
        payload = ipv4(source_ip, broadcast, 17, l4(1024, 53))
        frame = ethernet(0xFFFFFFFFFFFF, source_mac, 0x0800, payload, length=64)
    engine = engine_for(variant, shapers={(0, 1): (60000, 4000, 0, 0)})
    lane = Lane(engine, builder.table, 0)
    outcome = lane.send(frame, 1000)
    assert outcome.reason == fmt.NONE
    assert outcome.egress == 0x82
    copies = engine.copies(Frame(0, 0, frame), outcome)
    assert set(copies) == {1, 7}
    assert copies[1] == frame
    if variant == TAG:
        assert copies[7] == with_fcs(frame[:12] + bytes.fromhex("88b5010100000000")
                                     + frame[12:60])
    else:
        header = bytes.fromhex("02bb00000001" "02aa00000001" "88b6" "01" "01" "00" "00"
                               "003c" "00000000")
        assert copies[7] == with_fcs(header + frame[:60])


@pytest.mark.parametrize("variant", [TAG, TUNNEL])
def test_uplink_broadcast_stripped_to_servers(variant):
    """A broadcast from the uplink is stripped for every server port in the flood mask."""
    builder = TableBuilder()
    if variant == TAG:
        builder.add(1, flood_key(1), 0x83)
        inner = ethernet(0xFFFFFFFFFFFF, 0x020100010701, 0x0806, bytes(28), length=64)
        received = with_fcs(inner[:12] + bytes.fromhex("88b5010100000000") + inner[12:60])
    else:
        broadcast = address(10, 1, 255, 255)
        builder.add(1, (1 << 50) | (2 << 48) | (53 << 32) | broadcast, 0x83)
        payload = ipv4(address(10, 1, 107, 1), broadcast, 17, l4(1024, 53))
        inner = ethernet(0xFFFFFFFFFFFF, 0x020100010701, 0x0800, payload, length=64)
        header = bytes.fromhex("02aa00000001" "02bb00000001" "88b6" "01" "01" "00" "00"
                               "003c" "00000000")
        received = with_fcs(header + inner[:60])
    engine = engine_for(variant, shapers={(7, 1): (60000, 4000, 0, 0)})
    lane = Lane(engine, builder.table, 7)
    outcome = lane.send(received, 1000)
    assert outcome.reason == fmt.NONE
    assert outcome.egress == 0x03
    copies = engine.copies(Frame(7, 0, received), outcome)
    assert copies == {0: inner, 1: inner}
