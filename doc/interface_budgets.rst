.. ==========================================================================
.. interface_budgets.rst : timing budgets of the external interfaces
.. ==========================================================================

Interface Timing Budgets
========================

1. Sources of the Figures
-------------------------

Each budget below adds the other device's valid window at the pins, the
board, and the FPGA's own input or output delays, and states the margin that
is left. The FPGA's routes are taken from the routed design of every run, and
every other figure carries one of the sources listed below.

==========  ====================================================================
Source      Meaning
==========  ====================================================================
routed      routed delay of a net in the run being checked (section 1.1)
DB          Trellis timing database for speed grade 8, the data nextpnr-ecp5
            times with (PIO, IOLOGIC and slice cells), min to max
spec        a figure that the specification requires of the host
design      a figure fixed by the RTL, such as a clock period
device      a property of the ECP5 that no timing figure describes
assumed     a figure with no datasheet or tool run behind it on this machine
==========  ====================================================================

Every figure that is not routed is held once, in the ``FIGURES`` table of
``flow/io_budget.py``, which the check reads. The assumed ones cover the
board, the PHYs, the host, the SRAM part and the oscillator, and each must be
confirmed against the parts that are fitted. The check compares every DB
figure of the table with the database each time it runs.

The device figures used more than once are listed below.

================================================  ==================  =======
Figure                                            Value               Source
================================================  ==================  =======
LVCMOS25 input, pad to fabric                     0.826 to 0.876 ns   DB
LVCMOS25 output, fast slew                        1.736 to 1.766 ns   DB
LVCMOS33 input, pad to fabric                     0.921 to 0.970 ns   DB
LVCMOS33 output, fast slew                        1.819 to 2.193 ns   DB
LVCMOS33 tristate control to pad                  2.113 to 2.542 ns   DB
IDDRX1F setup and hold at the I/O cell            0.305 and 0.197 ns  DB
ODDRX1F clock to output                           0.739 to 0.743 ns   DB
I/O cell tristate register, clock to output       0.763 ns            DB
Slice register, clock to output                   0.328 to 0.395 ns   DB
Slice register setup and hold                     0 and 0.232 ns      DB
LUT4, input to output                             0.153 to 0.180 ns   DB
Output buffer, slow slew                          5.0 ns              assumed
Insertion of the primary clock network ``G``      2.0 ns              assumed
Clock skew between the I/O cells of a port        0.10 ns             assumed
DELAYF step, 128 steps                            25 ps               assumed
================================================  ==================  =======

nextpnr gives the primary clock network no delay and has no DELAYF step in
its data, so ``G`` and the step are assumed. The receive budget shows what
range of ``G`` the DELAYF settings cover. The database has one output figure
per I/O standard, so the slow-slew buffer of the management and host pins is
assumed.

1.1 Routed check
~~~~~~~~~~~~~~~~

``flow/io_delays.py`` runs after routing in the shell placement and in each
variant run and writes ``io_delays.json`` into the run's folder. For every pin
it follows the pad forward to its first register or clock buffer, and every
output and tristate control back to the registers that drive it, and records
the routed delay of each net on the way and the cell, cell type and clock at
the end. ``flow/io_budget.py`` reads these files, evaluates every row of
sections 2 to 7 for each run, and adds the DB delay of any LUT on a path.

The check fails when a pin or a file is missing, a net on a path has no
routing, a path ends somewhere other than its budget assumes, a DB figure
differs from the database, a DELAYF setting falls outside its 128 steps, or
a margin is negative. A path ending in the wrong place covers, for example, a
capture or launch register that has left its I/O cell, a receive pin sampled
on another port's clock, or a pin that the budgets do not name.
``make flow-io-budget`` checks both variants of the committed seed together
and is part of ``make flow-release``. The shell placement is checked alone
by ``make flow-shell-place``. The bad inputs are in
``tests/cases/flow/io_budget`` and are run by ``scripts/test_flow_checks.sh``.

The routed figure that each budget uses is listed below.

=================  ===========================================================
Budget             Routed figure
=================  ===========================================================
RGMII receive      RXC pad to its DCCA (``c``), each data pin's pad to its
                   IDDRX1F through the DELAYF (``d``)
RGMII transmit     ODDRX1F to pad of TXC and of each data pin
SRAM               ODDRX1F to pad of every address, control, data and clock
                   pin, pad to IDDRX1F and tristate register to pad of every
                   data pin
QSPI               SCLK, CS_N and IO pads to their first synchroniser stage,
                   output and enable registers to the IO pads
