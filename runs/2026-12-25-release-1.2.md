# Release run on the shell of 6c09dd2

## Runs

`make -k release` from a clean checkout on one machine of 15 cores, with
eight seed runs side by side. Tools: Yosys 0.69, nextpnr-ecp5 0.11.

| Commit | Start | Result |
|---|---|---|
| 08d4608 | 13:45 | every seed stopped before placement by the block RAM plan |
| 52f2662 | 14:13 | shell and simulations passed, tag seeds stopped in placement, tunnel seeds below |

The first run stopped all eight seeds within a minute:

```
core_floorplan: block RAM plan: port 7: no free site left in row 70 for state
```

The shell of 6c09dd2 holds a block RAM at (116, 70) and one fewer in row 82
on the right. 52f2662 gives port 7's queue index the site (69, 82).

## Shell placement

The shell placement of the run was equal to the record, 30,199 cells, and
met every clock (core_clk 116.65 MHz, rgmii_rxc 133.96 to 176.24, tx_clk
131.41, sram_clk 152.79, host_clk 65.36), with 56 crossing pairs and 0
errors and 44 interface budget rows, every margin positive.

## Tag seeds

All four tag seeds entered the static placer's strict legalisation about
twenty minutes after their start and were stopped by the 90-minute
placement bound:

```
flow: tag seed 3: stopped in placement after 90.0 minutes, bound 90.0
```

The zone check had passed on every port (fill 44.6% to 57.7% of free
slices, flip-flop tiles 29.5% to 41.7%, limit 65%). The overlap before
legalisation was COMB 16.4% and FF 3.7%, against 15.8% and 3.4% for tunnel
seed 3, which legalised. Two trials on the release build, seed 3, stopped
after placement:

| Trial | Result |
|---|---|
| tunnel variant's block RAM order for port 4 | still legalising after 25 minutes, stopped |
| no port zones (`FLOW_FLOORPLAN=none`) | legalised, in refinement after 12 minutes, stopped |

Further trials of seed 3, each with only some cells given their port
zone and every other cell free, ran side by side and were stopped after
placement or after 14 minutes:

| Cells zoned | Result |
|---|---|
| ports 0 to 3 | legalised |
| port 4 alone, port 7 alone | still legalising |
| port 5 alone, port 6 alone | legalised |
| port 4's access check, parser or shaper alone | legalised |
| port 4's editor alone (1,191 cells) | still legalising |
| port 4's editor without its 96 carry-chain cells | legalised |
| port 4's editor without its 25 distributed RAM cells | legalised |

The zones of ports 4 and 7 are the two that overlap the bottom shell region
(x 70 to 124, y 56 to 93), and the tag editor is the unit whose cells find
no legal site there on this shell. A count of tiles in port 4's zone whose
slices A to C hold no shell cell gave 792 of 1,725, so distributed RAM
sites are not short. Taking either the carry chains or the distributed
RAM of the editor out of the zone was enough, so the stall does not point
at one cell type; what the editor's packed cells need together that the
zone lacks is not yet known.

## Tunnel seeds

| Seed | Ended | core_clk | Other clocks | Hold | Crossings | Shell sites |
|---|---|---|---|---|---|---|
| 2 | finished after 160.0 minutes | 102.88 MHz | all met (rgmii_rxc 148.79 to 202.22, tx_clk 144.43, sram_clk 181.39, host_clk 87.22) | 0 violations | 56 pairs, 0 errors | equal to the record |
| 1 | finished after 192.0 minutes | 102.20 MHz | all met (rgmii_rxc 152.60 to 202.47, tx_clk 145.12, sram_clk 186.50, host_clk 83.24) | 0 violations | 56 pairs, 0 errors | equal to the record |
| 4 | finished after 180.0 minutes | 108.91 MHz | all met (rgmii_rxc 146.91 to 207.04, tx_clk 145.24, sram_clk 186.57, host_clk 85.69) | 0 violations | 56 pairs, 0 errors | equal to the record |

`runs/2026-12-25-release-1.2-tunnel.png` is the placement of tunnel seed 2
(`scripts/placement_png.py --ports`). The tag variant has no placement to
draw.

The committed seed 3 was stopped by the four-hour time-out in routing,
with 8,430 overused wires left (`flow: tunnel seed 3: stopped by the
time-out in routing after 240.0 minutes`). At 15:35, about fifty
minutes into routing, it had 152,795 overused wires against 86,240 to
109,713 for the other three, and it stayed the slowest of the four.

## Simulations and models

| Target | Result |
|---|---|
| `tb-full` | `attack` passed in both variants, 762 of 762 honest tenants held, 1,024 rows held, checker 404,665 (tag) and 395,045 (tunnel) with no failure; rate tables equal line for line to runs/2026-12-23-full-length-128-rates-tag.txt and -tunnel.txt |
| `tb-coverage` | 46 passed, 95.7% of rtl/ lines (3,166 of 3,309) |
| `tb-icarus-x` | both variants passed |
| `tb-netlist` | 2 passed |
| `model` | safety 7,281,301 states, liveness 1,147,616 states, no error; planted protocol faults each gave a counterexample |

## Not run or not passed

The tag variant has no routed seed, so the bitstream of tag, the placement
comparison of the variants, the interface budgets of both variants' routed
seeds and `flow-seeds` fail.
