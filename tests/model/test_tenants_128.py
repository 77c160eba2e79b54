# ===========================================================================
# test_tenants_128.py : tenants of both halves on every frame path
# ===========================================================================

import pytest

from tiemodel import formats as fmt
from tiemodel import registers as reg
from tiemodel.engine import Config, ShaperSetting

from builders import (TAG, TUNNEL, INSERT, UPLINK, CaseFiles, World, break_fcs,
                      core_write_lines, ethernet, expected_copy, flood_key, judge_case, label,
                      on_uplink, tunnel_key)

BOTH = [TAG, TUNNEL]
EDGE_TENANTS = [0, 63, 64, 127]
OUT_OF_RANGE = [128, 129, 133, 191, 192, 255]


def counted_tenants(lane):
    """Tenants of the lane's port with any counter above zero."""
    return {tenant for tenant, counters in lane.engine.ports[lane.port].tenant_counters.items()
            if any(counters)}


def path_world(variant, tenant):
    """Stations of one tenant on server ports 0 to 2 and behind uplink 7."""
    world = World(variant)
    world.a = world.station(tenant, 0, 1)
    world.b = world.station(tenant, 1, 1)
    world.r = world.station(tenant, UPLINK, 1)
    world.servers = world.station(tenant, 2, 9, port_mask=0x06)
    world.both = world.station(tenant, 2, 8, port_mask=0x84)
    if variant == TAG:
        world.builder.add(tenant, flood_key(tenant), 0x87)
    return world


# ---- frame paths ----------------------------------------------------------------
@pytest.mark.parametrize("variant", BOTH)
@pytest.mark.parametrize("tenant", EDGE_TENANTS)
def test_frame_paths(variant, tenant):
    """Tenants 0, 63, 64 and 127 are forwarded, charged and edited alike on every path."""
    world = path_world(variant, tenant)
    insert = INSERT[variant]
    paths = [
        ("server to server", 0, world.frame(world.a, world.b), {1: False}),
        ("server to uplink", 0, world.frame(world.a, world.r), {UPLINK: True}),
        ("server to both", 0, world.frame(world.a, world.both), {2: False, UPLINK: True}),
        ("uplink to server", UPLINK, world.frame(world.r, world.b), {1: False}),
        ("uplink to servers", UPLINK, world.frame(world.r, world.servers), {1: False, 2: False}),
    ]
    if variant == TAG:
        broadcast = ethernet(0xFFFF_FFFF_FFFF, world.a.mac, 0x0806, bytes(28))
        paths.append(("flood", 0, broadcast, {1: False, 2: False, UPLINK: True}))

    lanes = dict(zip((0, UPLINK), world.lanes(0, UPLINK)))
    for number, (name, port, data, egress) in enumerate(paths):
        lane = lanes[port]
        uplink_in = port == UPLINK
        outcome = lane.send(data, 1000 + 4000 * number)
        mask = sum(1 << copy for copy in egress)
        assert (outcome.reason, outcome.tenant, outcome.egress) == (fmt.NONE, tenant, mask), name
        assert outcome.charged_to_tenant, name

        charges = [len(data) + 20 + (-insert if uplink_in else insert if to_uplink else 0)
                   for to_uplink in egress.values()]
        assert outcome.charged_length == sum(charges), name

        copies = lane.engine.copies(lane_frame(lane, data), outcome)
        expected = {copy: expected_copy(variant, data, uplink_in, to_uplink, tenant, port)
                    for copy, to_uplink in egress.items()}
        assert copies == expected, name

    sent = {0: sum(1 for path in paths if path[1] == 0),
            UPLINK: sum(1 for path in paths if path[1] == UPLINK)}
    for port, lane in lanes.items():
        assert counted_tenants(lane) == {tenant}, port
        assert lane.counters(tenant)[fmt.FWD_FRAMES] == sent[port], port
        assert not any(lane.port_counters()), port


def lane_frame(lane, data):
    """The last frame sent on a lane, as the engine saw it."""
    from tiemodel.engine import Frame
    return Frame(lane.port, lane.index - 1, bytes(data))


