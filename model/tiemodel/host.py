# ===========================================================================
# host.py : table placement, update procedure and configuration limits
# ===========================================================================

import functools

from . import formats as fmt
from . import registers as reg
from .table import TableImage, overflow_position

# ---- errors and warnings ----------------------------------------------------
NO_FREE_WAY = "NO_FREE_WAY"
KEY_IN_USE = "KEY_IN_USE"
GROUP_ADDRESS = "GROUP_ADDRESS"
TENANT_RANGE = "TENANT_RANGE"
RATE_RANGE = "RATE_RANGE"
RATE_LIMIT = "RATE_LIMIT"
BURST_LIMIT = "BURST_LIMIT"

# ---- limits -----------------------------------------------------------------
RATE_SUM_LIMIT = 65522
EGRESS_QUEUE_BYTES = 24576
INGRESS_CAP_BYTES = 4096
PAGE_BYTES = 128

ALL_GENERATIONS = 3


class HostError(Exception):
    def __init__(self, name, text):
        super().__init__("%s: %s" % (name, text))
        self.name = name


def source_capable(variant, key):
    """Keys that a source lookup can match."""
    if variant == fmt.TAG:
        return not fmt.is_group_mac(key)
    return (key >> 50) & 1 == fmt.KEY_SOURCE


def destination_capable(variant, key):
    if variant == fmt.TAG:
        return True
    return (key >> 50) & 1 == fmt.KEY_DESTINATION


