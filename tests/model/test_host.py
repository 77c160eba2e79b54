# ===========================================================================
# test_host.py : placement, update procedure and configuration limits
# ===========================================================================

import pytest

from tiemodel import formats as fmt
from tiemodel import registers as reg
from tiemodel.engine import Config, ShaperSetting
from tiemodel.host import HostError, HostModel, check_limits, configure_shapers
from tiemodel.table import overflow_position

from builders import (TAG, TUNNEL, RegisterOracle, flood_key, join, keys_in_bucket, split,
                      tunnel_key, way_fields)

BUCKET = 0x0ABCD
TBL_CMD = 0x25
TBL_STATUS = 0x26
COMMIT = 0x28
COMMIT_STATUS = 0x29


def replay(ops, oracle=None):
    oracle = oracle or RegisterOracle()
    for op in ops:
        oracle.apply(op)
    return oracle


def bucket_ways(oracle, index):
    value = oracle.buckets.get(index, 0)
    return way_fields(value & ((1 << 54) - 1)), way_fields(value >> 54)


# ---- placement ----------------------------------------------------------------
def test_placement_order():
    """An entry goes to way 0, then way 1, then the lowest free overflow way."""
    keys = keys_in_bucket(BUCKET, 4)
    host = HostModel(TAG)
    for tenant, key in enumerate(keys, 1):
        host.preload(tenant, {key: 1 << tenant})
    oracle = replay(host.ops.ops)
    way0, way1 = bucket_ways(oracle, BUCKET)
    assert way0 == (3, 1, split(keys[0])[1], 0x02)
    assert way1 == (3, 2, split(keys[1])[1], 0x04)
    first = overflow_position(BUCKET, 0)
    assert oracle.overflow[first] == (BUCKET, (3 << 52) | (3 << 45) | (split(keys[2])[1] << 8)
                                      | 0x08)
    assert oracle.overflow[first + 1][0] == BUCKET
    assert way_fields(oracle.overflow[first + 1][1])[1] == 4


def test_overflow_lowest_free_slot():
    """A freed overflow way is the next one used."""
    keys = keys_in_bucket(BUCKET, 5)
    host = HostModel(TAG)
    host.preload(1, {keys[0]: 1, keys[1]: 1, keys[2]: 1, keys[3]: 1})
    host.update(1, {keys[0]: 1, keys[1]: 1, keys[3]: 1})
    host.update(1, {keys[0]: 1, keys[1]: 1, keys[3]: 1, keys[4]: 1})
    oracle = replay(host.ops.ops)
    assert set(oracle.visible(1)) == {keys[0], keys[1], keys[3], keys[4]}
    occupied = {slot: way_fields(way)[2] for slot, (_, way) in oracle.overflow.items()
                if way_fields(way)[0]}
    first = overflow_position(BUCKET, 0)
    assert sorted(occupied) == [first, first + 1]


def test_no_free_way():
    """A key is refused with NO_FREE_WAY when both ways and the four overflow ways of its set are taken."""
    keys = keys_in_bucket(BUCKET, 7)
    host = HostModel(TAG)
    host.preload(1, {key: 1 for key in keys[:6]})
    oracle = replay(host.ops.ops)
    assert len(oracle.visible(1)) == 6
    with pytest.raises(HostError) as error:
        host.preload(2, {keys[6]: 1})
    assert error.value.name == "NO_FREE_WAY"


def test_other_bucket_still_placed():
    """A full bucket does not stop placement in a bucket with a free way."""
    keys = keys_in_bucket(BUCKET, 6)
    host = HostModel(TAG)
    host.preload(1, {key: 1 for key in keys})
    other = keys_in_bucket(BUCKET + 1, 2)
    host.preload(2, {key: 2 for key in other})
    assert set(replay(host.ops.ops).visible(2)) == set(other)


