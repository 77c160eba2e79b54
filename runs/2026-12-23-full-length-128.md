# Full-length scenario at 128 tenants

## 1. Scenario

The `attack` scenario of commit c377f37 carries all 128 tenants on all eight
ports of both variants. Smallest frames fill every wire for 2,510,000 byte
times (20.08 ms at 8 ns, at least 20.077 ms on a port whose clock runs 100
ppm fast), the seven server ports converge on uplink port 7, and tenant 20
attacks on every port with the flood, runts, oversize and stalled frames of
the release run (runs/2026-12-22-full-length.md). `make tb-full` runs it at
scale 100, which is now 25,100 byte times for each unit of scale. The
figures in sections 1 to 3 come from the generator and the reference model
of c377f37 (`python3 -m tiemodel.gen attack --scale 100`), not from a
simulation.

The rates are set as in release 1.0, with 127 honest tenants to a port in
place of 63. Each server port gets floor(0.97 x 65,522 / 7) = 9,079 for its
honest tenants in the weights 1, 2, 3 and 4, which after rounding gives
8,996 to 9,031 per port and single rates of 28 to 114 (0.43 to 1.74 Mb/s).
Port 7 gets what the server egress ports leave, 9,606 after rounding, with
single rates of 30 to 122. The attacker keeps a rate of 256, a burst of 400
bytes and a guard threshold of six with a window of 12. The sums that result
are listed below.

| Sum                                 | Rate   | Share of 65,522 |
|-------------------------------------|--------|-----------------|
| Honest tenants into port 7          | 63,066 | 96.25%          |
| Honest sum that 95% requires        | 62,246 | 95.00%          |
| Every tenant into port 7            | 64,858 | 98.99%          |
| Largest server egress (ports 0, 4)  | 65,468 | 99.92%          |

A rate counts the copy's edited length plus 20 bytes, so these sums are
after insertion. Every honest burst holds two smallest charges (184 bytes
in the tag variant and 216 in the tunnel variant on the server ports, 168
on port 7). The frame counts are listed below.

| Figure                                   | Tag     | Tunnel  |
|------------------------------------------|---------|---------|
| Frames on the eight ports                | 185,040 | 182,196 |
| Honest frames                            | 34,557  | 30,168  |
| Frames of one paced tenant               | 11 to 56 | 10 to 56 |
| Frames of one tenant over its rate       | 17 to 84 | 14 to 84 |
| Attacker floods and broadcasts           | 122,269 and 5,883 | 123,527 and 5,943 |
| Attacker runts, oversize, stalled frames | 18,810, 2,345, 1,176 | 19,004, 2,368, 1,186 |

The phase of each honest tenant is now spread over 128 steps, so that
tenants t and t + 64, which have the same rate, no longer fall due together.

The bench loads the tables by backdoor only when no entry needs an overflow
way. With the station numbers of release 1.0, 1 + (8t + p) mod 250, the
tunnel variant's 4,224 keys at 128 tenants needed 82 overflow ways, because
the bucket index is a fold of the key by XOR and the stations' addresses
differ in few bits. The whole table would then have gone over QSPI. Each
station now takes the first number, from that one on, whose keys find a
free way in their buckets. 49 of the 1,024 tunnel stations moved, and the
tag variant kept every number.

## 2. Tenants over their rate

Tenant t on port p offers 1.5 times its committed rate when
(floor(t / 4) + p) mod 4 = 0, and t is not the attacker. On port 0 these
are tenants 0 to 3, 16 to 19, 32 to 35 and so on up to 115, and each port
takes the next block of four. That gives 32 tenants on every port except
ports 3 and 7 (31, because tenant 20 falls in their blocks), 254 of the
1,016 honest rows, 126 of them below 64 and 128 above, and every weight on
every port. The other 762 offer 1.005 times their rate as before and are
the protected flows of the run. The policed excess is dropped at ingress
as POLICED, so the egress sums above are unchanged. Like every honest
tenant they have a guard threshold of 0, so their policed frames never lead
to a cut-off.

## 3. Interval and bounds

