#!/usr/bin/env python3
# ===========================================================================
# shaper_cases.py : shaper scenarios, golden model and log checker
# ===========================================================================
"""Scenario generator and checker for the shaper testbench.

``gen`` writes one scenario file per case. The testbench plays it and logs
every START stamp, base stamp, descriptor, cut-off event and host result.
``check`` replays the log through a golden model of the shaping section,
using the stamps the testbench drove, and prints ``N passed, M failed``.
``run`` plays the cases side by side and then checks them.
"""

import argparse
import os
import random
import subprocess
import sys
import time

TAG, TUNNEL = 0, 1
PORT = 2
TENANTS = 128
UNIT = 1 << 16

R_NONE, R_FCS, R_RUNT, R_OVERSIZE, R_STALLED = 0, 1, 2, 3, 4
R_UNKNOWN_SOURCE, R_SPOOF, R_NO_TENANT, R_NOT_IP, R_NO_ROUTE = 5, 6, 7, 8, 9
R_LOOKUP_LATE, R_POLICED, R_CUTOFF, R_PARSE, R_BUFFER_FULL = 10, 11, 12, 13, 14
R_PORT_DOWN = 15

TENANT_REASONS = {R_STALLED, R_FCS, R_RUNT, R_OVERSIZE, R_CUTOFF, R_NO_ROUTE,
                  R_POLICED, R_NONE}
VIOLATIONS = {R_RUNT, R_OVERSIZE, R_STALLED, R_POLICED}

ST_FCS_BAD, ST_RX_ERROR, ST_TOO_LONG, ST_STALLED, ST_PORT_DOWN = 15, 14, 13, 12, 11


# Host read expectations taken from the golden model or the log
GOLDEN_TOKENS = -3
STAMP_WINDOW = -4
GOLDEN_GUARD = -5

NEVER_POLICED = "smallest burst sends broadcasts"

# Longest wait of a verdict for its decision, in cycles, for scenarios that
# must keep up with smallest frames at line rate (a 64-byte frame with
# preamble and gap lasts 63 cycles).
# Bucket jobs that must find a stale tenant, as job kind, police and
# violation flags, logged by the testbench
STALE_JOBS = {"frame": (0, 1, 0), "violation": (0, 0, 1), "sweep": (1, 0, 0),
              "clear": (2, 0, 0), "rate": (3, 0, 0), "burst": (3, 0, 0), "guard": (3, 0, 0)}

HOLD_LIMITS = {
    "no decision held back after port down": 63,
    "no decision held back after core reset": 63,
}


def ins_bytes(variant):
    return 24 if variant == TUNNEL else 8


# ---------------------------------------------------------------------------
# Golden model
# ---------------------------------------------------------------------------

class Bucket:
    """Token bucket on unwrapped byte times.

    The background sweep keeps every bucket within half the stamp wrap, so
    the design must match the true elapsed time, which the testbench logs
    next to each 16-bit stamp.
    """

    def __init__(self):
        self.tokens = 0
        self.last = 0

    def update(self, time, rate, size):
        elapsed = time - self.last
        if elapsed < 0:
            raise ValueError(f"time runs backwards: {self.last} to {time}")
        self.tokens = min(size, self.tokens + elapsed * rate)
        self.last = time


class Tenant:
    def __init__(self):
        self.rate = 0
        self.burst = 0
        self.threshold = 0
        self.window = 0
        self.token = Bucket()
        self.guard = Bucket()
        self.cutoff = False
        self.counters = [0] * 8

    def guard_rate(self):
        return 1 << (16 - self.window)


