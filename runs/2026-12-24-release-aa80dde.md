# Release run of the 128-tenant build: make release from a clean checkout of aa80dde

Commit aa80dde was cloned into an empty folder, `build/` was made a link to
an empty folder, rumur was installed from Debian's packages, and the release
target was run once:

    make -k release

It ran from 02:52 to 07:03 (15,067 s) and make exited with 2, because seven
of the eight seeds were stopped by the four-hour time-out while still
routing. Every simulation and model of the release passed. This run is not
a release: the committed seed 3 routed in neither variant.

## Place and route

Synthesis, the shell placement and its checks ran as in release 1.0. The
shell netlist and all 30,152 shell cells of every seed's placement matched
the record of release 1.0. Both variants packed to 206 of 208 DP16KD and to
71,497 (tag) and 71,794 (tunnel) of 83,640 logic cells (85.5% and 85.8%,
`make flow-growth` against the 75% bar: FAIL for both, a listed miss). The
eight seeds started together at 03:03 with the zones of
runs/2026-12-23-zone-fill.md (fills 44.5% to 57.6%, limit 65%), beside the
release's simulations and, from 03:36, the CI timing runs and three trial
seeds (load average 10 to 24 on 15 cores). Every seed placed in 19 to 25
minutes. Routing then ran with router1 until the time-out at 07:03, with
the progress below (arcs left to route at the given router1 iteration).

| Variant | Seed | 400k | 600k | 800k | 1,000k | End |
|---|---|---|---|---|---|---|
| tag    | 3 | 148.8k | 94.0k  | 51.2k | 13.2k | 704 left at 1,062k, stopped |
| tag    | 1 | 153.6k | 103.2k | 57.2k | -     | 46,084 left at 869k, stopped |
| tag    | 2 | 144.4k | 92.5k  | 46.1k | -     | 28,522 left at 906k, stopped |
| tag    | 4 | 146.7k | 99.7k  | 55.4k | 16.0k | routed at 1,061k, 225 minutes in all |
| tunnel | 3 | 152.1k | 103.8k | 66.0k | -     | 39,658 left at 944k, stopped |
| tunnel | 1 | 156.1k | 109.0k | 68.2k | 33.0k | 5,890 left at 1,182k, stopped |
| tunnel | 2 | 158.3k | 110.3k | 68.5k | -     | 35,527 left at 990k, stopped |
| tunnel | 4 | 163.0k | 120.0k | -     | -     | 101,785 left at 690k, stopped |

Tag seed 4 met every clock with no hold violation: `core_clk` 102.66 MHz
against 93.75, receive clocks 174.34 MHz and up, `tx_clk` 151.93, `sram_clk`
175.65, `host_clk` 88.38, 56 clock pairs within bound with 0 errors, and no
`sram_clk` register to pad path. The seed sign-off (`flow-seeds`) failed:

    tag:
      seed 3    miss, no timing summary: stopped by the time-out in routing after 240.0 minutes
      ...
      seed 4    pass worst core_clk 102.66 of 93.76 MHz, hold violations 0, clock crossings pass
      FAIL: the committed seed 3 does not meet timing
    tunnel:
      seed 3    miss, no timing summary: stopped by the time-out in routing after 240.0 minutes
      ...
      FAIL: the committed seed 3 does not meet timing
      FAIL: no other seed meets timing

The placement comparison passed on every seed's placement (30,152 shell
cells, 0 differences). Without a routed committed seed the bitstreams, the
routed comparison of seed 3 and the interface budgets of the variants were
not made; the shell placement's own budget checked 44 rows, every margin
positive. The placements of seed 3 are drawn in
runs/2026-12-24-release-aa80dde-tag.png and
runs/2026-12-24-release-aa80dde-tunnel.png (`scripts/placement_png.py
--ports`).

The router's slow progress was examined with `make flow-diag` on tag seed 3
and with trials of the placement (runs/2026-12-24-routing-trials.md).

## Simulation and models

| Target | Result |
|---|---|
| `tb-full` | `attack` passed in both variants, 61,077 and 61,086 us simulated, checker 404,665 (tag) and 395,045 (tunnel) items with no failure; 762 of 762 paced honest tenants held (lowest delivered over committed 1.0043 in both), the 254 tenants offering 1.5 times their rate each between committed rate and committed rate plus burst, 1,024 of 1,024 rows held |
| `tb-coverage` | 46 passed, 0 failed; line coverage of rtl/ 95.6% (3,157 of 3,303 lines), target 90% |
| `tb-icarus-x` | both variants passed, 12 frames sent, control outputs watched from reset to 134.24 us |
| `tb-netlist` | 2 passed, 0 failed on this run's merged netlists, 148 (tag) and 196 (tunnel) checker items |
| `model` | 7,281,301 states (safety) and 1,147,616 (liveness), no error; the six planted protocol faults each gave a counterexample |

The rate tables of this run are equal, line for line, to
runs/2026-12-23-full-length-128-rates-tag.txt and -tunnel.txt, made from the
same RTL and seed, so they are not committed again.