Every bound is taken over START stamps that the core recorded, unwrapped,
in the port's own byte times, which is the time base of the shaper. A
tenant's delivered bytes are the charges of its copies found on the
egress pins, each matched by content to one of its frames, over the whole
run. Every frame of the tenant lies inside its own interval, and the
readback starts 60 us after the last frame and lasts about 19 ms, so a copy
still in flight when traffic ends is counted, while a copy of another
frame can never be.

For a tenant over its rate, let s1 and sN be the STARTs of its first and
last frame, T = sN - s1, r its rate, B its burst and c its charge. The
bucket is full at s1 and never holds more than B, so a correct device
delivers at most r x T / 65,536 + B bytes with STARTs in [s1, sN]. With B =
2c, the bucket holds at most B - c after the decision at sN, whether that
frame passed or not. No tokens are lost at the cap while no two of the
tenant's frames are more than 1.5 periods apart. In the generated streams
the longest gap is 1.06 periods (tunnel), the shortest period 30,082 byte
times, and no honest frame starts more than 1,797 byte times away from its
place in an even spacing. A correct device therefore delivers at least
r x T / 65,536 + c. The run fails a policed tenant whose delivered bytes
or forwarded bytes (from FWD_BYTES and FWD_FRAMES) lie outside
[r x T / 65,536, r x T / 65,536 + B], compared in exact integers, or whose
forwarded copies were not all delivered. The upper bound is tight. In the
model's run the tenant nearest it ended 0.0014 bytes (tag) and 0.0004
bytes (tunnel) below, so one frame forwarded beyond the bucket fails the
run. The lower end leaves one charge of room, and a policer that drops one
frame too many is left to the checker, which compares every verdict with
the model.

A paced tenant is held when its delivered and forwarded bytes over T x N /
(N - 1), for its N frames, are at least its rate. It offers 0.5% over its
rate, so one lost copy of at most 56 frames makes it short, while its first
and last frame may be moved apart by 0.5% of its interval (10,700 byte times
for the shortest interval, 2,141,508) before a correct device fails. The attacker's
copies to any one egress port must cost at most r x T / 65,536 + B, as
before. The rate table (`rates.txt` beside the records) has one row for
every tenant on every port with its role, committed rate, burst, offered,
forwarded and delivered rate, bound, interval and copies. The model's run
of c377f37 (the generated case with the copies and counters the model
predicts, as in `tests/model/test_rates.py`) gave the summary below for the
tunnel variant, and the tag variant held every row as well.

    tunnel variant: 762 honest tenant rows, 762 held, 0 short
    port 0: 95 tenants, committed 102.84 Mb/s in all, lowest delivered over committed 1.0043
    254 tenants over their rate: 254 within rate and burst, 0 outside, offered over committed 1.518 to 1.616
    over their rate: lowest delivered over committed 1.0244 (port 7 tenant 4), least room below the bound 0.0004 bytes (port 3 tenant 23)
    attacker on port 0: committed 3.906 Mb/s, offered 830.2 Mb/s, delivered 1.147 Mb/s, within rate and burst
    1024 held, 0 short

## 4. Readback and run time

Release 1.0's run spent 10.9 ms configuring 512 shaper settings over QSPI
and 35.1 ms reading back every counter, against 10.5 ms of traffic. At 128
tenants both would double, so `tb-full` now reads back the low words of
FWD_FRAMES, FWD_BYTES and POLICED of every tenant, and every counter and
cut-off flag of the attacker, with the port and MAC counters as before
(`run_case.py --readback rates`). The bench times each write at 1.28 us
and each read or poll at 1.6 us, so a shaper setting costs 21.1 us and a
counter's low word 5.8 us. The phases are listed below.

| Phase             | Release 1.0, 64 tenants | 128, every counter | 128, full-length set |
|-------------------|-------------------------|--------------------|----------------------|
| Setup operations  | 7,696 (10.88 ms)        | 15,376 (21.65 ms)  | 15,376 (21.65 ms)    |
| Traffic           | 10.50 ms                | 20.08 ms           | 20.08 ms             |
| Readback operations | 23,829 (35.07 ms)     | 46,869 (68.98 ms)  | 13,341 (19.24 ms)    |
| Simulated in all  | 56.5 ms                 | about 110.8 ms     | about 61.0 ms        |

