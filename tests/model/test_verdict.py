# ===========================================================================
# test_verdict.py : lookups, verdicts, drop reasons and their precedence
# ===========================================================================

import pytest

from tiemodel import formats as fmt
from tiemodel.engine import Frame

from builders import (TAG, TUNNEL, INSERT, UPLINK, World, world_of, break_fcs,
                      ethernet, flood_key, with_fcs)

BOTH = [TAG, TUNNEL]


def charged(outcome):
    """Counters that an outcome touches, by tenant or by the port's reason."""
    if outcome.charged_to_tenant:
        return ("tenant", outcome.tenant)
    return ("port", outcome.reason)


# ---- forwarding ---------------------------------------------------------------
@pytest.mark.parametrize("variant", BOTH)
def test_forward_server_to_server(variant):
    """A source hit names tenant and generation, and the egress mask is the destination's port mask."""
    world = world_of(variant)
    outcome = world.lane(0).send(world.frame(world.a, world.b), 100)
    assert (outcome.reason, outcome.tenant, outcome.gen, outcome.egress) == (fmt.NONE, 1, 0, 0x02)
    assert outcome.charged_to_tenant


@pytest.mark.parametrize("variant", BOTH)
def test_forward_uplink_to_server(variant):
    """An uplink takes the tenant from its tag or outer header and looks up only the destination."""
    world = world_of(variant)
    outcome = world.lane(UPLINK).send(world.frame(world.r, world.b), 100)
    assert (outcome.reason, outcome.tenant, outcome.egress) == (fmt.NONE, 1, 0x02)


@pytest.mark.parametrize("variant", BOTH)
def test_unknown_source(variant):
    """A source miss is UNKNOWN_SOURCE, charged to the port."""
    world = world_of(variant)
    lane = world.lane(0)
    outcome = lane.send(world.frame(world.stranger, world.b), 100)
    assert outcome.reason == fmt.UNKNOWN_SOURCE
    assert charged(outcome) == ("port", fmt.UNKNOWN_SOURCE)
    assert lane.port_counters()[fmt.UNKNOWN_SOURCE] == 1


@pytest.mark.parametrize("variant", BOTH)
def test_spoof(variant):
    """A source entry whose port mask lacks the ingress port gives SPOOF, with no tenant."""
    world = world_of(variant)
    lane = world.lane(0)
    outcome = lane.send(world.frame(world.b._replace(port=0), world.a), 100)
    assert outcome.reason == fmt.SPOOF
    assert outcome.tenant is None and not outcome.charged_to_tenant
    assert lane.port_counters()[fmt.SPOOF] == 1
    assert not any(lane.counters(1))


@pytest.mark.parametrize("variant", BOTH)
@pytest.mark.parametrize("target", ["missing", "other_tenant", "own_port"])
def test_no_route(variant, target):
    """A destination miss, another tenant's entry or an empty mask after removing the ingress port is NO_ROUTE."""
    world = world_of(variant)
    destination = {"missing": None, "other_tenant": world.c, "own_port": world.a2}[target]
    lane = world.lane(0)
    outcome = lane.send(world.frame(world.a, destination), 100)
    assert (outcome.reason, outcome.tenant) == (fmt.NO_ROUTE, 1)
    assert lane.counters(1)[fmt.NO_ROUTE_FRAMES] == 1


@pytest.mark.parametrize("variant", BOTH)
def test_uplink_to_uplink_removed(variant):
    """Every uplink is removed from the mask of a frame from an uplink, so uplink to uplink is NO_ROUTE."""
    world = world_of(variant)
    outcome = world.lane(UPLINK).send(world.frame(world.r, world.r2), 100)
    assert (outcome.reason, outcome.tenant) == (fmt.NO_ROUTE, 1)


