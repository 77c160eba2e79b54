# Release run of 8550e14 on the shell of 16b0838

## Shell

16b0838 carries the shell mends of a964782 and d151a7f (README known issue
20). The shell was placed with shell seed 4 (runs/2026-12-26-shell-seeds.md)
and recorded with `make flow-shell-record FLOW_RECORD_COMMIT=16b0838`. The
release run placed the shell again, equal to the record (30,935 cells):

| Clock | Target | Fmax |
|---|---|---|
| core_clk | 93.76 | 130.46 |
| rgmii_rxc[0..7] | 125.00 | 161.52 to 190.08 |
| tx_clk | 125.00 | 149.16 |
| sram_clk | 125.00 | 146.50 |
| host_clk | 50.00 | 66.92 |

56 crossing pairs, 0 errors; 44 interface budget rows, every margin positive.

## Seeds

`make -k release` of 8550e14 from a clean checkout started at 08:14:52 on 26
December on one machine of 15 cores, eight seed runs side by side, the
simulations beside them; the seeds started at 08:29:29. Tools: Yosys 0.69,
nextpnr-ecp5 0.11. Every seed left the static placer's strict legalisation
and entered router1 by 09:15, and every seed was still routing when the
four-hour time-out of `FLOW_NEXTPNR` stopped it at 12:29.

| Variant | Seed | Ended | Router1 iterations | Arcs left | Shell sites |
|---|---|---|---|---|---|
| tag | 1 | time-out in routing after 240.0 minutes | 562,000 | 126,172 | 30,935 alike in both variants |
| tag | 2 | time-out in routing after 240.0 minutes | 521,000 | 147,692 | 30,935 alike in both variants |
| tag | 3 | time-out in routing after 240.0 minutes | 468,000 | 154,792 | 30,935 alike in both variants |
| tag | 4 | time-out in routing after 240.0 minutes | 453,000 | 160,188 | 30,935 alike in both variants |
| tunnel | 1 | time-out in routing after 240.0 minutes | 689,000 | 100,133 | as tag |
| tunnel | 2 | time-out in routing after 240.0 minutes | 442,000 | 154,675 | as tag |
| tunnel | 3 | time-out in routing after 240.0 minutes | 672,000 | 108,537 | as tag |
| tunnel | 4 | time-out in routing after 240.0 minutes | 687,000 | 95,741 | as tag |

The iteration and arc figures are router1's last progress line before the
time-out. The run ended at 12:29:34 with status 2, `flow-seeds` reporting
every seed as a miss:

```
tag:
  seed 4    miss, no timing summary: stopped by the time-out in routing after 240.0 minutes
  FAIL: the committed seed 4 does not meet timing
  FAIL: no other seed meets timing
compare_placement: PASS, 30935 shell cells placed alike in 2 runs
```

`flow-compare-seeds` compared the placement dumps of all four seeds and
found the 30,935 shell cells alike in both variants on each.

Router1's arcs left fell by 0.25 to 0.3 per iteration, as in release 1.4,
but its iterations ran at 2.6k to 3.1k a minute after the first hour, about
half the average rate of release 1.4's seeds (tag seed 4 of f75a501: 961,277
iterations in about 168 minutes of routing).

## Cause

Router2's congestion at iteration 6 on the placement of tag seed 4, two
threads (`scripts/congestion_report.py` with the command of `flow-diag`):

| Placement | Overuse | Egress | Shaper | Access check | Crossbar | Editor |
|---|---|---|---|---|---|---|
| release 1.4, tag seed 4 (shell of d4dea26) | 43,224 | 6,068 | 7,252 | 4,898 | 5,010 | 1,491 |
| this run, tag seed 4 | 52,268 | 9,044 | 7,177 | 6,124 | 6,071 | 4,346 |
| trial A, tag seed 4, crossing cost 3,000 | 48,044 | 7,008 | 7,041 | 6,130 | 4,921 | 3,888 |

The block RAM search moved, for this shell, the queue indexes of ports 1, 2,
3 and 6 across the middle column and the ingress buffer of port 4 across it,
five crossings against one in the table of release 1.4. Trial A placed tag
seed 4 again with the crossing cost raised from 100 to 3,000, which keeps one
crossing (the ingress buffer of port 5, to row 22 left) and moves the queue
indexes of ports 0, 1 and 3 to row 82 left instead. Its overuse was the
same with two and with four router2 threads. Placed wire
and long arcs were about equal in the two placements (mean arc 8.77 and 8.72
tiles, 16,516 and 16,706 arcs of 40 tiles or more). The editor's share is
higher than in release 1.4 in both and was not traced.

## Simulations and model

| Target | Result |
|---|---|
| `tb-full` | `attack` passed in both variants (3,187 s tag, 3,200 s tunnel), 762 of 762 honest tenants held, 1,024 rows held, every attacker within its rate and burst; rate tables equal byte for byte to runs/2026-12-23-full-length-128-rates-tag.txt and -tunnel.txt |
| `tb-coverage` | 50 passed, line coverage of rtl/ 95.7% (3,175 of 3,318 lines, target 90%) |
| `tb-icarus-x` | four-state run passed in both variants |
| `tb-netlist` | smoke case on the synthesized netlists passed in both variants (148 and 196 checks) |
| `model` | safety 7,281,301 states, liveness 1,147,616 states, no error; every planted protocol fault gave its counterexample |

`.ci/run` in a clean clone of the same commit with an empty HOME passed in
13 minutes 53 seconds beside the start of this run.

## Not done

No seed routed, so no bitstream was packed, `flow-seeds`, `flow-compare`,
`flow-compare-seeds` and `flow-io-budget` had no routed result to check,
and the placement pictures (runs/2026-12-26-release-1.5-tag.png and
-tunnel.png) show seed 4's placement before routing, drawn by
`scripts/placement_png.py` from its dump outside the flow's stage. The crossing cost of
trial A is the flow's from the commit after this run, and was not routed to
the end.