@pytest.mark.parametrize("variant", BOTH)
@pytest.mark.parametrize("tenant", [63, 127])
def test_edit_header_carries_tenant(variant, tenant):
    """The tenant byte of an inserted tag or outer header is the tenant number in seven bits."""
    world = path_world(variant, tenant)
    lane = world.lane(0)
    data = world.frame(world.a, world.r)
    outcome = lane.send(data, 1000)
    copy = lane.engine.copies(lane_frame(lane, data), outcome)[UPLINK]
    # byte 15 in both variants: tag at 12 to 19, outer header at 0 to 23
    assert copy[15] == tenant
    assert copy[12:14] == (b"\x88\xb5" if variant == TAG else b"\x88\xb6")


# ---- tenant numbers that the core does not serve --------------------------------
def aliased_world(variant, tenant_byte):
    """Tenant k = byte mod 128 has a route and a full bucket, so aliasing would forward."""
    alias = tenant_byte & 0x7F
    world = World(variant)
    world.r = world.station(alias, UPLINK, 1)
    world.b = world.station(alias, 1, 1)
    world.shapers[(UPLINK, alias)] = (32768, 20000, 1, 16)
    return world, alias


def out_of_range_frame(world, tenant_byte, length=None):
    frame = world.frame(world.r, world.b, length)
    insert = INSERT[world.variant]
    inner_length = len(frame) - insert
    inner = world.inner(world.r, world.b, inner_length)
    return on_uplink(world.variant, inner, tenant_byte)


@pytest.mark.parametrize("variant", BOTH)
@pytest.mark.parametrize("tenant_byte", OUT_OF_RANGE)
def test_out_of_range_header_no_tenant(variant, tenant_byte):
    """A tag or outer header naming tenant 128 to 255 is NO_TENANT, charged to the port and never to tenant byte - 128."""
    world, alias = aliased_world(variant, tenant_byte)
    lane = world.lane(UPLINK)
    outcome = lane.send(out_of_range_frame(world, tenant_byte), 1000)
    assert outcome.reason == fmt.NO_TENANT
    assert not outcome.charged_to_tenant and outcome.egress == 0
    assert lane.port_counters()[fmt.NO_TENANT] == 1
    assert counted_tenants(lane) == set()

    good = lane.send(world.frame(world.r, world.b), 3000)
    assert (good.reason, good.tenant, good.egress) == (fmt.NONE, alias, 0x02)


@pytest.mark.parametrize("variant", BOTH)
@pytest.mark.parametrize("tenant_byte", [128, 133, 255])
@pytest.mark.parametrize("fault", ["runt", "fcs", "oversize"])
def test_out_of_range_header_errors_charged_to_port(variant, tenant_byte, fault):
    """An end-of-frame drop under an out-of-range header is charged to the port, so it never cuts tenant byte - 128 off."""
    world, alias = aliased_world(variant, tenant_byte)
    insert = INSERT[variant]
    lane = world.lane(UPLINK)
    if fault == "runt":
        data = out_of_range_frame(world, tenant_byte, 63 + insert)
        reason = fmt.RUNT
    elif fault == "oversize":
        data = out_of_range_frame(world, tenant_byte, 1523 + insert)
        reason = fmt.OVERSIZE
    else:
        data = break_fcs(out_of_range_frame(world, tenant_byte))
        reason = fmt.FCS
    for number in range(3):
        outcome = lane.send(data, 1000 + 3000 * number)
        assert outcome.reason == reason and not outcome.charged_to_tenant, number
    assert lane.port_counters()[reason] == 3
    assert counted_tenants(lane) == set()
    assert alias not in lane.engine.ports[UPLINK].cutoff
    assert lane.send(world.frame(world.r, world.b), 20000).reason == fmt.NONE


