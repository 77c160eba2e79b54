.. ==========================================================================
.. floorplan.rst : shell regions and core zones on the device
.. ==========================================================================

Floorplan
=========

1. Regions
----------

The device is laid out in tile coordinates of the Trellis database, x from 0
to 126 and y from 0 to 95, with y counted down from the top edge. The four
left PHYs enter through banks 7 and 6 and the four right PHYs through bank 2,
and the SRAM takes banks 3 and 4 at the lower right (``doc/pinout.rst``).
The shell is placed once in three regions beside those banks and locked, and
the core of each variant is placed around it. The regions are listed below.

============  ==================================  ==============================
Region        Tiles (x0, y0, x1, y1)              Cells
============  ==================================  ==============================
shell_left    (2, 2, 13, 93)                      MACs of ports 0 to 3
shell_right   (104, 2, 124, 55)                   MACs of ports 4 to 7
shell_bottom  (70, 56, 124, 93)                   SRAM controller, QSPI,
                                                  registers, clocks and resets
core          (14, 2, 103, 55), (14, 56, 69, 93)  the core, which may also use
                                                  every site the shell leaves
============  ==================================  ==============================

The shell regions are sized so that the shell fills about two thirds of
their LUTs (``flow/README.rst`` section 3). The site of every shell cell in the
placement of release 1.0 is recorded, and a run in which any shell cell sits
elsewhere fails (``flow/README.rst`` section 8).

2. Core Zones
-------------

Each port's guard, parser, access check, shaper and editor are placed in a
zone of 23 rows that runs from the port's side of the device to the middle
column, so that a unit's paths stay short and the port's units sit between
its MAC and the crossbar. The crossbar, the core registers, every core
block RAM and every distributed RAM are placed freely, which puts the
crossbar in the middle of the device between the zones. A distributed RAM
left in a zone could find no tile of three free slices once the zone's LUT
and flip-flop pairs were placed, and the placer's legalisation of the tag
variant then ran without end (runs/2026-12-25-distributed-ram.md). The zones are listed below.

====  ======================  ====  ======================
Port  Tiles (x0, y0, x1, y1)  Port  Tiles (x0, y0, x1, y1)
====  ======================  ====  ======================
0     (2, 2, 60, 24)          6     (61, 2, 124, 24)
1     (2, 25, 60, 47)         5     (61, 25, 124, 47)
3     (2, 48, 60, 70)         7     (50, 48, 124, 70)
2     (2, 71, 60, 93)         4     (50, 71, 124, 93)
====  ======================  ====  ======================

The left zones follow the order of the left MACs' core-side FIFOs from top
to bottom. The right MACs all lie in rows 12 to 55, so ports 7 and 4 sit
below theirs, over the SRAM controller that every access check uses. Their
zones reach eleven columns past the middle into those of ports 3 and 2,
because at 69% to 72% of their free LUT sites the placer's strict
legalisation ran without end on some seeds. The zones may overlap, and each
is checked on its own. With 128 tenants they are the fullest, at 57.1% to
57.6% of the slices and flip-flop tiles that their cells need, against
44.5% to 55.1% for the others (runs/2026-12-24-release-aa80dde.md). They
also carry two thirds of the routing overuse of that build, because the SRAM
controller under them is where the lookups of every port meet
(runs/2026-12-24-routing-trials.md).

The placement of tag seed 3 of release 1.1 (128 tenants, planned block RAM
rows) is shown below (runs/2026-12-24-release-1.1.md): shell cells in orange, each port's
units in a colour of its own (port 0 red, 1 yellow, 3 cyan, 2 green, 6
brown, 5 pink, 7 white, 4 violet), and the crossbar and the rest of the
core in blue. The tunnel placement of the same run is in
runs/2026-12-24-release-1.1-tunnel.png, and that of release 1.0 (64
tenants) in runs/2026-12-23-release-1.0-tag.png.

.. figure:: ../runs/2026-12-24-release-1.1-tag.png

   Placement of the tag variant at 128 tenants, seed 3, with the core zones.

2.1 Block RAM Sites
~~~~~~~~~~~~~~~~~~~

The device has 208 block RAM sites in four rows, at y 22, 46, 70 and 82,
one inside each band of zones. The shell holds 30 of them, the MAC FIFOs
and the SRAM controller's block RAMs, in every row (13 in row 46 in the
shell of 7e5f23f). Three belong to each MAC and lie in its region, and six
to the SRAM controller in the bottom region, so the right half of the
device keeps 86 free sites for the 88 block RAMs of ports 4 to 7 on every
shell seed tried, and one group must cross the middle column. With 128 tenants the core uses the other 176 but two, 22 per port
(crossbar ingress buffer 4, parser microcode 1, egress queue index 1, egress
queue banks 12, shaper counters 2, shaper state 2). Left to the placer,
the block RAMs of one buffer lay up to 90 columns apart, so each port's 22
are bound to sites in the row inside its zones before placement. They are
placed from the middle column outward in the order above, so that the
crossbar's parts lie nearest the middle and the shaper's nearest its zone.
Port 4 of the tag variant is the exception. Its row half holds the SRAM
controller's block RAMs at x 98 to 116, and its shaper's four, placed
last, fall among them, so the placer split that shaper
between them and its descriptor queue near the middle, and the tag seeds
routed at half the tunnel pace. In the tag variant port 4 therefore takes
its shaper's block RAMs right after its parser microcode, at x 73 to 80.
The tunnel variant keeps the common order: with the tag order its port 4
access check moved from x 50 to 80 out to x 60 to 125, between the shaper
and the SRAM controller, and its worst ``core_clk`` path took 8.9 ns of
routing (tunnel seed 3 of c7a2ea3).
Row halves that hold shell block RAMs can run short of sites. The ingress
buffer and the egress queue index of a port, whose ports are registered on
both sides, then move to another row half, where they take the sites
nearest the middle column ahead of that half's own groups. The moves are
the cheapest set of up to six that fits every row half, a move costing the
square of its row distance in tiles and 3,000 more across the middle
column, so short chains to the next row are preferred to one long move and
a group crosses the middle only where its side has too few sites. For the
shell of 7e5f23f the queue indexes of ports 1 and 3 move to row 22 left,
the ingress buffer of port 4 to row 82 left, that of port 5 to row 70 right
and the queue index of port 7 to row 82 right. Two sites stay free.
``tests/cases/flow/ram_plan_check.py`` checks the search on the shell sites
of d4dea26 and on inputs that no set of moves can serve.

The rows were tried on seed 3 of both variants
(runs/2026-12-24-routing-trials.md) and used on every seed of the release
runs of b3aa355 and c7a2ea3 (runs/2026-12-24-release-c7a2ea3.md), the
picture above among them. The order of port 4 that each variant keeps is
the one with which it met every clock in those runs: tag with its shaper
next to the parser (c7a2ea3, four seeds of four), tunnel with the common
order (b3aa355, three seeds of four). Release 1.1 (runs/2026-12-24-release-1.1.md)
uses both and repeated those placements byte for byte.

3. Constraints
--------------

The regions and zones are applied by the flow, not by the constraint file,
because nextpnr-ecp5 reads no region from an LPF. ``flow/floorplan.py``
binds the shell and the register stub to their regions for the shell
placement, and ``flow/core_floorplan.py`` gives the core its zones in each
variant run, after the shell is locked. Cells that the packer ties together
(carry chains, LUT and flip-flop pairs) take one zone as a group, the cells
of distributed RAM take none, and a run stops before placement when a zone
is filled above 65%.
