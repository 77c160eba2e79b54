# Release run of 3c91061 on the shell of 7e5f23f

## Shell

7e5f23f carries every reset mend of the shell: those of a964782 and d151a7f
and the counter read's acknowledge toggle without reset, with the routed
check of the MAC reset races (doc/clocks_resets.rst section 3.8). The shell
was placed with shell seed 1 (runs/2026-12-26-shell-seeds-acknowledge.md)
and recorded from 7e5f23f. The release run placed it again, equal to the
record (30,935 cells):

| Clock | Target | Fmax |
|---|---|---|
| core_clk | 93.76 | 110.58 |
| rgmii_rxc[0..7] | 125.00 | 147.21 to 184.98 |
| tx_clk | 125.00 | 137.25 |
| sram_clk | 125.00 | 141.34 |
| host_clk | 50.00 | 64.13 |

56 crossing pairs, 0 errors; 24 reset races, 0 errors; 44 interface budget
rows, every margin positive.

## Seeds

`make -k release` of 3c91061 from a clean checkout with an empty HOME
started at 23:05:04 on 26 December on one machine of 15 cores, eight seed
runs side by side, the simulations beside them for the first hour, a CI run
for 14 minutes, and from 23:22 the committed tag seed of release 1.4 (below);
the seeds started at 23:17:42. Tools: Yosys 0.69, nextpnr-ecp5 0.11. Every
seed left placement between 23:33 and 23:41. The four-hour time-out of
`FLOW_NEXTPNR` stopped every seed at 03:17:42; the run ended at 03:18 with
status 2.

| Variant | Seed | Placed at | Router1 iterations | Arcs left at the time-out |
|---|---|---|---|---|
| tag | 4 | 23:33 | 968,000 | 12,371 |
| tag | 1 | 23:39 | 720,000 | 83,602 |
| tag | 3 | 23:35 | 988,000 | 12,645 |
| tag | 2 | 23:41 | 848,000 | 55,139 |
| tunnel | 4 | 23:39 | 550,000 | 112,603 |
| tunnel | 1 | 23:38 | 974,844 | 0, routed, see below |
| tunnel | 3 | 23:40 | 847,000 | 33,831 |
| tunnel | 2 | 23:35 | 826,000 | 31,949 |

Tunnel seed 1 routed completely (`Routing complete`, router1 time 11,563 s,
about 02:51) and nextpnr's timing report after routing met every clock:
`core_clk` 101.41 MHz against 93.76, `tx_clk` 142.63, `sram_clk` 172.03,
`host_clk` 80.47, receive clocks 167.03 to 205.21 MHz. `scripts/cdc_check.py
--timing` on its log gives 56 clock pairs with 0 errors, and
`flow/io_budget.py` on its `io_delays.json` 44 rows of the tunnel variant
with every margin positive. The run then spent its last 26 minutes in the
post-route script `flow/reset_routes.py`, new in this commit, which followed
every net on its cells' pins, the clock nets too, and for each load of a net
read the net's whole wire list again; `core_clk` has tens of thousands of
loads in the full design. The time-out stopped it there, so the seed wrote no
report, routed netlist or configuration, its reset races were not checked,
its hold figures are not known, and its stage record says "stopped by the
time-out in routing". ac3223f and f283b0d mend the script: it now takes
only reset, output and data pins, leaves out global nets, reads each net's
routing once and stops itself after 300 s. Run by hand with `nextpnr-ecp5
--run` on the reloaded routed netlist of release 1.4's committed tag seed
(115,981 cells), it wrote 849 nets in 1.1 s. That reload lacks the global
routes that `route_globals.py` adds, so the script of 3c91061 also
finished there (19.2 s, 7,046 nets), and the hang itself was not shown
again.

`flow-seeds` failed: no seed of either variant has a timing summary.
`flow-compare-seeds` compared the placement dumps of all four seeds and
found the 30,935 shell cells alike in both variants on each.

## Against the shell of release 1.4 on the same machine