MDIO               MDC and MDIO registers to their pads, MDIO pad to its first
                   synchroniser stage
Reference clock    pad to PLL_SRAM and to the DCCA of PLL_SYS
Static pins        register to pad, checked for its ``host_clk`` register only
=================  ===========================================================

The figures quoted below are those of the shell placement and of seed 1 of
both variants on the same locked shell, from
``runs/2026-12-22-io-budget.md``. Those variants carried the 64-tenant core,
as did release 1.0, whose committed seed 3 passed all 87 rows of both
variants (``runs/2026-12-23-release-1.0.md``). Release 1.1, with the
128-tenant core, passed all 87 rows on its committed seed 3 of both
variants and the shell placement's 44 rows, every margin positive, the
smallest 0.266 ns (the transmit clock against data at the PHY), and every
receive port samples inside the RGMII window with 0.682 ns of margin or
more, ports 6 and 7 with their clocks 0.575 ns later
(``runs/2026-12-24-release-1.1.md``). The I/O cells and the shell's
registers keep their sites, but their fabric routes are made again in every
run, so the check is part of every release.

2. RGMII Receive
----------------

The PHYs are strapped for RGMII with internal delays, so RXC arrives about
2 ns after each data transition and the data window is centred on the clock
edges. Each port's RXC enters on a clock pin of its own bank and reaches the
IDDRX1F cells through a DCCA and the primary network. The data pins pass
through DELAYF elements, set by PORT_CONFIG[8:2], before their IDDRX1F.

2.1 Window at the pins
~~~~~~~~~~~~~~~~~~~~~~

The window at the FPGA pins is derived below.

============================================  ==========  =======
Item                                          Value       Source
============================================  ==========  =======
PHY data valid before each RXC edge           1.2 ns      assumed
PHY data valid after each RXC edge            1.2 ns      assumed
Board skew between RXC and RXD                0.1 ns      assumed
Setup at the FPGA pins ``S``                  1.1 ns
Hold at the FPGA pins ``H``                   1.1 ns
============================================  ==========  =======

The PHY figures are those of the RGMII v2.0 timing for a source with
internal delay. No PHY datasheet was available.

2.2 Sampling point
~~~~~~~~~~~~~~~~~~

The IDDRX1F samples the pin at ``t = G + c - d - D`` after the RXC edge,
where ``c`` is the routed pad-to-DCCA delay of the clock, ``d`` the routed
delay from the data pad to the IDDRX1F and ``D`` the DELAYF delay. The sample
is good when ``t`` lies inside ``[-S + 0.305 + U, H - 0.197 - U]`` ns, where
``U`` = 0.16 ns collects the spread of the input buffers (0.05 ns), the clock
skew between the port's I/O cells (0.10 ns) and half a DELAYF step. This
window runs from -0.63 ns to +0.74 ns, so it is 1.37 ns or 55 steps wide,
centred on +0.05 ns.

One setting per port must serve both variants, so the check centres it on
the mean of ``G + c - d`` over the port's five data pins and every run it is
given, and then requires every pin of every run to sample inside the window.
The routed figures and the settings are listed below.

==========  ========  ========  =================  ==================  ==============
Ports       ``c``     ``d``     Setting, ``G`` =   Largest ``G``,      Largest ``G``,
                                2.0 ns (assumed)   centred sample      any good sample
==========  ========  ========  =================  ==================  ==============
0 to 5      0.250 ns  0.150 ns  82 steps           3.13 ns             3.82 ns
6 and 7     0.575 ns  0.150 ns  95 steps           2.80 ns             3.49 ns
==========  ========  ========  =================  ==================  ==============

The figures are the same on the shell placement and both variants. Ports 6
and 7 enter on GR_PCLK pins and reach their DCCA through general routing,
which costs them 0.325 ns (13 steps) more than the other ports. Each data
pin's ``d`` is 0.05 ns from the pad into the I/O cell and 0.10 ns from the
DELAYF output back to the IDDRX1F. Each setting leaves 0.68 ns (27 steps) on
either side of the sample when the assumed figures hold.

Because ``G``, the DELAYF step and the DELAYF delay at step 0 are not
modelled by nextpnr, the settings must be found on the board. The setting of
a port is swept over its range with a test stream while RX_FCS_ERRORS is
read, and the centre of the error-free range is kept. That range should be
about 55 steps wide. A range cut off at step 127 means that ``G`` is above
the centred figure of the table. A port with no error-free setting has ``G``
above the last column, where the sample falls into the next half cycle,
which the MAC does not support. The sweep is repeated when a new run moves
``c`` or ``d`` of a port by more than 0.1 ns (4 steps).

