# Shell placements of the counter read and TX FIFO mends

## Cause

The shell of a964782 gives the MAC counters' capture registers no reset, so
that no domain reset can clear the word that a read is taking. Its four shell
placements missed `tx_clk` (101.52 to 113.57 MHz against 125). The masked
counter word (`tx_word`) fed both the capture and the update's word register,
so neither flip-flop could share a slice with the LUT that drives it. The
captures, now without the reset that had packed them beside the host's read
mux, were placed as free flip-flops, and on shell seed 2 those of MAC 4 lay in
rows 9 to 32 while their LUTs lay in rows 49 to 55:

```
Info:   routing  2.85  6.84 Net ...g_mac[4].u_mac.u_counters.tx_table.0.1_DO_2[0] (119,20) -> (123,52)
Info:   routing  2.62  9.64 Net ...g_mac[4].u_mac.u_counters.tx_word[6] (123,52) -> (123,18)
Info:   setup    0.00  9.64 Source ...g_mac[4].u_mac.u_counters.tx_capture_TRELLIS_FF_Q_6.M
```

## Fix

d151a7f keeps the update's word (`raw_q`) and its written bit apart and
masks at the adder, so the masked word has the capture as its one load and
the packer puts the two in one slice. The same commit changes the TX FIFO's
ready count (never cleared, Gray only, the transmit side following it through
its hold), which adds no path of note to `tx_clk`.

## Runs

`make FLOW_OUT=build/exp2-sN FLOW_MAKING_RECORD=1 FLOW_SHELL_SEED=N
build/exp2-sN/shell/place/placement.json` for N = 1 to 12 on the shell of
d151a7f, side by side on one machine of 15 cores, each about 20 minutes with
synthesis. Fmax in MHz after routing, `core_clk` against 93.76 and every other
clock against its own target (125, `host_clk` 50); the crossing column is the
routed check of every clock pair against its bound.

| Shell seed | core_clk | tx_clk | host_clk | sram_clk | lowest rgmii_rxc | Crossings | Block RAM plan |
|---|---|---|---|---|---|---|---|
| 1 | 114.39 | 151.06 | 74.58 | 144.01 | 157.26 | 0 errors | 6 moves |
| 2 | 122.87 | 152.11 | 68.96 | 155.86 | 148.10 | ref_global to rgmii_rxc[1] 8.08 ns against 8.00 | 5 moves |
| 3 | 115.70 | 149.12 | 73.87 | 155.55 | 158.05 | 0 errors | 6 moves |
| 4 | 130.46 | 149.16 | 66.92 | 146.50 | 161.52 | 0 errors | 6 moves |
| 5 | 120.32 | 147.65 | 72.73 | 135.39 | 156.74 | 0 errors | 6 moves |
| 6 | 117.29 | 150.51 | 77.54 | 158.86 | 134.79 | 0 errors | 6 moves |
| 7 | 115.19 | 142.49 | 69.95 | 152.23 | 138.06 | 0 errors | 6 moves |
| 8 | 116.28 | 143.66 | 70.06 | 139.08 | 154.04 | 0 errors | 6 moves |
| 9 | 135.10 | 147.99 | 72.96 | 145.45 | 120.55 (missed) | 0 errors | 6 moves |
| 10 | 115.85 | 143.88 | 70.19 | 147.73 | 148.88 | host_clk to sram_clk 8.62 ns against 8.00 | not run |
| 11 | 126.73 | 142.27 | 69.19 | 130.79 | 160.67 | 0 errors | not run |
| 12 | 129.28 | 146.95 | 68.77 | 148.79 | 146.33 | 0 errors | not run |

Before the fix (a964782, runs/2026-12-26-release-1.4.md), for comparison:

| Shell seed | tx_clk |
|---|---|
| 1 | 101.52 |
| 2 | 103.79 |
| 3 | 112.97 |
| 4 | 113.57 |

A first batch of seeds 1 to 4 with the update's word register without a
reset (d151a7f before its last edit, which `make cdc` then flagged) met every
clock as well, `tx_clk` 142.63 to 144.53 MHz.

Shell seed 4 is committed (16b0838): every clock met, every crossing in
bound, the highest `core_clk` of the nine such seeds, and `flow/io_budget.py`
found the 44 interface rows of its placement with every margin positive.

## Block RAM plan

The shells of seeds 1 to 9 hold their 30 block RAMs in other row halves than
the shell of d4dea26, and the table of groups moved out of their row, made
for that shell, fitted none of them: a row half ran one to three sites short.
`flow/core_floorplan.py` now searches for the cheapest set of up to six moves
of crossbar ingress buffers and egress queue indexes that fits every row half
(cost: the square of the row distance in tiles, 100 more across the middle
column). Every seed tried has a plan, found in 0.1 to 8.1 seconds. The moves
for seed 4 are the ingress buffers of ports 4 and 5 (to row 82 left and row 70
right) and the queue indexes of ports 1, 2, 3 and 6 (to row 46 right, row 82
right twice and row 22 left). Seeds 10 to 12 were not put through the
planner.

## Not checked

The placements were not routed with either variant here; that is the release
run. Seeds 10 to 12 were judged on timing and crossings only.
