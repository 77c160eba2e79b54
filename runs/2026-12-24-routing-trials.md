# Routing of the 128-tenant build: cause and trials

## 1. Cause

The release run of aa80dde (runs/2026-12-24-release-aa80dde.md) routed its
seeds with router1 far more slowly than release 1.0, and seven of eight
were stopped by the four-hour time-out. `make flow-diag DIAG=tag/seed-3` on
that run's committed tag placement ran router2 to its sixth iteration with
heat maps. The overuse charged to nets was 50,432, against 35,684 and
32,288 for tag seeds 1 and 2 of release 1.0 at the same iteration. The
shares by unit were these:

    7508  14.9%  u_core.g_port[*].u_shaper
    6372  12.6%  u_core.u_xbar
    6214  12.3%  u_core.u_xbar.g_egress[*]
    5507  10.9%  u_core.g_port[*].u_access
    3937   7.8%  u_core.g_port[*].u_editor
    3212   6.4%  u_core.u_xbar.g_ingress[*]

Summed by place, two thirds of the overuse (67.2%) lies in the zones of
ports 7 and 4, which sit over the SRAM controller in shell_bottom, at 9.3 to
9.6 per tile, against 0.7 to 3.9 in the other six zones. shell_bottom alone
holds 47.4% of it. Counted per block of 10 by 8 tiles, the shell and core
LUTs together fill 78% to 94% of the sites across the whole device, so the
hot spot is where the wiring demand is highest (the SRAM controller, the
access checks' lookups into it, and the units of ports 7 and 4), not a zone
that is fuller than the rest.

The block RAMs are the second finding. The design uses 206 of the 208
DP16KD, and the placer put each core block RAM in whatever site was left:
the four block RAMs of the crossbar ingress buffer of port 0, which share
their address, lay at (51, 82), (64, 22), (58, 70) and (87, 46), and the
counter RAMs of the shaper of port 5 were 23 to 35 rows from its zone.

## 2. Fix: planned block RAM rows

`FLOW_RAMS=rows` (flow/README.rst section 3.1) binds every core block RAM to
a site in its port's row before placement. The trials ran it from commit
fdb4492, whose sites are those of the flow today. Its check,
`tests/cases/flow/ram_plan_check.py`, refuses four bad inputs. It was tried
on seed 3 of both variants, with the release's other settings, beside the
release run on the same machine. That machine carried the release's eight
seeds, its simulations and the CI timing runs (load average 4 to 24 on 15
cores), and the trials started 35 to 190 minutes after the release seeds,
so router time per iteration is not comparable between the runs. router1's
iteration count is: each iteration routes one arc, whatever the load. The
arcs left to route at equal iteration counts are listed below.

| Run | Placed wire | 200k | 400k | 600k | 700k | 800k |
|---|---|---|---|---|---|---|
| tag seed 3, release (free) | 618,552 | 210.2k | 148.8k | 94.0k | 74.6k | 51.2k |
| tag seed 3, rows | 557,646 | 205.9k | 132.4k | 77.6k | 51.8k | 28.7k |
| tunnel seed 3, release (free) | 634,614 | 209.6k | 152.1k | 103.8k | 87.2k | 66.0k |
| tunnel seed 3, rows | 565,145 | 194.8k | 121.2k | 64.2k | 40.7k | 23.8k |

The rows cut the placed wire by 9.8% (tag) and 10.9% (tunnel) and leave
17% to 38% fewer arcs at equal iterations, the gap growing as routing goes
on. The tag trial was stopped by its own four-hour time-out at 07:32 with
24,040 arcs left at 832k iterations, where the release's tag seed 3 had
45,861 left. The tunnel trial routed completely, at 880k iterations, in 133
minutes from start to end (placement 26 minutes, from 05:36 to 07:49, at a
load average of 4 to 10), where the release's tunnel seed 3 was stopped
after 240 minutes with 39,658 arcs left at 944k. It met every clock but
`core_clk`, which reached 93.07 MHz against 93.76, with no hold violation,
56 clock pairs within bound and every shell cell on its recorded site:

    core_clk                                      93.76      93.07    FAIL
    u_shell.sram_clk                             125.00     178.00    pass
    u_shell.tx_clk                               125.00     152.02    pass
    hold violations reported: 0

The worst path runs inside the shaper of port 4, from `request_register`
through the host dispatch to the enable of `host_engine_pending`, seven
LUTs and about 9.1 ns of its 10.74 ns in routing, in the zone of port 4
over the SRAM controller; `flow/path_survey.py` lists ten endpoints above the period, six
of them in that shaper. Commit 54032a9 sorts each host request in one
cycle and acts on it in the next, so the enable of `host_engine_pending`
follows two registers and a LUT. Host requests carry no frame traffic, and
the longest host access in the shaper bench went from 21 to 23 cycles,
within the 40 of specification section 8.5.5, with every shaper case
passing. The shaper alone out of context at 125 MHz (tunnel variant, 128
tenants) reached 152.67 MHz on seed 1 and 147.62 MHz on seed 2, against
157.95 and 152.35 before (runs/2026-12-23-shaper-128.md). Planted fault
F002 sat on the rewritten line, so its row follows the line to its new
text with the same operator and is still caught (`plant_bugs.py run --only
F002`: caught after 4 of 21 shaper cases). The change has not been placed
and routed in the design yet. In router time alone the tag
trial looked slower (81k arcs left at 8,000 s against 36k), because its
first two hours ran at the heaviest load, and that reading was first taken
for the result. `FLOW_RAMS=rows` is now the default of the
variant runs, and the next release run is the first to use it on every
seed.

## 3. Other trials

router2 with four threads, on the release's tag seed 3 placement locked by
`flow/lock_placement.py`, brought the overused wires from 95,171 to 23,515
by its seventh iteration and then rose again (24,451, 25,796, 27,864 at
iterations 8 to 10), as it did at 80% of the logic cells
(runs/2026-12-22-variants.md). It was stopped there.

    iter=7 wires=1317282 overused=23515 overuse=24076 archfail=NA
    iter=10 wires=1343051 overused=27864 overuse=28596 archfail=NA

The zones of ports 7 and 4 widened to column 40 (a `ports-wide` floorplan on
a trial branch, fills of 45.9% and 46.7% against 57.1% and 57.6%), together
with the block RAM rows on tag seed 3, left 128.7k arcs at 400k iterations
against 132.4k for the rows alone and was still routing when this was
written. It is not part of the flow.

## 4. Not run

No trial reduced the number of cells, which the fill of the whole device
points to. The shaper's token multiplier in a MULT18X18D, which would remove
about 150 LUT positions from each shaper (README known issue 3), was not
tried. No seed was timed on an idle machine.