3. RGMII Transmit
-----------------

TXD, TX_CTL and TXC of a port leave through ODDRX1F cells in ``tx_clk``,
with TXC driven 1 then 0, so the clock is edge aligned with the data. The PHY
adds the 2 ns clock delay. The budget for the skew between TXC and any data
pin of the same port is listed below.

============================================  ==========  =======
Item                                          Value       Source
============================================  ==========  =======
Allowed skew, data to clock at the PHY        0.50 ns     assumed
ODDRX1F clock to output spread                0.004 ns    DB
Output buffer spread                          0.030 ns    DB
I/O cell to pad route difference              0 ns        routed
Clock skew between the port's I/O cells       0.10 ns     assumed
Board skew between TXC and TXD                0.10 ns     assumed
Margin on each side                           0.27 ns
============================================  ==========  =======

The route difference is the largest difference, over the port's five data
pins, between a pin's ODDRX1F-to-pad route and that of TXC. Every transmit
pin routes in 0.10 ns in every run, so the difference is zero on all eight
ports. The allowed skew is the RGMII v2.0 figure for a receiver with internal
delay. TXC has the duty cycle of ``tx_clk``, an even division of the VCO,
and its frequency error is that of the reference oscillator (section 7).

4. SRAM
-------

The SRAM budget is derived in section 7.3 of the specification, with the
SRAM controller, and rests on the scheme of ``sram_phy``. Every address,
control and data pin has its registers in its I/O cell on ``sram_clk``:
ODDRX1F cells for address, control and write data, a tristate register for
the bus driver, and IDDRX1F cells for the read capture. The SRAM clock pin
is an ODDRX1F on ``sram_rd_clk``, ``SRAM_RD_PHASE`` steps of 166.7 ps behind
``sram_clk``. ``sram_adv_ld_n`` is tied low and has no timing.

The check evaluates the paths of section 7.3.2 of the specification with
the routed delays in place of the probe routes, at the committed phase that
``flow/flow.mk`` reads from ``tie_shell``. The ODDRX1F-to-pad route of the
SRAM clock pin enters ``t_out``, the largest pad-to-IDDRX1F route of a data
pin enters ``t_in`` for the read setup and the smallest for the read hold,
and the tristate register's route enters ``t_oe`` in the same way. In the
setup rows the largest amount by which an address, control or data pin's
route exceeds the clock pin's is added to ``t_skew``, and in the hold rows
the largest amount by which it falls short. Each path must end in an I/O
cell register on its own clock, so a register that leaves its I/O cell fails
the check as well as ``flow/report.py timing --no-pin-path``.

The margins at the committed phase 29 are listed below beside those of the
specification, which used the probe routes (0.10 ns out, 0.15 ns in).

============================  ===================  ======================
Path                          Specification 7.3.2  Routed, every run
============================  ===================  ======================
address and control setup     2.63 ns              2.63 ns
address and control hold      1.97 ns              1.97 ns
write data setup              2.63 ns              2.63 ns
write data hold               1.97 ns              1.97 ns
read capture setup            1.80 ns              1.91 ns
read capture hold             1.66 ns              1.57 ns
read then write turnaround    7.70 ns              7.66 ns
write then read turnaround    4.69 ns              4.74 ns
============================  ===================  ======================

Every output pin routes from its I/O cell in 0.10 ns, and every data pin
routes from the pad into its I/O cell and from the tristate register to the
pad in 0.05 ns. The read capture and turnaround rows move because the
input and tristate routes of a data pin are shorter than the probe's.

5. QSPI
-------

The host is the master and SCLK is at most 12.5 MHz. The slave samples SCLK,
CS_N and IO through one two-stage synchroniser in ``host_clk`` and acts on
the synchronised SCLK edge. The host's figures are those of section 12.4 of
the specification.

5.1 Host to FPGA
~~~~~~~~~~~~~~~~

IO is taken in the same ``host_clk`` cycle as the first sample that sees
SCLK high. The first stages of SCLK and IO may resolve either way within the
register's setup and hold window (0.232 ns), so the skew ``k`` between an IO
line's route to its first stage and that of SCLK is limited on both sides,
as derived below. The input buffer spread is 0.049 ns.

