# Core zones and shorter core paths on locked shell K

The shell-K runs (runs/2026-12-22-variants-shell-k.md) missed core_clk on
every seed, 62.15 to 82.39 MHz against 93.75, with the worst path inside the
access check of port 5, 6 or 7 and 83 to 89% of its delay in routing. This
record covers the closure work that followed: three RTL changes that shorten
paths into and inside the core, a core floorplan, and both variants routed
on four seeds with both. The shell was not changed; every run below used the
shell-K placement, byte for byte equal to the saved one.

## Changes

A pre-route survey of the shell-K placement of tag seed 1
(`flow/path_survey.py` on a fixed placement, nextpnr's estimates) ranked the
unit pairs of the failing endpoints: the access checks of ports 4 to 7, the
guard-to-parser paths of every port, and `core_rst` into the guards, editors
and crossbar ports, whose LUT loads it reached from its one register in the
shell.

| Commit | Change |
|---|---|
| c88dc9d | Every core unit takes `core_rst` through a register of its own (`keep`), placed with it. The access check registers the lookup answer before decoding it, loads a request only into an empty register, and lets the request fields follow the picked request. |
| 27bb217 | The shaper commits a frame only when its descriptor register is empty, and the access check issues a verdict only into an empty register, so the crossbar's `desc_ready` no longer runs through the shaper and the access check (seven LUTs across the device). |
| 2ff0421 | `flow/core_floorplan.py`: each port's guard, parser, access check, shaper and editor in a zone of 23 rows from its side of the device to the middle column (doc/floorplan.rst). |

The unit benches (access check 766 of 766 and 9 of 9 planted faults, shaper
129 and 8 of 8, crossbar 17 of 17) and `make tb-ci` (31 of 31 on 27bb217,
then 37 of 37 with the release cases merged, after the PHY model fix of
ac79521) passed on these changes.

## Floorplans that did not place

Four zone plans failed before one placed, each for a cause found in the log:

| Plan | Placer | Result | Cause |
|---|---|---|---|
| zones of 13 to 23 rows beside each MAC, with block RAMs | static | hung in legalisation of 507 cells for 36 min | zones of ports 6 and 7 held no free block RAM |
| same, block RAMs free, packer groups kept together | heap | no legal site for a cell of port 7 | zone 80% full counting LUTs in slices shared with the shell |
| bands to the middle column | static | stalled at 10% overlap | regions created with an empty box at (0, 0) |
| access checks alone in boxes of the core region | static, heap | stalled; no legal site for cells of ports 0 and 6 | boxes 34% to 69% full, not legalised even with the box fix |

The band zones placed once each region was created with its zone's box
(2ff0421). Before placement the script checks every zone against 75% of the
LUT sites in slices that no shell cell uses; the zones of ports 4 and 7,
over the SRAM controller, are the fullest at 66%.

## Results

Both variants were routed on seeds 1 to 4 with router1 and the static placer,
from RTL 27bb217 and flow 2ff0421 with `FLOW_FLOORPLAN=ports`, in three build
folders holding copies of the same shell placement:

    make -k build/flow/{tag,tunnel}/seed-{1,2,3,4}/routed.json FLOW_FLOORPLAN=ports

No allow-fail or allow-unconstrained option was given.

| Variant | Seed | Logic cells | Slices | core_clk MHz (93.75) | Worst core_clk path | Endpoints above 10.67 ns | Minutes |
|---|---|---|---|---|---|---|---|
| tag    | 1 | 66,564 | 38,543 | 72.41 | 13.81 ns, 11.52 routing, port 4 access check | 1,295 | 37 |
| tag    | 2 | 66,564 | 38,543 | 74.02 | 13.51 ns, 11.57 routing, port 4 editor | 1,178 | 38 |
| tag    | 3 | 66,564 | 38,617 | 74.96 | 13.34 ns, 10.77 routing, register bridge address into the crossbar counters | 1,200 | 49 |
| tag    | 4 | 66,564 | 38,525 | 69.23 | 14.44 ns, 11.76 routing, register bridge into the crossbar counters | 1,073 | 37 |
| tunnel | 1 | 66,984 | 38,548 | 70.74 | 14.14 ns, 11.45 routing, register bridge into the crossbar counters | 1,228 | 52 |
| tunnel | 2 | 66,984 | 38,537 | 77.14 | 12.96 ns, 10.40 routing, register bridge into the crossbar counters | 1,067 | 40 |
| tunnel | 3 | 66,984 | 38,504 | 73.31 | 13.64 ns, 11.40 routing, port 4 access check | 1,299 | 43 |
| tunnel | 4 | 66,984 | 38,516 | 69.08 | 14.48 ns, 11.74 routing, register bridge into the crossbar counters | 1,484 | 52 |

Every other clock met on every seed (receive clocks 165.51 MHz and up,
tx_clk 147.12 and up, sram_clk 182.22 and up, host_clk 85.99 and up), no
hold violation, and 56 crossing pairs within bound on each. The shell
comparison of each seed's two variants passed, 30,152 shell cells placed
alike. The endpoint counts come from each run's `survey.txt`, routed delays
and typical cell delays. The placements of seed 1 are in
runs/2026-12-22-tag-floorplan.png and runs/2026-12-22-tunnel-floorplan.png.

| Runs | core_clk MHz, four seeds each | Median | Minutes |
|---|---|---|---|
| shell K, RTL d8a8c7a, no zones | tag 76.13 to 82.39, tunnel 62.15 to 75.69 | 75.9 | 65 to 115 |
| RTL 27bb217 with zones | tag 69.23 to 74.96, tunnel 69.08 to 77.14 | 72.9 | 37 to 52 |

One tag seed 1 run from RTL 27bb217 without zones gave 72.19 MHz (1,945
endpoints above the period).

## Reading

The zones halved the run time and narrowed the spread between seeds, but did
not raise core_clk. The access checks of ports 4 and 7 are still among the
worst paths: their zones lie over the shell's SRAM controller, whose free
slices are scattered, and in tag seed 1 the check of port 4 runs from (75,76)
to (111,92) and back. The other worst paths run from the shell's register
bridge, through `creg_addr` and the crossbar counters' read select, into the
crossbar; that path has two cycles in the design (the answer is taken two
cycles after the command, with the address held) but is timed as one. Next:
register the counter address in the core, move the zones of ports 4 and 7
off the SRAM controller, and pipeline the access check's destination stage.

## Not run

The runs above predate `flow/io_delays.py` in the variant rule, so they have
no interface-budget file of their own. No bitstream was packed from them.