@pytest.mark.parametrize("variant", BOTH)
def test_disabled_port_removed(variant):
    """A disabled port leaves the egress mask, and a frame left with no port is NO_ROUTE against its tenant."""
    world = world_of(variant)
    both = world.station(1, 1, 2, port_mask=0x06)
    lane = world.lane(0)
    lane.engine.config.enable[2] = False
    outcome = lane.send(world.frame(world.a, both), 100)
    assert (outcome.reason, outcome.egress) == (fmt.NONE, 0x02)
    lane.engine.config.enable[1] = False
    outcome = lane.send(world.frame(world.a, both), 300)
    assert (outcome.reason, outcome.tenant) == (fmt.NO_ROUTE, 1)
    assert lane.counters(1)[fmt.NO_ROUTE_FRAMES] == 1
    lane.engine.config.enable[1] = lane.engine.config.enable[2] = True
    outcome = lane.send(world.frame(world.a, both), 500)
    assert (outcome.reason, outcome.egress) == (fmt.NONE, 0x06)


@pytest.mark.parametrize("variant", BOTH)
def test_destination_uses_source_generation(variant):
    """The destination lookup uses the tenant and generation of the source hit."""
    world = World(variant)
    source = world.station(1, 0, 1)
    new = world.station(1, 1, 1, gen_mask=2)
    old = world.station(1, 2, 1, gen_mask=1)
    lane = world.lane(0)
    assert lane.send(world.frame(source, new), 100).reason == fmt.NO_ROUTE
    outcome = lane.send(world.frame(source, old), 300)
    assert (outcome.reason, outcome.gen, outcome.egress) == (fmt.NONE, 0, 0x04)
    world.table.set_active(1, 1)
    outcome = lane.send(world.frame(source, new), 500)
    assert (outcome.reason, outcome.gen, outcome.egress) == (fmt.NONE, 1, 0x02)
    assert lane.send(world.frame(source, old), 700).reason == fmt.NO_ROUTE


@pytest.mark.parametrize("variant", BOTH)
def test_uplink_uses_active_generation(variant):
    """An uplink destination lookup uses the active generation of the tagged tenant."""
    world = World(variant)
    remote = world.station(1, UPLINK, 1)
    new = world.station(1, 1, 1, gen_mask=2)
    lane = world.lane(UPLINK)
    assert lane.send(world.frame(remote, new), 100).reason == fmt.NO_ROUTE
    world.table.set_active(1, 1)
    outcome = lane.send(world.frame(remote, new), 300)
    assert (outcome.reason, outcome.gen, outcome.egress) == (fmt.NONE, 1, 0x02)


def test_tag_flood_uses_tenant_flood_key():
    """A tag flood is looked up with the flood key of the frame's tenant."""
    world = world_of(TAG)
    world.builder.add(1, flood_key(1), 0x83)
    world.builder.add(2, flood_key(2), 0x84)
    frame = ethernet(0xFFFF_FFFF_FFFF, world.a.mac, 0x0806, bytes(28))
    outcome = world.lane(0).send(frame, 100)
    assert (outcome.reason, outcome.tenant, outcome.egress) == (fmt.NONE, 1, 0x82)


def test_tag_group_source_unknown():
    """A tag source address with the group bit is UNKNOWN_SOURCE without a lookup, even if it equals a flood key."""
    world = world_of(TAG)
    world.builder.add(1, flood_key(1), 0x83)
    frame = ethernet(world.b.mac, flood_key(1), 0x0800)
    outcome = world.lane(0).send(frame, 100)
    assert outcome.reason == fmt.UNKNOWN_SOURCE and not outcome.charged_to_tenant


@pytest.mark.parametrize("variant", BOTH)
def test_tenant_above_core_range(variant, monkeypatch):
    """A verdict naming a tenant at or above CORE_TENANTS is NO_TENANT, charged to the port."""
    # Only the 64-tenant build can name one in a source answer
    monkeypatch.setattr(fmt, "CORE_TENANTS", 64)
    world = World(variant)
    source = world.station(70, 0, 1)
    destination = world.station(70, 1, 1)
    lane = world.lane(0)
    outcome = lane.send(world.frame(source, destination), 100)
    assert outcome.reason == fmt.NO_TENANT and not outcome.charged_to_tenant
    assert lane.port_counters()[fmt.NO_TENANT] == 1


