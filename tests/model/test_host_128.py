# ===========================================================================
# test_host_128.py : host model limits with 128 tenants
# ===========================================================================

import pytest

from tiemodel import registers as reg
from tiemodel.engine import Config, ShaperSetting
from tiemodel.host import HostError, HostModel, clear_cutoff, configure_shapers

from builders import TAG, TUNNEL, RegisterOracle, flood_key, keys_in_bucket, tunnel_key

BUCKET = 0x01234
REFUSED = [128, 255, -1, -64]
ACCEPTED = [0, 127]


def station_key(variant, tenant, number=1):
    if variant == TAG:
        return 0x0200_0000_0000 | tenant << 16 | number
    return (10 << 24) | (tenant << 16) | number


def destination_key(variant, tenant, number=1):
    if variant == TAG:
        return 0x0200_0000_0100 | tenant << 16 | number
    return tunnel_key(1, 2, 53, (10 << 24) | (tenant << 16) | (1 << 8) | number)


def written_tenants(ops):
    """Tenant fields of every table command, commit and core write."""
    tenants = []
    registers = {}
    for op in ops:
        if op.name != "wr":
            continue
        registers[op.a] = op.b
        if op.a == reg.TBL_CMD:
            tenants.append(("table", (op.b >> 8) & 0x7F))
        elif op.a == reg.COMMIT:
            tenants.append(("commit", op.b & 0x7F))
        elif op.a == reg.CORE_CMD and op.b & 1:
            address = registers.get(reg.CORE_ADDR, 0)
            tenants.append(("core", (address >> 16) & 0x7F))
    return tenants


def host_calls(variant):
    """Every host-model procedure that names a tenant, as (name, call)."""

    def preload(host, tenant):
        host.preload(tenant, {station_key(variant, tenant): 0x01})

    def update(host, tenant):
        host.update(tenant, {station_key(variant, tenant): 0x01,
                             destination_key(variant, tenant): 0x02})

    def stage(host, tenant):
        host.stage(tenant, {station_key(variant, tenant): 0x01})

    def commit(host, tenant):
        host.commit(tenant)

    def reconcile(host, tenant):
        host.reconcile(tenant)

    def rewrite(host, tenant):
        host.rewrite_tenant(tenant)

    def shaper(host, tenant):
        config = Config(variant)
        config.shaper[(2, tenant)] = ShaperSetting(1000, 1600, 3, 12)
        configure_shapers(host.ops, config)

    def cutoff(host, tenant):
        clear_cutoff(host.ops, 2, tenant)

    return [("preload", preload), ("update", update), ("stage", stage), ("commit", commit),
            ("reconcile", reconcile), ("rewrite", rewrite), ("shaper", shaper),
            ("cutoff", cutoff)]


CALL_NAMES = [name for name, _ in host_calls(TAG)]


def call_named(variant, name):
    return dict(host_calls(variant))[name]


# ---- tenant range ---------------------------------------------------------------
@pytest.mark.parametrize("variant", [TAG, TUNNEL])
@pytest.mark.parametrize("name", CALL_NAMES)
@pytest.mark.parametrize("tenant", REFUSED)
def test_tenant_range_refused(variant, name, tenant):
    """Tenants outside 0 to 127 are refused as TENANT_RANGE by every procedure, before any register operation."""
    host = HostModel(variant)
    host.preload(5, {station_key(variant, 5): 0x01})
    before = list(host.ops.ops)
    with pytest.raises(HostError) as error:
        call_named(variant, name)(host, tenant)
    assert error.value.name == "TENANT_RANGE"
    assert host.ops.ops == before


@pytest.mark.parametrize("variant", [TAG, TUNNEL])
@pytest.mark.parametrize("name", CALL_NAMES)
@pytest.mark.parametrize("tenant", ACCEPTED)
def test_tenant_range_accepted(variant, name, tenant):
    """Tenants 0 and 127 are accepted by every procedure, and every field it writes names that tenant."""
    host = HostModel(variant)
    if name in ("commit", "reconcile", "rewrite"):
        host.preload(tenant, {station_key(variant, tenant): 0x01})
    start = len(host.ops.ops)
    call_named(variant, name)(host, tenant)
    fields = written_tenants(host.ops.ops[start:])
    assert fields
    assert {field for _, field in fields} == {tenant}


def test_sync_of_tenant_128_leaves_tenant_0_unsynced():
    """A reconcile asked for tenant 128 while tenant 0 awaits its sync must be refused, not report tenant 0 as synced."""
    keys = keys_in_bucket(BUCKET, 2)
    host = HostModel(TAG)
    host.preload(0, {keys[0]: 0x01})
    host.stage(0, {keys[0]: 0x01, keys[1]: 0x02})
    host.commit(0)
    with pytest.raises(HostError):
        host.reconcile(128)
    model = reg.RegisterModel(TAG, Config(TAG)).run(host.ops.ops)
    assert model.unsynced[0]


def test_tenant_127_table_and_commit():
    """Tenant 127 is staged, committed and reconciled through its own TBL_CMD and COMMIT fields, with tenant 63 unchanged."""
    host = HostModel(TAG)
    keys = keys_in_bucket(BUCKET, 3)
    host.preload(63, {keys[0]: 0x01})
    host.preload(127, {keys[1]: 0x02})
    host.update(127, {keys[1]: 0x02, keys[2]: 0x04})
    oracle = RegisterOracle()
    for op in host.ops.ops:
        oracle.apply(op)
    assert oracle.active[127] == 1 and oracle.active[63] == 0
    assert oracle.visible(127) == {keys[1]: 0x02, keys[2]: 0x04}
    assert oracle.visible(63) == {keys[0]: 0x01}
    model = reg.RegisterModel(TAG, Config(TAG)).run(host.ops.ops)
    assert model.expected_register(reg.ACTIVE_GEN + 3) == 1 << 31
    assert model.expected_register(reg.ACTIVE_GEN + 1) == 0
    assert model.expected_register(reg.UNSYNCED + 3) == 0


