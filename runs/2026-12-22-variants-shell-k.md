# Both variants routed on locked shell K

Both variants were placed and routed at full size on the shell of run K
(runs/2026-12-22-locked-shell.md), in which the 36 SRAM output enables sit
in the data pins' I/O cells. The command was the flow's own, on the branch
that became commit 6e19bc3 and its follow-ups, with the router that the
earlier record chose (runs/2026-12-22-variants.md: router2 diverged):

    make -k -j12 FLOW_ROUTER=router1 build/flow/{tag,tunnel}/seed-{1,2,3,4}/routed.json

No allow-fail or allow-unconstrained option was given. The eight runs went
side by side, one core each, and the shell was placed in the same command.

## Results

Seven of the eight runs finished in the first session. Tag seed 3 was still
in router1 after two hours (64,844 arcs left at its last line read) when the
first version of this record was written. It was run again from the same
commit in a later session, with seeds 1 of both variants and tunnel seed 3
beside it:

    make -k -j6 FLOW_ROUTER=router1 build/flow/tag/seed-3/routed.json build/flow/tunnel/seed-3/routed.json \
        build/flow/tag/seed-1/routed.json build/flow/tunnel/seed-1/routed.json

The shell placement was made again by the same command and matched run K.
The three seeds that had finished before gave the same core_clk figures
again (80.12, 74.09 and 62.72 MHz), and tag seed 3 finished after 115
minutes.

| Variant | Seed | Logic cells | Slices of 41,820 | core_clk MHz (93.75) | Worst core_clk path | Other clocks | Hold | Crossings | Minutes |
|---|---|---|---|---|---|---|---|---|---|
| tag    | 1 | 66,579 | 38,484 | 80.12 | 12.48 ns, 10.65 routing, port 5 access check | all met | 0 | 56 pairs, 0 errors | 85 |
| tag    | 2 | 66,579 | 38,483 | 76.13 | 13.14 ns, 11.30 routing, port 5 access check | all met | 0 | 56 pairs, 0 errors | 78 |
| tag    | 3 | 66,579 | 38,508 | 82.39 | 12.14 ns, 10.12 routing, port 5 access check | all met | 0 | 56 pairs, 0 errors | 115 |
| tag    | 4 | 66,579 | 38,538 | 78.46 | 12.74 ns, 10.91 routing, port 5 access check | all met | 0 | 56 pairs, 0 errors | 70 |
| tunnel | 1 | 66,969 | 38,639 | 74.09 | 13.50 ns, 11.48 routing, port 7 access check | all met | 0 | 56 pairs, 0 errors | 65 |
| tunnel | 2 | 66,969 | 38,560 | 75.69 | 13.21 ns, 10.92 routing, port 7 access check | all met | 0 | 56 pairs, 0 errors | 79 |
| tunnel | 3 | 66,969 | 38,573 | 62.72 | 15.94 ns, 14.11 routing, port 6 access check | all met | 0 | 56 pairs, 0 errors | 84 |
| tunnel | 4 | 66,969 | 38,528 | 62.15 | 16.09 ns, 14.07 routing, port 5 access check | all met | 0 | 56 pairs, 0 errors | 83 |

Over the eight runs, core_clk reached 62.15 to 82.39 MHz. Over the first
seven, the receive clocks reached 168.95 to 206.14 MHz
(125), tx_clk 151.93 to 154.80 MHz (125), sram_clk 181.72 to 186.95 MHz
(125) and host_clk 87.57 to 90.33 MHz (50). Every run reported no
sram_clk register to pad path, which is the check that replaced the 3.8 ns
bus-driver route limit; before this change the route took 3.60 to 4.12 ns
(runs/2026-12-22-variants.md). The largest routed crossing into sram_clk
was host_clk at 5.53 ns against its 8 ns bound.

All variant figures come from `scripts/seed_summary.py` and each seed's
timing.txt and cdc.txt, which `flow/report.py` and `scripts/cdc_check.py`
wrote.

## Shell comparison

`make build/flow/compare/seed-{1,2,4}.txt` compared every shell cell of the
tag and tunnel runs of seeds 1, 2 and 4 with run K's saved placement and
with their routed netlists: 30,152 shell cells, 0 differences, PASS on each
seed. `make build/flow/compare/seed-3.txt` gave the same for seed 3 once its
tag run had finished.

## Receive window and bitstreams

`make flow-rx-window` read the routed receive-clock entry of seed 1 of both
variants: ports 0 to 5 reach their clock buffers in 0.250 ns and ports 6 and
7 in 0.575 ns in both variants, and every port samples inside the window
(-0.635 to 0.743 ns after the RXC edge) with DELAYF settings 82 (ports 0 to
5) and 95 (ports 6 and 7), on the assumed PHY figures of
doc/interface_budgets.rst. `make build/flow/tag/tie_top.bit
build/flow/tunnel/tie_top.bit` packed both bitstreams of seed 1 with ecppack.

## Not met

core_clk misses on every seed, as it did on shell J: the worst paths run
inside the access check of ports 5 to 7, with 83 to 89% of their delay in
routing.
