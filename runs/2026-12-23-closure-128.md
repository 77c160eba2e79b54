# First place-and-route runs of the 128-tenant build

Commit 1677510 (the 128-tenant shaper with lazy re-basing and the per-frame
port setting, before the counter fix of runs/2026-12-23-reset-counts.md)
was placed and routed on the locked shell of release 1.0 with the release
flow: static placer, router1, core zones on, seeds run side by side with one
thread each. Seeds 3 and 1 of both variants started at 20:24 and seeds 2 and
4 at 20:52, beside two full-length simulations, the unit and top-level runs
of CI and `make area`, 10 to 16 jobs on 15 cores.

## Placement

Every seed placed, in 17 to 22 minutes (release 1.0: 25 to 31). The zone
check counted the fills below, all under the limit of 65%
(runs/2026-12-23-zone-fill.md).

| Variant | Logic cells | DP16KD | Port 4 zone | Port 7 zone | Other zones |
|---|---|---|---|---|---|
| tag | 71,505 (85.5%) | 206 | 57.1% | 57.6% | 43% to 53% |
| tunnel | 71,802 (85.8%) | 206 | 57.2% | 57.6% | 43% to 53% |

`flow/shell_record.py sites` found all 30,152 shell cells of the eight
placements on the sites of the release 1.0 record, and
`scripts/compare_placement.py` passed on the placements of each seed pair:

    shell_record: .../tag/seed-3/placement.json: sites equal to the record, 30152 cells
    compare_placement: PASS, 30152 shell cells placed alike in 2 runs

## Routing

Routing is far slower than in release 1.0. At 22:05 the four seeds of the
first start had been routing for 83 minutes. The router's progress against
release 1.0 at the same iteration count is listed below (arcs still to
route).

| Run | Iterations | Arcs left | Router time |
|---|---|---|---|
| release 1.0 tag seed 3 | 431,000 | 98,565 | 1,054 s |
| 128 tenants tag seed 3 | 435,000 | 157,676 | 4,980 s |
| release 1.0 tag seed 1 | 641,000 | 41,588 | 4,348 s |
| 128 tenants tag seed 1 | 652,000 | 79,727 | 5,074 s |
| 128 tenants tunnel seed 3 | 515,000 | 132,665 | 4,968 s |
| 128 tenants tunnel seed 1 | 413,000 | 164,808 | 4,866 s |

The machine was loaded more than in release 1.0, which accounts for part of
the router time, but not for the arcs left at equal iteration counts: the
128-tenant build leaves 60% to 90% more arcs to route at the same point.
Seeds 2 and 4 of both variants were stopped at 21:45, after 52 minutes of
routing, to give the last full-length runs their cores, and seeds 3 and 1
at 22:10, after about 88 minutes of routing, to give the last CI run its
cores. Their stage records say so. The last progress lines were these:

| Run | Iterations | Arcs left | Router time |
|---|---|---|---|
| tag seed 3 | 445,000 | 156,058 | 5,259 s |
| tag seed 1 | 673,000 | 74,027 | 5,345 s |
| tunnel seed 3 | 534,000 | 127,870 | 5,215 s |
| tunnel seed 1 | 416,000 | 164,271 | 5,014 s |

An earlier run of the release 1.0 RTL built with 128 tenants and the eager
walk (85d95c2 with `-D TIE_CORE_TENANTS=128`) routed tag seed 3 in 5,867 s
of router time to 95.81 MHz on `core_clk` against 93.75, every other clock
met, no hold violation and 56 clock pairs within bound, and was
still routing the tunnel variant with 6,934 arcs left after 8,887 s when it
was stopped.

## Not run or not checked

No seed of the 128-tenant build has a routed result, a timing report, a
routed clock-crossing check or an interface budget yet. The zones were not
widened, because every fill lies under the limit; whether the routing time
comes from the zones of ports 4 and 7 over the SRAM controller, where
`make flow-diag` found the hottest congestion in release 1.0
(README known issue 1), was not examined on these placements.
