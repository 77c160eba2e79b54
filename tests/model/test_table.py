# ===========================================================================
# test_table.py : ways, buckets, SRAM layout and lookups
# ===========================================================================

from tiemodel import formats as fmt
from tiemodel.table import TableImage

from builders import keys_in_bucket, split, way_value

STORED = 0x1_2345_6789


# ---- ways and buckets -------------------------------------------------------
def test_way_bit_positions():
    """A way holds the generation mask in 53:52, tenant in 51:45, stored key in 44:8, port mask in 7:0."""
    way = fmt.Way(2, 0x55, STORED, 0xA5)
    assert fmt.pack_way(way) == (2 << 52) | (0x55 << 45) | (STORED << 8) | 0xA5
    assert fmt.pack_way(fmt.Way(3, 0x7F, (1 << 37) - 1, 0xFF)) == (1 << 54) - 1
    assert fmt.pack_way(fmt.Way(1, 0, 0, 0)) == 1 << 52
    assert fmt.unpack_way(way_value(1, 0x2A, STORED, 0x81)) == fmt.Way(1, 0x2A, STORED, 0x81)


def test_free_way():
    """A way with generation mask zero is free."""
    assert fmt.Way(0, 5, STORED, 0xFF).free()
    assert not fmt.Way(1, 0, 0, 0).free()


def test_bucket_bit_positions():
    """A bucket holds way 0 in bits 53:0 and way 1 in bits 107:54."""
    way0 = fmt.Way(1, 3, STORED, 0x0F)
    way1 = fmt.Way(2, 4, STORED + 1, 0xF0)
    value = fmt.pack_bucket(way0, way1)
    assert value == way_value(1, 3, STORED, 0x0F) | (way_value(2, 4, STORED + 1, 0xF0) << 54)
    assert fmt.unpack_bucket(value) == (way0, way1)


def test_sram_addresses():
    """Bucket b is at SRAM addresses 3b to 3b+2 holding bucket bits 35:0, 71:36 and 107:72."""
    table = TableImage()
    way0 = fmt.Way(3, 0x7F, (1 << 37) - 1, 0xFF)
    way1 = fmt.Way(1, 0x01, 0x1_0000_0001, 0x80)
    table.write_bucket(5, way0, way1)
    value = way_value(3, 0x7F, (1 << 37) - 1, 0xFF) | (way_value(1, 1, 0x1_0000_0001, 0x80) << 54)
    words = dict(table.sram_words())
    assert set(words) <= {15, 16, 17}
    for offset in range(3):
        assert words.get(15 + offset, 0) == (value >> (36 * offset)) & ((1 << 36) - 1)


def test_last_bucket_below_unused_space():
    """The last bucket, 131,071, ends below address 393,216."""
    table = TableImage()
    table.write_bucket(131071, fmt.Way(3, 1, (1 << 37) - 1, 0xFF),
                       fmt.Way(3, 1, (1 << 37) - 1, 0xFF))
    addresses = [address for address, _ in table.sram_words()]
    assert addresses == [393213, 393214, 393215]


# ---- lookups ----------------------------------------------------------------
def test_source_uses_own_tenant_active_generation():
    """A source match needs the bit of the active generation of the way's own tenant."""
    key = keys_in_bucket(0x100, 1)[0]
    index, stored = split(key)
    table = TableImage()
    table.write_bucket(index, fmt.Way(2, 3, stored, 0x01), fmt.FREE_WAY)
    assert not table.lookup_source(index, stored).hit
    table.set_active(5, 1)
    assert not table.lookup_source(index, stored).hit
    table.set_active(3, 1)
    result = table.lookup_source(index, stored)
    assert result.hit and result.gen == 1 and result.way.tenant == 3


