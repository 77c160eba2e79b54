# Both variants placed and routed at full size on the locked shell

## Runs

Each variant is synthesized whole, merged with the shell netlist, packed and
placed and routed by `make FLOW_OUT=<dir> <dir>/<variant>/seed-<n>/routed.json`
with seeds side by side and every shell cell locked to the saved shell
placement by `flow/lock_shell.py`. Runs 1 to 5 used the heap placer and
router2; later runs name their placer and router. No run used
`--timing-allow-fail` or `--lpf-allow-unconstrained`. Tools were yosys 0.69
and nextpnr-0.11.1. The runs are listed in the order they were made.

| Run | Folder | RTL and flow | Shell placement | Result |
|---|---|---|---|---|
| 1 | build/flow/fullsize | commit 00dc118 | run C of runs/2026-12-21-shell-placement.md | stopped in `lock_shell.py`: 128 editor TX outputs came from the read port of a distributed RAM |
| 2 | build/flow/fullsize | commit 3e50f64, editor output registered | run C | stopped in `lock_shell.py`: the constant-zero driver was paired with a shell flip-flop whose saved LUT holds a shell RAM |
| 3 | build/flow/fullsize | run 2 with the first `lock_shell.py` fix | run C | placed on all 8 seeds; router2 stopped at once on 6 seeds, the other 2 were stopped; one shell flip-flop moved on every seed |
| 4 | build/flow/c2 | commit df5a059 (tunnel) and the region fix after it (tag) | run D, each port with its own copy of `core_rst` | see below |
| 5 | build/flow | commit 0daa86f, heap placer, router2 with 3 threads, seeds 1 and 2 | run D, remade from an empty build folder | placed; routing diverged and was stopped |
| 6 | build/flow | run 5 with the static placer, router2 with 3 or 4 threads, seeds 1 and 2 | run D | placed with 15% less wire; routing diverged later and was stopped |
| 7 | outside make | run 6 without timing-driven placement, tunnel seed 1 | run D | more wire than run 6; stopped in routing |
| 8 | build/flow and outside make | static placer and router1, seeds 3 and 4 of both variants, and run 6's tunnel seed 2 placement routed again by hand | run D | tunnel seed 4 and the hand run routed completely: `core_clk` 54.95 and 56.94 MHz, every other clock met; the other seeds still routing when recorded |

## Run 3

Placement took 10 to 15 minutes of heap placement and 20 to 26 minutes of
annealing per seed. The placer's estimate for `core_clk` after placement was
far below its target on every seed, while every shell clock kept the figure
of the shell placement:

| Variant | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Target |
|---|---|---|---|---|---|
| tag | 42.00 MHz | 43.34 MHz | 42.56 MHz | 44.65 MHz | 93.75 MHz |
| tunnel | 45.98 MHz | 53.58 MHz | 44.66 MHz | 52.85 MHz | 93.75 MHz |

The slack histogram of tunnel seed 1 after placement had about 3,000
endpoints below -1 ns and a few hundred below -3.5 ns, the worst near
-11 ns. No critical path is printed before routing, so the paths behind it
are not known from this run.

Routing stopped at the first iteration on tag seeds 1 to 4 and tunnel seeds
1 and 4, each on one shell net:

```
ERROR: Failed to route arc 0.0 of net 'u_shell.g_mac[3].u_mac.u_counters.tx_word[26]', from X8/Y63/F1_SLICE to X8/Y63/DI6_SLICE.
ERROR: Failed to route arc 0.0 of net 'u_shell.u_reg_file.aborted_new[9]', from X94/Y62/F0_SLICE to X95/Y62/DI1_SLICE.
```

The cause is the packer's pairing of LUTs with flip-flops. A LUT that drives
the DI of several flip-flops is paired with one of them, and which one
depends on the whole netlist. The variants paired these LUTs with other
flip-flops than the stub run had, so a locked shell flip-flop was left with
DI from a LUT in another slice, which no route can reach. The same happened
to the two constant drivers, and `scripts/compare_placement.py` found on
every seed one shell flip-flop moved together with the unlocked constant
driver it had been paired with (tag: `g_mac[3].u_alive_reset.chain` from
X9/Y69 to X15/Y62; tunnel: `g_mac[2].u_counters.u_tx_down.chain`). The
comparison was seen to fail here on a real changed placement. Tunnel seeds
2 and 3 were stopped in routing, since they had the same pairing.

