# ===========================================================================
# zone_fill_check.py : slice count of core_floorplan.py on made-up cells
# ===========================================================================

import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "..", "flow"))
import core_floorplan  # noqa: E402


class Net:
    def __init__(self, name):
        self.name = name


class Port:
    def __init__(self, net):
        self.net = None if net is None else Net(net)


class Entry:
    def __init__(self, first, second):
        self.first, self.second = first, second


class Cell:
    def __init__(self, kind, clk=None, lsr=None, ce=None, mode=None):
        self.type = kind
        self.ports = [("CLK", Port(clk)), ("LSR", Port(lsr)), ("CE", Port(ce))]
        self.params = [Entry("CLKMUX", "CLK"), Entry("LSRMUX", "LSR"), Entry("SRMODE", "LSR_OVER_CE"),
                       Entry("CEMUX", "CE"), Entry("GSR", "DISABLED")]
        if mode is not None:
            self.params.append(Entry("MODE", mode))


def expect(condition, message):
    if not condition:
        print("zone_fill_check: FAIL, " + message)
        sys.exit(1)


# 100 LUTs and 2 write ports take 52 slices. Flip-flops: one control set of
# 9 (5 slices, 2 tiles), and 5 others of one flip-flop each (5 tiles), so
# the control sets need 7 tiles where the flip-flop count alone needs 4.
cells = [Cell("TRELLIS_COMB") for _ in range(100)] + [Cell("TRELLIS_RAMW") for _ in range(2)]
cells += [Cell("TRELLIS_FF", "clk", "rst", "en") for _ in range(9)]
cells += [Cell("TRELLIS_FF", "clk", "rst%d" % number, "en") for number in range(5)]
lut_slices, ff_slices, ff_tiles, control_sets = core_floorplan.slice_demand(cells)
expect((lut_slices, ff_slices, ff_tiles, control_sets) == (52, 10, 7, 6),
       "slice demand %r" % ((lut_slices, ff_slices, ff_tiles, control_sets),))

share, _, _ = core_floorplan.zone_fill(lut_slices, ff_tiles, free_slices=100, free_tiles=20)
expect(abs(share - 52.0) < 1e-9 and share <= core_floorplan.LIMIT, "fill %.1f of a zone that fits" % share)

# The same cells in a zone whose tiles mostly hold shell flip-flops: the
# tiles decide, and the zone is above the limit.
share, _, _ = core_floorplan.zone_fill(lut_slices, ff_tiles, free_slices=100, free_tiles=10)
expect(share > core_floorplan.LIMIT, "a zone with 7 of 10 free tiles needed passed at %.1f%%" % share)
# Distributed RAM (its word LUTs, the write port and the LUT sites reserved
# beside it) is left to the placer; logic, carry and flip-flops keep the zone.
for cell, free in ((Cell("TRELLIS_COMB", mode="DPRAM"), True), (Cell("TRELLIS_COMB", mode="RAMW_BLOCK"), True),
                   (Cell("TRELLIS_RAMW"), True), (Cell("TRELLIS_COMB", mode="LOGIC"), False),
                   (Cell("TRELLIS_COMB", mode="CCU2"), False), (Cell("TRELLIS_COMB"), False),
                   (Cell("TRELLIS_FF", "clk", "rst", "en"), False)):
    expect(core_floorplan.left_free(cell) == free, "%s %s %s to the placer" % (
        cell.type, core_floorplan.cell_kind(cell) or "-", "not left" if free else "left"))
print("zone_fill_check: pass, slice demand and fill as expected, a zone short of tiles is over the limit, "
      "distributed RAM alone left to the placer")
