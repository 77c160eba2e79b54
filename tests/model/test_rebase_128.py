# ===========================================================================
# test_rebase_128.py : re-basing after resets at 128 tenants
# ===========================================================================

import random

import pytest

from tiemodel import formats as fmt

from builders import TAG, TUNNEL, UNIT, World, with_fcs

BOTH = [TAG, TUNNEL]
TENANTS = 128
SPREAD = [0, 1, 62, 63, 64, 65, 126, 127]


class EagerPort:
    """Buckets of every tenant of one port, filled at once at each reset.

    Plain integers in 1/65,536 units. A reset fills both buckets of all 128
    tenants and sets their last stamp to the base, the first stamp after it.
    """

    def __init__(self, settings):
        self.settings = settings
        self.tokens = {}
        self.guard = {}
        self.last = {}
        self.guard_last = {}
        self.cutoff = set()
        self.base_pending = True

    def reset(self, core):
        self.base_pending = True
        if core:
            self.cutoff.clear()

    def _rebase(self, at):
        for tenant in range(TENANTS):
            rate, burst, threshold, window = self.settings.get(tenant, (0, 0, 0, 0))
            self.tokens[tenant] = burst * UNIT
            self.guard[tenant] = threshold * UNIT
            self.last[tenant] = self.guard_last[tenant] = at
        self.base_pending = False

    def decide(self, tenant, kind, at, charge):
        """Reason of a frame: kind is 'good', 'no_route' or 'runt'."""
        if self.base_pending:
            self._rebase(at)
        rate, burst, threshold, window = self.settings.get(tenant, (0, 0, 0, 0))
        if kind == "runt":
            reason = fmt.RUNT
        elif tenant in self.cutoff:
            return fmt.CUTOFF
        elif kind == "no_route":
            return fmt.NO_ROUTE
        else:
            self.tokens[tenant] = min(burst * UNIT, self.tokens[tenant]
                                      + (at - self.last[tenant]) * rate)
            self.last[tenant] = at
            if self.tokens[tenant] >= charge * UNIT:
                self.tokens[tenant] -= charge * UNIT
                return fmt.NONE
            reason = fmt.POLICED

        # Violation
        if threshold:
            refill = 1 << (16 - window)
            self.guard[tenant] = min(threshold * UNIT, self.guard[tenant]
                                     + (at - self.guard_last[tenant]) * refill)
            self.guard_last[tenant] = at
            self.guard[tenant] = max(0, self.guard[tenant] - UNIT)
            if self.guard[tenant] < UNIT:
                self.cutoff.add(tenant)
        return reason


def spread_world(variant, settings):
    world = World(variant)
    world.pairs = {}
    for tenant in settings:
        world.pairs[tenant] = (world.station(tenant, 0, 1), world.station(tenant, 1, 1))
        world.shapers[(0, tenant)] = settings[tenant]
    return world


def frame_of(world, tenant, kind, length):
    source, destination = world.pairs[tenant]
    if kind == "no_route":
        return world.frame(source, None, length)
    data = world.frame(source, destination, length)
    if kind == "runt":
        return with_fcs(data[:36])
    return data


# ---- worked case --------------------------------------------------------------------
@pytest.mark.parametrize("variant", BOTH)
@pytest.mark.parametrize("reset", ["receive", "core"])
def test_reset_refills_tenants_of_both_halves(variant, reset):
    """After a reset every tenant of both halves finds a full bucket at its first frame, however it was left."""
    # Rate zero, so only the re-basing can refill a bucket
    settings = {tenant: (0, 3 * 84, 0, 16) for tenant in SPREAD}
    world = spread_world(variant, settings)
    lane = world.lane(0)

    # Empty every bucket before the reset
    at = 1000
    for tenant in SPREAD:
        for number in range(3):
            assert lane.send(frame_of(world, tenant, "good", 64), at).reason == fmt.NONE
            at += 84
        assert lane.send(frame_of(world, tenant, "good", 64), at).reason == fmt.POLICED
        at += 84
    if reset == "core":
        lane.engine.core_reset(0)
    else:
        lane.engine.receive_reset(0)

    # Tenants in a scattered order, the last one after more than a stamp wrap
    order = [127, 0, 64, 63, 1, 126, 65, 62]
    at = 200
    for number, tenant in enumerate(order):
        if number == len(order) - 1:
            at += 3 * 65536 + 77
        reasons = []
        for _ in range(4):
            reasons.append(lane.send(frame_of(world, tenant, "good", 64), at).reason)
            at += 84
        assert reasons == [fmt.NONE] * 3 + [fmt.POLICED], tenant


