.. ==========================================================================
.. interface_budgets.rst : timing budgets of the external interfaces
.. ==========================================================================

Interface Timing Budgets
========================

1. Sources of the Figures
-------------------------

Each budget below adds the other device's valid window at the pins, the
board, and the FPGA's own input or output delays, and states the margin that
is left. Every figure carries one of the sources listed below.

==========  ====================================================================
Source      Meaning
==========  ====================================================================
DB          Trellis timing database for speed grade 8, the data nextpnr-ecp5
            times with (PIO, IOLOGIC and DP16KD cells), min to max
probe       routed delay from the probe run recorded in ``runs/cdc-check.md``,
            the MAC I/O cells of all eight ports on their own pins
assumed     a figure with no datasheet or tool run behind it on this machine
==========  ====================================================================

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
Input route, pad to I/O cell data                 0.15 ns             probe
Output route, I/O cell to pad                     0.10 ns             probe
Insertion of the primary clock network ``G``      2.0 ns              assumed
Clock skew between the I/O cells of a port        0.10 ns             assumed
DELAYF step, 128 steps                            25 ps               assumed
================================================  ==================  =======

nextpnr gives the primary clock network no delay and has no DELAYF step in
its data, so ``G`` and the step are assumed. The receive budget shows what
range of ``G`` the DELAYF settings cover.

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

The IDDRX1F samples the pin at ``t = G + c - 0.15 ns - D`` after the RXC edge,
where ``c`` is the pad-to-DCCA route of the clock and ``D`` is the DELAYF
delay. The sample is good when ``t`` lies inside
``[-S + 0.305 + U, H - 0.197 - U]`` ns, where ``U`` = 0.16 ns collects the
spread of the input buffers (0.05 ns), the clock skew between the port's I/O
cells (0.10 ns) and half a DELAYF step. This window runs from -0.63 ns to
+0.74 ns, so it is 1.37 ns or 55 steps wide, centred on +0.05 ns. The settings
for a centred sample are listed below.

==========  ======  ============  =================  ==================  ==============
Ports       ``c``   ``D``         Setting, ``G`` =   Largest ``G``,      Largest ``G``,
                    centred       2.0 ns (assumed)   centred sample      any good sample
==========  ======  ============  =================  ==================  ==============
0 to 5      0.25    ``G`` + 0.05  82 steps           3.13 ns             3.82 ns
6           0.82    ``G`` + 0.62  105 steps          2.56 ns             3.25 ns
7           0.60    ``G`` + 0.40  96 steps           2.78 ns             3.47 ns
==========  ======  ============  =================  ==================  ==============

The ``c`` figures are from the probe run. Ports 6 and 7 enter on GR_PCLK pins
and reach their DCCA through general routing, which costs them 0.57 ns and
0.35 ns more than the other ports, or 23 and 14 DELAYF steps. Each setting
leaves 27 steps (0.69 ns) of margin on either side of the sample when the
assumed figures hold.

Because ``G``, the DELAYF step and the DELAYF delay at step 0 are not
modelled by nextpnr, the settings must be found on the board. The setting of
a port is swept over its range with a test stream while RX_FCS_ERRORS is
read, and the centre of the error-free range is kept. That range should be
about 55 steps wide. A range cut off at step 127 means that ``G`` is above
the centred figure of the table. A port with no error-free setting has ``G``
above the last column, where the sample falls into the next half cycle,
which the MAC does not support.

The general-routing entry of ports 6 and 7 is routed again in each variant,
so ``c`` can differ between them while one setting per port must serve
both. ``make flow-rx-window`` reads the routed ``c`` of every port from both
variants' committed seed, centres one setting per port on their mean and
fails when either variant's sample point falls outside the window above
(``flow/README.rst`` section 4.2). The check passes while the two variants'
``c`` differ by less than the window's 1.37 ns less one step, and the sweep
on the board is repeated when a new run moves ``c`` by more than 0.1 ns
(4 steps). No variant run has been made with the check yet.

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
I/O cell to pad route difference              0 ns        probe
Clock skew between the port's I/O cells       0.10 ns     assumed
Board skew between TXC and TXD                0.10 ns     assumed
Margin on each side                           0.27 ns
============================================  ==========  =======

The allowed skew is the RGMII v2.0 figure for a receiver with internal delay.
TXC has the duty cycle of ``tx_clk``, an even division of the VCO, and its
frequency error is that of the reference oscillator, assumed within 50 ppm.

4. SRAM
-------

The SRAM budget is derived in section 7.3 of the specification, with the
SRAM controller, and rests on the scheme of ``sram_phy``. Every address,
control and data pin has its registers in its I/O cell on ``sram_clk``:
ODDRX1F cells for address, control and write data, and IDDRX1F cells for
the read capture. The SRAM clock pin is an ODDRX1F on ``sram_rd_clk``,
``SRAM_RD_PHASE`` steps of 166.7 ps behind ``sram_clk``, so the phase that
places the read capture is applied to the SRAM clock and every data pin
keeps one clock in both directions. Read data therefore crosses no clock.