class HostModel:
    """The host's copy of the tables and the register operations it issues."""

    def __init__(self, variant, ops=None):
        self.variant = variant
        self.table = TableImage()
        self.entries = {}
        self.ops = ops if ops is not None else reg.OpList()
        self.warnings = []

    # ---- shadow table -------------------------------------------------------
    def way_at(self, place):
        if place[0] == "bucket":
            return self.table.bucket(place[1])[place[2]]
        return self.table.overflow[place[1]][1]

    def set_way(self, place, way):
        if place[0] == "bucket":
            pair = list(self.table.bucket(place[1]))
            pair[place[2]] = way
            self.table.write_bucket(place[1], pair[0], pair[1])
        else:
            self.table.write_overflow(place[1], place[2], way)

    def places_of(self, tenant):
        """Every non-free way of a tenant as (place, way)."""
        found = []
        for index in sorted(self.table.buckets):
            for number, way in enumerate(self.table.buckets[index]):
                if not way.free() and way.tenant == tenant:
                    found.append((("bucket", index, number), way))
        for slot, (index, way) in enumerate(self.table.overflow):
            if not way.free() and way.tenant == tenant:
                found.append((("overflow", slot, index), way))
        return found

    def free_place(self, index):
        way0, way1 = self.table.bucket(index)
        if way0.free():
            return ("bucket", index, 0)
        if way1.free():
            return ("bucket", index, 1)
        for slot in range(fmt.OVERFLOW_SET_WAYS):
            position = overflow_position(index, slot)
            if self.table.overflow[position][1].free():
                return ("overflow", position, index)
        raise HostError(NO_FREE_WAY, "bucket 0x%05x has no free way and every "
                        "overflow way of its set is taken" % index)

    def write_places(self, places, tenant, note, expect_lost=False):
        buckets = sorted({place[1] for place in places if place[0] == "bucket"})
        slots = sorted({place[1] for place in places if place[0] == "overflow"})
        for index in buckets:
            way0, way1 = self.table.bucket(index)
            words = fmt.pack_bucket(way0, way1)
            self.ops.write(reg.TBL_INDEX, index, "%s, bucket 0x%05x" % (note, index))
            self.ops.write(reg.TBL_DATA0, words & 0xFFFFFFFF)
            self.ops.write(reg.TBL_DATA1, (words >> 32) & 0xFFFFFFFF)
            self.ops.write(reg.TBL_DATA2, (words >> 64) & 0xFFFFFFFF)
            self.ops.write(reg.TBL_DATA3, (words >> 96) & 0xFFF)
            self.ops.write(reg.TBL_CMD, reg.TBL_OP_BUCKET | (tenant << 8))
            self.ops.poll(reg.TBL_STATUS, 1, 0)
            self.ops.read(reg.TBL_STATUS, 2, 2 if expect_lost else 0)
        for slot in slots:
            index, way = self.table.overflow[slot]
            value = fmt.pack_way(way)
            self.ops.write(reg.TBL_INDEX, index | ((slot % fmt.OVERFLOW_SET_WAYS) << 24),
                           "%s, overflow way %d" % (note, slot % fmt.OVERFLOW_SET_WAYS))
            self.ops.write(reg.TBL_DATA0, value & 0xFFFFFFFF)
            self.ops.write(reg.TBL_DATA1, (value >> 32) & 0x3FFFFF)
            self.ops.write(reg.TBL_CMD, reg.TBL_OP_OVERFLOW | (tenant << 8))
            self.ops.poll(reg.TBL_STATUS, 1, 0)
            self.ops.read(reg.TBL_STATUS, 2, 2 if expect_lost else 0)

    # ---- checks on entries --------------------------------------------------
    def check_entries(self, tenant, entries):
        check_tenant(tenant)
        for key in entries:
            if self.variant == fmt.TAG and fmt.is_group_mac(key) \
                    and key != fmt.flood_key(tenant):
                raise HostError(GROUP_ADDRESS, "key %012x has the group bit set"
                                % key)
            if not source_capable(self.variant, key):
                continue
            for other, other_entries in self.entries.items():
                if other != tenant and key in other_entries:
                    raise HostError(KEY_IN_USE, "source key %x already belongs "
                                    "to tenant %d" % (key, other))

    # ---- procedures ---------------------------------------------------------
    def preload(self, tenant, entries):
        """Install a tenant that has no entries yet, live in both generations.

        Used only before traffic starts, when no frame can see the table.
        """
        self.check_entries(tenant, entries)
        touched = []
        for key, port_mask in sorted(entries.items()):
            index, stored = fmt.split_key(self.variant, key)
            place = self.free_place(index)
            self.set_way(place, fmt.Way(ALL_GENERATIONS, tenant, stored, port_mask))
            touched.append(place)
        self.entries[tenant] = dict(entries)
        self.write_places(touched, tenant, "preload tenant %d" % tenant)

    def update(self, tenant, entries):
        """Stage, commit and reconcile a new entry set for one tenant."""
        self.stage(tenant, entries)
        self.commit(tenant)
        self.reconcile(tenant)

    def stage(self, tenant, entries, expect_lost=False):
        self.check_entries(tenant, entries)
        active = self.table.active[tenant]
        inactive = 1 - active
        old = self.entries.get(tenant, {})
        current = {}
        for place, way in self.places_of(tenant):
            current[way.stored, self._index_of(place)] = (place, way)

        # A refused update leaves the shadow table as it was, so every change
        # is undone when a key finds no free way.
        touched = []
        undo = []
        try:
            # Removed and changed entries leave the inactive generation
            for key, port_mask in old.items():
                index, stored = fmt.split_key(self.variant, key)
                place, way = current[stored, index]
                if entries.get(key) != port_mask:
                    undo.append((place, self.way_at(place)))
                    self.set_way(place, way._replace(gen_mask=1 << active))
                    touched.append(place)

            # New and changed entries go live in the inactive generation only
            for key, port_mask in sorted(entries.items()):
                if old.get(key) == port_mask:
                    continue
                index, stored = fmt.split_key(self.variant, key)
                place = self.free_place(index)
                undo.append((place, self.way_at(place)))
                self.set_way(place, fmt.Way(1 << inactive, tenant, stored, port_mask))
                touched.append(place)
        except HostError:
            for place, way in reversed(undo):
                self.set_way(place, way)
            raise

        self.entries[tenant] = dict(entries)
        self.write_places(touched, tenant, "stage tenant %d" % tenant, expect_lost)

    def commit(self, tenant):
        check_tenant(tenant)
        self.ops.write(reg.COMMIT, tenant | (reg.COMMIT_OP_COMMIT << 8),
                       "commit tenant %d" % tenant)
        self.ops.poll(reg.COMMIT_STATUS, 1, 0)
        self.ops.read(reg.COMMIT_STATUS, 6, 4)
        self.table.set_active(tenant, 1 - self.table.active[tenant])

    def reconcile(self, tenant):
        """Copy each way's active bit into its inactive bit, then report sync.

        Without this a second update would revive entries removed by the
        first, because the old generation was never brought up to date.
        """
        active = self.table.active[tenant]
        touched = []
        for place, way in self.places_of(tenant):
            if way.live(active):
                if way.gen_mask != ALL_GENERATIONS:
                    self.set_way(place, way._replace(gen_mask=ALL_GENERATIONS))
                    touched.append(place)
            else:
                self.set_way(place, fmt.FREE_WAY)
                touched.append(place)
        self.write_places(touched, tenant, "reconcile tenant %d" % tenant)
        self.ops.write(reg.COMMIT, tenant | (reg.COMMIT_OP_SYNC << 8),
                       "sync done tenant %d" % tenant)
        self.ops.poll(reg.COMMIT_STATUS, 1, 0)

    @staticmethod
    def _index_of(place):
        return place[1] if place[0] == "bucket" else place[2]

    def rewrite_tenant(self, tenant):
        """Write every way of a tenant again, after a write was lost."""
        check_tenant(tenant)
        places = [place for place, _ in self.places_of(tenant)]
        self.write_places(places, tenant, "rewrite tenant %d" % tenant)
        self.ops.write(reg.COMMIT, tenant | (reg.COMMIT_OP_CLEAR_ABORTED << 8),
                       "clear aborted tenant %d" % tenant)
        self.ops.poll(reg.COMMIT_STATUS, 1, 0)


# ---- configuration ----------------------------------------------------------
def check_tenant(tenant):
    """Register tenant fields are 7 bits, so tenant 128 + T would reach T."""
    if not 0 <= tenant < fmt.CORE_TENANTS:
        raise HostError(TENANT_RANGE, "tenant %d is outside 0 to %d"
                        % (tenant, fmt.CORE_TENANTS - 1))


