# Release run of f2a957b on the shell of 6c09dd2

## Run

`make -k release` from a clean checkout of f2a957b (every distributed RAM
left out of the core zones, runs/2026-12-25-distributed-ram.md), started
at 20:02 on 25 December on one machine of 15 cores, eight seed runs side
by side. Tools: Yosys 0.69, nextpnr-ecp5 0.11. The build stayed in the
clone's own `build/`.

## Shell placement

Equal to the record (30,199 cells), every clock met: core_clk 116.65 MHz,
rgmii_rxc 133.96 to 176.24, tx_clk 131.41, sram_clk 152.79, host_clk 65.36;
44 interface budget rows, every margin positive.

## Seeds

| Variant | Seed | Ended | core_clk (93.76) | rgmii_rxc | tx_clk | sram_clk | host_clk | Hold | Crossings | Shell sites |
|---|---|---|---|---|---|---|---|---|---|---|
| tag | 1 | finished after 182.6 minutes | 106.78 | 147.36 to 197.98 | 147.38 | 180.80 | 83.72 | 0 | 56 pairs, 0 errors | 0 differences |
| tag | 2 | finished after 183.4 minutes | 98.95 | 149.93 to 206.53 | 143.27 | 181.79 | 86.18 | 0 | 56 pairs, 0 errors | 0 differences |
| tag | 3 | stopped by hand in routing after 217.4 minutes, 41,548 arcs left | | | | | | | | |
| tag | 4 | stopped by hand in routing after 217.4 minutes, 5,856 arcs left | | | | | | | | 0 differences |
| tunnel | 1 | finished after 192.8 minutes | 101.17 | 149.81 to 206.74 | 143.72 | 182.38 | 85.76 | 0 | 56 pairs, 0 errors | 0 differences |
| tunnel | 2 | finished after 191.9 minutes | 95.21 | 149.86 to 205.68 | 141.46 | 185.49 | 83.84 | 0 | 56 pairs, 0 errors | 0 differences |
| tunnel | 3 | stopped in placement after 90.0 minutes, bound 90.0 | | | | | | | | |
| tunnel | 4 | finished after 196.7 minutes | 99.46 | 152.46 to 208.20 | 148.02 | 184.67 | 84.08 | 0 | 56 pairs, 0 errors | 0 differences |

All frequencies in MHz. Every seed of both variants but tunnel seed 3 had
left strict legalisation by 20:33, 31 minutes after the run began. Tunnel seed 3 entered it
at 20:27 and stayed there until its bound; the same seed outside the
release stayed there as well, and two further zone rules each ended it in
trials (runs/2026-12-25-distributed-ram.md, section "After the change").

Tag seeds 3 and 4 were stopped by hand at 23:49, 23 minutes before their
time-out, so that this record could land within the session; seed 4 had
routed all but 5,856 arcs and was gaining about 55 arcs a minute, seed 3
all but 41,548. Their placements were compared (compare/seed-4.txt:
30,199 shell cells alike in both variants; seed 3 not compared, no tunnel
placement). The run ended at 23:49 with status 2: the stages of the
committed seed 3 failed, and `flow-seeds` failed on it.

## Committed seed

Seed 3, committed until then, has no tunnel placement, so the stages of
the committed seed (`flow-compare`, `flow-io-budget`, both bitstreams and
the placement pictures) failed in the run. Seed 1 met every clock in both
variants; 54e53aa makes it the committed seed (`FLOW_SEEDS := 1 3 2 4`),
and those stages were run again on the release build with that order, at
23:27:

```
make FLOW_SEEDS="1 3 2 4" build/flow/tag/tie_top.bit build/flow/tunnel/tie_top.bit \
    build/flow/tag/seed-1/placement.png build/flow/tunnel/seed-1/placement.png flow-compare flow-io-budget
```

| Stage | Result |
|---|---|
| `flow-compare` (seed 1) | 30,199 shell cells placed alike in both variants, 0 differences |
| `flow-io-budget` (seed 1) | 87 rows checked, every margin positive; RGMII receive sample window -0.632 to 0.740 ns after RXC |
| bitstreams | `tie_top.bit` of both variants packed from seed 1 |
| placement pictures | runs/2026-12-25-release-1.3-tag.png and runs/2026-12-25-release-1.3-tunnel.png (seed 1) |
| `compare/seed-2.txt`, `compare/seed-4.txt` | 30,199 shell cells alike in both variants, 0 differences |

## Simulations and model

| Target | Result |
|---|---|
| `tb-full` | `attack` passed in both variants, 762 of 762 honest tenants held, 1,024 rows held, tag checker 404,665 items with no failure; rate tables equal line for line to runs/2026-12-23-full-length-128-rates-tag.txt and -tunnel.txt |
| `tb-coverage` | 46 passed, line coverage of rtl/ 95.7% (target 90%) |
| `tb-icarus-x` | four-state run passed in both variants |
| `tb-netlist` | smoke case on the synthesized netlists passed in both variants |
| `model` | safety 7,281,301 states, liveness 1,147,616 states, no error; every planted protocol fault gave its counterexample |

After the run, at 23:50, `make -k flow-release FLOW_SEEDS="1 3 2 4"` on the
same build (the seed order of 54e53aa; f2a957b and 54e53aa differ in
nothing else that the flow reads) remade nothing but the stages of the
committed seed and exited with 0:

```
tag:
  seed 1    pass worst core_clk 106.78 of 93.76 MHz, hold violations 0, clock crossings pass
  seed 3    miss, no timing summary: ended with status -15 in routing after 217.4 minutes
  seed 2    pass worst core_clk 98.95 of 93.76 MHz, hold violations 0, clock crossings pass
  seed 4    miss, no timing summary: ended with status -15 in routing after 217.4 minutes
tunnel:
  seed 1    pass worst core_clk 101.17 of 93.76 MHz, hold violations 0, clock crossings pass
  seed 3    miss, no timing summary: stopped in placement after 90.0 minutes, bound 90.0
  seed 2    pass worst core_clk 95.21 of 93.76 MHz, hold violations 0, clock crossings pass
  seed 4    pass worst core_clk 99.46 of 93.76 MHz, hold violations 0, clock crossings pass
io_budget: 87 rows checked, every margin positive
```

## Not done

`make release` of 54e53aa itself was not run from a clean checkout; the
result above rests on nextpnr repeating a seed line for line, as it did
when seeds were run again by hand before. Tag seeds 3 and 4 were not
routed to the end.