The FPGA figures of that budget are the LVCMOS33 buffer, ODDRX1F and
IDDRX1F figures of section 1 and the probe routes, and the bus driver is
the tristate register of each data pin's I/O cell with the LVCMOS33
tristate buffer. The assumed figures are the board, the SRAM part and the
skew between the two PLL_SRAM outputs at the I/O cells. The margins are
listed below, from section 7.3.2 of the specification.

============================  =======  =======
Path                          P = 37   P = 29
============================  =======  =======
address and control setup     3.97 ns  2.63 ns
address and control hold      0.63 ns  1.97 ns
write data setup              3.97 ns  2.63 ns
write data hold               0.63 ns  1.97 ns
read capture setup            0.46 ns  1.80 ns
read capture hold             3.00 ns  1.66 ns
read then write turnaround    6.36 ns  7.70 ns
write then read turnaround    6.03 ns  4.69 ns
============================  =======  =======

Every path closes with a positive margin at both phases, and the committed
phase 29 leaves at least 1.66 ns on each. No path has a routed fabric
figure. ``flow/report.py`` instead checks that the shell placement and each
variant run report no register to pad path from ``sram_clk``, which would
mean that an SRAM register has left its I/O cell. No shell placement has
been run with this scheme.

5. QSPI
-------

The host is the master and SCLK is at most 12.5 MHz. The slave samples SCLK,
CS_N and IO through one two-stage synchroniser in ``host_clk`` and acts on
the synchronised SCLK edge. The host's figures are those of section 12.4 of
the specification.

5.1 Host to FPGA
~~~~~~~~~~~~~~~~

IO is taken in the same ``host_clk`` cycle as the first sample that sees
SCLK high. With a host setup of 5 ns and hold of 25 ns at the pins, IO is
taken correctly as long as the routed delay of SCLK to its first stage and
that of any IO line to its first stage differ by less than about 4.5 ns
(setup 5 ns less the register setup, and hold 25 ns less one 20 ns cycle).
The six inputs are neighbours in bank 3 and feed one synchroniser, so their
routes are expected to be close, but nextpnr does not constrain them. This
skew has not been measured and is open until the routed full design is
checked.

5.2 FPGA to host
~~~~~~~~~~~~~~~~

When the slave drives, a nibble changes 40 to 60 ns after the SCLK rise that
ends the previous one, counted in ``host_clk`` cycles, and the host samples
80 ns after that rise. The rest of the budget is listed below.

============================================  ==========  =========
Item                                          Value       Source
============================================  ==========  =========
Time from the latest change to the sample     20.0 ns
Primary clock insertion ``G``                 2.0 ns      assumed
Register clock to output                      0.4 ns      probe
Register to pad route                         5.6 ns      probe
LVCMOS33 output buffer, slow slew             5.0 ns      assumed
Board                                         1.0 ns      assumed
Host setup                                    5.0 ns      assumed
Margin                                        1.0 ns
============================================  ==========  =========

The route is the longest ``host_clk`` register to pin route of the probe run,
5.55 ns, taken as the estimate because the QSPI output registers are placed
in the fabric. This margin is smaller than the 8 ns of section 12.4, which
assumes an output delay of 7 ns. Placing the IO output and enable registers
in the I/O cells would remove the route and restore that margin.

6. MDIO
-------

MDC is ``host_clk`` divided by 24 (480 ns) and MDIO changes with MDC falling,
both from ``host_clk`` registers, so the setup and hold at the PHY are 240 ns
each, less the routed skew between the two pins. For a read, the PHY drives
MDIO at most 300 ns after MDC rises at its pin, and the master samples the
pin 440 ns after its own MDC rise. The read budget is listed below.

============================================  ==========  =========
Item                                          Value       Source
============================================  ==========  =========
Sample after the internal MDC rise            440 ns
PHY output after MDC rise, clause 22 maximum  300 ns      assumed
MDC output delay, register to pin             13 ns       estimated
MDIO input delay, pin to first stage          7 ns        estimated
Board, both ways                              2 ns        assumed
Margin                                        118 ns
============================================  ==========  =========

The two delays are estimated as the ``host_clk`` output of section 5.2 less
the board, and the input buffer plus the same route. Write timing needs no
further budget, because its 240 ns of setup and hold exceed the 10 ns of
clause 22 by far more than any route.

7. Reference Clock and Static Pins
----------------------------------

The 25 MHz reference enters on AD32, the dedicated input of PLL_SRAM, and
reaches PLL_SYS through a DCCA. The oscillator is assumed to be within
50 ppm, with jitter inside the PLL's input limits. No path is timed between
the two PLLs, so the extra fabric route to PLL_SYS adds only a fixed phase.

The PHY resets, the interrupt and the LEDs change at most once per
``host_clk`` cycle and are sampled by no clock on the board, so they need no
budget.

8. Open Items
-------------

The budgets that are not yet closed are listed below.

==============================================  ======================================
Item                                            Needed
==============================================  ======================================
``G`` and the DELAYF step                       the DELAYF sweep on the board
RXC entry of ports 6 and 7 per variant          routed delay of both variants compared
SRAM budget                                     section 7 of the specification
QSPI input skew                                 routed delays of the six QSPI inputs
QSPI output margin of 1.0 ns                    output registers in the I/O cells
==============================================  ======================================
