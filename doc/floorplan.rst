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
its MAC and the crossbar. The crossbar, the core registers and every block
RAM are placed freely, which puts the crossbar in the middle of the device
between the zones. The zones are listed below.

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
is checked on its own. They are the fullest, at 53% of the LUT sites in
slices that no shell cell uses, against 41% to 50% for the others.

The placement of tag seed 3, the committed seed of release 1.0, is shown
below (runs/2026-12-23-release-1.0.md): shell cells in
orange, each port's units in a colour of its own (port 0 red, 1 yellow, 3
cyan, 2 green, 6 brown, 5 pink, 7 white, 4 violet), and the crossbar and the
rest of the core in blue.

.. figure:: ../runs/2026-12-23-release-1.0-tag.png

   Placement of the tag variant, seed 3, with the core zones.

3. Constraints
--------------

The regions and zones are applied by the flow, not by the constraint file,
because nextpnr-ecp5 reads no region from an LPF. ``flow/floorplan.py``
binds the shell and the register stub to their regions for the shell
placement, and ``flow/core_floorplan.py`` gives the core its zones in each
variant run, after the shell is locked. Cells that the packer ties together
(carry chains, distributed RAM, LUT and flip-flop pairs) take one zone as a
group, and a run stops before placement when a zone is filled above 65%.