# ---- precedence ---------------------------------------------------------------
def runt(frame, length):
    return with_fcs(frame[:length - 4])


@pytest.mark.parametrize("variant", BOTH)
def test_precedence_server(variant):
    """The first reason in the table wins, and a tenant reason falls back to the port without a known tenant."""
    world = world_of(variant)
    good = world.frame(world.a, world.b, 100)
    spoofed = world.frame(world.b._replace(port=0), world.a, 100)
    stranger = world.frame(world.stranger, world.b, 100)
    no_route = world.frame(world.a, None, 100)
    cases = [
        ("port down", break_fcs(runt(good, 40)), dict(port_down=True, stalled=True),
         fmt.PORT_DOWN, None),
        ("stalled and bad FCS", break_fcs(good), dict(stalled=True), fmt.STALLED, 1),
        ("RX_ER", good, dict(rx_error=True), fmt.FCS, 1),
        ("bad FCS and runt", break_fcs(runt(good, 40)), {}, fmt.FCS, 1),
        ("bad FCS and no route", break_fcs(no_route), {}, fmt.FCS, 1),
        ("runt", runt(good, 63), {}, fmt.RUNT, 1),
        ("runt, unknown source", runt(stranger, 60), {}, fmt.RUNT, None),
        ("runt, spoofed", runt(spoofed, 60), {}, fmt.RUNT, None),
        ("bad FCS, spoofed", break_fcs(spoofed), {}, fmt.FCS, None),
        ("oversize, spoofed", world.frame(world.b._replace(port=0), world.a, 1523), {},
         fmt.OVERSIZE, None),
        ("largest", world.frame(world.a, world.b, 1522), {}, fmt.NONE, 1),
        ("oversize", world.frame(world.a, world.b, 1523), {}, fmt.OVERSIZE, 1),
        ("above 2,047 bytes", world.frame(world.a, world.b, 2100), {}, fmt.OVERSIZE, 1),
        ("above 2,047 bytes, bad FCS", break_fcs(world.frame(world.a, world.b, 2100)), {},
         fmt.FCS, 1),
        ("smallest", world.frame(world.a, world.b, 64), {}, fmt.NONE, 1),
    ]
    for number, (name, data, flags, reason, tenant) in enumerate(cases):
        lane = world.lane(0)
        outcome = lane.send(data, 100 + 3000 * number, **flags)
        assert outcome.reason == reason, name
        assert (outcome.tenant if outcome.charged_to_tenant else None) == tenant, name
        if tenant is None:
            assert lane.port_counters()[reason] == 1, name
        else:
            counters = lane.counters(tenant)
            index = {fmt.NONE: fmt.FWD_FRAMES, fmt.NO_ROUTE: fmt.NO_ROUTE_FRAMES}.get(
                reason, fmt.ERRORS)
            assert counters[index] == 1, name


@pytest.mark.parametrize("variant", BOTH)
def test_precedence_uplink(variant):
    """On an uplink frames below 64 + INS are RUNT, and a missing tag leaves RUNT or FCS with the port."""
    world = world_of(variant)
    insert = INSERT[variant]
    untagged = world.inner(world.r, world.b, 100)
    cases = [
        ("no tag", untagged, fmt.NO_TENANT, None),
        ("no tag, runt", runt(untagged, 60), fmt.RUNT, None),
        ("no tag, bad FCS", break_fcs(untagged), fmt.FCS, None),
        ("tagged runt", world.frame(world.r, world.b, 63 + insert), fmt.RUNT, 1),
        ("tagged smallest", world.frame(world.r, world.b, 64 + insert), fmt.NONE, 1),
        ("tagged largest", world.frame(world.r, world.b, 1522 + insert), fmt.NONE, 1),
        ("tagged oversize", world.frame(world.r, world.b, 1523 + insert), fmt.OVERSIZE, 1),
        ("tagged bad FCS", break_fcs(world.frame(world.r, world.b, 200)), fmt.FCS, 1),
    ]
    for number, (name, data, reason, tenant) in enumerate(cases):
        lane = world.lane(UPLINK)
        outcome = lane.send(data, 100 + 3000 * number)
        assert outcome.reason == reason, name
        assert (outcome.tenant if outcome.charged_to_tenant else None) == tenant, name


