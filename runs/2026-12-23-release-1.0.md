# Release 1.0: make release from a clean checkout of 3a75dc5

Commit 3a75dc5 was cloned into an empty folder, `build/` was made a link to
an empty folder, and the release target was run once:

    make -k release

It ran from 09:12 to 11:55 (2 h 43 min of wall time, 529% of one core) and
make exited with 0. Every result below comes from that run. The RTL is that
of c847337 (runs/2026-12-23-release-c847337.md); 3a75dc5 changes only the
order of `FLOW_SEEDS` to 3 1 2 4, so seed 3, which met in both variants of
that run, is the committed seed that gives the bitstreams, the placement
comparison and the interface budgets.

## Place and route

The flow synthesized both variants, placed the shell with the stub core
(the locked shell-K placement), and routed seeds 3, 1, 2 and 4 of both
variants with router1 and the static placer, core zones on, without an
allow-fail or allow-unconstrained option. The eight seeds ran side by side
from 09:19. Placement took 25 to 31 minutes and routing 50 to 66 minutes,
except tag seed 1, whose routing took 124 minutes (router1 time 7,438 s).

| Variant | Seed | core_clk MHz (93.75) | Receive clocks (125) | tx_clk (125) | sram_clk (125) | host_clk (50) | Hold violations | Crossing pairs | Survey endpoints above 10.67 ns |
|---|---|---|---|---|---|---|---|---|---|
| tag    | 3 | **101.65** | 173.73 and up | 151.54 | 181.00 | 91.66 | 0 | 56, 0 errors | 2 |
| tag    | 1 | **97.78** | 174.67 and up | 151.88 | 172.44 | 89.91 | 0 | 56, 0 errors | 2 |
| tag    | 2 | **99.63** | 172.18 and up | 151.52 | 181.88 | 90.20 | 0 | 56, 0 errors | 2 |
| tag    | 4 | **95.17** | 173.52 and up | 154.44 | 184.23 | 89.08 | 0 | 56, 0 errors | 6 |
| tunnel | 3 | **98.77** | 174.67 and up | 148.48 | 187.97 | 87.94 | 0 | 56, 0 errors | 1 |
| tunnel | 1 | **101.61** | 174.49 and up | 145.20 | 178.57 | 88.94 | 0 | 56, 0 errors | 0 |
| tunnel | 2 | 92.03 | 174.16 and up | 154.63 | 177.02 | 88.52 | 0 | 56, 0 errors | 13 |
| tunnel | 4 | **105.30** | 172.89 and up | 151.93 | 187.44 | 87.97 | 0 | 56, 0 errors | 1 |

Bold marks a seed on which every clock met. The seed sign-off
(`flow-seeds`) passed:

    shell placement: pass, clock crossings pass
    tag:
      seed 3    pass worst core_clk 101.65 of 93.76 MHz, hold violations 0, clock crossings pass
      seed 1    pass worst core_clk 97.78 of 93.76 MHz, hold violations 0, clock crossings pass
    ...
    tunnel:
      seed 3    pass worst core_clk 98.77 of 93.76 MHz, hold violations 0, clock crossings pass
      seed 2    FAIL worst core_clk 92.03 of 93.76 MHz, hold violations 0, clock crossings pass

Seven of the eight seeds met every clock. Tunnel seed 2 missed `core_clk` by
1.8%, as it had in the run of c847337. The seven seeds that had
finished in that run gave the same figures here, so nextpnr's results
repeat for the same netlist and seed. The survey counts come from
`flow/path_survey.py` with typical cell delays and are pessimistic against
nextpnr's analysis. Both variants packed to 190 of 208 DP16KD, and to 69,541
(tag) and 69,899 (tunnel) of 83,640 logic cells.

The placements of seed 3 are in runs/2026-12-23-release-1.0-tag.png and
runs/2026-12-23-release-1.0-tunnel.png, drawn by
`scripts/placement_png.py --ports` from the run's placements.

## Shell comparison, crossings, interface budgets and bitstreams