# ---- register operations ------------------------------------------------------
@pytest.mark.parametrize("variant", [TAG, TUNNEL])
def test_register_encoding(variant):
    """A bucket write is TBL_INDEX, TBL_DATA0 to 3 and TBL_CMD with the tenant, then a poll of TBL_STATUS."""
    if variant == TAG:
        entries = {0x0200_0001_0001: 0x01, 0x0200_0001_0101: 0x02, flood_key(1): 0x83}
    else:
        entries = {0x0A01_0001: 0x01, tunnel_key(1, 2, 53, 0x0A01_0101): 0x02,
                   tunnel_key(1, 1, 80, 0x0A01_0101): 0x02}
    host = HostModel(variant)
    host.preload(1, entries)
    ops = host.ops.ops
    oracle = replay(ops)
    assert oracle.visible(1) == entries
    assert all(masks == [3] for masks in oracle.masks(1).values())
    for number, op in enumerate(ops):
        if op.name == "wr" and op.a == TBL_CMD:
            assert op.b & 0xFF == 1 and (op.b >> 8) & 0x7F == 1
            following = ops[number + 1]
            assert (following.name, following.a, following.b & 1, following.c) == \
                ("poll", TBL_STATUS, 1, 0)


def test_register_model_agrees():
    """The register-file model decodes the host's writes into the same table."""
    keys = keys_in_bucket(BUCKET, 5)
    host = HostModel(TAG)
    host.preload(1, {keys[0]: 1, keys[1]: 1, keys[2]: 1})
    host.update(1, {keys[0]: 1, keys[3]: 2, keys[4]: 4})
    oracle = replay(host.ops.ops)
    model = reg.RegisterModel(TAG, Config(TAG)).run(host.ops.ops)
    assert model.table.active[1] == oracle.active[1] == 1
    found = {}
    for index, pair in model.table.buckets.items():
        for way in pair:
            if not way.free():
                found.setdefault(join(index, way.stored), []).append(way.gen_mask)
    for index, way in model.table.overflow:
        if not way.free():
            found.setdefault(join(index, way.stored), []).append(way.gen_mask)
    assert found == oracle.masks(1)


# ---- update procedure ---------------------------------------------------------------
def test_stage_generation_masks():
    """Staging leaves removed and changed entries in the active generation only and writes new ones in the inactive one."""
    keys = keys_in_bucket(BUCKET, 4)
    kept, removed, changed, added = keys
    host = HostModel(TAG)
    host.preload(1, {kept: 0x01, removed: 0x01, changed: 0x01})
    host.stage(1, {kept: 0x01, changed: 0x04, added: 0x02})
    oracle = replay(host.ops.ops)
    assert oracle.masks(1) == {kept: [3], removed: [1], changed: [1, 2], added: [2]}
    assert oracle.visible(1) == {kept: 0x01, removed: 0x01, changed: 0x01}

    host.commit(1)
    oracle = replay(host.ops.ops)
    assert oracle.visible(1) == {kept: 0x01, changed: 0x04, added: 0x02}

    host.reconcile(1)
    oracle = replay(host.ops.ops)
    assert oracle.masks(1) == {kept: [3], changed: [3], added: [3]}
    assert oracle.visible(1) == {kept: 0x01, changed: 0x04, added: 0x02}


def test_second_update():
    """After update 1 (remove B, add C) and update 2 (add D) the tenant sees A, C and D, never B after commit 1, always C."""
    a, b, c, d = keys_in_bucket(BUCKET, 4)
    host = HostModel(TAG)
    host.preload(1, {a: 0x01, b: 0x01})
    start = len(host.ops.ops)
    host.update(1, {a: 0x01, c: 0x01})
    host.update(1, {a: 0x01, c: 0x01, d: 0x01})
    ops = host.ops.ops

    oracle = replay(ops[:start])
    assert set(oracle.visible(1)) == {a, b} and oracle.active[1] == 0
    phases = [{a, b}, {a, c}, {a, c, d}]
    commits = 0
    for number, op in enumerate(ops[start:], start):
        if op.name == "wr" and op.a == COMMIT and (op.b >> 8) & 3 == 0:
            commits += 1
        oracle.apply(op)
        assert set(oracle.visible(1)) == phases[commits], "after operation %d" % number
    assert commits == 2
    assert set(oracle.visible(1)) == {a, c, d}
    assert oracle.active[1] == 0