`lock_shell.py` now gives every such shell flip-flop its data through M and
locks each constant driver (flow/README.rst section 3).

## Run 4

The tunnel variant was placed on seeds 1 to 4 with the `lock_shell.py` of
commit df5a059, which moved the data of 4 shell flip-flops to M. The
placer's estimate for `core_clk` was 46.76, 47.84, 46.72 and 45.29 MHz.
Routing passed the first iterations on every seed, with 65,000 to 83,000
overused wires after the second or third.

The tag variant moved 67 shell flip-flops to M, and seeds 1 and 4 stopped
at the start of routing:

```
ERROR: attempting to reserve sink input path wire 'X7/Y56/M4_SLICE' for nets 'u_shell.g_mac[3].u_mac.u_counters.rx_word[26]' and 'u_core.g_port[2].u_editor.u_crc.byte_terms_LUT4_C_Z_LUT4_Z_10_D[4]'
```

A flip-flop moved to M after packing keeps its old port in the data the
placer checks slices with, so a core cell using the same M wire was placed
in its slice. `lock_shell.py` now keeps core cells out of the slices of
moved flip-flops (47 slices in the tag variant), and the tag variant was
placed again on seeds 1 to 4 with it.

The routing of run 4 was stopped when the machine was replaced, with
every seed still in router2's iterations.

## Runs 5 to 7

The build folder was lost with the machine, so run 5 remade every stage from
an empty folder with `make` on commit 0daa86f. The shell placement came out
with the figures of run D (sram_clk 137.70 MHz, core_clk with the stub
162.50, host_clk 66.25, tx_clk 153.19, rgmii_rxc 142.98 to 176.62, 58 clock
pairs and no crossing over its bound). Both variants packed as before:

| Resource | Tag | Tunnel | Device |
|---|---|---|---|
| TRELLIS_COMB | 73,882 (88.3%) | 75,869 (90.7%) | 83,640 |
| TRELLIS_FF | 39,911 (47.7%) | 39,767 (47.5%) | 83,640 |
| TRELLIS_RAMW | 1,498 | 1,474 | 10,455 |
| DP16KD | 184 (88.5%) | 184 (88.5%) | 208 |
| Slices holding a cell after placement (run 8, seed 3) | 40,565 (97.0%) | 40,952 (97.9%) | 41,820 |

Heap placement took about 14 minutes per seed with three threads. Router2 went
through its iterations at one to seven minutes each. The figures below
come from the logs: the wire after placement, the placer's estimate for
`core_clk` (target 93.75 MHz), and the overused wires at their lowest and
when the run was stopped.

| Run | Variant, seed | Wire after placement | core_clk estimate | Fewest overused wires | When stopped |
|---|---|---|---|---|---|
| 5 heap | tag 1 | 737,925 | 45.85 MHz | 48,428 (iteration 5) | 63,273 (iteration 11) |
| 5 heap | tunnel 1 | 775,374 | 49.69 MHz | 57,267 (iteration 5) | 63,544 (iteration 8) |
| 6 static | tag 1 | 627,530 | 39.99 MHz | 24,849 (iteration 7) | 38,443 (iteration 14) |
| 6 static | tag 2 | 656,434 | 41.65 MHz | 29,518 (iteration 6) | 41,150 (iteration 12) |
| 6 static | tunnel 1 | 659,454 | 46.16 MHz | 23,796 (iteration 7) | 51,115 (iteration 19) |
| 6 static | tunnel 2 | 657,354 | 35.91 MHz | 25,488 (iteration 7) | 42,688 (iteration 15) |
| 7 static, `--no-tmdriv` | tunnel 1 | 721,137 | 38.48 MHz | 44,108 (iteration 5) | 44,108 (iteration 5) |