@pytest.mark.parametrize("variant", BOTH)
def test_tenant_byte_bit_seven_only(variant):
    """Tenant bytes 127 and 128 differ in bit 7 alone: the first is forwarded, the second is NO_TENANT."""
    world = World(variant)
    world.r = world.station(127, UPLINK, 1)
    world.b = world.station(127, 1, 1)
    world.r0 = world.station(0, UPLINK, 1)
    world.b0 = world.station(0, 1, 1)
    lane = world.lane(UPLINK)
    inner = world.inner(world.r, world.b)
    assert lane.send(on_uplink(variant, inner, 127), 1000).reason == fmt.NONE
    inner = world.inner(world.r0, world.b0)
    assert lane.send(on_uplink(variant, inner, 128), 3000).reason == fmt.NO_TENANT
    assert lane.send(on_uplink(variant, inner, 0), 5000).reason == fmt.NONE
    assert counted_tenants(lane) == {0, 127}
    assert lane.counters(0)[fmt.FWD_FRAMES] == 1


# ---- per-tenant state -------------------------------------------------------------
@pytest.mark.parametrize("variant", BOTH)
def test_buckets_and_counters_per_tenant(variant):
    """Tenants k and k + 64 keep their own bucket, guard, cut-off and counters on one port."""
    world = World(variant)
    stations = {}
    for tenant in EDGE_TENANTS + [1, 65]:
        stations[tenant] = (world.station(tenant, 0, 1), world.station(tenant, 1, 1))
        world.shapers[(0, tenant)] = (0, 84, 1, 16)
    lane = world.lane(0)

    # One smallest frame empties a bucket, the next is policed and cuts the tenant off
    at = 1000
    for tenant in (0, 127, 65):
        source, destination = stations[tenant]
        assert lane.send(world.frame(source, destination), at).reason == fmt.NONE
        assert lane.send(world.frame(source, destination), at + 200).reason == fmt.POLICED
        at += 400
    for tenant in (64, 63, 1):
        source, destination = stations[tenant]
        assert lane.send(world.frame(source, destination), at).reason == fmt.NONE, tenant
        at += 200
    for tenant in (0, 127, 65):
        source, destination = stations[tenant]
        assert lane.send(world.frame(source, destination), at).reason == fmt.CUTOFF, tenant
        at += 200

    assert lane.engine.ports[0].cutoff == {0, 127, 65}
    for tenant in (0, 127, 65):
        assert lane.counters(tenant) == [1, 64, 1, 0, 0, 1, 1, 1], tenant
    for tenant in (64, 63, 1):
        assert lane.counters(tenant) == [1, 64, 0, 0, 0, 0, 0, 0], tenant


@pytest.mark.parametrize("tenant", EDGE_TENANTS)
def test_shaper_writes_per_tenant(tenant):
    """RATE, BURST and GUARD written at tenant field T set tenant T alone, also for T of 64 and above."""
    ops = reg.OpList()
    for other in EDGE_TENANTS:
        for register, value in ((reg.SHAPER_RATE, 100 + other), (reg.SHAPER_BURST, 2000 + other),
                                (reg.SHAPER_GUARD, (12 << 16) | (other % 50 + 1))):
            ops.core_write(reg.core_address(reg.UNIT_SHAPER, 3, other, register), value)
    ops.core_write(reg.core_address(reg.UNIT_SHAPER, 3, tenant, reg.SHAPER_RATE), 7777)
    model = reg.RegisterModel(TAG, Config(TAG)).run(ops.ops)
    for other in EDGE_TENANTS:
        rate = 7777 if other == tenant else 100 + other
        assert model.config.shaper[(3, other)] == \
            ShaperSetting(rate, 2000 + other, other % 50 + 1, 12), other
    assert set(model.config.shaper) == {(3, other) for other in EDGE_TENANTS}


def test_core_address_tenant_field():
    """The core address holds the tenant in bits 22:16, so tenant 127 is 0x7F there and bit 23 stays clear."""
    address = reg.core_address(reg.UNIT_SHAPER, 5, 127, reg.SHAPER_BURST)
    assert address == (5 << 24) | (0x7F << 16) | 0x01
    assert reg.split_core_address(address) == (reg.UNIT_SHAPER, 5, 127, reg.SHAPER_BURST)