def test_destination_uses_given_tenant_and_generation():
    """A destination match needs the given tenant and the bit of the given generation."""
    key = keys_in_bucket(0x200, 1)[0]
    index, stored = split(key)
    table = TableImage()
    table.write_bucket(index, fmt.Way(1, 3, stored, 0x04), fmt.FREE_WAY)
    assert table.lookup_destination(index, stored, 3, 0).hit
    assert not table.lookup_destination(index, stored, 3, 1).hit
    assert not table.lookup_destination(index, stored, 4, 0).hit
    table.set_active(3, 1)
    assert table.lookup_destination(index, stored, 3, 0).hit


def test_probe_order():
    """Way 0, way 1 and then the overflow ways of the bucket by slot are probed, and the first match wins."""
    key = keys_in_bucket(0x300, 1)[0]
    index, stored = split(key)
    table = TableImage()
    table.write_bucket(index, fmt.Way(3, 1, stored, 0x01), fmt.Way(3, 1, stored, 0x02))
    table.write_overflow(9, index, fmt.Way(3, 1, stored, 0x04))
    table.write_overflow(4, index, fmt.Way(3, 1, stored, 0x08))
    assert table.lookup_destination(index, stored, 1, 0).way.port_mask == 0x01

    table.write_bucket(index, fmt.Way(2, 1, stored, 0x01), fmt.Way(3, 1, stored, 0x02))
    assert table.lookup_destination(index, stored, 1, 0).way.port_mask == 0x02

    table.write_bucket(index, fmt.Way(2, 1, stored, 0x01), fmt.Way(2, 1, stored, 0x02))
    assert table.lookup_destination(index, stored, 1, 0).way.port_mask == 0x08
    assert table.lookup_source(index, stored).way.port_mask == 0x08


def test_overflow_only_for_its_bucket():
    """An overflow way is probed only for the bucket index it carries."""
    first, second = keys_in_bucket(0x400, 2)
    index, stored = split(first)
    table = TableImage()
    table.write_overflow(0, index + 1, fmt.Way(3, 1, stored, 0x01))
    assert not table.lookup_source(index, stored).hit
    table.write_overflow(1, index, fmt.Way(3, 1, stored, 0x02))
    assert table.lookup_source(index, stored).way.port_mask == 0x02
    assert not table.lookup_source(index, split(second)[1]).hit


def test_first_match_across_tenants():
    """A source lookup takes the first way live in its own tenant's active generation."""
    key = keys_in_bucket(0x500, 1)[0]
    index, stored = split(key)
    table = TableImage()
    table.write_bucket(index, fmt.Way(2, 1, stored, 0x01), fmt.Way(1, 2, stored, 0x02))
    result = table.lookup_source(index, stored)
    assert result.way.tenant == 2 and result.gen == 0


def test_free_way_never_matches():
    """A free way never matches, even a stored key of zero."""
    table = TableImage()
    assert not table.lookup_source(7, 0).hit
    assert not table.lookup_destination(7, 0, 0, 0).hit
    assert not table.lookup_destination(7, 0, 0, 1).hit


# ---- descriptor and egress header -------------------------------------------
def test_descriptor_layout():
    """The descriptor holds reason 39:36, tenant 35:29, gen 28, egress 27:20 and length 10:0."""
    descriptor = fmt.Descriptor(11, 0x45, 1, 0x81, 1522)
    value = (11 << 36) | (0x45 << 29) | (1 << 28) | (0x81 << 20) | 1522
    assert fmt.pack_descriptor(descriptor) == value
    assert fmt.unpack_descriptor(value) == descriptor
    assert fmt.pack_descriptor(fmt.Descriptor(15, 0x7F, 1, 0xFF, 2047)) >> 40 == 0


def test_egress_header_layout():
    """The egress header holds length 31:21, tenant 20:14, ingress 13:11 and uplink_in 10."""
    assert fmt.pack_egress_header(1546, 0x3F, 7, True) == \
        (1546 << 21) | (0x3F << 14) | (7 << 11) | (1 << 10)
    assert fmt.pack_egress_header(64, 1, 0, False) == (64 << 21) | (1 << 14)