def test_precedence_tunnel_classes():
    """NOT_IP and PARSE are charged to the port and rank below the end-of-frame reasons."""
    world = world_of(TUNNEL)
    not_ip = ethernet(world.b.mac, world.a.mac, 0x86DD, length=80)
    short_header = ethernet(world.b.mac, world.a.mac, 0x0800, bytes([0x44]) + bytes(40))
    cases = [
        ("not IP", not_ip, fmt.NOT_IP),
        ("not IP, bad FCS", break_fcs(not_ip), fmt.FCS),
        ("not IP, runt", runt(not_ip, 50), fmt.RUNT),
        ("IHL four", short_header, fmt.PARSE),
        ("IHL four, bad FCS", break_fcs(short_header), fmt.FCS),
    ]
    for number, (name, data, reason) in enumerate(cases):
        lane = world.lane(0)
        outcome = lane.send(data, 100 + 3000 * number)
        assert outcome.reason == reason, name
        assert not outcome.charged_to_tenant, name
        assert lane.port_counters()[reason] == 1, name


@pytest.mark.parametrize("variant", BOTH)
def test_cutoff_ranks_above_no_route(variant):
    """A cut-off tenant's frame is CUTOFF even without a route, and SPOOF still ranks above CUTOFF."""
    world = world_of(variant)
    world.shapers[(0, 1)] = (32768, 20000, 1, 16)
    lane = world.lane(0)
    outcome = lane.send(runt(world.frame(world.a, world.b), 40), 100)
    assert outcome.reason == fmt.RUNT
    assert lane.send(world.frame(world.a, None), 300).reason == fmt.CUTOFF
    assert lane.send(world.frame(world.a, world.b), 500).reason == fmt.CUTOFF
    outcome = lane.send(world.frame(world.b._replace(port=0), world.a), 700)
    assert outcome.reason == fmt.SPOOF


@pytest.mark.parametrize("variant", BOTH)
def test_no_route_is_not_policed(variant):
    """Only frames that would otherwise be forwarded are policed, so NO_ROUTE takes no tokens."""
    world = world_of(variant)
    world.shapers[(0, 1)] = (0, 84, 0, 0)
    lane = world.lane(0)
    assert lane.send(world.frame(world.a, None), 100).reason == fmt.NO_ROUTE
    assert lane.send(world.frame(world.a, world.b), 300).reason == fmt.NONE
    assert lane.send(world.frame(world.a, world.b), 500).reason == fmt.POLICED


@pytest.mark.parametrize("variant", BOTH)
def test_end_reason_tenant_unknown_when_late(variant):
    """An end-of-frame drop on a server port has no tenant when the source lookup returned after END."""
    world = world_of(variant)
    engine = world.lane(0).engine
    frame = Frame(0, 0, break_fcs(world.frame(world.a, world.b)), stamp=10, time_ns=80.0)
    time = engine.begin_frame(frame)
    early = engine.evaluate(frame, world.table, 0, time)
    late = engine.evaluate(frame, world.table, 0, time, known_at_end=False)
    assert (early.reason, early.tenant, early.charged_to_tenant) == (fmt.FCS, 1, True)
    assert (late.reason, late.charged_to_tenant) == (fmt.FCS, False)