def test_update_order():
    """Stage writes precede the commit, nothing is written until the commit is done, and sync follows the reconcile."""
    a, b, c = keys_in_bucket(BUCKET, 3)
    host = HostModel(TAG)
    host.preload(1, {a: 0x01, b: 0x01})
    start = len(host.ops.ops)
    host.update(1, {a: 0x01, c: 0x01})
    steps = []
    for op in host.ops.ops[start:]:
        if op.name == "wr" and op.a == TBL_CMD:
            steps.append("write")
        elif op.name == "wr" and op.a == COMMIT:
            steps.append(("commit", "sync", "clear")[(op.b >> 8) & 3])
        elif op.name == "poll" and op.a == COMMIT_STATUS:
            steps.append("done")
    commit = steps.index("commit")
    assert steps[commit + 1] == "done"
    assert "write" in steps[:commit] and "write" in steps[commit + 2:]
    assert steps[-2:] == ["sync", "done"]
    assert steps.count("commit") == 1


# ---- register file: refused commits ---------------------------------------------------
def test_second_commit_refused_until_sync():
    """A second commit of a tenant is refused until the host has reported sync done."""
    ops = reg.OpList()
    ops.write(COMMIT, 5)
    ops.write(COMMIT, 5)
    model = reg.RegisterModel(TAG, Config(TAG)).run(ops.ops)
    assert model.table.active[5] == 1
    assert model.last_commit_refused
    assert model.expected_register(reg.UNSYNCED) == 1 << 5
    ops.write(COMMIT, 5 | (1 << 8))
    ops.write(COMMIT, 5)
    model = reg.RegisterModel(TAG, Config(TAG)).run(ops.ops)
    assert model.table.active[5] == 0
    assert not model.last_commit_refused


def test_write_lost_in_sram_reset():
    """A table write lost in an SRAM-domain reset sets ABORTED, which refuses the commit until cleared."""
    keys = keys_in_bucket(BUCKET, 2)
    host = HostModel(TAG)
    host.preload(3, {keys[0]: 1})
    host.ops.write(reg.SOFT_RESET, 1 << 10)
    host.stage(3, {keys[0]: 1, keys[1]: 1}, expect_lost=True)
    host.ops.write(reg.SOFT_RESET, 0)
    host.ops.write(COMMIT, 3)
    model = reg.RegisterModel(TAG, Config(TAG)).run(host.ops.ops)
    assert model.expected_register(reg.ABORTED) == 1 << 3
    assert model.last_commit_refused and model.table.active[3] == 0
    assert model.last_write_lost

    host.rewrite_tenant(3)
    host.commit(3)
    host.reconcile(3)
    model = reg.RegisterModel(TAG, Config(TAG)).run(host.ops.ops)
    assert model.expected_register(reg.ABORTED) == 0
    assert model.table.active[3] == 1
    assert model.table.entries(3, 1) == {split(keys[0]): 1, split(keys[1]): 1}


# ---- entry checks -------------------------------------------------------------------
def test_key_in_use():
    """A key that a source lookup can match may belong to one tenant only."""
    host = HostModel(TAG)
    host.preload(1, {0x0200_0001_0001: 1})
    with pytest.raises(HostError) as error:
        host.preload(2, {0x0200_0001_0001: 2})
    assert error.value.name == "KEY_IN_USE"


def test_destination_key_shared():
    """A tunnel destination key is not matched by source lookups, so two tenants may share it."""
    host = HostModel(TUNNEL)
    key = tunnel_key(1, 2, 53, 0x0A00_0001)
    host.preload(1, {key: 1})
    host.preload(2, {key: 2})
    oracle = replay(host.ops.ops)
    assert oracle.visible(1) == {key: 1} and oracle.visible(2) == {key: 2}


def test_group_address_refused():
    """A tag key with the group bit is refused unless it is a flood key."""
    host = HostModel(TAG)
    host.preload(1, {flood_key(1): 0x83})
    with pytest.raises(HostError) as error:
        host.preload(3, {0x0100_5E00_0001: 1})
    assert error.value.name == "GROUP_ADDRESS"


def test_tenant_range():
    """Tenants at or above CORE_TENANTS are refused."""
    with pytest.raises(HostError) as error:
        HostModel(TAG).preload(128, {0x0200_0040_0001: 1})
    assert error.value.name == "TENANT_RANGE"