@pytest.mark.parametrize("tenant", [64, 127])
def test_commit_and_active_bit(tenant):
    """A commit of tenant 64 or 127 flips its own ACTIVE_GEN bit, word T / 32, bit T mod 32."""
    ops = reg.OpList()
    ops.write(reg.COMMIT, tenant)
    model = reg.RegisterModel(TAG, Config(TAG)).run(ops.ops)
    assert model.table.active[tenant] == 1
    assert sum(model.table.active) == 1
    for word in range(4):
        expected = 1 << (tenant % 32) if word == tenant // 32 else 0
        assert model.expected_register(reg.ACTIVE_GEN + word) == expected, word


# ---- the checker with tenants of both halves ---------------------------------------
@pytest.mark.parametrize("variant", BOTH)
def test_checker_counters_of_both_halves(tmp_path, variant):
    """The checker reads back the counters of tenants 63, 64 and 127 by their own labels and fails on a swapped value."""
    world = World(variant)
    case = CaseFiles(variant)
    sent = {63: 1, 64: 2, 127: 3}
    for tenant in sent:
        source, destination = world.station(tenant, 0, 1), world.station(tenant, 1, 1)
        for key, mask in world_keys(world, source, destination):
            case.entry(tenant, key, mask)
        case.shaper(0, tenant, 30000, 3000)
        for number in range(sent[tenant]):
            time = 10000 * (len(case.frames[0]) + 1)
            data = world.frame(source, destination)
            case.frame(0, time, data, "NONE %d 0 02" % tenant, {1: (time + 2000, data)})
    for tenant, count in sent.items():
        case.read(0x44, label(1, 0, tenant, fmt.FWD_FRAMES), count)
        case.read(0x45, label(1, 0, tenant, fmt.FWD_FRAMES, 1), 0)
    case.write(tmp_path)
    report = judge_case(tmp_path)
    assert not report.failures, report.failures

    case.readback[0] = (case.readback[0][0], sent[127])
    case.readback[4] = (case.readback[4][0], sent[63])
    case.write(tmp_path)
    report = judge_case(tmp_path)
    assert len(report.failures) == 2, report.failures


def world_keys(world, source, destination):
    """Table entries of a source and a destination station as World.station makes them."""
    if world.variant == TAG:
        return [(source.mac, 1 << source.port), (destination.mac, 1 << destination.port)]
    return [(source.ip, 1 << source.port),
            (tunnel_key(1, 2, 53, destination.ip), 1 << destination.port)]


@pytest.mark.parametrize("variant", BOTH)
@pytest.mark.parametrize("tenant_byte", [128, 192])
def test_checker_out_of_range_on_the_wire(tmp_path, variant, tenant_byte):
    """On the wire a header naming tenant 128 or 192 must be recorded as NO_TENANT with no copy; a forward to tenant 0 or 64 fails."""
    alias = tenant_byte & 0x7F
    world = World(variant)
    remote, server = world.station(alias, UPLINK, 1), world.station(alias, 1, 1)

    def build(fields, copies):
        case = CaseFiles(variant)
        for key, mask in world_keys(world, remote, server)[1:]:
            case.entry(alias, key, mask)
        case.shaper(UPLINK, alias, 30000, 3000)
        data = on_uplink(variant, world.inner(remote, server), tenant_byte)
        case.frame(UPLINK, 10000, data, fields, copies)
        case.read(0x44, label(2, UPLINK, fmt.NO_TENANT), 1)
        case.write(tmp_path)
        return judge_case(tmp_path), data

    report, _ = build("NO_TENANT - - 00", None)
    assert not report.failures, report.failures
    stripped = world.inner(remote, server)
    report, _ = build("NONE %d 0 02" % alias, {1: (12000, stripped)})
    assert report.failures


