# ===========================================================================
# test_station_capacity.py : rated stations placed with the builder's numbering
# ===========================================================================

import pytest

from tiemodel import formats as fmt
from tiemodel.host import HostModel
from tiemodel.stimulus import World

from builders import TAG, TUNNEL

SERVER_PORTS = range(7)
UPLINK = 7

# Stations per tenant and server port at the rated 8,192 entries (3.13)
RATED = {TAG: (9, 8192), TUNNEL: (4, 7168)}


def rated_entries(world, station):
    """The entries that 3.13 counts for a station: one in tag, source and host destination in tunnel."""
    entries = world.station_entries(station)
    if world.variant == TAG:
        return entries
    return {key: mask for key, mask in entries.items()
            if (key >> 48) & 3 == fmt.CLASS_HOST}


@pytest.mark.parametrize("variant", [TAG, TUNNEL])
def test_rated_stations_place(variant):
    """Every tenant with the rated number of stations on every server port is placed, and each source key finds its tenant."""
    per_port, total = RATED[variant]
    world = World(variant, [UPLINK])
    host = HostModel(variant)
    for tenant in range(fmt.CORE_TENANTS):
        entries = {}
        for port in SERVER_PORTS:
            for number in range(1, per_port + 1):
                entries.update(rated_entries(world, world.station(tenant, port, number)))
        if variant == TAG:
            entries.update(world.flood_entries(tenant))
        host.preload(tenant, entries)

    assert sum(len(entries) for entries in host.entries.values()) == total
    for tenant, entries in host.entries.items():
        for key in entries:
            if variant == TAG and fmt.is_group_mac(key):
                continue
            if variant == TUNNEL and (key >> 50) & 1 != fmt.KEY_SOURCE:
                continue
            index, stored = fmt.split_key(variant, key)
            found = host.table.lookup_source(index, stored)
            assert found.hit and found.way.tenant == tenant, (tenant, hex(key))


@pytest.mark.parametrize("variant", [TAG, TUNNEL])
def test_station_numbers_distinct(variant):
    """Stations differing in tenant, port or number, numbers up to 255, never share an address."""
    world = World(variant, [UPLINK])
    macs, ips = set(), set()
    for tenant in (0, 1, 63, 64, 127):
        for port in range(fmt.PORTS):
            for number in (0, 1, 9, 127, 128, 250, 255):
                station = world.station(tenant, port, number)
                macs.add(station.mac)
                ips.add(station.ip)
    assert len(macs) == len(ips) == 5 * fmt.PORTS * 7