The simulator's speed was measured on the release RTL (85d95c2, tag
variant, one core, load 7 to 8 on 15 cores) with the release scenario: 22.4
us of simulated time per second during setup, 18.9 during traffic and 22.5
during readback. At those speeds a variant takes about 2,900 s (48 min)
with the full-length set and about 5,100 s (85 min) with every counter,
before the checker and the rate table. The 128-tenant RTL was not measured.

The plumbing was run once on the same release simulator with the case of
c377f37 at scale 10 (2 ms of traffic), through `run_case.run_one` with the
full-length readback. The bench configured all 1,024 settings, loaded the
tables by backdoor and read back the trimmed set, and the checker and the
rate table ran on its records. It simulated 43.0 ms in 1,762 s (24.4 us/s)
with 9,563 bench checks and no failure. The checker and the rate table
failed, as they must on a core of 64 tenants: frames of tenants 64 to 127
were dropped as NO_TENANT, and the attacker, whose settings alias those of
tenant 84, was cut off where the model expected it policed.

Tenants 0 to 63 other than the attacker ran correctly there, because each
one's settings were overwritten by those of tenant t + 64, which are the
same. All 120 of them that were over their rate and had two STARTs stayed
within both bounds on the recorded stamps. Of the paced ones, 14 fell short
by 0.06% to 0.57% over intervals of 106,000 to 213,000 byte times with
every copy delivered, because their last frame started about 650 to 1,500 byte
times late. At scale 100 the shortest interval is 2,141,508 byte times, so
such a delay costs at most 0.08% against the 0.5% that they offer.

    Verilator: $finish at 43ms; walltime 1762.134 s; speed 24.405 us/s
    checker: FAIL port 0 frame 14: observed NO_TENANT tenant 0 gen 0 egress 0x00, model NONE tenant 75 gen 0 egress 0x80
    protected: 378 of 762 flows lost nothing

The full-length set leaves out, for the honest tenants, the five counters
that the run never changes (NO_ROUTE, ERRORS, CUTOFF, VIOLATIONS,
CUTOFF_EVENTS), the upper four bits of every counter and the cut-off flag.
Their frames' verdicts are still checked one by one. The setup was not
shortened. Each core write ends with a poll and a status read, 6,144 of the
15,376 operations, and is left to the host model as it stands.

## 5. Checks seen to fail

`tests/model/test_full_length_rates.py` checks the scenario at full length
in both variants (128 tenants on every port, the sums of section 1, tables
without an overflow way, the quarter of section 2, at least 20 ms and ten
frames, every attack kind on every port), the bounds at their exact edges, and five cases on a model run
of the tag variant at scale 30 (6 ms). Four of them are bad inputs, on each
of which `python3 -m tiemodel.rates` exited with 1:

* the policed tenant nearest its bound gets one policed frame forwarded and
  delivered (OUTSIDE rate and burst);
* a tenant over its rate is not policed at all (OUTSIDE);
* a paced tenant's last frame is policed and not delivered (SHORT);
* a policed tenant loses its last two forwarded frames to the policer
  (OUTSIDE, below the committed rate).

The checks themselves were also broken in copies of `rates.py`. With the
upper bound removed three tests failed, with the lower bound removed two,
and with the paced check eased by 10% two. On c377f37 the file passed 19
tests, `tests/model/test_rates.py` 4, and `make model-test` 292 of 298 in
132 s. The
six that fail (`test_host.py`, `test_keys.py`, `test_verdict.py`) expect
tenant 64 to be out of range, and fail in the same way on f56d674 before
this work.

## 6. Not covered

The host model warns `BURST_LIMIT` on all eight egress ports in both
variants (232,064 bytes beyond the ingress caps against the 24,576-byte
egress queue, specification section 9.5, README known issue 15). Every
tenant can burst to every egress port, so the run shows committed rates
held with paced traffic and with the policed quarter, not with every
tenant's burst arriving at once, which the device cannot buffer at 128
tenants any more than at 64.

Both variants have run once on the 128-tenant RTL (section 7). The
verification document (section 4.1) and the README still describe the
64-tenant run.