fd1387d (release 1.4: the shell of d4dea26 with shell seed 2, the flow of
f75a501, its block RAM table) was run beside the release for its committed
tag seed 4 alone (`make build/flow/tag/seed-4/run.txt` in a clean clone):
it finished after 173.0 minutes, 961,277 router1 iterations in 9,242 s, and
met every clock with `core_clk` 109.35 MHz, the figure of release 1.4. The
machine is therefore not the cause of the time-outs of this run or of
release 1.5.

Router1's arcs left at equal iterations, tag seed 4:

| Iterations | This run | Release 1.4 shell |
|---|---|---|
| 200,000 | 201,058 | 202,651 |
| 400,000 | 137,785 | 136,080 |
| 600,000 | 90,960 | 78,280 |
| 800,000 | 47,469 | 36,005 |
| 900,000 | 28,207 | 14,420 |
| end | 12,371 at 968,000 | 0 at 961,277 |

The two are alike for the first 400,000 iterations; then this shell keeps
more arcs unrouted, a third more at 800,000 and twice as many at 900,000.

Router2's overuse at iteration 6 on the two placements (tag seed 4,
`scripts/congestion_report.py` with the command of `flow-diag`, two threads)
was 43,942 and 43,224, nearly equal, so it again does not rank the two by
router1 time. By port zone, summed over the heat map of iteration 6, the
zone of port 4 carried 11,849 on this shell against 9,499, and that of port
7 8,914 against 10,217; by unit, the editors 2,571 against 1,491 and the
access checks 5,601 against 4,898.

## Trials stopped early

From about 02:30, when the release's seeds could no longer be helped by the
cores they shared, tag seed 4 was placed and routed three more times on
copies of the release build: on shell seeds 3 and 10 (two block RAM
crossings each, the shortest moves of the twelve, shell placed again from
the same netlist) and on shell seed 1 with the block RAM moves priced by
distance (block RAMs moved times rows moved, ten rows for a crossing, which
moves the queue indexes of ports 4 and 7 to row 82 left instead of the
ingress buffer of port 4). They were stopped at 03:58 so that the record
could land, long before they could finish. Arcs left at equal router1
iterations:

| Iterations | Shell seed 1 (release) | Release 1.4 shell | Shell seed 3 | Shell seed 10 | Seed 1, moves by distance |
|---|---|---|---|---|---|
| 100,000 | 248.9k | 253.0k | 256.6k | 250.9k | 252.5k |
| 200,000 | 201.1k | 202.7k | 216.8k | 206.1k | 210.6k |
| 300,000 | 166.5k | 164.6k | not reached | 174.9k | 179.1k |

None was ahead of the release's own placement where the runs stopped; the
shell of the release and that of release 1.4 differed only after 400,000
iterations, so the trials decide
nothing.

## Simulations and model

| Target | Result |
|---|---|
| `tb-full` | `attack` passed in both variants (3,120 s tag, 3,191 s tunnel), 762 of 762 honest tenants held, 1,024 rows held, every attacker within its rate and burst; rate tables equal byte for byte to runs/2026-12-23-full-length-128-rates-tag.txt and -tunnel.txt |
| `tb-coverage` | 50 passed, line coverage of rtl/ 95.7% (3,176 of 3,319 lines, target 90%) |
| `tb-icarus-x` | four-state run passed in both variants |
| `tb-netlist` | smoke case on the synthesized netlists passed in both variants (148 and 196 checks) |
| `model` | safety 7,281,301 states, liveness 1,147,616 states, no error |

## Not done

Neither variant has a routed result that the flow kept, so no bitstream was
packed and `flow-compare` and `flow-io-budget` had nothing to check. The
pictures (runs/2026-12-26-release-1.6-tag.png and -tunnel.png) show the
placements of tag seed 4 and tunnel seed 1 before routing, drawn by
`scripts/placement_png.py` from their dumps outside the flow's stage. The
reset races of a full routed design were checked inside no run: the
mended script gave the same 24 figures as before on the shell placement of
seed 1 (647 nets in place of 1,714), and on the reloaded layout of release
1.4 the 16 counter-read races passed (largest lateness 4.61 ns) while the
transmit-hold race stopped with an error, because that shell's core-side
hold does not take `fifo_hold`.
