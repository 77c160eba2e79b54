# Distributed RAM left out of the core zones

## Question

In the release run of 52f2662 (runs/2026-12-25-release-1.2.md) all four
tag seeds stopped at the 90-minute placement bound in the static placer's
strict legalisation, on the shell of 6c09dd2, while every tunnel seed
legalised. Trials there narrowed it to the zones of ports 4 and 7 and to
the tag editor's carry chains and distributed RAM together.

## Build

Tag and tunnel netlists synthesized from a65c152 (the RTL of 52f2662), the
shell placed again with shell seed 2 (the placement of the record). Each
trial ran nextpnr-ecp5 0.11 with the flow's own scripts, a copy of
`core_floorplan.py` with a trial filter, and stopped after placement. Nine
to twelve trials ran side by side on 15 cores. A legalisation that ended
took 3 to 6 minutes; one still running after 11 minutes was stopped and is
listed as not ended.

## What the packer ties together

A two-cell design whose LUT was put in one region and the flip-flop that
the LUT alone feeds in another failed with the heap placer:

```
ERROR: Unable to find legal placement for cell 'x_LUT4_D_Z_LUT4_Z_6' of type 'TRELLIS_COMB' after 10001 attempts
```

So nextpnr-ecp5 0.11 makes a cluster of every such pair, as it does of a
carry chain (the CCU2 cells of a chain start at slice A of a tile and fill
four slices a tile) and of a distributed RAM (four word LUTs in slices A
and B, the write port and two reserved LUT sites in slice C). The static
placer's strict legalisation places clusters before single cells, largest
first, takes the first legal site for each, and never moves a placed
cluster cell again; a single cell may only move single cells.

## Capacity before placement

A pre-place script counted, for each zone, the tiles where each cluster of
the zone could be placed against the shell alone (sites free, inside the
zone, tile legal with the shell's flip-flops), with and without the
flip-flops that each LUT alone feeds, and placed every cluster of each zone
in turn at the first legal tile:

| Zone | Tiles for a distributed RAM | With its output flip-flops | Clusters placed by the count |
|---|---|---|---|
| 0, 2, 6 | 1,108 to 1,134 | 1,093 to 1,108 | 123 of 123 each |
| 1, 3, 5 | 903 to 987 | 903 to 987 | 123 of 123 each |
| 4 | 935 | 783 to 786 | 123 of 123 |
| 7 | 859 | 802 | 123 of 123 |

Every zone holds its clusters. The legalisation does not fail for want of
room but for the order: once the zone's LUT and flip-flop pairs are placed,
few tiles are left with slices A to C free, and the zones of ports 4 and 7,
over the SRAM controller, have the fewest free slices (3,733 and 3,562).

## Trials

Tag unless named; the filter takes the listed cells out of their zone and
leaves every other core cell in it.

| Cells left free | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| none (the release run) | not ended | not ended | not ended (also here) | not ended |
| the editor's distributed RAM | not ended | not ended | ended | not ended |
| every distributed RAM | ended | ended | ended | ended |
| every carry chain | ended | stopped after 4 minutes | ended | ended |
| every flip-flop | not ended | not ended | | |
| zones 4 and 7 widened to x 40 | ended | not ended | ended | not ended |
| the zones of ports 4 and 7 | ended | ended | | |
| tunnel, the editor's distributed RAM | ended | | ended | |
| tunnel, zones 4 and 7 widened to x 40 | ended | | ended | |

With the editor's RAM left free (seed 3), the placer put it inside the
zones anyway: port 4's at x 118 to 124, y 87 to 92, and port 7's at x 98
to 101, y 48 to 50.

## Change

f2a957b leaves every cell of mode DPRAM or RAMW_BLOCK and every
TRELLIS_RAMW without a zone (`core_floorplan.left_free`). A flip-flop that
a RAM output alone feeds keeps its zone, and the packer keeps it beside
the RAM. The zone fills of tag seed 3 fell from 44.6%–57.7% to
38.2%–49.4% of free slices; the flip-flop tiles are unchanged (29.5% to
41.7%). `tests/cases/flow/zone_fill_check.py` covers the rule and failed
on two planted errors: the list emptied, and RAMW_BLOCK left out of it.

## After the change

In the release run of f2a957b (runs/2026-12-25-release-1.3.md) all four tag
seeds and tunnel seeds 1, 2 and 4 legalised within 25 minutes, and tunnel
seed 3 did not: it entered strict legalisation at 20:27 and was still in it
when its placement bound stopped it. The same seed run outside the
release, with the netlists and shell of the trials above, was still in
strict legalisation after 6 minutes, when it was stopped. Two further
rules, each added to that of f2a957b, were tried:

| Added to f2a957b | Tag seed 1 | Tag seed 2 | Tag seed 4 | Tunnel seed 3 |
|---|---|---|---|---|
| every carry chain's LUTs left free (A) | ended | ended | ended | ended |
| zones 4 and 7 widened to x 40 (B) | ended | ended | ended | ended |

Neither was tried on tag seed 3 or tunnel seeds 1, 2 and 4, and neither is
in the flow: a rule that changes the placement needs a release run of its
own, which did not fit in the time left after this one.

## Not done

The trials stopped after placement, so none of them says anything of
routing or timing; the release run of f2a957b does. Which cluster was
waiting when a legalisation did not end was not seen: nextpnr prints
nothing during strict legalisation and the binary has no symbols. The
tunnel variant was not tried with every distributed RAM left free before
the release run.