## 7. First runs on the 128-tenant RTL

The tunnel variant was run once at full scale in a clone of this branch
merged with work/shaper 50f592e, work/settings 46790e2 and work/spec
0520aad. Its RTL differs from that of the merge e11e4ea only by the
alignment of one assignment in `shaper.sv`, and the generated case was
identical byte for byte to the one of the model's run in section 3.

    python3 tb/top/run_case.py full --variants tunnel --jobs 2 --scale 100 --readback rates --wall-limit 20000

    case attack_tunnel: PASS (3426 s, 61086 us simulated)
      testbench: 9563 checks, 0 failures, 61086 us simulated
      checker: 395045 passed, 0 failed
      protected: 762 of 762 flows lost nothing
      rates: tunnel variant: 762 honest tenant rows, 762 held, 0 short
      rates: 254 tenants over their rate: 254 within rate and burst, 0 outside, offered over committed 1.518 to 1.616
      rates: over their rate: lowest delivered over committed 1.0244 (port 7 tenant 4), least room below the bound 0.0004 bytes (port 3 tenant 23)
      rates: 1024 held, 0 short
    Verilator: $finish at 61ms; walltime 3380.599 s; speed 18.071 us/s

The simulated time met the estimate of section 4 (61.0 ms), and the
simulator ran at 18.1 us/s against the 22 of the release RTL, so the case
took 57 minutes with one core at a machine load of 8 to 11. The
core took 182,196 frames, of which 27,259 were forwarded, 3,376 policed,
129,003 dropped as CUTOFF, and 19,004 runts, 2,368 oversize and 1,186
stalled frames were dropped as such. The attacker's largest charge to one
egress port was 2,376 bytes against a bound of about 10,200. The lowest
ratios equal those of the model's run to four places, because no honest
frame's START moved far enough to change them.

The tag variant was then run the same way in this worktree on the merge
e11e4ea itself. It passed as well. The two runs are compared below.

| Figure                                  | Tag              | Tunnel           |
|-----------------------------------------|------------------|------------------|
| Simulated, wall time of the simulator   | 61,077 us, 3,488 s | 61,086 us, 3,381 s |
| Testbench checks, failures              | 9,563, 0         | 9,563, 0         |
| Checker passed, failed                  | 404,665, 0       | 395,045, 0       |
| Protected flows that lost nothing       | 762 of 762       | 762 of 762       |
| Rate rows held                          | 1,024 of 1,024   | 1,024 of 1,024   |
| Lowest paced delivered over committed   | 1.0043           | 1.0043           |
| Lowest policed delivered over committed | 1.0217           | 1.0244           |
| Least room below the policed bound      | 0.0014 bytes     | 0.0004 bytes     |
| Frames forwarded, policed, CUTOFF       | 31,161, 3,892, 127,656 | 27,259, 3,376, 129,003 |
| Attacker's largest charge to one egress | 2,668 bytes      | 2,376 bytes      |

The rate tables were not kept, because the RTL is not yet the release's.
Only seed 1 was run.

## 7. Run of the landed RTL

`make tb-full TB_JOBS=2` ran in a clean clone of 3b53419, whose RTL is that
of the landing (the counter fix of runs/2026-12-23-reset-counts.md
included), from 21:45 to 22:48, beside a CI run. Both variants passed, with
the same figures as the runs above, which is expected because no reset
falls inside the run:

    case attack_tag: PASS (3518 s, 61077 us simulated)
      checker: 404665 passed, 0 failed
      protected: 762 of 762 flows lost nothing
      rates: 254 tenants over their rate: 254 within rate and burst, 0 outside, offered over committed 1.518 to 1.595
      rates: 1024 held, 0 short
    case attack_tunnel: PASS (3555 s, 61086 us simulated)
      checker: 395045 passed, 0 failed
      protected: 762 of 762 flows lost nothing
      rates: 254 tenants over their rate: 254 within rate and burst, 0 outside, offered over committed 1.518 to 1.616
      rates: 1024 held, 0 short

The rate tables of this run, written by `python3 -m tiemodel.rates`, are
runs/2026-12-23-full-length-128-rates-tag.txt and -tunnel.txt. Only seed 1
was run.