@pytest.mark.parametrize("variant", BOTH)
def test_untouched_tenant_stays_full(variant):
    """Frames decided without a bucket job leave a tenant at the full bucket of the re-basing."""
    settings = {63: (0, 2 * 84, 0, 16), 127: (0, 2 * 84, 0, 16)}
    world = spread_world(variant, settings)
    lane = world.lane(0)
    at = 1000
    for tenant in (63, 127):
        for _ in range(2):
            lane.send(frame_of(world, tenant, "good", 64), at)
            at += 84
    lane.engine.receive_reset(0)

    # No route, then a long idle time, then two conforming frames
    at = 100
    for _ in range(5):
        assert lane.send(frame_of(world, 127, "no_route", 64), at).reason == fmt.NO_ROUTE
        at += 84
    at += 70000
    reasons = [lane.send(frame_of(world, 127, "good", 64), at + 84 * number).reason
               for number in range(3)]
    assert reasons == [fmt.NONE, fmt.NONE, fmt.POLICED]
    reasons = [lane.send(frame_of(world, 63, "good", 64), at + 300 + 84 * number).reason
               for number in range(3)]
    assert reasons == [fmt.NONE, fmt.NONE, fmt.POLICED]


@pytest.mark.parametrize("variant", BOTH)
def test_cutoff_survives_receive_reset_only(variant):
    """A receive reset refills the guard of tenant 127 but keeps its cut-off, a core reset clears it, and tenant 63 is never touched."""
    settings = {127: (0, 0, 2, 16), 63: (30000, 3000, 2, 16)}
    world = spread_world(variant, settings)
    lane = world.lane(0)
    assert lane.send(frame_of(world, 127, "good", 64), 1000).reason == fmt.POLICED
    assert lane.send(frame_of(world, 127, "good", 64), 1100).reason == fmt.POLICED
    assert lane.send(frame_of(world, 127, "good", 64), 1200).reason == fmt.CUTOFF
    assert lane.send(frame_of(world, 63, "runt", 64), 1300).reason == fmt.RUNT

    lane.engine.receive_reset(0)
    assert lane.send(frame_of(world, 127, "good", 64), 100).reason == fmt.CUTOFF
    # The guard of 63 is full again, so one more runt does not cut it off
    assert lane.send(frame_of(world, 63, "runt", 64), 200).reason == fmt.RUNT
    assert lane.send(frame_of(world, 63, "good", 64), 300).reason == fmt.NONE

    lane.engine.core_reset(0)
    assert lane.send(frame_of(world, 127, "good", 64), 100).reason == fmt.POLICED
    assert lane.send(frame_of(world, 63, "good", 64), 200).reason == fmt.NONE
    assert lane.counters(127)[fmt.CUTOFF_EVENTS] == 1
    assert lane.counters(63)[fmt.CUTOFF_EVENTS] == 0


@pytest.mark.parametrize("variant", BOTH)
@pytest.mark.parametrize("tenant", [0, 127])
def test_reset_refills_guard(variant, tenant):
    """A guard of threshold 60 left at 30 before a receive reset holds 60 again, so the 60th later violation cuts off and not an earlier one."""
    settings = {tenant: (0, 0, 60, 16)}
    world = spread_world(variant, settings)
    lane = world.lane(0)
    at = 1000
    for _ in range(30):
        assert lane.send(frame_of(world, tenant, "runt", 64), at).reason == fmt.RUNT
        at += 60
    lane.engine.receive_reset(0)
    at = 100
    for _ in range(59):
        assert lane.send(frame_of(world, tenant, "runt", 64), at).reason == fmt.RUNT
        at += 60
    assert lane.send(frame_of(world, tenant, "good", 64), at).reason == fmt.POLICED
    assert lane.send(frame_of(world, tenant, "good", 64), at + 100).reason == fmt.CUTOFF