Seed 2 of run 5 reached 54,189 (tag, iteration 7) and 58,778 (tunnel,
iteration 6) overused wires before it was stopped to make room for run 6;
its log was overwritten. In every router2 run the overuse fell for five to
seven iterations and then rose again while router2 doubled its price for
shared wires, so none was going to finish. The static placer, which an
earlier version of the flow could not use with a locked shell, placed both
variants without error and left about 15% less wire and half the overused
wires, so the flow now places the variants with it (`FLOW_PLACER`). Run 7,
started by hand with `--no-tmdriv`, gave more wire than run 6 and was
stopped at its fifth iteration.

## Run 8: the tunnel variant routed

Router1 routes one connection at a time and rips up only what it must, so it
was tried on placements that router2 could not finish. Two routes of the
tunnel variant finished.

**Tunnel seed 4, by the flow.** `make FLOW_ROUTER=router1
build/flow/tunnel/seed-4/routed.json` placed the tunnel variant with the
static placer (652,169 of wire, 577 s of annealing, 40,966 slices holding a
cell) and router1 routed all 344,032 connections in 8,936 seconds (2 hours
29 minutes, 1,386,470 iterations, one thread). nextpnr wrote the routed
netlist, the report and the configuration and ended with status 1 for the
missed `core_clk`, as it must without `--timing-allow-fail`. `timing.txt`,
`report.py paths` and `cdc.txt` of that folder give:

| Clock | Target MHz | Fmax MHz | Worst path |
|---|---|---|---|
| core_clk | 93.75 | 54.95 (FAIL) | 18.20 ns, 2.11 logic, 16.09 routing: `g_port[4].u_editor.insert_index` to `u_crc.word_terms` |
| sram_clk | 125.00 | 174.52 | 5.73 ns: the probe key into the overflow ways' compare |
| sram_rd_clk | 125.00 | 369.00 | 1.36 ns (half period): read capture |
| tx_clk | 125.00 | 155.91 | 6.41 ns: TX FIFO block RAM output of port 0 |
| rgmii_rxc[0..7] | 125.00 | 178.54 to 212.95 | 5.60 ns at most (port 2) |
| host_clk | 50.00 | 86.27 | 11.59 ns: QSPI bus address into the register file's read value |
| ref_global | 25.00 | 333.78 | 3.00 ns: power-on counter |

No hold violation was reported, and all 58 routed clock crossings were
within their bounds. The largest delay from an `sram_clk` register to an
output was 4.30 ns, measured from the register's clock pin. `scripts/compare_placement.py` found the 36,095 shell
cells of the saved shell placement at the same BELs in the seed's
placement and in its routed netlist (0 differences), and `ecppack
--compress` made a 1,888,894-byte bitstream from its configuration, which
was not kept. The flow's bitstream target and `flow-compare` use seed 1,
which was not routed with router1, so these two steps were run by hand on
seed 4.

**Run 6's tunnel seed 2, by hand.** The placement that run 6 saved before
its router2 run was fixed again and routed with router1 in `build/diag`:

```
FLOW_DIR=flow SHELL_PLACEMENT=build/flow/shell/place/placement.json \
VARIANT_PLACEMENT=<run 6 tunnel seed 2 placement.json> \
nextpnr-ecp5 --85k --package CABGA756 --speed 8 --json build/flow/tunnel/merged/merged.json \
    --lpf constraints/tie_top.lpf --placer heap --pre-place <lock script> --router router1 -l r1.log
```

The lock script was the first form of `flow/lock_placement.py` (the same
steps, without its error checks); every cell was bound, so the placer moved
nothing. There was no `--write`, so only the log is left. Router1 routed all
343,960 connections in 10,628 seconds (2 hours 57 minutes). `core_clk`
reached 56.94 MHz, every other clock passed (sram_clk 176.71, tx_clk 155.91,
host_clk 85.92, rgmii_rxc 169.26 to 210.53 MHz), no hold violation was
reported and `scripts/cdc_check.py --timing` on the log found the 58 clock
pairs within their bounds. Its worst `core_clk` path is again inside port
4's editor, from `frame_length` through the frame-end carry chain at
(115,63), across the device to a LUT at (51,24), back to (102,65) and on
through the CRC byte terms into `u_crc.word_terms`: 17.56 ns, 15.26 ns of it
routing.