def test_rate_range():
    """A committed rate that does not fit 16 bits is refused."""
    config = Config(TAG)
    config.shaper[(0, 1)] = ShaperSetting(0x10000, 1600, 0, 0)
    with pytest.raises(HostError) as error:
        configure_shapers(reg.OpList(), config)
    assert error.value.name == "RATE_RANGE"


# ---- configuration limits ------------------------------------------------------------
def rate_config(rates):
    """Tenants on server ports 1 to 6 that each reach the uplink, port 7."""
    config = Config(TAG)
    config.uplink[7] = True
    entries = {}
    for tenant, (port, rate) in enumerate(rates, 1):
        config.shaper[(port, tenant)] = ShaperSetting(rate, 1600, 0, 0)
        entries[tenant] = {0x0200_0000_0000 | tenant << 16 | port << 8: 1 << port,
                           0x0201_0000_0000 | tenant << 16 | 0x0701: 0x80}
    return config, entries


def test_rate_limit_at_65522():
    """Committed rates that reach one egress port may sum to 65,522 and no more."""
    config, entries = rate_config([(1, 32761), (2, 32761)])
    check_limits(TAG, config, entries)
    config, entries = rate_config([(1, 32761), (2, 32762)])
    with pytest.raises(HostError) as error:
        check_limits(TAG, config, entries)
    assert error.value.name == "RATE_LIMIT"


def test_rate_limit_counts_only_reaching_senders():
    """Only tenants with a destination entry for the egress port count, and never uplink to uplink."""
    config, entries = rate_config([(1, 40000), (2, 20000)])
    config.shaper[(3, 3)] = ShaperSetting(30000, 1600, 0, 0)
    entries[3] = {0x0200_0003_0301: 0x08, 0x0200_0003_0401: 0x10}
    config.shaper[(7, 1)] = ShaperSetting(30000, 1600, 0, 0)
    check_limits(TAG, config, entries)
    entries[3][0x0201_0003_0701] = 0x80
    with pytest.raises(HostError) as error:
        check_limits(TAG, config, entries)
    assert error.value.name == "RATE_LIMIT"


def test_no_per_ingress_limit():
    """Uplink tenants that fill each of seven server ports to the limit are accepted, seven line rates on one port."""
    config = Config(TAG)
    config.uplink[7] = True
    entries = {}
    for tenant in range(1, 8):
        server = tenant - 1
        config.shaper[(7, tenant)] = ShaperSetting(65522, 1600, 0, 0)
        entries[tenant] = {0x0200_0000_0000 | tenant << 16 | server << 8 | 1: 1 << server}
    check_limits(TAG, config, entries)
    assert sum(setting.rate for setting in config.shaper.values()) == 7 * 65522


def worst_stored(burst, largest=1546, page=128):
    """Most buffer bytes that any mix of frames with charges within the burst can take."""
    items = [(64 + 20, page)]
    for pages in range(2, 14):
        length = page * (pages - 1) + 1
        if length <= largest:
            items.append((length + 20, pages * page))
    best = [0] * (burst + 1)
    for budget in range(burst + 1):
        for charge, stored in items:
            if charge <= budget:
                best[budget] = max(best[budget], best[budget - charge] + stored)
    return max(burst, best[burst])


def burst_config(count, burst, rate=1000):
    config = Config(TAG)
    config.uplink[7] = True
    entries = {}
    for tenant in range(1, count + 1):
        config.shaper[(0, tenant)] = ShaperSetting(rate, burst, 0, 0)
        entries[tenant] = {0x0200_0000_0001 | tenant << 16: 0x01,
                           0x0201_0000_0701 | tenant << 16: 0x80}
    return config, entries


def expected_warning(count, burst):
    return max(0, count * worst_stored(burst) - 4096) > 24576


@pytest.mark.parametrize("count, burst", [(1, 1600), (11, 1490), (12, 1490)])
def test_burst_limit(count, burst):
    """Beyond sum of max(0, S_p - C) <= Q (C = 4,096, Q = 24,576 stored bytes) the host model warns."""
    config, entries = burst_config(count, burst)
    warnings = check_limits(TAG, config, entries)
    warned = any(text.startswith("BURST_LIMIT") for text in warnings)
    assert warned == expected_warning(count, burst)
    assert warned == (count == 12)