The shell comparison passed on the committed seed and on every other seed,
30,152 shell cells placed alike in both variants with 0 differences. Every
seed checked 56 clock pairs in its routed delays with 0 errors. The
interface budgets of the committed seed checked 87 rows for both variants,
every margin positive (smallest 0.266 ns, the transmit clock against data at
the PHY), and the shell placement's own budget 44 rows. Every receive port
samples inside the RGMII window, ports 0 to 5 with setting 82 and ports 6
and 7, whose clocks arrive 0.575 ns later through general routing, with
setting 95, each with 0.68 ns of margin. Both bitstreams were packed from
seed 3.

## Simulation and models

| Target | Result |
|---|---|
| `tb-full` | `attack` passed in both variants: 56,516 and 56,508 us simulated, 7,979 bench checks and 215,455 (tag) and 208,150 (tunnel) checker items, 0 failures; 504 of 504 honest tenants held their committed rate in each variant, lowest delivered over committed 1.0037; every attacker within its rate and burst (runs/2026-12-23-release-1.0-rates-tag.txt and runs/2026-12-23-release-1.0-rates-tunnel.txt) |
| `tb-coverage` | 38 passed, 0 failed; line coverage of rtl/ 95.5% (3,132 of 3,280 lines), target 90% |
| `tb-icarus-x` | both variants passed, 12 frames sent, control outputs watched from reset to 134.24 us |
| `tb-netlist` | 2 passed, 0 failed on this run's merged netlists, 148 (tag) and 196 (tunnel) checker items; 16 receive-delay settings per variant reported unchecked, as the netlist has no name for them |
| `model` | 7,281,301 states (safety) and 1,147,616 (liveness), no error; the six planted protocol faults each gave a counterexample |

The `mdio` case reports its known miss, the last MDC high of 220 ns against
240 ns (README known issue 14), in the coverage run as in CI.

## Second full-length seed

Beside the end of the release, the full-length case was run again with
`--seed 2` from a clean clone of db47aa0, whose RTL is that of 3a75dc5:

    python3 tb/top/run_case.py full --jobs 2 --scale 100 --readback all --wall-limit 20000 --seed 2

The seed changes only the receive clock offset of each port (for example
+20, +100, -20 and -100 ppm on ports 0 to 3 under seed 1 and +100, -60, -60
and +20 ppm under seed 2) and the bench's own random choices. The frame
files of the ports and the host operations are the same as under seed 1. Both variants passed,
504 of 504 honest tenants held in each, lowest delivered over committed
1.0037, every attacker within its rate and burst. This run is not part of
the release.

## Not run or not checked

`make ci` passed in a clean clone of db47aa0 (the release commit with the
test and check additions after it) in 9 min 40 s, beside the last seeds
of this run. The 128-tenant packing (`make flow-growth`) was not run.

## Second machine

`make -k release` was run again from a clean checkout of 3a75dc5 on a
second machine, which routes more slowly than the first, with rumur
installed from Debian's packages. The figures of that run are those that
were reported from it; its logs are not in this repository.

Seven of the eight seeds repeated the figures above exactly: tag seeds 3, 2
and 4 at 101.65, 99.63 and 95.17 MHz and tunnel seeds 3, 1, 2 and 4 at
98.77, 101.61, 92.03 and 105.30 MHz. Every simulation, model, interface
budget and comparison, and both bitstreams, matched. Tag seed 1 was stopped
by the four-hour time-out of `FLOW_NEXTPNR` with router1 still at about
40,000 overused wires after some 10,000 s, so make exited with 2 after
4 h 14 min.

| Seed | First machine | Second machine |
|---|---|---|
| tag 1 | 97.78 MHz, routed in 124 min | stopped by the time-out, about 40,000 wires overused |
| tag 2, 3, 4 | 99.63, 101.65, 95.17 MHz | the same |
| tunnel 1 to 4 | 101.61, 92.03 (missed), 98.77, 105.30 MHz | the same |

The release's verdict therefore depends on the speed of the machine. Under
the sign-off rule (the committed seed and at least one of three others meet
every clock, all four reported) tag seed 3 with seeds 2 and 4 still meet
on the second machine, and tag seed 1 is a miss by time-out, as tunnel seed 2
is a miss by timing. `flow-seeds` fails on a seed without a routed result
instead of reporting it as a miss, which is what made the second run exit
with 2. The cause of the long routing of tag seed 1 is open (README known
issue 1).
