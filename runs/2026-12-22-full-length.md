# Full-length runs in Verilator, both variants

## Runs

The `attack` scenario was reworked for the release run (commit 544d297):
64 tenants on every port, smallest frames on all eight ports at once for
10.5 ms, the seven server ports converging on uplink port 7 with honest
committed rates that sum to 63,336, 96.66% of the limit of 65,522, and
tenant 20 attacking on every port with a flood, runts, oversize frames and
stalled frames. The rates and the traffic are derived in the verification
document, section 4.1. Every run below used the simulators that
`run_case.py` built from the RTL of e6fbed4, which this work leaves
unchanged.

```
make tb-full TB_JOBS=2
```

| Run | Commit | Scenario | Result |
|---|---|---|---|
| 0 | e6fbed4 | the earlier `attack` (pairs of ports, five tenants) | both variants passed, no SRAM pin error |
| 1 | 830bead | reworked `attack`, first checker | both variants failed the checker on the attacker's cut-off |
| 2 | 0c05653, rate table of 41770cf | as run 1 | both variants passed |

Run 0 was `python3 tb/top/run_case.py full --jobs 2 --scale 100 --readback
all --wall-limit 20000 --out build/topbench/full-before`, the command of
`tb-full` with another output folder. Runs 1 and 2 took 49 min 21 s and 47
min 6 s of wall time for both variants side by side, on a machine that was
running other place-and-route and simulation work (load 10 to 16 on 15
cores).

## SRAM pin errors

The last recorded `tb-full` (verification document, section 8.3) failed
both variants on hold violations reported by the SRAM model. The cause was
found and fixed in commit 2dc9ef7, before this work: the ODDRX1F model
showed the previous cycle's value for one delta at the edge where the
forwarded SRAM clock rises, and the SRAM model drove read data one edge
late, to which the controller had been aligned. That commit corrected both
models, set the controller's READ_STAGES to 7 and added an idle cycle after
each write burst. Run 0 repeated the earlier scenario on today's RTL with
no SRAM model change, and runs 1 and 2 ran the new one. None of them
reported an SRAM pin error.

```
case attack_tag: PASS (486 s, 8860 us simulated)
  testbench: 413 checks, 0 failures, 8860 us simulated, first-cycle transfers after reset tx 0 of 0, sram 0 of 0
  checker: 99388 passed, 0 failed
```

## Cut-off clear beside a violation

Run 1 passed the testbench and the rate table, but the checker failed 16
attacker frames in the tag variant and 12 in the tunnel variant, each seen
as CUTOFF where the model expected POLICED, and the attacker's POLICED,
CUTOFF and VIOLATIONS counters by one to four. Every failure sat just after
a clear of the attacker's cut-off. On port 0 in the tag variant the host's
clear ended at 14,819,420 ns and the runt of frame 4627 ended on the wire at
14,819,320 ns. The shaper took the clear first, so the runt counted against
the filled guard, and the sixth violation after it (frame 4642) found the
tenant cut off again. The checker had placed the clear after the runt,
because the runt's own outcome is the same either way, and so expected one
more violation before the cut-off.

```
checker: FAIL port 0 frame 4642: observed CUTOFF tenant 20 gen 0 egress 0x00, model POLICED tenant 20 gen 0
checker: FAIL port 0 tenant 20 POLICED: read 34, model 38
```

The specification lets a clear and a violation take effect in the order
the shaper takes them (section 8.5.5), so the design was correct and the
checker was not. Commit 0c05653 keeps the other placement of the clear at
such a frame and goes back to it, at most 256 frames, when a later frame of
the port matches no outcome. The checker was run again on the records of
run 1 and passed 215,455 items in the tag variant and 208,150 in the tunnel
variant, placing the clear earlier 16 times in the tag variant. A new case
in `tests/model/test_check.py` holds both orders and an impossible one, and
the checker of e6fbed4 fails its first order.

## Results

The results of runs 1 and 2 are listed below.

