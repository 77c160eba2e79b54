# ===========================================================================
# test_host_128.py : host model limits with 128 tenants
# ===========================================================================

import pytest

from tiemodel import registers as reg
from tiemodel.engine import Config, ShaperSetting
from tiemodel.host import HostError, HostModel, clear_cutoff, configure_shapers

from builders import TAG, TUNNEL, RegisterOracle, keys_in_bucket, tunnel_key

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