class Golden:
    def __init__(self, variant, tenants=TENANTS):
        self.variant = variant
        self.ins = ins_bytes(variant)
        self.count = tenants
        self.tenants = [Tenant() for _ in range(tenants)]
        self.port_counters = [0] * 16
        self.cutoff_events = 0

    def configure(self, tenant, register, value):
        state = self.tenants[tenant]
        if register == 0:
            state.rate = value & 0xFFFF
            state.token.tokens = state.burst * UNIT
        elif register == 1:
            state.burst = value & 0xFFFF
            state.token.tokens = state.burst * UNIT
        elif register == 2:
            state.threshold = value & 0xFF
            state.window = min((value >> 16) & 0x1F, 16)
            state.guard.tokens = state.threshold * UNIT

    def rebase(self, base):
        for state in self.tenants:
            state.token.tokens = state.burst * UNIT
            state.token.last = base
            state.guard.tokens = state.threshold * UNIT
            state.guard.last = base

    def reset(self):
        for state in self.tenants:
            state.cutoff = False

    def clear(self, tenant):
        state = self.tenants[tenant]
        state.cutoff = False
        state.guard.tokens = state.threshold * UNIT

    def decide(self, frame, stamp):
        length = frame["status"] & 0x7FF
        down = (frame["status"] >> ST_PORT_DOWN) & 1
        stalled = (frame["status"] >> ST_STALLED) & 1
        too_long = (frame["status"] >> ST_TOO_LONG) & 1
        bad = ((frame["status"] >> ST_FCS_BAD) | (frame["status"] >> ST_RX_ERROR)) & 1
        uplink = frame["uplink"]
        known = frame["vknown"] and frame["vtenant"] < self.count
        tenant = frame["vtenant"]
        vreason = frame["vreason"]
        minimum = 64 + (self.ins if uplink else 0)
        maximum = 1522 + (self.ins if uplink else 0)

        if down:
            reason = R_PORT_DOWN
        elif stalled:
            reason = R_STALLED
        elif bad:
            reason = R_FCS
        elif length < minimum:
            reason = R_RUNT
        elif too_long or length > maximum:
            reason = R_OVERSIZE
        elif vreason not in (R_NONE, R_NO_ROUTE):
            reason = vreason
        elif known and self.tenants[tenant].cutoff:
            reason = R_CUTOFF
        elif vreason == R_NO_ROUTE:
            reason = R_NO_ROUTE
        elif not known:
            reason = R_NO_TENANT
        elif not frame["admit"]:
            reason = R_BUFFER_FULL
        else:
            reason = R_NONE

        charged_tenant = known and reason in TENANT_REASONS
        cut = False
        if reason == R_NONE:
            state = self.tenants[tenant]
            charges = []
            for port in range(8):
                if not (frame["vegress"] >> port) & 1:
                    continue
                if uplink:
                    charges.append(length - self.ins + 20)
                elif (frame["vuplink"] >> port) & 1:
                    charges.append(length + self.ins + 20)
                else:
                    charges.append(length + 20)
            state.token.update(stamp, state.rate, state.burst * UNIT)
            if state.token.tokens >= max(charges) * UNIT:
                state.token.tokens -= sum(charges) * UNIT
            else:
                reason = R_POLICED

        if charged_tenant:
            state = self.tenants[tenant]
            counters = state.counters
            if reason == R_NONE:
                counters[0] += 1
                counters[1] += length
            elif reason == R_POLICED:
                counters[2] += 1
            elif reason == R_NO_ROUTE:
                counters[3] += 1
            elif reason in (R_FCS, R_RUNT, R_OVERSIZE, R_STALLED):
                counters[4] += 1
            elif reason == R_CUTOFF:
                counters[5] += 1
            if reason in VIOLATIONS:
                counters[6] += 1
                state.guard.update(stamp, state.guard_rate(), state.threshold * UNIT)
                state.guard.tokens = max(0, state.guard.tokens - UNIT)
                if state.threshold and state.guard.tokens < UNIT and not state.cutoff:
                    state.cutoff = True
                    cut = True
                    counters[7] += 1
                    self.cutoff_events += 1
        else:
            self.port_counters[reason] += 1

        forwarded = frame["vegress"] if reason == R_NONE else 0
        descriptor = {
            "reason": reason,
            "tenant": tenant if known else 0,
            "gen": frame["vgen"],
            "egress": forwarded,
            "length": length,
            "uplink_in": uplink,
            "insert": 0 if uplink else forwarded & frame["vuplink"],
        }
        return descriptor, cut


# ---------------------------------------------------------------------------
# Scenario building
# ---------------------------------------------------------------------------

