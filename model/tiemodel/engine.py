# ===========================================================================
# engine.py : per-frame verdicts, shaping, cut-off and counters
# ===========================================================================

from collections import defaultdict
from typing import NamedTuple, Optional

from . import formats as fmt
from . import parse

# A tag-variant source address with the group bit set is never looked up and
# is judged as UNKNOWN_SOURCE, so it cannot match a tenant's flood entry.
GROUP_SOURCE_MISSES = True


class ShaperSetting(NamedTuple):
    rate: int = 0
    burst: int = 0
    threshold: int = 0
    window: int = 0


class Roles(NamedTuple):
    """Port setting a frame is judged and edited under (specification 4.4.2)."""
    uplink: int
    enable: int

    def is_uplink(self, port):
        return bool((self.uplink >> port) & 1)


class Config:
    """Port roles, edit addresses and shaper settings seen by the core."""

    def __init__(self, variant):
        self.variant = variant
        self.uplink = [False] * fmt.PORTS
        self.enable = [True] * fmt.PORTS
        self.quantum = [1536] * fmt.PORTS
        self.local_mac = 0
        self.peer_mac = 0
        self.shaper = {}

    def copy(self):
        other = Config(self.variant)
        other.uplink = list(self.uplink)
        other.enable = list(self.enable)
        other.quantum = list(self.quantum)
        other.local_mac = self.local_mac
        other.peer_mac = self.peer_mac
        other.shaper = dict(self.shaper)
        return other

    def uplink_mask(self):
        return sum(1 << port for port in range(fmt.PORTS) if self.uplink[port])

    def enable_mask(self):
        return sum(1 << port for port in range(fmt.PORTS) if self.enable[port])

    def setting(self, port, tenant):
        return self.shaper.get((port, tenant), ShaperSetting())

    def roles(self):
        return Roles(self.uplink_mask(), self.enable_mask())


class Frame(NamedTuple):
    """One received frame as the core sees it."""
    port: int
    index: int
    data: bytes
    rx_error: bool = False
    stalled: bool = False
    port_down: bool = False
    stamp: int = 0
    time_ns: Optional[float] = None

    @property
    def length(self):
        return min(len(self.data), fmt.MAX_RECEIVED)

    @property
    def too_long(self):
        return len(self.data) > fmt.MAX_RECEIVED


class Outcome(NamedTuple):
    reason: int
    tenant: Optional[int]
    charged_to_tenant: bool
    gen: Optional[int]
    egress: int
    charged_length: int
    version: int
    tenant_claimed: Optional[int] = None
    setting: int = 0
    roles: Optional[Roles] = None

    def key(self):
        return (self.reason, self.tenant if self.charged_to_tenant else None,
                self.charged_to_tenant, self.gen, self.egress,
                self.charged_length)


class StampClock:
    """Unwraps 16-bit byte-time stamps with the help of frame times."""

    def __init__(self):
        self.last_stamp = None
        self.last_value = 0
        self.last_time = None

    def restart(self):
        self.last_stamp = None

    def advance(self, stamp, time_ns):
        stamp &= 0xFFFF
        if self.last_stamp is None:
            value = self.last_value + (1 << 20)
        else:
            difference = (stamp - self.last_stamp) & 0xFFFF
            wraps = 0
            if time_ns is not None and self.last_time is not None:
                estimate = (time_ns - self.last_time) / 8.0
                wraps = max(0, round((estimate - difference) / 65536.0))
            value = self.last_value + difference + 65536 * wraps
        self.last_stamp = stamp
        self.last_value = value
        self.last_time = time_ns
        return value


class Bucket:
    """Token or guard bucket in 1/65,536 units, full when first used."""

    def __init__(self):
        self.level = None
        self.last = None

    def fill(self):
        self.level = None
        self.last = None

    def value_at(self, time, rate, size):
        if self.level is None:
            return size
        elapsed = max(0, time - self.last)
        return min(size, self.level + elapsed * rate)

    def update(self, time, rate, size):
        self.level = self.value_at(time, rate, size)
        self.last = time
        return self.level


class PortState:
    def __init__(self):
        self.tokens = defaultdict(Bucket)
        self.guards = defaultdict(Bucket)
        self.cutoff = set()
        self.clock = StampClock()
        self.rebase_pending = False
        self.tenant_counters = defaultdict(lambda: [0] * 8)
        self.port_counters = [0] * 16
        self.version = 0
        self.setting = 0