# ---- register fields of seven bits ----------------------------------------------------
@pytest.mark.parametrize("tenant", [0, 5, 127])
def test_register_tenant_bit_seven_dropped(tenant):
    """Core address bit 23, COMMIT bit 7 and TBL_CMD bit 15 are dropped, so a write for 128 + T reaches T."""
    ops = reg.OpList()
    address = reg.core_address(reg.UNIT_SHAPER, 4, tenant, reg.SHAPER_BURST) | (1 << 23)
    ops.core_write(address, 1234)
    ops.write(reg.COMMIT, 0x80 | tenant)
    model = reg.RegisterModel(TAG, Config(TAG)).run(ops.ops)
    assert model.config.shaper == {(4, tenant): ShaperSetting(0, 1234, 0, 0)}
    assert model.table.active[tenant] == 1 and sum(model.table.active) == 1
    assert model.unsynced[tenant] and sum(model.unsynced) == 1


@pytest.mark.parametrize("variant", BOTH)
@pytest.mark.parametrize("tenant", EDGE_TENANTS)
def test_checker_frame_paths(tmp_path, variant, tenant):
    """The checker takes the verdicts and edited copies of tenants 0, 63, 64 and 127 on server, uplink and broadcast paths, and refuses a copy tagged with tenant T +/- 64."""
    world = path_world(variant, tenant)
    stations = [world.a, world.b, world.r, world.servers, world.both]

    def build(tag_tenant):
        case = CaseFiles(variant)
        for station in stations:
            mask = {world.servers: 0x06, world.both: 0x84}.get(station, 1 << station.port)
            if variant == TAG:
                keys = [station.mac]
            else:
                keys = [tunnel_key(1, 2, 53, station.ip)]
                if station in (world.a, world.b):
                    keys.append(station.ip)
            for key in keys:
                case.entry(tenant, key, mask)
        for port in (0, UPLINK):
            case.shaper(port, tenant, 30000, 20000)
        time = 10000
        for port, source, destination, egress in (
                (0, world.a, world.b, {1: False}),
                (0, world.a, world.r, {UPLINK: True}),
                (0, world.a, world.both, {2: False, UPLINK: True}),
                (UPLINK, world.r, world.b, {1: False}),
                (UPLINK, world.r, world.servers, {1: False, 2: False})):
            data = world.frame(source, destination)
            copies = {}
            for copy_port, to_uplink in egress.items():
                named = tag_tenant if to_uplink else tenant
                copies[copy_port] = (time + 3000, expected_copy(
                    variant, data, port == UPLINK, to_uplink, named, port))
            mask = sum(1 << copy_port for copy_port in egress)
            case.frame(port, time, data, "NONE %d 0 %02x" % (tenant, mask), copies)
            time += 10000
        case.write(tmp_path)
        return judge_case(tmp_path)

    report = build(tenant)
    assert not report.failures, report.failures
    assert build(tenant ^ 64).failures


@pytest.mark.parametrize("variant", BOTH)
@pytest.mark.parametrize("swapped", [False, True])
def test_checker_shaper_write_in_traffic(tmp_path, variant, swapped):
    """A BURST write for tenant 127 during traffic refills tenant 127 alone, not tenant 63 of the same port."""
    world = World(variant)
    pairs = {tenant: (world.station(tenant, 0, 1), world.station(tenant, 1, 1))
             for tenant in (63, 127)}
    case = CaseFiles(variant)
    for tenant, (source, destination) in pairs.items():
        for key, mask in world_keys(world, source, destination):
            case.entry(tenant, key, mask)
        case.shaper(0, tenant, 0, 84)

    for number, line in enumerate(core_write_lines(0, 0, 127, 1, 84)):
        case.op(line, 100000 + 1300 * number, 101300 + 1300 * number)

    def send(time, tenant, forwarded):
        source, destination = pairs[tenant]
        data = world.frame(source, destination)
        if forwarded:
            case.frame(0, time, data, "NONE %d 0 02" % tenant, {1: (time + 2000, data)})
        else:
            case.frame(0, time, data, "POLICED %d 0 00" % tenant)

    send(10000, 63, True)
    send(20000, 127, True)
    send(30000, 127, False)
    send(150000, 127, not swapped)
    send(160000, 63, swapped)
    case.write(tmp_path)
    assert bool(judge_case(tmp_path).failures) == swapped