def configure_ports(ops, config):
    for port in range(fmt.PORTS):
        value = (1 if config.uplink[port] else 0) | (2 if config.enable[port] else 0) \
            | ((config.quantum[port] & 0xFFFF) << 16)
        ops.write(reg.PORT_CONFIG + port, value,
                  "port %d %s" % (port, "uplink" if config.uplink[port] else "server"))
    ops.write(reg.LOCAL_MAC_HI, config.local_mac >> 32, "edit addresses")
    ops.write(reg.LOCAL_MAC_LO, config.local_mac & 0xFFFFFFFF)
    ops.write(reg.PEER_MAC_HI, config.peer_mac >> 32)
    ops.write(reg.PEER_MAC_LO, config.peer_mac & 0xFFFFFFFF)


def configure_shapers(ops, config):
    for (port, tenant), setting in sorted(config.shaper.items()):
        check_tenant(tenant)
        if setting.rate > 0xFFFF:
            raise HostError(RATE_RANGE, "rate %d does not fit 16 bits" % setting.rate)
        for number, (register, value) in enumerate(reg.shaper_writes(setting)):
            note = "shaper port %d tenant %d" % (port, tenant) if number == 0 else ""
            ops.core_write(reg.core_address(reg.UNIT_SHAPER, port, tenant, register),
                           value, note)


def clear_cutoff(ops, port, tenant):
    check_tenant(tenant)
    ops.core_write(reg.core_address(reg.UNIT_CUTOFF, port, tenant, reg.CUTOFF_FLAG),
                   1, "clear cut-off port %d tenant %d" % (port, tenant))


# ---- limits -----------------------------------------------------------------
def senders(variant, config, entries, egress):
    """(port, tenant) pairs whose frames can reach an egress port."""
    pairs = []
    for (port, tenant), setting in sorted(config.shaper.items()):
        if port == egress or (setting.rate == 0 and setting.burst == 0):
            continue
        if config.uplink[port] and config.uplink[egress]:
            continue
        reaches = any((mask >> egress) & 1 for key, mask in entries.get(tenant, {}).items()
                      if destination_capable(variant, key))
        if reaches:
            pairs.append((port, tenant))
    return pairs


@functools.lru_cache(maxsize=None)
def stored_bytes(variant, burst):
    """Worst-case buffer space taken by a burst of charged bytes.

    Frames are stored in whole pages, and a burst may mix frame lengths, so
    the worst case is a knapsack over the shortest frame of each page count.
    """
    largest = fmt.largest_frame(variant, True)
    items = []
    for pages in range(1, -(-largest // PAGE_BYTES) + 1):
        length = max(fmt.MIN_FRAME, (pages - 1) * PAGE_BYTES + 1)
        items.append((length + fmt.PREAMBLE_AND_GAP, pages * PAGE_BYTES))
    best = [0] * (burst + 1)
    for budget in range(1, burst + 1):
        value = best[budget - 1]
        for charge, stored in items:
            if charge <= budget:
                value = max(value, best[budget - charge] + stored)
        best[budget] = value
    return max(burst, best[burst])


def check_limits(variant, config, entries):
    """Refuse committed rates beyond line rate and warn on pooled bursts.

    Every copy is charged, so a tenant's rate counts in full against each
    egress port it can reach. The rates of one ingress port are not summed,
    because the per-egress sums already bound its copy load.
    """
    warnings = []
    for egress in range(fmt.PORTS):
        pairs = senders(variant, config, entries, egress)
        total = sum(config.setting(port, tenant).rate for port, tenant in pairs)
        if total > RATE_SUM_LIMIT:
            raise HostError(RATE_LIMIT, "committed rates to egress port %d sum to "
                            "%d, above %d" % (egress, total, RATE_SUM_LIMIT))
    # Pages held for waiting copies are capped per ingress buffer over all
    # egress ports, which share the cap while congested together (9.5).
    pages = [[0] * fmt.PORTS for _ in range(fmt.PORTS)]
    for egress in range(fmt.PORTS):
        for port, tenant in senders(variant, config, entries, egress):
            stored = stored_bytes(variant, config.setting(port, tenant).burst)
            pages[port][egress] += -(-stored // PAGE_BYTES)
    cap = INGRESS_CAP_BYTES // PAGE_BYTES
    for egress in range(fmt.PORTS):
        excess = 0
        for port in range(fmt.PORTS):
            others = sum(min(cap, pages[port][other])
                         for other in range(fmt.PORTS) if other != egress)
            kept = max(0, cap - others)
            excess += PAGE_BYTES * max(0, pages[port][egress] - kept)
        if excess > EGRESS_QUEUE_BYTES:
            warnings.append("%s: bursts to egress port %d need %d bytes beyond the "
                            "ingress caps, above the %d-byte egress queue, so "
                            "committed rates are held only statistically"
                            % (BURST_LIMIT, egress, excess, EGRESS_QUEUE_BYTES))
    return warnings
