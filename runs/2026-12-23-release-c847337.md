# Release run of c847337

Commit c847337 was cloned into an empty folder, `build/` was made a link to
an empty folder, and the release target was run once:

    make -k release

It was started at 06:33 and was still running at 08:30, when this record
was written: tag seed 1, the committed seed, had not finished routing. The
run was stopped at about 09:00 with 9,187 arcs of that seed left, so it gave
no release. The next release run made seed 3 the committed seed
(runs/2026-12-23-release-1.0.md).
Every result below comes from that run. The RTL and flow are those of runs/2026-12-23-closure-rounds.md:
the path cuts of rounds 4 to 6, per-unit mapping in synthesis and the wider
zones of ports 7 and 4.

## Place and route

The flow synthesized both variants, placed the shell with the stub core
(byte for byte the locked shell-K placement, the same file as the one every
run since shell K has copied), and routed seeds 1 to 4 of both variants with
router1 and the static placer, core zones on, without an allow-fail or
allow-unconstrained option. The eight seeds ran side by side from 06:50;
placement took about 15 minutes and routing 53 to 72 minutes for the seven
seeds that finished.

| Variant | Seed | core_clk MHz (93.75) | Receive clocks (125) | tx_clk (125) | sram_clk (125) | host_clk (50) | Hold violations | Crossing pairs | Survey endpoints above 10.67 ns |
|---|---|---|---|---|---|---|---|---|---|
| tag    | 1 | still routing at landing | | | | | | | |
| tag    | 2 | **99.63** | 172.18 and up | 151.52 | 181.88 | 90.20 | 0 | 56, 0 errors | 2 |
| tag    | 3 | **101.65** | 173.73 and up | 151.54 | 181.00 | 91.66 | 0 | 56, 0 errors | 2 |
| tag    | 4 | **95.17** | 173.52 and up | 154.44 | 184.23 | 89.08 | 0 | 56, 0 errors | 6 |
| tunnel | 1 | **101.61** | 174.49 and up | 145.20 | 178.57 | 88.94 | 0 | 56, 0 errors | 0 |
| tunnel | 2 | 92.03 | 174.16 and up | 154.63 | 177.02 | 88.52 | 0 | 56, 0 errors | 13 |
| tunnel | 3 | **98.77** | 174.67 and up | 148.48 | 187.97 | 87.94 | 0 | 56, 0 errors | 1 |
| tunnel | 4 | **105.30** | 172.89 and up | 151.93 | 187.44 | 87.97 | 0 | 56, 0 errors | 1 |

Bold marks a seed on which every clock met. The survey counts come from
`flow/path_survey.py` with typical cell delays and are pessimistic against
nextpnr's analysis. The router progress of every finished seed matches, line
for line, the runs of the same netlists and seeds made by hand beside the
release (runs/2026-12-23-closure-rounds.md, round 6), and so do their
results. Tag seed 1 had 41,650 arcs left after 76 minutes of routing (at 08:28);
in the run by hand it had been stopped with 66,319 left after 74 minutes.
The seed sign-off (`flow-seeds`), the tag bitstream, the comparison of the
committed seed and the interface budgets of both variants wait for it.

The placements of seed 1 are in runs/2026-12-23-release-c847337-tag.png
and runs/2026-12-23-release-c847337-tunnel.png, drawn by `scripts/placement_png.py --ports` from each run's placement (shell orange, each port's units in the colours of doc/floorplan.rst, the crossbar and the rest of the core blue).

## Shell comparison, crossings and interface budgets

The shell comparison passed for seeds 2, 3 and 4, 30,152 shell cells placed
alike in both variants, 0 differences. Every finished seed checked 56 clock
pairs with 0 errors. The shell placement's own interface budget checked 44
rows, every margin positive; the rows of the variants wait for the
committed seed. The tunnel bitstream was packed.

## Simulation and models

| Target | Result |
|---|---|
| `tb-full` | `attack` passed in both variants (56,516 and 56,508 us simulated; scenario in runs/2026-12-22-full-length.md), 504 of 504 honest tenants held in each, every attacker within its rate and burst (runs/2026-12-23-release-c847337-rates-tag.txt and -tunnel.txt) |
| `tb-coverage` | 38 passed, 0 failed; line coverage of rtl/ 95.5% (3,132 of 3,280 lines), target 90% |
| `tb-icarus-x` | both variants passed, 12 frames sent, control outputs watched from reset to 134.24 us |
| `tb-netlist` | 2 passed, 0 failed on the merged netlists of this run, 148 (tag) and 196 (tunnel) checker items; 16 receive-delay settings per variant reported unchecked, as the netlist has no name for them |
| `model` | 7,281,301 states (safety) and 1,147,616 (liveness), no error; the six planted protocol faults each gave a counterexample |

The `mdio` case reports its known miss, the last MDC high of 220 ns against
240 ns (README known issue 14), in the coverage run as in CI.

## Not run or not checked

`make ci` ran in a clean clone of c847337 beside the round-6 runs (47 min 35 s
with 16 to 20 place-and-route runs on 15 cores, every check ran) and again
beside this run's eight seeds (10 min 22 s, every check ran). The 128-tenant packing
(`make flow-growth`) was not run.