============================  ===============================================
Row                           Margin
============================  ===============================================
IO setup                      5.0 - 0.232 - 0.049 - ``k``
IO hold                       (25.0 - 20.0) - 0.232 - 0.049 + ``k``
CS_N fall before SCLK rise    40.0 - 0.232 - 0.049 - ``k`` (CS_N against SCLK)
SCLK rise before CS_N rise    40.0 - 0.232 - 0.049 + ``k`` (CS_N against SCLK)
============================  ===============================================

An IO line therefore passes while it routes within 4.72 ns of SCLK either
way. The routed ``k`` ranged from -0.51 ns to +1.12 ns, and the smallest
margin was 3.60 ns (``qspi_io[1]`` setup in the tunnel variant). The six
inputs are neighbours in bank 3, but nextpnr does not constrain their
routes, so ``k`` changes from run to run.

5.2 FPGA to host
~~~~~~~~~~~~~~~~

When the slave drives, a nibble changes 40 to 60 ns after the SCLK rise that
ends the previous one, counted in ``host_clk`` cycles, and the host samples
80 ns after that rise. The output and enable registers of IO sit in the
fabric, and the enable reaches the pad through an inverting LUT. The rest of
the budget is listed below, with the longest route of any IO line in the
three runs.

============================================  ==========  =========
Item                                          Value       Source
============================================  ==========  =========
Time from the latest change to the sample     20.0 ns     design
Primary clock insertion ``G``                 2.0 ns      assumed
Register clock to output                      0.40 ns     DB
Register to pad, data or enable               3.59 ns     routed
LVCMOS33 output buffer, slow slew             5.0 ns      assumed
Board                                         1.0 ns      assumed
Host setup                                    5.0 ns      assumed
Margin                                        3.02 ns
============================================  ==========  =========

The route of a line is the longer of its data route and its enable route
with the LUT. This margin is smaller than the 8 ns of section 12.4 of the
specification, which assumes an output delay of 7 ns. Placing the IO output
and enable registers in the I/O cells would remove the route.

6. MDIO
-------

MDC is ``host_clk`` divided by 24 (480 ns) and MDIO changes with MDC falling,
both from ``host_clk`` registers, so the setup and hold at the PHY are 240 ns
each, less the routed skew between the two pins. For a read, the PHY drives
MDIO at most 300 ns after MDC rises at its pin, and the master samples the
pin 440 ns after its own MDC rise. MDC is launched and MDIO sampled by
``host_clk`` registers, so the clock insertion cancels. The read budget is
listed below, with the routes of the tunnel variant, the run with the
smallest margin.

============================================  ==========  =========
Item                                          Value       Source
============================================  ==========  =========
Sample after the internal MDC rise            440 ns      design
PHY output after MDC rise, clause 22 maximum  300 ns      assumed
MDC register clock to output                  0.40 ns     DB
MDC register to pad                           4.74 ns     routed
MDC output buffer, slow slew                  5.0 ns      assumed
MDIO input buffer                             0.88 ns     DB
MDIO pad to its first stage                   4.19 ns     routed
Board, both ways                              2 ns        assumed
Margin                                        122.8 ns
============================================  ==========  =========

The write rows subtract the board and the clause 22 setup or hold of 10 ns
from 240 ns, together with the amount by which the MDIO data or enable route
(with its LUT) is longer than the MDC route for setup, or shorter for hold.
That amount was at most 0.48 ns, which leaves 227.5 ns.

7. Reference Clock and Static Pins
----------------------------------

The 25 MHz reference enters on AD32, the dedicated input of PLL_SRAM, and
reaches PLL_SYS through a DCCA. The check requires the reference pad to feed
exactly the CLKI of the lower-right PLL and one DCCA, and reports both routes
(0.25 ns and 2.35 ns in every run). No path is timed between the two PLLs,
so the longer route to PLL_SYS adds only a fixed phase. The oscillator is
assumed to be within 50 ppm, with jitter inside the PLL's input limits,
which leaves 50 ppm against the 100 ppm allowed for the transmit clock.

The PHY resets, the interrupt and the LEDs change at most once per
``host_clk`` cycle and are sampled by no clock on the board, so they need no
budget. The check only requires each of them to be driven by a ``host_clk``
register.

8. Open Items
-------------

The budgets that are not yet closed are listed below.

==============================================  ======================================
Item                                            Needed
==============================================  ======================================
``G`` and the DELAYF step                       the DELAYF sweep on the board
Assumed board, PHY, host and SRAM figures       the datasheets of the fitted parts
QSPI output margin of 3.0 ns                    output registers in the I/O cells
==============================================  ======================================