# ---- pooled buffering at 128 tenants -------------------------------------------------
def converging_config(variant, ports, per_port, top=True):
    """per_port tenants on each of the given server ports, each bursting one smallest frame to uplink 7."""
    config = Config(variant)
    config.uplink[7] = True
    burst = 64 + (8 if variant == TAG else 24) + 20
    tenants = range(128 - per_port, 128) if top else range(per_port)
    entries = {}
    for port in ports:
        for tenant in tenants:
            config.shaper[(port, tenant)] = ShaperSetting(100, burst, 0, 0)
            entries[tenant] = {destination_key(variant, tenant): 0x80}
    return config, entries


def burst_warnings(variant, config, entries):
    from tiemodel.host import check_limits
    return [text for text in check_limits(variant, config, entries)
            if text.startswith("BURST_LIMIT")]


@pytest.mark.parametrize("variant", [TAG, TUNNEL])
@pytest.mark.parametrize("top", [True, False])
@pytest.mark.parametrize("ports, limit", [((0, 1, 2, 3, 4, 5, 6), 59), ((0, 1, 2), 96)])
def test_burst_limit_converging_ports(variant, top, ports, limit):
    """Seven server ports bursting one smallest frame each to the uplink carry 59 such tenants a port, three ports 96, and one more warns."""
    config, entries = converging_config(variant, ports, limit, top)
    assert burst_warnings(variant, config, entries) == []
    config, entries = converging_config(variant, ports, limit + 1, top)
    warnings = burst_warnings(variant, config, entries)
    assert len(warnings) == 1 and "egress port 7" in warnings[0]


@pytest.mark.parametrize("variant", [TAG, TUNNEL])
def test_burst_limit_counts_upper_tenants(variant):
    """Tenants 64 to 127 count toward the pooled-buffer condition as tenants 0 to 63 do."""
    config, entries = converging_config(variant, (0, 1, 2, 3, 4, 5, 6), 59, top=False)
    for port in range(7):
        config.shaper[(port, 100)] = ShaperSetting(100, 108, 0, 0)
    entries[100] = {destination_key(variant, 100): 0x80}
    assert len(burst_warnings(variant, config, entries)) == 1


# ---- table capacity at 128 tenants ---------------------------------------------------
def spread_stations(variant, generator, count):
    """Station addresses drawn evenly, as the capacity derivation assumes."""
    stations = set()
    while len(stations) < count:
        if variant == TAG:
            value = (generator.getrandbits(48) | (2 << 40)) & ~(1 << 40)
        else:
            value = (10 << 24) | generator.getrandbits(24)
        stations.add(value)
    return sorted(stations)


def station_entries(variant, station, port):
    if variant == TAG:
        return {station: 1 << port}
    return {station: 1 << port, tunnel_key(1, 2, 53, station): 1 << port}


@pytest.mark.parametrize("variant, per_port", [(TAG, 9), (TUNNEL, 4)])
def test_rated_configuration_fits(variant, per_port):
    """128 tenants on all seven server ports at the rated 8,192 entries (tag: 9 stations and a flood entry, tunnel: 4 stations of two entries) are placed, and tenant 127 can then replace every station."""
    import random
    generator = random.Random(128)
    stations = iter(spread_stations(variant, generator, 128 * 7 * per_port + 7 * per_port))
    host = HostModel(variant)
    tables = {}
    for tenant in range(128):
        entries = {}
        for port in range(7):
            for _ in range(per_port):
                entries.update(station_entries(variant, next(stations), port))
        if variant == TAG:
            entries[flood_key(tenant)] = 0x7F
        host.preload(tenant, entries)
        tables[tenant] = entries
    total = sum(len(entries) for entries in tables.values())
    assert total == (8192 if variant == TAG else 7168)

    replaced = {}
    for port in range(7):
        for _ in range(per_port):
            replaced.update(station_entries(variant, next(stations), port))
    if variant == TAG:
        replaced[flood_key(127)] = 0x7F
    host.update(127, replaced)

    oracle = RegisterOracle()
    for op in host.ops.ops:
        oracle.apply(op)
    assert oracle.visible(127) == replaced
    assert oracle.visible(64) == tables[64]
    assert oracle.visible(0) == tables[0]
    live = sum(1 for _, value in oracle.ways() if value >> 52)
    assert live == total


def test_changed_key_needs_second_way():
    """A changed entry of tenant 127 needs a second way until its sync, so a set with no free slot refuses the change and writes nothing."""
    keys = keys_in_bucket(BUCKET, 6)
    host = HostModel(TAG)
    host.preload(64, {key: 0x01 for key in keys[:5]})
    host.preload(127, {keys[5]: 0x02})
    before = len(host.ops.ops)
    with pytest.raises(HostError) as error:
        host.update(127, {keys[5]: 0x04})
    assert error.value.name == "NO_FREE_WAY"
    assert not [op for op in host.ops.ops[before:] if op.name == "wr" and op.a == reg.TBL_CMD]
    host.update(64, {key: 0x01 for key in keys[:4]})
    host.update(127, {keys[5]: 0x04})
    oracle = RegisterOracle()
    for op in host.ops.ops:
        oracle.apply(op)
    assert oracle.visible(127) == {keys[5]: 0x04}
