# ===========================================================================
# test_shaping.py : charged length, token bucket, guard, re-basing, counters
# ===========================================================================

import random

import pytest

from tiemodel import formats as fmt

from builders import TAG, TUNNEL, INSERT, UNIT, UPLINK, world_of, break_fcs, with_fcs

BOTH = [TAG, TUNNEL]


def shaped_world(variant, rate, burst, threshold=0, window=16):
    world = world_of(variant)
    world.shapers[(0, 1)] = (rate, burst, threshold, window)
    world.shapers[(UPLINK, 1)] = (rate, burst, threshold, window)
    return world


def runt(frame, length=40):
    return with_fcs(frame[:length - 4])


# ---- charged length -----------------------------------------------------------
@pytest.mark.parametrize("variant", BOTH)
def test_charged_length(variant):
    """A frame is charged once per copy, each at its length after editing plus 20 bytes."""
    world = world_of(variant)
    insert = INSERT[variant]
    both = world.station(1, 3, 1, port_mask=(1 << 3) | (1 << UPLINK))
    servers = world.station(1, 4, 1, port_mask=(1 << 1) | (1 << 4))
    cases = [
        (0, world.frame(world.a, world.b, 64), 64 + 20),
        (0, world.frame(world.a, world.b, 1522), 1522 + 20),
        (0, world.frame(world.a, world.r, 64), 64 + insert + 20),
        (0, world.frame(world.a, both, 100), (100 + 20) + (100 + insert + 20)),
        (UPLINK, world.frame(world.r, world.b, 64 + insert), 64 + 20),
        (UPLINK, world.frame(world.r, world.b, 1522 + insert), 1522 + 20),
        (UPLINK, world.frame(world.r, servers, 64 + insert), 2 * (64 + 20)),
    ]
    for number, (port, data, expected) in enumerate(cases):
        outcome = world.lane(port).send(data, 100)
        assert outcome.reason == fmt.NONE, number
        assert outcome.charged_length == expected, number


@pytest.mark.parametrize("variant", BOTH)
def test_conform_at_exact_charge(variant):
    """A frame conforms when the tokens equal its charge, and the next one finds none."""
    world = shaped_world(variant, 0, 64 + INSERT[variant] + 20)
    lane = world.lane(0)
    assert lane.send(world.frame(world.a, world.r, 64), 100).reason == fmt.NONE
    assert lane.send(world.frame(world.a, world.r, 64), 200).reason == fmt.POLICED
    world = shaped_world(variant, 0, 64 + INSERT[variant] + 19)
    assert world.lane(0).send(world.frame(world.a, world.r, 64), 100).reason == fmt.POLICED


# ---- multicast charging ---------------------------------------------------------
def broadcast_world(variant, rate, burst, mask):
    world = world_of(variant)
    world.group = world.station(1, 5, 9, port_mask=mask)
    world.shapers[(0, 1)] = (rate, burst, 0, 0)
    return world