class Engine:
    def __init__(self, config):
        self.config = config
        self.variant = config.variant
        self.ports = [PortState() for _ in range(fmt.PORTS)]

    # ---- resets -------------------------------------------------------------
    def receive_reset(self, port):
        self.ports[port].rebase_pending = True

    def core_reset(self, port):
        state = self.ports[port]
        state.rebase_pending = True
        state.cutoff.clear()

    def clear_cutoff(self, port, tenant):
        state = self.ports[port]
        state.cutoff.discard(tenant)
        state.guards[tenant].fill()

    def begin_frame(self, frame):
        """Stamp of the frame on the port's unwrapped time line."""
        state = self.ports[frame.port]
        if state.rebase_pending:
            state.tokens.clear()
            state.guards.clear()
            state.clock.restart()
            state.rebase_pending = False
        return state.clock.advance(frame.stamp, frame.time_ns)

    # ---- verdict ------------------------------------------------------------
    def evaluate(self, frame, table, version, time, known_at_end=True, roles=None,
                 setting_number=0):
        """Outcome of one frame for one table version and one port setting,
        without side effects. The setting defaults to the present one."""
        config = self.config
        port = frame.port
        if roles is None:
            roles = config.roles()
        uplink = roles.is_uplink(port)
        length = frame.length
        header = parse.classify(self.variant, uplink, frame.data[:fmt.MAX_RECEIVED])

        tenant, gen, egress, claimed = None, None, 0, None
        lookup_reason = header.reason
        source_tenant_valid = False
        if lookup_reason == fmt.NONE:
            lookup_reason, tenant, gen, egress, claimed, source_tenant_valid = \
                self._lookups(frame, header, table, uplink, roles)

        def outcome(reason, charged_tenant, charged_length=0):
            charged = reason in fmt.TENANT_CHARGED and charged_tenant is not None
            return Outcome(reason, charged_tenant if charged else None, charged,
                           gen if charged else None,
                           egress if reason == fmt.NONE else 0,
                           charged_length, version,
                           claimed if claimed is not None else tenant, setting_number, roles)

        # End-of-frame reasons
        end_reason = None
        if frame.port_down:
            return outcome(fmt.PORT_DOWN, None)
        if frame.stalled:
            end_reason = fmt.STALLED
        elif frame.rx_error or not fmt.fcs_ok(frame.data):
            end_reason = fmt.FCS
        elif length < fmt.smallest_frame(self.variant, uplink):
            end_reason = fmt.RUNT
        elif frame.too_long or length > fmt.largest_frame(self.variant, uplink):
            end_reason = fmt.OVERSIZE
        if end_reason is not None:
            if uplink:
                known = header.tag_tenant
            else:
                known = tenant if (source_tenant_valid and known_at_end) else None
            if known is not None and known >= fmt.CORE_TENANTS:
                known = None
            return outcome(end_reason, known)

        if lookup_reason != fmt.NONE:
            return outcome(lookup_reason, tenant)

        # A tenant the core does not serve counts as no tenant at all
        if tenant >= fmt.CORE_TENANTS:
            return outcome(fmt.NO_ROUTE if egress == 0 else fmt.NO_TENANT, None)
        if tenant in self.ports[port].cutoff:
            return outcome(fmt.CUTOFF, tenant)
        if egress == 0:
            return outcome(fmt.NO_ROUTE, tenant)

        # Token bucket at the START stamp: the largest copy decides, and the
        # whole charge is taken
        charges = self.copy_charges(uplink, length, egress, roles)
        charged_length = sum(charges)
        setting = config.setting(port, tenant)
        tokens = self.ports[port].tokens[tenant].value_at(
            time, setting.rate, setting.burst * fmt.BYTE_UNIT)
        if tokens < max(charges) * fmt.BYTE_UNIT:
            return outcome(fmt.POLICED, tenant, charged_length)
        return outcome(fmt.NONE, tenant, charged_length)

    def _lookups(self, frame, header, table, uplink, roles):
        """Reason, tenant, generation, egress mask, claimed tenant, tenant valid."""
        port = frame.port
        if uplink:
            tenant = header.tag_tenant
            gen = table.active[tenant]
        else:
            source = header.source_key
            if self.variant == fmt.TAG and GROUP_SOURCE_MISSES \
                    and fmt.is_group_mac(source):
                return fmt.UNKNOWN_SOURCE, None, None, 0, None, False
            index, stored = fmt.split_key(self.variant, source)
            result = table.lookup_source(index, stored)
            if not result.hit:
                return fmt.UNKNOWN_SOURCE, None, None, 0, None, False
            tenant, gen = result.way.tenant, result.gen
            if not (result.way.port_mask >> port) & 1:
                return fmt.SPOOF, None, None, 0, tenant, False

        if header.flood:
            destination = fmt.flood_key(tenant)
        else:
            destination = header.destination_key
        index, stored = fmt.split_key(self.variant, destination)
        result = table.lookup_destination(index, stored, tenant, gen)
        egress = 0
        if result.hit:
            egress = result.way.port_mask & ~(1 << port) & 0xFF
            if uplink:
                egress &= ~roles.uplink
            egress &= roles.enable
        return fmt.NONE, tenant, gen, egress, None, True

    def copy_charges(self, uplink, length, egress, roles=None):
        """Charge of every copy in the egress mask, at its edited length."""
        insert = fmt.insert_bytes(self.variant)
        uplinks = (roles or self.config.roles()).uplink
        charges = []
        for port in range(fmt.PORTS):
            if not (egress >> port) & 1:
                continue
            if uplink:
                charges.append(length - insert + fmt.PREAMBLE_AND_GAP)
            elif (uplinks >> port) & 1:
                charges.append(length + insert + fmt.PREAMBLE_AND_GAP)
            else:
                charges.append(length + fmt.PREAMBLE_AND_GAP)
        return charges

    def charged_length(self, uplink, length, egress, roles=None):
        return sum(self.copy_charges(uplink, length, egress, roles))

    def end_of_frame_ambiguous(self, frame, outcome):
        """True when the tenant of an end-of-frame drop depends on timing."""
        roles = outcome.roles or self.config.roles()
        return (not roles.is_uplink(frame.port)
                and outcome.reason in fmt.END_OF_FRAME_REASONS)

    # ---- effects ------------------------------------------------------------
    def apply(self, frame, outcome, time):
        state = self.ports[frame.port]
        state.version = max(state.version, outcome.version)
        state.setting = max(state.setting, outcome.setting)
        reason = outcome.reason
        if not outcome.charged_to_tenant:
            state.port_counters[reason] = \
                (state.port_counters[reason] + 1) & fmt.PORT_COUNTER_MASK
            return

        tenant = outcome.tenant
        counters = state.tenant_counters[tenant]
        setting = self.config.setting(frame.port, tenant)

        def count(index, amount=1):
            counters[index] = (counters[index] + amount) & fmt.TENANT_COUNTER_MASK

        if reason == fmt.NONE:
            count(fmt.FWD_FRAMES)
            count(fmt.FWD_BYTES, frame.length)
            bucket = state.tokens[tenant]
            bucket.update(time, setting.rate, setting.burst * fmt.BYTE_UNIT)
            bucket.level -= outcome.charged_length * fmt.BYTE_UNIT
        elif reason == fmt.POLICED:
            count(fmt.POLICED_FRAMES)
            state.tokens[tenant].update(time, setting.rate,
                                        setting.burst * fmt.BYTE_UNIT)
        elif reason == fmt.NO_ROUTE:
            count(fmt.NO_ROUTE_FRAMES)
        elif reason == fmt.CUTOFF:
            count(fmt.CUTOFF_FRAMES)
        else:
            count(fmt.ERRORS)

        # Guard bucket and cut-off
        if reason in fmt.VIOLATION_REASONS:
            count(fmt.VIOLATIONS)
            if setting.threshold > 0:
                guard = state.guards[tenant]
                rate = 1 << (16 - min(16, setting.window))
                size = setting.threshold * fmt.BYTE_UNIT
                guard.update(time, rate, size)
                guard.level = max(0, guard.level - fmt.BYTE_UNIT)
                if guard.level < fmt.BYTE_UNIT and tenant not in state.cutoff:
                    state.cutoff.add(tenant)
                    count(fmt.CUTOFF_EVENTS)

    def copies(self, frame, outcome):
        """Egress copies of a forwarded frame, by egress port.

        Every copy is edited under the roles its frame was judged with, also
        when its egress port has since been disabled or changed role.
        """
        if outcome.reason != fmt.NONE:
            return {}
        config = self.config
        roles = outcome.roles or config.roles()
        result = {}
        for egress in range(fmt.PORTS):
            if not (outcome.egress >> egress) & 1:
                continue
            copy = fmt.edit_copy(self.variant, frame.data,
                                 roles.is_uplink(frame.port), roles.is_uplink(egress),
                                 outcome.tenant, frame.port, config.local_mac,
                                 config.peer_mac)
            if copy is not None:
                result[egress] = copy
        return result