@pytest.mark.parametrize("variant", BOTH)
def test_reset_of_one_port_only(variant):
    """A receive reset re-bases the buckets of its own port and leaves another port's tenants as they were."""
    world = World(variant)
    world.pairs = {}
    for port in (0, 2):
        for tenant in (5, 100):
            world.pairs[port, tenant] = (world.station(tenant, port, 1),
                                         world.station(tenant, port + 1, 1))
            world.shapers[(port, tenant)] = (0, 84, 0, 16)
    port0, port2 = world.lanes(0, 2)
    for lane in (port0, port2):
        for tenant in (5, 100):
            source, destination = world.pairs[lane.port, tenant]
            assert lane.send(world.frame(source, destination), 1000 + tenant).reason == fmt.NONE
    port2.engine.receive_reset(2)
    for tenant in (5, 100):
        source, destination = world.pairs[0, tenant]
        assert port0.send(world.frame(source, destination), 2000 + tenant).reason \
            == fmt.POLICED
        source, destination = world.pairs[2, tenant]
        assert port2.send(world.frame(source, destination), 50 + tenant).reason == fmt.NONE


@pytest.mark.parametrize("variant", BOTH)
def test_sweeps_of_stale_tenants_change_nothing(variant):
    """Sweep visits after a reset, to tenants of both halves, leave every decision as without them."""
    settings = {tenant: (3000, 500, 0, 16) for tenant in (3, 67)}
    outcomes = []
    for swept in (False, True):
        world = spread_world(variant, settings)
        lane = world.lane(0)
        at = 1000
        for tenant in (3, 67):
            for _ in range(8):
                lane.send(frame_of(world, tenant, "good", 100), at)
                at += 120
        lane.engine.receive_reset(0)
        reasons = []
        at = 60
        for step in range(40):
            tenant = (3, 67)[step % 2]
            if swept:
                lane.sweep(3, at - 5)
                lane.sweep(67, at - 3)
            reasons.append(lane.send(frame_of(world, tenant, "good", 100), at).reason)
            at += 120 + 500 * (step % 5 == 4)
        outcomes.append(reasons)
    assert outcomes[0] == outcomes[1]
    assert fmt.POLICED in outcomes[0] and fmt.NONE in outcomes[0]


# ---- random sequences against the eager fill -------------------------------------------
@pytest.mark.parametrize("variant", BOTH)
@pytest.mark.parametrize("seed", range(6))
def test_lazy_equals_eager(variant, seed):
    """Random frames of tenants from both halves with receive and core resets decide as the eager fill of all 128 tenants."""
    generator = random.Random(seed)
    settings = {}
    for tenant in SPREAD:
        settings[tenant] = (generator.choice([0, 500, 4096, 20000]),
                            generator.choice([84, 300, 1600]),
                            generator.choice([0, 2, 6, 40]), generator.choice([10, 14, 16]))
    world = spread_world(variant, settings)
    lane = world.lane(0)
    reference = EagerPort(settings)

    at = 1000
    resets = 0
    for number in range(600):
        if generator.random() < 0.02:
            core = generator.random() < 0.5
            if core:
                lane.engine.core_reset(0)
            else:
                lane.engine.receive_reset(0)
            reference.reset(core)
            resets += 1
            at += generator.choice([100, 5000, 70000])
        tenant = generator.choice(SPREAD)
        kind = generator.choice(["good"] * 8 + ["no_route", "runt"])
        length = generator.choice([64, 64, 200, 1000])
        data = frame_of(world, tenant, kind, length)
        expected = reference.decide(tenant, kind, at, length + 20)
        outcome = lane.send(data, at)
        assert outcome.reason == expected, "frame %d tenant %d" % (number, tenant)
        at += len(data) + 20 + generator.choice([0] * 6 + [300, 3000, 40000])
    assert lane.engine.ports[0].cutoff == reference.cutoff
    assert resets >= 3
