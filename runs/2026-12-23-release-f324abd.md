# First release run: make release from a clean checkout of f324abd

This run missed `core_clk` closure. A second release run was started from commit
c847337 (runs/2026-12-23-release-c847337.md).

Commit f324abd was cloned into an empty folder, `build/` was made a link to
an empty folder, and the release target was run once:

    make -k release

It ran from 00:51 to 01:46 (55 min of wall time, 838% of one core) beside
a clean-clone `make ci` of the same commit, which passed in 12 min 12 s.
`-k` kept the other targets going after the seed summary failed; make
exited with 2. Every result below comes from that run, except the netlist
smoke test, which failed at its build and was run again from a clean
checkout of 4177d85 after a fix to the testbench alone (last section).

## Place and route

The flow synthesized both variants, placed the shell with the stub core
(byte for byte the locked shell-K placement), and routed seeds 1 to 4 of
both variants with router1 and the static placer, core zones on, without
an allow-fail or allow-unconstrained option. The eight seeds ran side by
side from 00:57 and ended between 01:30 and 01:45.

| Variant | Seed | core_clk MHz (93.75) | Receive clocks (125) | tx_clk (125) | sram_clk (125) | host_clk (50) | Hold violations | Crossing pairs | Survey endpoints above 10.67 ns |
|---|---|---|---|---|---|---|---|---|---|
| tag    | 1 | 89.35 | 171.91 and up | 145.20 | 182.22 | 87.77 | 0 | 56, 0 errors | 371 |
| tag    | 2 | 86.06 | 174.67 and up | 148.10 | 185.22 | 90.47 | 0 | 56, 0 errors | 439 |
| tag    | 3 | 92.12 | 174.34 and up | 148.79 | 181.36 | 89.49 | 0 | 56, 0 errors | 338 |
| tag    | 4 | **93.98** | 174.83 and up | 152.07 | 180.96 | 90.27 | 0 | 56, 0 errors | 332 |
| tunnel | 1 | 81.91 | 173.01 and up | 154.80 | 182.92 | 88.93 | 0 | 56, 0 errors | 428 |
| tunnel | 2 | 75.73 | 174.40 and up | 149.32 | 170.27 | 87.50 | 0 | 56, 0 errors | 520 |
| tunnel | 3 | 84.13 | 174.34 and up | 152.14 | 186.67 | 91.45 | 0 | 56, 0 errors | 409 |
| tunnel | 4 | 78.29 | 173.49 and up | 152.14 | 189.97 | 88.94 | 0 | 56, 0 errors | 475 |

The seed summary (`make flow-seeds`) as printed:

```
shell placement: pass, clock crossings pass
tag:
  seed 1    FAIL worst core_clk 89.35 of 93.76 MHz, hold violations 0, clock crossings pass
  seed 2    FAIL worst core_clk 86.06 of 93.76 MHz, hold violations 0, clock crossings pass
  seed 3    FAIL worst core_clk 92.12 of 93.76 MHz, hold violations 0, clock crossings pass
  seed 4    pass worst core_clk 93.98 of 93.76 MHz, hold violations 0, clock crossings pass
  FAIL: the committed seed 1 does not meet timing
tunnel:
  seed 1    FAIL worst core_clk 81.91 of 93.76 MHz, hold violations 0, clock crossings pass
  seed 2    FAIL worst core_clk 75.73 of 93.76 MHz, hold violations 0, clock crossings pass
  seed 3    FAIL worst core_clk 84.13 of 93.76 MHz, hold violations 0, clock crossings pass
  seed 4    FAIL worst core_clk 78.29 of 93.76 MHz, hold violations 0, clock crossings pass
  FAIL: the committed seed 1 does not meet timing
  FAIL: no other seed meets timing
```

Tag seed 4 meets every clock, setup and hold, the first seed of either
variant to do so. The sign-off asks for the committed seed and one other in
both variants, so closure is not met (README known issue 1). The survey's
endpoint counts use routed delays with typical cell delays and are higher
than nextpnr's own analysis: tag seed 4 meets 10.67 ns in nextpnr's report
while its survey lists 332 endpoints above it. They rank the failing unit
pairs and are not a timing result. The worst pairs are the access checks
of ports 4 and 7, then the editors and shapers of ports 4 and 7.

| Check | Result |
|---|---|
| Shell comparison, each seed's two variants against the shell placement (`flow-compare`, `flow-compare-seeds`) | PASS on seeds 1 to 4, 30,152 shell cells placed alike in both variants, routed netlists included |
| Interface budgets against the routed delays of the committed seed (`flow-io-budget`), from `io_delays.json` written inside each run | 87 rows, every margin positive; the shell placement's own check 44 rows, every margin positive |
| Bitstreams of the committed seed | `tie_top.bit` packed for both variants, 1,778,427 bytes (tag) and 1,791,791 bytes (tunnel), compressed |
| Placement pictures | every seed; seed 1 of each variant is runs/2026-12-23-release-f324abd-tag.png and runs/2026-12-23-release-f324abd-tunnel.png |

## Simulation and models

| Target | Result |
|---|---|
| `tb-full` | `attack` passed in both variants: 56,516 and 56,508 us simulated, 7,979 bench checks and 215,455 (tag) and 208,150 (tunnel) checker items, 0 failures; 504 of 504 honest tenants held their committed rate in each variant, lowest delivered over committed 1.0037; every attacker within its rate and burst. The rate tables are runs/2026-12-23-release-f324abd-rates-tag.txt and runs/2026-12-23-release-f324abd-rates-tunnel.txt. |
| `tb-coverage` | 38 passed, 0 failed; line coverage of rtl/ 95.1% (2,983 of 3,136 lines), target 90% |
| `tb-icarus-x` | both variants passed, no unknown control output from reset to 134,240 ns |
| `model` | safety 7,281,301 states and liveness 1,147,616 states, no error; each of the six planted protocol faults gave a counterexample |
| `tb-netlist` | build failed in both variants (below) |

## Netlist smoke test

The netlist bench did not build: `tb_top` had gained probes for the reset,
MDIO and receive-delay checks (`host_rst`, `mdio_oe`, `rx_reset`, the
DELAYF settings and others) after the netlist run was written, and the
probe wrapper had no net for them (43 errors per variant). Commit 4177d85
brings the nets through the wrapper and leaves the two model variables out
of a netlist build (doc/verification.rst section 10.2). It changes only
`tb/top`; the RTL and flow are those of f324abd. `make tb-netlist` from a
clean checkout of 4177d85 synthesized both variants again and gave:

```
case smoke_tag: PASS (118 s, 846 us simulated)
  testbench: 135 checks, 0 failures, 846 us simulated
  testbench: 16 receive delay settings not checked, the netlist has no name for them
  checker: 148 passed, 0 failed
case smoke_tunnel: PASS (159 s, 1123 us simulated)
  testbench: 183 checks, 0 failures, 1123 us simulated
  testbench: 16 receive delay settings not checked, the netlist has no name for them
  checker: 196 passed, 0 failed
2 passed, 0 failed
```

It took 27 min 35 s of wall time beside other place-and-route runs. The
checker items equal those of the RTL smoke runs of the release (148 and
196). The 16 delay settings per variant that the netlist run cannot read
are listed on its result, and the DIRECTION and MOVE timing of each step
was checked as in the RTL run.

## Not met, and not run

core_clk is met on one seed of the tag variant and on no seed of the
tunnel variant. Nothing else of the release failed. The full-length run is
beyond the burst guarantee (README known issue 15), and no release run
changed the locked shell.