| Figure | Run 1 tag | Run 1 tunnel | Run 2 tag | Run 2 tunnel |
|---|---|---|---|---|
| Testbench checks, failures | 7,963, 0 | 7,963, 0 | 7,963, 0 | 7,963, 0 |
| Checker passed, failed | 215,418, 37 | 208,114, 36 | 215,455, 0 | 208,150, 0 |
| Protected flows that lost nothing | 504 of 504 | 504 of 504 | 504 of 504 | 504 of 504 |
| Rate table rows held | 512 of 512 | 512 of 512 | 512 of 512 | 512 of 512 |
| Wall time of the case (s) | 2,887 | 2,948 | 2,790 | 2,806 |
| Simulated time (us) | 56,516 | 56,508 | 56,516 | 56,508 |

The simulated time of run 2 is made up of the configuration of 512 shaper
settings over QSPI until traffic started at 10,878 us, 10,500 us of
traffic, and the readback of every counter. The figures of run 2's traffic
are listed below, from its records and counters.

| Figure | Tag | Tunnel |
|---|---|---|
| Frames received on the eight ports | 97,117 | 94,510 |
| Honest frames, all forwarded and delivered | 16,111 | 14,057 |
| Attacker floods and broadcasts | 68,987 | 68,516 |
| Attacker runts, oversize and stalled frames, each dropped as such | 10,127, 1,259, 633 | 10,057, 1,252, 628 |
| Attacker frames forwarded, on ports 0 to 7 | 26, 29, 26, 26, 29, 20, 29, 25 | 18, 17, 20, 21, 22, 22, 20, 27 |
| Attacker cut-off events on every port | 8 | 8 |
| Frames charged to a port, crossbar discards | 0, 0 | 0, 0 |
| Port 7 wire in use from first to last transmitted frame | 98.40% | 98.27% |

Each port's attacker was cut off once at the start and once after each of
the seven clears. Between 17 and 29 of its frames were forwarded on each
port over the eight rounds, two to four a round, before the guard cut it
off again.

The rate tables of run 2 are kept, one row for every tenant on every port,
in runs/2026-12-22-full-length-rates-tag.txt and
runs/2026-12-22-full-length-rates-tunnel.txt. Their first lines are below.

```
tag variant: 504 honest tenant rows, 504 held, 0 short
port 0: 63 tenants, committed 138.29 Mb/s in all, lowest delivered over committed 1.0038
port 7: 63 tenants, committed 143.30 Mb/s in all, lowest delivered over committed 1.0037
attacker on port 0: committed 3.906 Mb/s, offered 826.4 Mb/s, delivered 2.591 Mb/s, within rate and burst
tunnel variant: 504 honest tenant rows, 504 held, 0 short
port 3: 63 tenants, committed 138.06 Mb/s in all, lowest delivered over committed 1.0038
attacker on port 5: committed 3.906 Mb/s, offered 844.2 Mb/s, delivered 2.195 Mb/s, within rate and burst
```

No honest tenant fell short, so the lowest ratios show only the 0.5% that
each tenant offers above its rate. The attacker's largest charge to one
egress port was 2,668 bytes (tag) and 2,376 bytes (tunnel) against a bound
of about 5,525 bytes over the run.

## The rate check seen to fail

`python3 -m tiemodel.rates` was run on two doctored copies of run 2's tag
output. With the first good record of port 7's transmit file removed, a copy
of tenant 59 on port 1, it exited with 1.

```
SHORT 1    59     honest       0.870     0.874     0.874     0.807     13     13     12/13  SHORT
511 held, 1 short
```

With the rate of tenant 1 on port 0 doubled from 114 to 228 in the case's
`host_ops.txt`, it also exited with 1.

```
SHORT 0    1      honest       3.479     1.748     1.748     1.748     25     25     25/25  SHORT
511 held, 1 short
```

The same two faults, on a run synthesized from the model at scale 50, are
tests in `tests/model/test_rates.py`, which `make model-test` runs (279
passed on 41770cf).

## Not checked

The configuration is beyond the pooled buffering of specification section
9.5: the host model warns `BURST_LIMIT` on all eight egress ports, because
every tenant can burst to every port. The run shows the committed rates
held with paced traffic, not with every burst arriving at once. STALLED
frames were produced by the testbench's force at the shell and core
boundary, not at the pins. Only seed 1 was run, so each port kept
the receive clock offset that the seed gives it, and the reference clock
stayed at its default of 25 MHz less 50 ppm. The cut-off bound in
microseconds was not measured.