def test_burst_limit_mixed_frames():
    """The burst limit holds for the worst mix of frame lengths, not only for one length."""
    # 1,574 charged bytes hold ten 129-byte frames and one 64-byte frame: 21 pages
    assert worst_stored(1574) == 21 * 128
    config, entries = burst_config(11, 1574)
    warnings = check_limits(TAG, config, entries)
    assert expected_warning(11, 1574)
    assert any(text.startswith("BURST_LIMIT") for text in warnings)


def test_burst_limit_two_congested_egress_ports():
    """The 32-page cap is shared by the egress ports that one ingress buffer can burst to (R19)."""
    config, entries = burst_config(11, 1490)
    assert not any(text.startswith("BURST_LIMIT") for text in check_limits(TAG, config, entries))
    # A tenant of the same port bursting 8 pages to egress 1 leaves egress 7 only 24 pages
    # of the cap, so the 11 bursts need 25,088 bytes of the 24,576-byte egress queue.
    assert worst_stored(600) == 8 * 128
    config.shaper[(0, 20)] = ShaperSetting(1000, 600, 0, 0)
    entries[20] = {0x0200_0000_0001 | 20 << 16: 0x01, 0x0200_0000_0101 | 20 << 16: 0x02}
    warnings = check_limits(TAG, config, entries)
    assert any(text.startswith("BURST_LIMIT: bursts to egress port 7") for text in warnings)


# ---- core register writes -------------------------------------------------------------
def core_write(ops, unit, port, tenant, register, value):
    ops.write(reg.CORE_ADDR, (unit << 28) | (port << 24) | (tenant << 16) | register)
    ops.write(reg.CORE_WDATA, value)
    ops.write(reg.CORE_CMD, 1)


def test_shaper_registers():
    """RATE, BURST and GUARD are written through the core address, and a window above 16 is stored as 16."""
    ops = reg.OpList()
    core_write(ops, 0, 3, 9, 0x00, 0x1234)
    core_write(ops, 0, 3, 9, 0x01, 0x0640)
    core_write(ops, 0, 3, 9, 0x02, (20 << 16) | 5)
    core_write(ops, 0, 4, 9, 0x02, (12 << 16) | 7)
    model = reg.RegisterModel(TAG, Config(TAG)).run(ops.ops)
    assert model.config.shaper[(3, 9)] == ShaperSetting(0x1234, 0x640, 5, 16)
    assert model.config.shaper[(4, 9)] == ShaperSetting(0, 0, 7, 12)


def test_core_writes_ignored(monkeypatch):
    """Writes to a tenant at or above CORE_TENANTS, to an unlisted register or of 0 to CUTOFF have no effect."""
    # Every 7-bit tenant is valid at 128 tenants, so the 64-tenant build is used
    monkeypatch.setattr(fmt, "CORE_TENANTS", 64)
    ops = reg.OpList()
    core_write(ops, 0, 1, 64, 0x00, 1000)
    core_write(ops, 0, 1, 5, 0x03, 1000)
    ops.add("go")
    core_write(ops, 3, 1, 5, 0x00, 0)
    core_write(ops, 3, 1, 6, 0x00, 1)
    model = reg.RegisterModel(TAG, Config(TAG)).run(ops.ops)
    assert model.config.shaper == {}
    clears = [(event.port, event.tenant) for event in model.events
              if event.kind == "clear_cutoff"]
    assert clears == [(1, 6)]


def test_refused_update_has_no_effect():
    """An update refused with NO_FREE_WAY writes nothing, and a later update still gives the requested table."""
    keys = keys_in_bucket(BUCKET, 7)
    host = HostModel(TAG)
    host.preload(1, {key: 1 for key in keys[:6]})
    before = len(host.ops.ops)
    wanted = {key: 1 for key in keys[1:7]}
    with pytest.raises(HostError) as error:
        host.update(1, wanted)
    assert error.value.name == "NO_FREE_WAY"
    assert not [op for op in host.ops.ops[before:] if op.name == "wr" and op.a == TBL_CMD]

    other = keys_in_bucket(BUCKET + 2, 1)[0]
    host.update(1, {**{key: 1 for key in keys[:6]}, other: 2})
    assert replay(host.ops.ops).visible(1) == {**{key: 1 for key in keys[:6]}, other: 2}
