# Zone fill counted in slices and tiles

The zone check of `flow/core_floorplan.py` counted a zone's LUTs against the
LUT sites of slices that no shell cell uses. It passed zones that stalled
the static placer's strict legalisation, because it does not see how the
packing rules of a logic tile close sites. Every flip-flop of a tile shares
the tile's clock and set/reset, and the two of a slice share their clock
enable, so flip-flops of another control set cannot use a site that the
LUT count sees as free.

The check now counts, per zone, the slices that its LUTs and distributed-RAM
write ports need, and the tiles that its flip-flops need when each control
set (clock, set/reset and their modes) fills tiles of its own and each
clock enable fills slices of its own. The zone's fill is the larger of its
LUT slices over its free slices and its flip-flop tiles over its tiles that
hold no shell flip-flop.

## Fills of the recorded stalls

The fills were measured with the new count on the netlists and zones of the
runs in runs/2026-12-23-closure-rounds.md, with nextpnr stopped after the
zone check (`FLOORPLAN_EXIT=1`, shell placement of release 1.0). The
netlist of d9210ac is that of release 1.0, placed there with the zones before
c847337 widened those of ports 4 and 7.

| Netlist and zones | Port 4 fill | Port 7 fill | LUT sites of ports 4 and 7, old count | Seeds placed |
|---|---|---|---|---|
| 714d4f3 tunnel, old zones | 71.8% | 71.6% | 69.4%, 69.2% | 2 of 4, seeds 3 and 4 stalled |
| d9210ac tag, old zones | 73.3% | 73.1% | 70.8%, 70.6% | 3 of 4, seed 1 stalled |
| d9210ac tunnel, old zones | 74.0% | 74.0% | 71.7%, 71.6% | 4 of 4 |
| release 1.0 tag (c847337 zones) | 53.7% | 54.3% | 51.9%, 52.5% | 4 of 4, and 4 of 4 on the second machine |
| release 1.0 tunnel (c847337 zones) | 54.2% | 55.0% | 52.5%, 53.2% | 4 of 4, and 4 of 4 on the second machine |

In every zone measured the flip-flop term stayed below the LUT term (at
most 57.5% of the free tiles, 534 tiles free in port 4's old zone, where the
SRAM controller's flip-flops take the rest), so the LUT slices decide the
fill. The other six zones lie at 41% to 52% in every netlist.

The limit stays at 65%: 6.8 points under the lowest fill that stalled and
10 points over the highest at which every seed placed. A zone above it fails
the run before placement and is widened.

## Not run or not checked

The count is a lower bound of the slices that legalisation needs. It does
not model the pairing of a LUT with the flip-flop it alone feeds, nor the
tiles that a shell flip-flop opens to core flip-flops of the same clock and
reset. The stalls are seed-dependent at 72% to 74%, so the limit rests on
two stalled netlists and no run between 55% and 71.8%.