class Scenario:
    def __init__(self, name, variant, seed):
        self.name = name
        self.variant = variant
        self.ins = ins_bytes(variant)
        self.rng = random.Random(seed)
        self.lines = []
        self.uplink = 0
        self.cfg_uplink = 0x80
        self.stale_jobs = []

    def config(self, tenant, rate, burst, threshold=0, window=0):
        self.lines.append(f"C {tenant} {rate} {burst} {threshold} {window}")

    def set_uplink(self, mask):
        self.cfg_uplink = mask
        self.uplink = (mask >> PORT) & 1
        self.lines.append(f"U {mask}")

    def frame(self, length, tenant=0, gap=16, words=None, flags=0, admit=1, admit_delay=1,
              vreason=R_NONE, vknown=1, gen=0, egress=0x01, vdelay=4, roles=None):
        """One frame. ``roles`` is the verdict's egress_uplink, by default the
        port roles in force."""
        if words is None:
            words = max(1, (min(length, 2047) + 1) // 2)
        if roles is None:
            roles = self.cfg_uplink
        status = (flags | min(length, 2047)) & 0xFFFF
        self.lines.append(
            f"F {gap} {words} {status} {admit} {admit_delay} {vreason} {vknown} {tenant} "
            f"{gen} {egress} {vdelay} {self.uplink} {roles}")

    def idle(self, cycles):
        self.lines.append(f"I {cycles}")

    def port_down(self, cycles):
        self.lines.append(f"P {cycles}")

    def host(self, write, unit, register, tenant, data=0, expect=-1):
        self.lines.append(f"H {write} {unit} {register} {tenant} {data} {expect}")

    def reset(self):
        self.lines.append("R")

    def background_reads(self, enable):
        self.lines.append(f"L {int(enable)}")

    def text(self):
        lines = self.lines + ["E"]
        lines += [f"# stale {' '.join(map(str, job))} {tenant}" for job, tenant in self.stale_jobs]
        return "\n".join(lines) + "\n"


def line_rate(fraction):
    return int(fraction * UNIT)


def build(variant, seed):
    ins = ins_bytes(variant)
    scenarios = []

    # Conforming and policed traffic at several rates and bursts
    s = Scenario("policing at several rates", variant, seed + 1)
    rates = [(0.1, 1600), (0.3, 3000), (0.5, 1600), (0.9, 20000), (0.05, 64 + 28)]
    for tenant, (fraction, burst) in enumerate(rates):
        s.config(tenant, line_rate(fraction), burst)
    for _ in range(260):
        tenant = s.rng.randrange(len(rates))
        length = s.rng.choice([64, 65, 128, 512, 1000, 1518, 1522])
        egress = s.rng.choice([0x01, 0x02, 0x80, 0x81])
        s.frame(length, tenant, gap=s.rng.randrange(15, 60), egress=egress,
                vdelay=s.rng.randrange(-3, 40))
    scenarios.append(s)

    # Uplink ingress, charge after stripping, uplink size limits
    s = Scenario("uplink ingress", variant, seed + 2)
    s.set_uplink(0x80 | (1 << PORT))
    s.config(3, line_rate(0.4), 4000)
    for _ in range(120):
        length = s.rng.choice([63 + ins, 64 + ins, 65 + ins, 700, 1522 + ins, 1523 + ins])
        s.frame(length, 3, gap=s.rng.randrange(15, 40), egress=0x03,
                vdelay=s.rng.randrange(0, 20))
    scenarios.append(s)

    # Precedence of every reason
    s = Scenario("reason precedence", variant, seed + 3)
    s.config(1, line_rate(0.5), 10000, threshold=200, window=0)
    s.config(2, 0, 0)
    flag_sets = [0, 1 << ST_PORT_DOWN, 1 << ST_STALLED, 1 << ST_FCS_BAD, 1 << ST_RX_ERROR,
                 1 << ST_TOO_LONG,
                 (1 << ST_PORT_DOWN) | (1 << ST_STALLED) | (1 << ST_FCS_BAD),
                 (1 << ST_STALLED) | (1 << ST_FCS_BAD), (1 << ST_FCS_BAD) | (1 << ST_TOO_LONG)]
    verdicts = [R_NONE, R_NO_TENANT, R_PARSE, R_NOT_IP, R_UNKNOWN_SOURCE, R_SPOOF,
                R_LOOKUP_LATE, R_NO_ROUTE]
    for flags in flag_sets:
        for length in (40, 64, 700, 1523, 1600):
            for vreason in verdicts:
                for known, tenant in ((1, 1), (0, 1), (1, 70), (1, 2)):
                    for admit in (1, 0):
                        if s.rng.random() < 0.25:
                            s.frame(length, tenant, gap=12, words=3, flags=flags, admit=admit,
                                    vreason=vreason, vknown=known, egress=0x05,
                                    vdelay=s.rng.randrange(0, 6))
    scenarios.append(s)

    # Guard threshold, cut-off, clear, refill by window
    s = Scenario("guard and cut-off", variant, seed + 4)
    s.config(5, line_rate(0.5), 5000, threshold=3, window=10)
    s.config(6, 100, 100, threshold=2, window=16)
    for _ in range(6):
        s.frame(20, 5, gap=20)
    s.frame(200, 5, gap=20)
    s.frame(1600, 5, gap=20, flags=1 << ST_TOO_LONG)
    s.host(0, 3, 0, 5, expect=1)
    s.host(0, 3, 1, 0, expect=1 << 5)
    s.host(1, 3, 0, 5, 1)
    s.host(0, 3, 0, 5, expect=0)
    s.frame(200, 5, gap=20)
    for _ in range(8):
        s.frame(20, 5, gap=1600)
    for _ in range(5):
        s.frame(300, 6, gap=30)
    s.frame(300, 6, gap=30)
    s.host(1, 3, 0, 6, 1)
    s.frame(300, 6, gap=30)
    scenarios.append(s)

    # A frame waiting for its verdict while sweeps run past its START. The
    # delay is long enough to refill the bucket, so a sweep past the START
    # stamp would let the frame through.
    s = Scenario("sweep against a pending frame", variant, seed + 5)
    s.config(7, line_rate(0.5), 1600)
    s.config(8, line_rate(0.5), 20000)
    s.frame(1522, 7, gap=30)
    s.frame(1522, 7, gap=30, vdelay=3000)
    for _ in range(30):
        s.frame(200, 8, gap=40, vdelay=0)
    s.idle(6000)
    s.frame(1522, 7, gap=30)
    s.frame(1522, 7, gap=30, vdelay=5000)
    s.frame(1522, 7, gap=30, vdelay=0)
    scenarios.append(s)

    # Tenant idle for longer than the stamp wrap
    s = Scenario("idle longer than the wrap", variant, seed + 6)
    s.config(9, 8000, 6000)
    s.config(10, line_rate(0.5), 6000)
    for _ in range(5):
        s.frame(1522, 9, gap=20)
    s.idle(52000)
    for _ in range(5):
        s.frame(1522, 9, gap=20)
    s.frame(100, 10, gap=20)
    scenarios.append(s)

    # Re-basing after a receive reset. The rate is low, so only the refill
    # at re-basing lets the frames after the reset through.
    s = Scenario("re-basing after port down", variant, seed + 7)
    s.config(11, 300, 3000, threshold=4, window=16)
    for _ in range(3):
        s.frame(1000, 11, gap=30)
    s.frame(1000, 11, gap=30, vdelay=400)
    s.frame(1000, 11, gap=10, flags=1 << ST_PORT_DOWN, vdelay=500)
    s.port_down(300)
    for _ in range(7):
        s.frame(1000, 11, gap=30)
    s.idle(200)
    s.port_down(50)
    s.frame(1000, 11, gap=5)
    s.frame(1000, 11, gap=5)
    scenarios.append(s)

    # Core reset clears cut-offs and re-bases
    s = Scenario("core reset", variant, seed + 8)
    s.config(12, line_rate(0.3), 4000, threshold=2, window=16)
    for _ in range(4):
        s.frame(20, 12, gap=20)
    s.frame(500, 12, gap=20)
    s.frame(500, 12, gap=20, vdelay=2000)
    s.frame(500, 12, gap=20, vdelay=2000)
    s.reset()
    for _ in range(10):
        s.frame(1000, 12, gap=30)
    scenarios.append(s)

    # Runt flood with known tenant and background host reads
    s = Scenario("runt flood", variant, seed + 9)
    s.config(13, line_rate(0.5), 5000, threshold=255, window=0)
    s.config(14, line_rate(0.6), 8000)
    s.background_reads(True)
    for index in range(2500):
        if index % 50 == 49:
            s.frame(100, 14, gap=16, vdelay=8)
        else:
            s.frame(12, 13, gap=16, words=6, vdelay=s.rng.randrange(4, 30))
    s.background_reads(False)
    scenarios.append(s)

    # Smallest frames at line rate from many tenants
    s = Scenario("smallest frames at line rate", variant, seed + 10)
    for tenant in range(TENANTS):
        s.config(tenant, line_rate(0.02 + 0.01 * (tenant % 7)), 200 + 50 * (tenant % 5))
    s.background_reads(True)
    for _ in range(1500):
        s.frame(64, s.rng.randrange(TENANTS), gap=30, egress=s.rng.choice([0x01, 0x81]),
                vdelay=s.rng.randrange(0, 300), admit_delay=s.rng.randrange(1, 4))
    s.background_reads(False)
    scenarios.append(s)

    # Multicast frames charged per copy, read back through TOKENS at rate zero
    s = Scenario("multicast charge", variant, seed + 12)
    s.config(15, 0, 20000)
    s.frame(200, 15, gap=20, egress=0x01)
    s.frame(200, 15, gap=20, egress=0x81)
    s.frame(1000, 15, gap=20, egress=0xFB)
    s.host(0, 0, 3, 15, expect=GOLDEN_TOKENS)
    s.frame(64, 15, gap=20, egress=0x7B)
    s.host(0, 0, 3, 15, expect=GOLDEN_TOKENS)
    s.frame(1522, 15, gap=20, egress=0xFB)
    s.frame(1522, 15, gap=20, egress=0xFB)
    s.host(0, 0, 3, 15, expect=GOLDEN_TOKENS)
    s.frame(64, 15, gap=20, egress=0x01)
    s.host(0, 0, 3, 15, expect=GOLDEN_TOKENS)
    scenarios.append(s)

    # The largest copy decides: a one-frame burst pays a broadcast and goes
    # negative, and one byte less refuses it.
    s = Scenario("largest copy decides", variant, seed + 13)
    s.config(16, 0, 64 + ins + 20)
    s.config(17, 0, 64 + ins + 19)
    s.frame(64, 16, gap=20, egress=0x82)
    s.host(0, 0, 3, 16, expect=GOLDEN_TOKENS)
    s.frame(64, 16, gap=20, egress=0x01)
    s.frame(64, 17, gap=20, egress=0x82)
    s.host(0, 0, 3, 17, expect=GOLDEN_TOKENS)
    scenarios.append(s)

    # Seven copies take the tokens six copies below zero, and the rate pays
    # them back while unicast frames are policed.
    s = Scenario("tokens negative and recover", variant, seed + 14)
    s.config(18, line_rate(0.25), 64 + ins + 20)
    for _ in range(3):
        s.frame(64, 18, gap=20, egress=0xFB)
        for _ in range(14):
            s.frame(64, 18, gap=s.rng.randrange(100, 300), egress=0x01,
                    vdelay=s.rng.randrange(0, 30))
    scenarios.append(s)

    # A tenant whose burst is one smallest frame sends broadcasts spaced by
    # their whole charge at its rate, and none is policed.
    s = Scenario(NEVER_POLICED, variant, seed + 15)
    s.config(19, 6554, 64 + ins + 20, threshold=1, window=16)
    gap = 20
    for number in range(40):
        egress = 0xFB if number % 4 == 3 else 0x82
        s.frame(64, 19, gap=gap, egress=egress, vdelay=s.rng.randrange(0, 40))
        gap = 4800 if egress == 0xFB else 1500
    scenarios.append(s)

    # Random egress masks against small bursts, so that tokens often go
    # negative and sweeps run over them
    s = Scenario("random multicast", variant, seed + 16)
    settings = [(0.05, 64 + ins + 20), (0.2, 300), (0.5, 1600), (0.8, 3200), (0.3, 1566)]
    for offset, (fraction, burst) in enumerate(settings):
        s.config(21 + offset, line_rate(fraction), burst)
    for _ in range(300):
        tenant = 21 + s.rng.randrange(len(settings))
        length = s.rng.choice([64, 65, 200, 777, 1522])
        egress = s.rng.randrange(1, 256) & ~(1 << PORT)
        s.frame(length, tenant, gap=s.rng.randrange(15, 400), egress=egress or 0x01,
                vdelay=s.rng.randrange(0, 60))
    scenarios.append(s)

    # Register map corners
    s = Scenario("register map", variant, seed + 11)
    s.config(20, 1234, 5678, threshold=9, window=3)
    s.host(1, 0, 2, 21, (31 << 16) | 7)
    s.host(0, 0, 2, 21, expect=(16 << 16) | 7)
    s.host(1, 0, 3, 21, 99)
    s.host(0, 0, 0, 20, expect=1234)
    s.host(0, 0, 1, 20, expect=5678)
    s.host(0, 0, 2, 20, expect=(3 << 16) | 9)
    s.host(0, 0, 3, 20, expect=5678 << 16)
    s.host(0, 0, 4, 20, expect=9 << 16)
    s.host(0, 0, 0, 70, expect=0)
    s.host(0, 0, 9, 20, expect=0)
    s.host(0, 5, 0, 20, expect=0)
    s.host(0, 2, 40, 0, expect=0)
    s.host(0, 3, 3, 0, expect=0)
    s.frame(100, 20, gap=20)
    s.host(0, 0, 5, 20, expect=-2)
    scenarios.append(s)

    scenarios.append(roles_from_verdict(variant, seed + 17))
    scenarios.append(stale_tenants(variant, seed + 18, core_reset=False))
    scenarios.append(stale_tenants(variant, seed + 19, core_reset=True))
    scenarios.append(line_rate_after_reset(variant, seed + 20, core_reset=False))
    scenarios.append(line_rate_after_reset(variant, seed + 21, core_reset=True))
    return scenarios


# ---------------------------------------------------------------------------
# Port roles carried by the verdict
# ---------------------------------------------------------------------------

def roles_from_verdict(variant, seed):
    """Copy charges, uplink_in and insert follow the verdict's port roles,
    whatever the role input holds when the frame is decided."""
    s = Scenario("port roles from the verdict", variant, seed)
    ins = s.ins
    s.config(30, 0, 20000)
    s.config(101, 0, 20000)
    s.frame(200, 30, gap=20, egress=0x81, roles=0x00)
    s.host(0, 0, 3, 30, expect=GOLDEN_TOKENS)
    s.frame(200, 30, gap=20, egress=0x81, roles=0x01)
    s.host(0, 0, 3, 30, expect=GOLDEN_TOKENS)
    s.frame(200, 30, gap=20, egress=0x7B, roles=0xFB)
    s.host(0, 0, 3, 30, expect=GOLDEN_TOKENS)
    s.set_uplink(0x03)
    s.frame(200, 101, gap=20, egress=0x81, roles=0x80)
    s.host(0, 0, 3, 101, expect=GOLDEN_TOKENS)

    # uplink ingress: stripped charge, no insert
    s.set_uplink(0x80 | (1 << PORT))
    s.frame(200 + ins, 101, gap=20, egress=0x83, roles=0x83)
    s.frame(200 + ins, 101, gap=20, egress=0x03, roles=0x00)
    s.host(0, 0, 3, 101, expect=GOLDEN_TOKENS)
    s.set_uplink(0x80)

    # random roles against small bursts
    settings = [(32, 0.05, 64 + ins + 20), (77, 0.3, 300), (127, 0.5, 1600)]
    for tenant, fraction, burst in settings:
        s.config(tenant, line_rate(fraction), burst)
    for _ in range(200):
        tenant = s.rng.choice(settings)[0]
        egress = (s.rng.randrange(1, 256) & ~(1 << PORT)) or 0x01
        s.frame(s.rng.choice([64, 65, 300, 1522]), tenant, gap=s.rng.randrange(15, 300),
                egress=egress, roles=s.rng.randrange(256) & ~(1 << PORT),
                vdelay=s.rng.randrange(0, 40))
    return s


# ---------------------------------------------------------------------------
# Lazy re-basing
# ---------------------------------------------------------------------------

def stale_tenants(variant, seed, core_reset):
    """One round per job kind. The tenant under test empties both buckets,
    the reset follows at once, and the job under test is the first to touch
    the tenant, so only a fill at that job gives the expected decisions and
    reads. The testbench logs every bucket job that finds its tenant stale,
    and the check requires each round's job among them."""
    kind = "core reset" if core_reset else "port down"
    s = Scenario(f"stale tenants after {kind}", variant, seed)
    rate, burst, threshold, window = 300, 3000, 6, 16
    rounds = [("frame", 64), ("violation", 90), ("guard", 100), ("rate", 113),
              ("burst", 120), ("sweep", 63), ("frame", 127), ("rate", 1)]
    if not core_reset:
        rounds.append(("clear", 127))
    for tenant in sorted({tenant for _, tenant in rounds}):
        s.config(tenant, rate, burst, threshold=threshold, window=window)

    for job, tenant in rounds:
        # two frames conform, two are policed, then runts
        for _ in range(4):
            s.frame(1000, tenant, gap=30, egress=0x81)
        for _ in range(threshold if job == "clear" else 2):
            s.frame(20, tenant, gap=30)
        s.idle(300)
        if core_reset:
            s.reset()
        else:
            s.port_down(300)
        s.stale_jobs.append((STALE_JOBS[job], tenant))

        # The first job comes within about 50 cycles of the re-basing, and
        # the sweep, which visits a tenant every 48 cycles, seldom reaches the
        # tenant first. A host command waits for the base stamp, because
        # before it the tenant is not yet stale. Host writes fill both
        # buckets and take the job's stamp. Bucket reads are checked only
        # while full, where a sweep changes nothing.
        if job not in ("frame", "violation"):
            s.idle(20)
        if job == "frame":
            s.frame(64, tenant, gap=0, egress=0x81)
        elif job == "violation":
            s.frame(20, tenant, gap=0)
        elif job == "sweep":
            s.idle(7000)
        elif job == "clear":
            s.frame(1000, tenant, gap=10, egress=0x81)
            s.host(1, 3, 0, tenant, 1)
        else:
            register = {"rate": 0, "burst": 1, "guard": 2}[job]
            value = {"rate": rate, "burst": burst, "guard": (window << 16) | threshold}[job]
            s.host(1, 0, register, tenant, value)
        if job != "frame" and job != "violation":
            if job != "sweep":
                s.host(0, 0, 5, tenant, expect=STAMP_WINDOW)
            s.host(0, 0, 3, tenant, expect=GOLDEN_TOKENS)
            s.host(0, 0, 4, tenant, expect=GOLDEN_GUARD)
        for _ in range(3):
            s.frame(1000, tenant, gap=30, egress=0x81)
        for _ in range(threshold):
            s.frame(20, tenant, gap=30)
    return s


def line_rate_after_reset(variant, seed, core_reset):
    """Smallest frames at line rate from both halves of the tenant range
    before and right after a reset. With no walk to wait for, every verdict
    is decided within one frame time."""
    kind = "core reset" if core_reset else "port down"
    s = Scenario(f"no decision held back after {kind}", variant, seed)
    tenants = [0, 1, 31, 62, 63, 64, 65, 96, 126, 127]
    for tenant in tenants:
        s.config(tenant, line_rate(0.05), 400, threshold=8, window=12)
    for _ in range(40):
        s.frame(64, s.rng.choice(tenants), gap=29, words=32, egress=0x81,
                vdelay=s.rng.randrange(0, 8))
    if core_reset:
        s.reset()
    else:
        s.idle(400)
        s.port_down(200)
    for number in range(120):
        length = 20 if number % 9 == 8 else 64
        s.frame(length, s.rng.choice(tenants), gap=29, words=32, egress=0x81,
                vdelay=s.rng.randrange(0, 8))
    return s


# ---------------------------------------------------------------------------
# Checking
# ---------------------------------------------------------------------------

def parse_scenario(path):
    events = []
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if fields and fields[0] == "#":
                events.append((fields[1], [int(x) for x in fields[2:]]))
            elif fields:
                events.append((fields[0], [int(x) for x in fields[1:]]))
    return events


def parse_log(path):
    records = []
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if fields:
                records.append((fields[0], [int(x) for x in fields[1:]]))
    return records


def check(variant, scenario_path, log_path, tenants=TENANTS, name=""):
    """Returns a list of (check name, ok, detail)."""
    events = parse_scenario(scenario_path)
    try:
        log = parse_log(log_path)
    except OSError as error:
        return [("log present", False, str(error))]

    golden = Golden(variant, tenants)
    frames = []
    stale_wanted = []
    for kind, values in events:
        if kind == "stale":
            stale_wanted.append(tuple(values))
        if kind == "C":
            tenant, rate, burst, threshold, window = values
            golden.configure(tenant, 0, rate)
            golden.configure(tenant, 1, burst)
            golden.configure(tenant, 2, (window << 16) | threshold)
        elif kind == "F":
            keys = ("gap", "words", "status", "admit", "admit_delay", "vreason", "vknown",
                    "vtenant", "vgen", "vegress", "vdelay", "uplink", "vuplink")
            frames.append(dict(zip(keys, values)))

    # Frames and re-basing points are decided in the order they reached the
    # design, which is the order of the log.
    order = []
    lost = 0
    descriptors = []
    expected = []
    events_seen = 0
    host_results = []
    finals = {}
    flags = {}
    holds = []
    previous_stamp = None
    bases = 0
    stale_seen = set()
    for kind, values in log:
        if kind == "B":
            bases += 1
        elif kind == "Z":
            stale_seen.add((bases,) + tuple(values))
        if kind == "S":
            order.append(("frame", values))
        elif kind == "B":
            order.append(("base", values[1]))
        elif kind == "D":
            while order and order[0][0] == "base":
                golden.rebase(order.pop(0)[1])
            descriptors.append(values)
            if not order:
                expected.append(None)
                continue
            index, _, _, time = order.pop(0)[1]
            descriptor, _ = golden.decide(frames[index], time)
            expected.append(descriptor)
        elif kind == "R":
            lost += sum(1 for item in order if item[0] == "frame")
            order = []
            golden.reset()
        elif kind == "X":
            events_seen += 1
        elif kind == "W":
            holds.append(values[1])
        elif kind == "H":
            # Every frame is decided before a host command, so re-basing
            # points still ahead of it have taken effect.
            while order and order[0][0] == "base":
                golden.rebase(order.pop(0)[1])
            write, unit, register, tenant, data, expect, result, before, after = values
            ok = expect < 0 or result == expect
            if expect == GOLDEN_TOKENS and tenant < tenants:
                ok = result == golden.tenants[tenant].token.tokens % (1 << 36)
            elif expect == GOLDEN_GUARD and tenant < tenants:
                ok = result == golden.tenants[tenant].guard.tokens
            elif expect == STAMP_WINDOW:
                # LAST lies between the stamp before the previous command and
                # the stamp after this one.
                low = before if previous_stamp is None else previous_stamp
                ok = (result - low) % 65536 <= (after - low) % 65536
            previous_stamp = before
            host_results.append((values, ok))
            if write and unit == 3 and register == 0 and data & 1 and tenant < tenants:
                golden.clear(tenant)
            elif write and unit == 0 and register <= 2 and tenant < tenants:
                golden.configure(tenant, register, data)
        elif kind == "T":
            finals[(values[0], values[1], values[2])] = values[3]
        elif kind == "M":
            flags[values[0]] = values[1]

    results = []
    total = len(frames) - lost
    results.append(("every frame decided once", len(descriptors) == total,
                    f"{len(descriptors)} descriptors, {len(frames)} frames, {lost} lost in reset"))
    first_bad = ""
    mismatches = 0
    for number, (got, want) in enumerate(zip(descriptors, expected)):
        got_desc = dict(zip(("reason", "tenant", "gen", "egress", "length", "uplink_in",
                             "insert"), got[1:]))
        if want != got_desc:
            mismatches += 1
            if not first_bad:
                first_bad = f"descriptor {number}: got {got_desc}, expected {want}"
    results.append(("descriptors match", mismatches == 0 and bool(descriptors),
                    first_bad or f"{len(descriptors)} compared"))
    if name == NEVER_POLICED:
        policed = sum(1 for got in descriptors if got[1] == R_POLICED)
        results.append(("no broadcast policed", policed == 0 and bool(descriptors),
                        f"{policed} of {len(descriptors)} policed"))

    counter_bad = []
    for (unit, register, tenant), value in sorted(finals.items()):
        if unit == 1:
            want = golden.tenants[tenant].counters[register] & ((1 << 36) - 1)
        else:
            want = golden.port_counters[register] & 0xFFFFFFFF
        if value != want:
            counter_bad.append(f"unit {unit} reg {register} tenant {tenant}: {value} != {want}")
    results.append(("counters match", not counter_bad and bool(finals),
                    counter_bad[0] if counter_bad else f"{len(finals)} counters"))
    results.append(("cut-off events", events_seen == golden.cutoff_events,
                    f"{events_seen} seen, {golden.cutoff_events} expected"))

    host_bad = [values for values, ok in host_results if not ok]
    results.append(("host results", not host_bad,
                    f"{host_bad[0]}" if host_bad else f"{len(host_results)} accesses"))
    results.append(("no queue overflow", flags.get(1, 1) == 0,
                    f"overflow flag {flags.get(1)}, deepest queue {flags.get(4)}"))
    latency = flags.get(2, 999)
    results.append(("host access within 40 cycles", latency <= 40, f"longest {latency} cycles"))
    results.append(("every host command completes", flags.get(5, 0) == 0 and 3 in flags,
                    "host timeout flag"))
    results.append(("testbench finished", flags.get(3, 0) == 1, "end marker"))
    differ, compared = flags.get(6), flags.get(7, 0)
    results.append(("ahead registers match their logic", differ == 0 and compared > 0,
                    f"{compared} compared, {differ} differ"))
    if stale_wanted:
        # round k follows base k + 1, the first base being the one after the
        # power-up reset
        missing = [want for round_number, want in enumerate(stale_wanted)
                   if (round_number + 2,) + want not in stale_seen]
        results.append(("each round's job finds its tenant stale", not missing,
                         f"missing {missing[0]}" if missing
                         else f"{len(stale_wanted)} rounds"))
    if name in HOLD_LIMITS:
        longest = max(holds, default=None)
        results.append(("decisions keep up", longest is not None and
                        longest <= HOLD_LIMITS[name] and len(holds) == total,
                        f"longest wait {longest} cycles for {len(holds)} verdicts, "
                        f"limit {HOLD_LIMITS[name]}"))
    return results


# ---------------------------------------------------------------------------
# Simulation of every case
# ---------------------------------------------------------------------------

def read_names(directory):
    with open(os.path.join(directory, "names.txt")) as handle:
        return [line.strip() for line in handle if line.strip()]


# The log of a stopped case can end in a cut line, so it is not checked.
def case_results(variant, directory, number, name, tenants, timed_out, limit):
    if timed_out:
        return [("finished within the time-out", False, f"stopped after {limit} s")]
    return check(variant, os.path.join(directory, f"scenario_{number}.txt"),
                 os.path.join(directory, f"log_{number}.txt"), tenants, name)


def report(name, results):
    failed = 0
    for check_name, ok, detail in results:
        print(f"{'pass' if ok else 'FAIL'}  {name}: {check_name} ({detail})")
        failed += not ok
    return len(results) - failed, failed


# A case still running after limit seconds is stopped and fails. With
# fail_fast each case is checked as it ends, and the first failure stops the
# cases still running.
def run_cases(variant, directory, jobs, limit, fail_fast, tenants):
    names = read_names(directory)
    waiting = list(range(len(names)))
    running = {}
    timed_out = set()
    stopped_at = None

    while running or (waiting and stopped_at is None):
        while waiting and stopped_at is None and len(running) < jobs:
            number = waiting.pop(0)
            with open(os.path.join(directory, f"sim_{number}.out"), "w") as output:
                process = subprocess.Popen(
                    ["vvp", "-n", "tb", f"+scenario=scenario_{number}.txt",
                     f"+log=log_{number}.txt"],
                    cwd=directory, stdout=output, stderr=subprocess.STDOUT)
            running[number] = (process, time.monotonic())
        time.sleep(0.1)

        for number, (process, started) in list(running.items()):
            if process.poll() is None:
                if time.monotonic() - started < limit:
                    continue
                process.kill()
                process.wait()
                timed_out.add(number)
            del running[number]
            if not fail_fast:
                continue
            results = case_results(variant, directory, number, names[number], tenants,
                                   number in timed_out, limit)
            if not all(ok for _, ok, _ in results):
                stopped_at = (number, results)
                for other, _ in running.values():
                    other.kill()
                    other.wait()
                running.clear()
                break

    # failing case alone
    if stopped_at is not None:
        number, results = stopped_at
        passed, failed = report(names[number], results)
        started = len(names) - len(waiting)
        print(f"stopped at the first failing case, {started} of {len(names)} cases started")
        print(f"{passed} passed, {failed} failed")
        return 1

    passed = failed = 0
    for number, name in enumerate(names):
        results = case_results(variant, directory, number, name, tenants,
                               number in timed_out, limit)
        case_passed, case_failed = report(name, results)
        passed += case_passed
        failed += case_failed
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="command", required=True)
    gen = sub.add_parser("gen")
    gen.add_argument("--variant", type=int, choices=(0, 1), required=True)
    gen.add_argument("--seed", type=int, default=11)
    gen.add_argument("--out", required=True)
    chk = sub.add_parser("check")
    chk.add_argument("--variant", type=int, choices=(0, 1), required=True)
    chk.add_argument("--dir", required=True)
    chk.add_argument("--tenants", type=int, default=TENANTS)
    play = sub.add_parser("run")
    play.add_argument("--variant", type=int, choices=(0, 1), required=True)
    play.add_argument("--dir", required=True)
    play.add_argument("--tenants", type=int, default=TENANTS)
    play.add_argument("--jobs", type=int, default=4)
    play.add_argument("--limit", type=int, required=True, help="seconds per case")
    play.add_argument("--fail-fast", action="store_true")
    args = parser.parse_args()

    if args.command == "gen":
        os.makedirs(args.out, exist_ok=True)
        names = []
        for number, scenario in enumerate(build(args.variant, args.seed)):
            with open(os.path.join(args.out, f"scenario_{number}.txt"), "w") as handle:
                handle.write(scenario.text())
            names.append(scenario.name)
        with open(os.path.join(args.out, "names.txt"), "w") as handle:
            handle.write("\n".join(names) + "\n")
        return 0

    if args.command == "run":
        return run_cases(args.variant, args.dir, max(1, args.jobs), args.limit,
                         args.fail_fast, args.tenants)

    passed = failed = 0
    for number, name in enumerate(read_names(args.dir)):
        case_passed, case_failed = report(name, check(
            args.variant, os.path.join(args.dir, f"scenario_{number}.txt"),
            os.path.join(args.dir, f"log_{number}.txt"), args.tenants, name))
        passed += case_passed
        failed += case_failed
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