The editor met 125 MHz alone (runs/area-core-units.md); in both routes its
cells are scattered over half the device. In both, the remaining count of
connections fell quickly at first and slowly over the last few thousand.

When this record was committed, tunnel seed 3 had 5,252 connections left
after 3 hours 3 minutes of routing, and tag seeds 3 and 4 about 80,000
each; the tag variant had not been routed. The placer's estimates for
`core_clk` were 43.08 and 36.00 MHz (tunnel seeds 3 and 4) and 45.78 and
39.61 MHz (tag seeds 3 and 4).

![Tunnel placement](2026-12-21-tunnel-placement.png)

The tunnel picture shows the routed placement of seed 4, the tag picture
the placement of tag seed 3, which was still routing; shell tiles in
orange, core tiles in blue.

![Tag placement](2026-12-21-tag-placement.png)

## Where routing is short

`make flow-diag DIAG=tunnel/seed-1` was run on run 6's tunnel seed 1. It
fixes that placement again, lists its long connections and runs router2 to
its sixth iteration with heat maps (flow/README.rst section 6). The output
is in `build/flow/tunnel/seed-1/diag`.

The overuse charged to each unit at iteration 6 (54,258 in all) is spread
over the whole design: access check 12.4%, crossbar egress 12.0%, editor
11.4%, shaper 9.6%, register file 7.4%, MACs 6.7%, parser 4.0%, overflow
ways 3.8%, crossbar top 3.5% and ingress 3.1%. Short vertical wires carry the
most overuse (V02: 6,124 of 131,350 used), then wires of no named type (5,600),
H06 (4,176) and H02 (3,285). The worst tiles lie right of the centre, where
the bottom shell region (SRAM controller, register file) meets the core,
with a second patch in the upper left quarter of the core region.

Of 374,307 connections, 24,892 span 40 tiles or more. Most are inside one
unit: the access check of one port spreads over up to 92 tiles
(`g_port[5].u_access`, 856 such connections), the editor of port 4 over 72,
and the egress queues of the crossbar reach their block RAMs across half
the device. Two nets stand out by size: the constant-zero driver feeds 8,031
pins from one LUT, and `core_rst` feeds 7,429 pins from the clock and reset
unit, both through general routing; the log shows nextpnr promoting only the
14 clocks to the global network. In the merged netlist the largest groups
of constant-zero inputs that packing cannot absorb into a LUT are unused
address bits of distributed RAMs (2,756), data, address and select inputs of
block RAMs (about 4,000) and carry-chain inputs; which of them reach the
packed net was not counted.

The cause is the size of the design. Nearly every slice holds a cell, so the
placer cannot keep a unit together or leave room for routes, and the 184
block RAMs sit in the device's four block RAM rows (y = 22, 46, 70 and 82,
52 each), far from much of the logic that uses them.

## Next fixes

In the order of their expected gain:

1. Make the design smaller. The tunnel variant fills 90.7% of the LUTs and
   97.9% of the slices; the units furthest above their estimates are the
   crossbar (22,648 packed logic cells in the tunnel variant against 7,400
   LUTs),
   the eight shapers (about 1,600 each against 600), the SRAM controller
   (6,067 against 2,500) and the access checks (about 870 each against
   700). Room for routing, not timing, is what stops the runs.
2. Take `core_rst` off general routing: a DCCA in the clock and reset unit
   would put its 7,429 loads on one of the two global lines left, or the
   registers that need no reset could lose it.
3. Floorplan the core, each port's units near its MAC and each crossbar
   queue beside its block RAMs, so that no unit spreads across the device.
4. Only then work on `core_clk`: 54.95 and 56.94 MHz routed in run 8 and
   estimates of 35.91 to 49.69 MHz after placement, against 93.75, come from
   connections that cross the device inside one unit, as the worst paths of
   run 8 do inside an editor that met 125 MHz alone. The first three steps
   shorten them; the paths left after that decide which units need
   pipelining.
5. Route the tag variant to the end, and let the bitstream and comparison
   targets take the routed seed: they use `FLOW_SEED`, which also enters the
   shell placement's stamp, so they were run by hand on tunnel seed 4.
   Router1 needs two and a half to three hours a seed at this size.