@pytest.mark.parametrize("variant", BOTH)
def test_largest_copy_decides(variant):
    """A smallest-burst tenant sends a broadcast to {1, 7}: the largest copy conforms and the whole charge is taken."""
    insert = INSERT[variant]
    largest, total = 64 + insert + 20, (64 + 20) + (64 + insert + 20)
    world = broadcast_world(variant, 6554, largest, 0x82)
    lane = world.lane(0)
    first = lane.send(world.frame(world.a, world.group, 64), 1000)
    assert (first.reason, first.charged_length) == (fmt.NONE, total)
    # back to a full bucket after (total * 65,536) / 6,554 byte times, rounded up
    refill = -(-total * UNIT // 6554)
    assert lane.send(world.frame(world.a, world.group, 64), 1000 + refill - 1).reason \
        == fmt.POLICED
    assert lane.send(world.frame(world.a, world.group, 64), 1000 + refill).reason == fmt.NONE
    world = broadcast_world(variant, 0, largest - 1, 0x82)
    assert world.lane(0).send(world.frame(world.a, world.group, 64), 1000).reason \
        == fmt.POLICED


def test_tokens_negative_by_six_copies():
    """A broadcast to seven ports leaves the tokens six copies below zero, and they recover at the rate."""
    world = broadcast_world(TAG, 65536 // 8, 92, 0xFE)
    lane = world.lane(0)
    assert lane.send(world.frame(world.a, world.group, 64), 1000).charged_length == 6 * 84 + 92
    bucket = lane.engine.ports[0].tokens[1]
    assert bucket.level == -6 * 84 * UNIT
    # unicast of 84 bytes needs 588 bytes accrued, 4,704 byte times at an eighth
    assert lane.send(world.frame(world.a, world.b, 64), 1000 + 4703).reason == fmt.POLICED
    assert lane.send(world.frame(world.a, world.b, 64), 1000 + 4704).reason == fmt.NONE


def test_smallest_burst_broadcasts_never_policed():
    """Broadcasts spaced by their whole charge at the committed rate always conform with a one-frame burst."""
    world = broadcast_world(TAG, 6554, 92, 0x82)
    lane = world.lane(0)
    spacing = -(-176 * UNIT // 6554)
    for number in range(50):
        outcome = lane.send(world.frame(world.a, world.group, 64), 1000 + spacing * number)
        assert outcome.reason == fmt.NONE, number
    assert lane.counters(1)[fmt.VIOLATIONS] == 0


def test_unconfigured_tenant_policed():
    """An unconfigured tenant has an empty bucket and no guard, so its frames are policed and never cut off."""
    world = world_of(TAG)
    del world.shapers[(0, 1)]
    lane = world.lane(0)
    for number in range(10):
        assert lane.send(world.frame(world.a, world.b, 64), 100 + 100 * number).reason \
            == fmt.POLICED
    assert lane.counters(1)[fmt.VIOLATIONS] == 10
    assert lane.counters(1)[fmt.CUTOFF_EVENTS] == 0


def test_exact_fractional_accrual():
    """Tokens accrue exactly in 1/65,536 byte, so rate 1,000 refills 68 bytes in 4,457 byte times and not 4,456."""
    world = shaped_world(TAG, 1000, 100)
    lane = world.lane(0)
    assert lane.send(world.frame(world.a, world.b, 64), 1000).reason == fmt.NONE
    # 16 bytes left; 84 needs 4,456,448 more units
    assert lane.send(world.frame(world.a, world.b, 64), 1000 + 4456).reason == fmt.POLICED
    assert lane.send(world.frame(world.a, world.b, 64), 1000 + 4457).reason == fmt.NONE


# ---- token bucket worked examples ---------------------------------------------
def test_half_rate_worked_example():
    """Rate 32,768 and burst 1,600 with 1,000-byte frames at line rate forward C C P C P C P C."""
    world = shaped_world(TAG, 32768, 1600)
    lane = world.lane(0)
    reasons = [lane.send(world.frame(world.a, world.b, 1000), 500 + 1020 * number).reason
               for number in range(8)]
    N, P = fmt.NONE, fmt.POLICED
    assert reasons == [N, N, P, N, P, N, P, N]
    counters = lane.counters(1)
    assert counters[fmt.FWD_FRAMES] == 5
    assert counters[fmt.FWD_BYTES] == 5000
    assert counters[fmt.POLICED_FRAMES] == 3
    assert counters[fmt.VIOLATIONS] == 3


def test_policed_frame_takes_no_tokens():
    """A frame that does not conform takes no tokens, and neither does a runt."""
    world = shaped_world(TAG, 0, 1020 + 84)
    lane = world.lane(0)
    assert lane.send(world.frame(world.a, world.b, 1000), 100).reason == fmt.NONE
    assert lane.send(world.frame(world.a, world.b, 200), 1200).reason == fmt.POLICED
    assert lane.send(world.frame(world.a, world.b, 60), 1500).reason == fmt.RUNT
    assert lane.send(world.frame(world.a, world.b, 64), 1600).reason == fmt.NONE
    assert lane.send(world.frame(world.a, world.b, 64), 1700).reason == fmt.POLICED


def test_idle_longer_than_wrap():
    """A tenant idle for a wrap period plus 1,000 byte times is credited the whole time."""
    world = shaped_world(TAG, 1024, 1600)
    lane = world.lane(0)
    frame = world.frame(world.a, world.b, 1000)
    assert lane.send(frame, 500).reason == fmt.NONE
    assert lane.send(frame, 1520).reason == fmt.POLICED
    # 595.9375 + 66,536 / 64 bytes caps at 1,600; one wrap less would give 611.5625
    assert lane.send(frame, 1520 + 65536 + 1000).reason == fmt.NONE
    assert lane.send(frame, 1520 + 65536 + 1000 + 3 * 65536 + 10).reason == fmt.NONE


def test_idle_longer_than_wrap_with_sweeps():
    """Sweeps within half the wrap period give the same decisions across an idle time of several wraps."""
    world = shaped_world(TAG, 1024, 1600)
    lane = world.lane(0)
    frame = world.frame(world.a, world.b, 1000)
    assert lane.send(frame, 500).reason == fmt.NONE
    assert lane.send(frame, 1520).reason == fmt.POLICED
    for at in range(1520 + 8192, 1520 + 65536 + 1000, 8192):
        lane.sweep(1, at)
    assert lane.send(frame, 1520 + 65536 + 1000).reason == fmt.NONE
    assert lane.send(frame, 68056 + 1020).reason == fmt.POLICED
    for at in range(69076 + 8192, 69076 + 200000, 8192):
        lane.sweep(1, at)
    assert lane.send(frame, 69076 + 200000).reason == fmt.NONE


def reference_reasons(rate, burst, threshold, window, frames):
    """Reasons for (unwrapped stamp, charge) pairs, by sections 6.1 and 6.2 in plain integers."""
    tokens, last = burst * UNIT, None
    guard, guard_last, cut = threshold * UNIT, None, False
    reasons = []
    for at, charge in frames:
        if cut:
            reasons.append(fmt.CUTOFF)
            continue
        if last is not None:
            tokens = min(burst * UNIT, tokens + (at - last) * rate)
        last = at
        if tokens >= charge * UNIT:
            tokens -= charge * UNIT
            reasons.append(fmt.NONE)
            continue
        reasons.append(fmt.POLICED)
        if threshold:
            if guard_last is not None:
                guard = min(threshold * UNIT, guard + (at - guard_last) * (1 << (16 - window)))
            guard_last = at
            guard = max(0, guard - UNIT)
            cut = guard < UNIT
    return reasons


@pytest.mark.parametrize("seed", range(10))
def test_sweeps_never_change_decisions(seed):
    """Updates at intermediate stamps never change a decision, which depends only on the START stamps."""
    generator = random.Random(seed)
    rate = generator.choice([300, 4096, 20000, 32768, 50000])
    burst = generator.choice([1600, 3000, 9000])
    threshold = generator.choice([0, 12, 40])
    window = generator.choice([10, 13, 16])
    frames, at, length = [], 1000, 64
    for _ in range(300):
        idle = generator.choice([0] * 14 + [generator.randint(0, 2000),
                                            generator.randint(2000, 30000),
                                            generator.randint(60000, 140000)])
        at += length + 20 + idle
        length = generator.randint(64, 1522)
        frames.append((at, length))

    plain_world = shaped_world(TAG, rate, burst, threshold, window)
    swept_world = shaped_world(TAG, rate, burst, threshold, window)
    plain, swept = plain_world.lane(0), swept_world.lane(0)
    plain_reasons, swept_reasons = [], []
    for number, (at, length) in enumerate(frames):
        plain_reasons.append(plain.send(plain_world.frame(plain_world.a, plain_world.b, length),
                                        at).reason)
        swept_reasons.append(swept.send(swept_world.frame(swept_world.a, swept_world.b,
                                                          length), at).reason)
        if number + 1 < len(frames):
            following = frames[number + 1][0]
            stamp = at
            while stamp < following:
                stamp = min(following, stamp + generator.randint(1, 8192))
                swept.sweep(1, stamp)

    expected = reference_reasons(rate, burst, threshold, window,
                                 [(at, length + 20) for at, length in frames])
    assert swept_reasons == plain_reasons
    assert plain_reasons == expected
    assert fmt.POLICED in plain_reasons and fmt.NONE in plain_reasons


# ---- guard ----------------------------------------------------------------------
@pytest.mark.parametrize("threshold", [1, 2, 3, 5])
def test_guard_cuts_off_at_nth_violation(threshold):
    """A threshold of N cuts a tenant off at its N-th violation in a burst."""
    world = shaped_world(TAG, 0, 0, threshold, 16)
    lane = world.lane(0)
    frame = world.frame(world.a, world.b, 64)
    at = 100
    for number in range(threshold):
        assert lane.send(frame, at).reason == fmt.POLICED, number
        at += 200
    for number in range(4):
        assert lane.send(frame, at).reason == fmt.CUTOFF, number
        at += 200
    counters = lane.counters(1)
    assert counters[fmt.POLICED_FRAMES] == threshold
    assert counters[fmt.VIOLATIONS] == threshold
    assert counters[fmt.CUTOFF_FRAMES] == 4
    assert counters[fmt.CUTOFF_EVENTS] == 1


def test_guard_threshold_zero_disables():
    """A threshold of zero disables the guard, and violations are still counted."""
    world = shaped_world(TAG, 0, 0, 0, 16)
    lane = world.lane(0)
    for number in range(20):
        assert lane.send(world.frame(world.a, world.b, 64), 100 + 100 * number).reason \
            == fmt.POLICED
    counters = lane.counters(1)
    assert counters[fmt.VIOLATIONS] == 20
    assert counters[fmt.CUTOFF_EVENTS] == 0


@pytest.mark.parametrize("spacing, cut", [(1100, False), (1024, False), (1023, True),
                                          (500, True)])
def test_guard_window(spacing, cut):
    """The guard refills one violation every 2^window byte times (window 10: 1,024)."""
    world = shaped_world(TAG, 0, 0, 2, 10)
    lane = world.lane(0)
    frame = world.frame(world.a, world.b, 64)
    for number in range(6):
        lane.send(frame, 100 + spacing * number)
    assert lane.counters(1)[fmt.CUTOFF_EVENTS] == (1 if cut else 0)
    assert (lane.send(frame, 100 + spacing * 6).reason == fmt.CUTOFF) == cut


@pytest.mark.parametrize("variant", BOTH)
def test_violation_kinds(variant):
    """RUNT, OVERSIZE, STALLED and POLICED are violations, FCS and NO_ROUTE are not."""
    world = shaped_world(variant, 0, 0, 0, 16)
    lane = world.lane(0)
    good = world.frame(world.a, world.b, 100)
    sent = [
        (runt(good), {}, fmt.RUNT, True),
        (world.frame(world.a, world.b, 1600), {}, fmt.OVERSIZE, True),
        (good, {"stalled": True}, fmt.STALLED, True),
        (good, {}, fmt.POLICED, True),
        (break_fcs(good), {}, fmt.FCS, False),
        (good, {"rx_error": True}, fmt.FCS, False),
        (world.frame(world.a, None, 100), {}, fmt.NO_ROUTE, False),
    ]
    violations = 0
    for number, (data, flags, reason, violation) in enumerate(sent):
        assert lane.send(data, 100 + 2000 * number, **flags).reason == reason, number
        violations += violation
        assert lane.counters(1)[fmt.VIOLATIONS] == violations, number


def test_uplink_runts_cut_off_tagged_tenant():
    """Runts from an uplink with a valid tag are violations of the tagged tenant."""
    world = shaped_world(TAG, 30000, 3000, 2, 16)
    lane = world.lane(UPLINK)
    short = world.frame(world.r, world.b, 64 + 8 - 1)
    assert lane.send(short, 100).reason == fmt.RUNT
    assert lane.send(short, 300).reason == fmt.RUNT
    assert lane.send(world.frame(world.r, world.b), 500).reason == fmt.CUTOFF


def test_clearing_refills_guard():
    """Clearing a cut-off fills the guard bucket, so N further violations are needed."""
    world = shaped_world(TAG, 0, 0, 3, 16)
    lane = world.lane(0)
    frame = world.frame(world.a, world.b, 64)
    reasons = [lane.send(frame, 100 + 100 * number).reason for number in range(5)]
    assert reasons == [fmt.POLICED] * 3 + [fmt.CUTOFF] * 2
    lane.engine.clear_cutoff(0, 1)
    reasons = [lane.send(frame, 700 + 100 * number).reason for number in range(5)]
    assert reasons == [fmt.POLICED] * 3 + [fmt.CUTOFF] * 2
    counters = lane.counters(1)
    assert counters[fmt.CUTOFF_EVENTS] == 2
    assert counters[fmt.VIOLATIONS] == 6
    assert counters[fmt.CUTOFF_FRAMES] == 4


def test_violation_while_cut_off():
    """A runt of a cut-off tenant is still RUNT and a violation, and no second cut-off event."""
    world = shaped_world(TAG, 0, 0, 1, 16)
    lane = world.lane(0)
    frame = world.frame(world.a, world.b, 64)
    assert lane.send(frame, 100).reason == fmt.POLICED
    assert lane.send(runt(frame), 300).reason == fmt.RUNT
    assert lane.send(frame, 500).reason == fmt.CUTOFF
    counters = lane.counters(1)
    assert counters[fmt.VIOLATIONS] == 2
    assert counters[fmt.CUTOFF_EVENTS] == 1
    assert counters[fmt.ERRORS] == 1


def test_cutoff_is_per_port():
    """A tenant is cut off only on the port where its violations happened."""
    world = world_of(TAG)
    world.shapers[(0, 1)] = (0, 0, 1, 16)
    world.shapers[(1, 1)] = (30000, 3000, 1, 16)
    port0, port1 = world.lanes(0, 1)
    assert port0.send(world.frame(world.a, world.b), 100).reason == fmt.POLICED
    assert port0.send(world.frame(world.a, world.b), 300).reason == fmt.CUTOFF
    assert port1.send(world.frame(world.b, world.a), 300).reason == fmt.NONE


# ---- re-basing after a reset ------------------------------------------------------
def test_receive_reset_refills_and_rebases():
    """After a receive reset every bucket is full and its last stamp is the first stamp that arrives."""
    world = shaped_world(TAG, 32768, 1600, 2, 16)
    lane = world.lane(0)
    frame = world.frame(world.a, world.b, 1000)
    assert lane.send(frame, 60000).reason == fmt.NONE
    assert lane.send(frame, 61020).reason == fmt.NONE
    assert lane.send(frame, 62040).reason == fmt.POLICED
    lane.engine.receive_reset(0)
    # Stamps restart from the release of the receive reset
    reasons = [lane.send(frame, 50 + 1020 * number).reason for number in range(4)]
    assert reasons == [fmt.NONE, fmt.NONE, fmt.POLICED, fmt.NONE]


def test_receive_reset_refills_guard_keeps_cutoff():
    """A receive reset fills the guard buckets, and only a core reset clears cut-offs."""
    world = shaped_world(TAG, 0, 0, 2, 16)
    lane = world.lane(0)
    frame = world.frame(world.a, world.b, 64)
    assert lane.send(frame, 1000).reason == fmt.POLICED
    lane.engine.receive_reset(0)
    assert lane.send(frame, 30).reason == fmt.POLICED
    assert lane.send(frame, 130).reason == fmt.POLICED
    assert lane.counters(1)[fmt.CUTOFF_EVENTS] == 1
    lane.engine.receive_reset(0)
    assert lane.send(frame, 40).reason == fmt.CUTOFF
    lane.engine.core_reset(0)
    assert lane.send(frame, 40).reason == fmt.POLICED


def test_core_reset_keeps_configuration_and_counters():
    """A core reset keeps configuration and counters and re-bases the buckets."""
    world = shaped_world(TAG, 0, 1100)
    lane = world.lane(0)
    frame = world.frame(world.a, world.b, 1000)
    assert lane.send(frame, 100).reason == fmt.NONE
    assert lane.send(frame, 1200).reason == fmt.POLICED
    lane.engine.core_reset(0)
    assert lane.send(frame, 10).reason == fmt.NONE
    assert lane.counters(1)[fmt.FWD_FRAMES] == 2
    assert lane.counters(1)[fmt.POLICED_FRAMES] == 1


# ---- counters ---------------------------------------------------------------------
def test_counters_mixed_sequence():
    """Each frame is counted once at its decision, by its reason, in its tenant's or port's counters."""
    world = shaped_world(TAG, 0, 1800, 5, 16)
    lane = world.lane(0)
    good = world.frame(world.a, world.b, 100)
    sequence = [
        (world.frame(world.a, world.b, 64), {}, fmt.NONE),
        (good, {}, fmt.NONE),
        (world.frame(world.a, world.b, 1522), {}, fmt.NONE),
        (world.frame(world.a, None, 100), {}, fmt.NO_ROUTE),
        (break_fcs(good), {}, fmt.FCS),
        (runt(good), {}, fmt.RUNT),
        (world.frame(world.a, world.b, 1600), {}, fmt.OVERSIZE),
        (good, {"stalled": True}, fmt.STALLED),
        (world.frame(world.a, world.b, 64), {}, fmt.POLICED),
        (world.frame(world.a, world.b, 64), {}, fmt.POLICED),
        (good, {}, fmt.CUTOFF),
        (world.frame(world.a, None, 100), {}, fmt.CUTOFF),
        (world.frame(world.stranger, world.b, 100), {}, fmt.UNKNOWN_SOURCE),
        (world.frame(world.b._replace(port=0), world.a, 100), {}, fmt.SPOOF),
        (good, {"port_down": True}, fmt.PORT_DOWN),
        (break_fcs(world.frame(world.stranger, world.b, 100)), {}, fmt.FCS),
    ]
    for number, (data, flags, reason) in enumerate(sequence):
        assert lane.send(data, 100 + 2000 * number, **flags).reason == reason, number
    assert lane.counters(1) == [3, 64 + 100 + 1522, 2, 1, 4, 2, 5, 1]
    expected_port = [0] * 16
    for reason in (fmt.UNKNOWN_SOURCE, fmt.SPOOF, fmt.PORT_DOWN, fmt.FCS):
        expected_port[reason] = 1
    assert lane.port_counters() == expected_port


def test_counters_wrap():
    """Tenant counters are 36 bits and port counters 32 bits, and both wrap."""
    world = shaped_world(TAG, 30000, 3000)
    lane = world.lane(0)
    state = lane.engine.ports[0]
    state.tenant_counters[1][fmt.FWD_BYTES] = (1 << 36) - 10
    state.port_counters[fmt.UNKNOWN_SOURCE] = (1 << 32) - 1
    assert lane.send(world.frame(world.a, world.b, 64), 100).reason == fmt.NONE
    assert lane.send(world.frame(world.stranger, world.b, 64), 300).reason \
        == fmt.UNKNOWN_SOURCE
    assert lane.counters(1)[fmt.FWD_BYTES] == 54
    assert lane.port_counters()[fmt.UNKNOWN_SOURCE] == 0


def test_fwd_bytes_counts_received_length():
    """FWD_BYTES adds the received length, not the edited or charged length."""
    world = shaped_world(TUNNEL, 30000, 3000)
    lane = world.lane(0)
    assert lane.send(world.frame(world.a, world.r, 200), 100).reason == fmt.NONE
    assert lane.counters(1)[fmt.FWD_BYTES] == 200
