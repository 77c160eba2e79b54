# ===========================================================================
# table.py : SRAM table image, overflow ways and lookups
# ===========================================================================

from typing import NamedTuple, Optional

from . import formats as fmt


class LookupResult(NamedTuple):
    hit: bool
    gen: Optional[int]
    way: fmt.Way


MISS = LookupResult(False, None, fmt.FREE_WAY)


def overflow_position(index, slot):
    """Overflow way `slot` of the set that the low bits of bucket `index` pick."""
    return (index % fmt.OVERFLOW_SETS) * fmt.OVERFLOW_SET_WAYS + slot % fmt.OVERFLOW_SET_WAYS


class TableImage:
    """Buckets, overflow ways and the active generation of every tenant."""

    def __init__(self):
        self.buckets = {}
        self.overflow = [(0, fmt.FREE_WAY)] * fmt.OVERFLOW_WAYS
        self.active = [0] * fmt.SHELL_TENANTS

    def copy(self):
        other = TableImage()
        other.buckets = dict(self.buckets)
        other.overflow = list(self.overflow)
        other.active = list(self.active)
        return other

    # ---- writes -------------------------------------------------------------
    def bucket(self, index):
        return self.buckets.get(index, (fmt.FREE_WAY, fmt.FREE_WAY))

    def write_bucket(self, index, way0, way1):
        if way0 == fmt.FREE_WAY and way1 == fmt.FREE_WAY:
            self.buckets.pop(index, None)
        else:
            self.buckets[index] = (way0, way1)

    def write_overflow(self, slot, index, way):
        self.overflow[overflow_position(index, slot)] = (index & 0x1FFFF, way)

    def set_active(self, tenant, generation):
        self.active[tenant] = generation & 1

    # ---- probes -------------------------------------------------------------
    def probe_ways(self, index):
        way0, way1 = self.bucket(index)
        ways = [way0, way1]
        first = overflow_position(index, 0)
        ways.extend(way for slot_index, way in self.overflow[first:first + fmt.OVERFLOW_SET_WAYS]
                    if slot_index == index)
        return ways

    def lookup_source(self, index, stored):
        for way in self.probe_ways(index):
            generation = self.active[way.tenant]
            if way.stored == stored and way.live(generation):
                return LookupResult(True, generation, way)
        return MISS

    def lookup_destination(self, index, stored, tenant, generation):
        for way in self.probe_ways(index):
            if way.stored == stored and way.tenant == tenant \
                    and way.live(generation):
                return LookupResult(True, generation, way)
        return LookupResult(False, generation, fmt.FREE_WAY)

    # ---- views --------------------------------------------------------------
    def entries(self, tenant, generation):
        """Keys live for a tenant in one generation, with their port masks."""
        found = {}
        places = [(index, way) for index, pair in self.buckets.items()
                  for way in pair]
        places.extend(self.overflow)
        for index, way in places:
            if way.tenant == tenant and way.live(generation):
                found.setdefault((index, way.stored), way.port_mask)
        return found

    def sram_words(self):
        """Non-zero SRAM words as (address, value), in address order."""
        words = []
        for index in sorted(self.buckets):
            way0, way1 = self.buckets[index]
            value = fmt.pack_bucket(way0, way1)
            for offset, word in enumerate(fmt.bucket_words(value)):
                if word:
                    words.append((3 * index + offset, word))
        return words
