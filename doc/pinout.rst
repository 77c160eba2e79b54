.. ==========================================================================
.. pinout.rst : pins, banks and I/O standards
.. ==========================================================================

Pinout
======

1. Bank Plan
------------

The engine is built on the LFE5U-85F-8BG756. Every pin, bank and special
function below was taken from the Project Trellis device database for the
LFE5U-85F in the CABGA756 package, and the constraint file
``constraints/tie_top.lpf`` holds the same assignment. The four left PHYs sit
in banks 7 and 6 and the four right PHYs fill bank 2 exactly. Bank 4 is the
only user bank on the bottom edge and has 24 pins, so the SRAM clock, address
and control use all of it and the 36 data lines go to the lower right bank 3,
next to the corner.

The banks are listed below.

====  =============  =====  ====  =====  ==============================================
Bank  Side           VCCIO  Used  Pins   Contents
====  =============  =====  ====  =====  ==============================================
7     left, upper    2.5 V  24    48     RGMII ports 0 and 1
6     left, lower    2.5 V  34    64     RGMII ports 2 and 3, MDC, MDIO, PHY resets
2     right, upper   2.5 V  48    48     RGMII ports 4 to 7
3     right, lower   3.3 V  44    64     SRAM data, reference clock, QSPI, interrupt
4     bottom         3.3 V  24    24     SRAM clock, address and control
1     top, right     2.5 V  8     48     status LEDs
0     top, left      2.5 V  0     56     spare
8     bottom, left   3.3 V  0     13     configuration flash only
====  =============  =====  ====  =====  ==============================================

A total of 182 user pins is used. Bank 0 has no signal but must still be
supplied at 2.5 V, so spare pins on the top edge can take LVCMOS25 signals.

2. Clock Pins
-------------

Each receive clock enters on a clock-capable pin of its own port's bank. Ports
0 to 5 use primary clock pins, which reach the primary clock network directly.
Ports 6 and 7 use the general-routing clock pins of bank 2, whose larger
insertion delay is carried in the receive budget. The 25 MHz reference enters
on the dedicated input of the lower-right PLL, which is PLL_SRAM. PLL_SYS, the
lower-left PLL, takes the reference over the primary clock network.

The clock pins are listed below.

================  ====  ====  ================  ==========
Signal            Pin   Bank  Function          Frequency
================  ====  ====  ================  ==========
``clk_ref``       AD32  3     LRC_GPLL0T_IN     25 MHz
``rgmii_rxc[0]``  P6    7     PCLKT7_0          125 MHz
``rgmii_rxc[1]``  N6    7     PCLKT7_1          125 MHz
``rgmii_rxc[2]``  R7    6     PCLKT6_0          125 MHz
``rgmii_rxc[3]``  P5    6     PCLKT6_1          125 MHz
``rgmii_rxc[4]``  P27   2     PCLKT2_0          125 MHz
``rgmii_rxc[5]``  N27   2     PCLKT2_1          125 MHz
``rgmii_rxc[6]``  L26   2     GR_PCLK2_0        125 MHz
``rgmii_rxc[7]``  N30   2     GR_PCLK2_1        125 MHz
================  ====  ====  ================  ==========

Note that the primary clock pins of banks 6 and 7 belong to the bank of the
same number, so ports 0 and 1 must use the PCLKT7 pins and ports 2 and 3 the
PCLKT6 pins. The complement pins (PCLKC) beside ports 0 to 5 carry each port's
RX_CTL as a single-ended input.

3. RGMII Ports
--------------

Each port keeps its six receive pins around its receive clock and its six
transmit pins in the neighbouring pin groups of the same bank. Port ``n`` uses
bit ``n`` of the clock and control buses and bits ``4n+3:4n`` of the data
buses, so ``rxd[k]`` below is ``rgmii_rxd[4n+k]``.

The RGMII pins are listed below.

==========  ====  ====  ====  ====  ====  ====  ====  ====
Signal      0     1     2     3     4     5     6     7
==========  ====  ====  ====  ====  ====  ====  ====  ====
Bank        7     7     6     6     2     2     2     2
rxc         P6    N6    R7    P5    P27   N27   L26   N30
rx_ctl      P7    N7    T7    P4    P26   N26   L27   N29
rxd[0]      L7    K6    R6    R4    K27   H27   L31   K31
rxd[1]      L6    K7    T6    T5    K26   H28   L30   J32
rxd[2]      N3    K5    U6    T4    K28   J26   J29   K32
rxd[3]      N4    L4    U7    U5    L29   J27   K29   L32
txc         L2    K2    P2    R1    H31   F32   B32   F29
tx_ctl      L3    J1    P3    T2    H30   H32   C31   F28
txd[0]      J4    H2    R3    W3    J30   F30   D30   C28
txd[1]      K4    H3    T3    Y3    K30   E30   D31   D28
txd[2]      K1    J3    N1    U2    F31   C32   D29   C29
txd[3]      L1    K3    P1    U3    E32   D32   E29   C30
==========  ====  ====  ====  ====  ====  ====  ====  ====

Bank 2 is full, so three of its special pins carry data. J26 (VREF1_2) is
``rgmii_rxd[22]``, and C28 and D28 (URC_GPLL0T_IN and URC_GPLL0C_IN) are
``rgmii_txd[28]`` and ``rgmii_txd[29]``. None of these functions is needed,
because every input is LVCMOS and the upper-right PLL is unused. In banks 6
and 7 the VREF pins and the PLL inputs are left free.

4. PHY Management
-----------------

MDC, MDIO and the eight PHY resets share bank 6 with ports 2 and 3. The pins
are listed below.

=================  ====  ====
Signal             Pin   Bank
=================  ====  ====
``mdc``            T1    6
``mdio``           U1    6
``phy_rst_n[0]``   V1    6
``phy_rst_n[1]``   W1    6
``phy_rst_n[2]``   Y7    6
``phy_rst_n[3]``   Y6    6
``phy_rst_n[4]``   Y5    6
``phy_rst_n[5]``   W5    6
``phy_rst_n[6]``   Y4    6
``phy_rst_n[7]``   W4    6
=================  ====  ====

5. SRAM
-------

The SRAM clock and control pins are placed at the right end of bank 4, next to
the data pins in bank 3, and the address runs from there to the left. The
control pins are listed below.

===================  ====  ====
Signal               Pin   Bank
===================  ====  ====
``sram_clk``         AJ29  4
``sram_oe_n``        AJ30  4
``sram_we_n``        AH32  4
``sram_ce_n``        AG32  4
``sram_adv_ld_n``    AK29  4
===================  ====  ====

The address pins are listed below, four bits to a row starting at the bit
named in the first column.

==================  ====  ====  ====  ====
Bits                +0    +1    +2    +3
==================  ====  ====  ====  ====
``sram_a[3:0]``     AK30  AH30  AG30  AJ28
``sram_a[7:4]``     AH28  AG28  AG29  AM31
``sram_a[11:8]``    AL32  AK31  AJ31  AM30
``sram_a[15:12]``   AL30  AK32  AJ32  AL28
``sram_a[18:16]``   AK28  AM28  AM29
==================  ====  ====  ====  ====

The data pins occupy nine whole pin groups of bank 3, rows 65 to 89 of the
device grid. They are listed below in the same way.

===================  ====  ====  ====  ====
Bits                 +0    +1    +2    +3
===================  ====  ====  ====  ====
``sram_dq[3:0]``     R32   T31   W30   Y30
``sram_dq[7:4]``     T32   U32   V32   W32
``sram_dq[11:8]``    Y26   Y27   Y28   W28
``sram_dq[15:12]``   Y29   W29   AB26  AC27
``sram_dq[19:16]``   AB28  AB27  AC26  AD26
``sram_dq[23:20]``   AD27  AE27  AE28  AE29
``sram_dq[27:24]``   AB30  AB29  AC28  AD29
``sram_dq[31:28]``   W31   Y32   AD30  AE30
``sram_dq[35:32]``   AC30  AB31  AC31  AE31
===================  ====  ====  ====  ====

6. Host, Interrupt and LEDs
---------------------------

The QSPI slave and the interrupt sit in bank 3 above the SRAM data. SCLK is
oversampled by ``host_clk`` and needs no clock pin. The LEDs are in bank 1.
The pins are listed below.

================  ====  ====
Signal            Pin   Bank
================  ====  ====
``qspi_sclk``     P31   3
``qspi_cs_n``     P30   3
``qspi_io[0]``    R30   3
``qspi_io[1]``    T30   3
``qspi_io[2]``    N32   3
``qspi_io[3]``    P32   3
``irq_n``         U31   3
``led[0]``        A19   1
``led[1]``        B19   1
``led[2]``        C19   1
``led[3]``        D19   1
``led[4]``        E19   1
``led[5]``        F19   1
``led[6]``        A20   1
``led[7]``        C20   1
================  ====  ====

7. I/O Settings
---------------

The I/O standard follows the bank voltage. Outputs on 3.3 V banks drive
8 mA, except the slow host outputs at 4 mA. The bitstream tools set drive
strength only on 3.3 V pins, so 2.5 V outputs keep the default drive and set
only the slew rate. The settings are listed below.

==================================  ==========  =======  ====  =======
Group                               Standard    Drive    Slew  Pull
==================================  ==========  =======  ====  =======
RGMII receive                       LVCMOS25                   none
RGMII transmit                      LVCMOS25    default  fast  default
MDC, PHY resets, LEDs               LVCMOS25    default  slow  default
MDIO                                LVCMOS25    default  slow  up
SRAM clock, address, control, data  LVCMOS33    8 mA     fast  default
QSPI IO, interrupt                  LVCMOS33    4 mA     slow  default
QSPI SCLK, reference                LVCMOS33                   default
QSPI CS_N                           LVCMOS33                   up
==================================  ==========  =======  ====  =======

The constraint file also declares the input clocks to the timing analysis,
``clk_ref`` at 25 MHz and each ``rgmii_rxc`` at 125 MHz. The PLL outputs are
derived by nextpnr from the PLL settings.

8. Pin Check
------------

``scripts/pin_check.py`` reads the constraint file and the Trellis database
and fails with exit status 1 on any of the following:

- a constraint statement it cannot parse, or a missing constraint file or
  database
- a pin that the package does not have, or a pin used twice
- a top-level port bit with no pin or no I/O standard
- a signal outside its planned bank, or a pin in a bank with no user I/O
- an I/O standard whose voltage differs from the bank's VCCIO
- a receive clock off its planned clock pin, or the reference off
  LRC_GPLL0T_IN
- an output with no slew rate, a 3.3 V output with no drive strength, or a
  2.5 V pin with a drive strength
- a missing or wrong input clock frequency

The port list comes from ``rtl/tie_top.sv`` when it exists, and a port that
is missing from the plan or has another width is an error. Without the RTL
the check says so and uses the plan's own port table. It is run by
``scripts/test_pin_check.sh``, which expects the committed constraints to pass
and each bad input in ``tests/cases/pin_check/`` to fail with its message.

The bad inputs are listed below with the error each one produced when the
check was run on them.

===========================  ================================================
Case                         Error reported
===========================  ================================================
``wrong_bank.lpf``           rgmii_txd[0] on V6 is in bank 6, the plan says
                             bank 7
``rxc_bank6_pins.lpf``       rgmii_rxc[0] on R7 (PCLKT6_0) must be on
                             PCLKT7_0, with the same for ports 1 to 3
``rxc_not_clock_pin.lpf``    rgmii_rxc[6] on L31 (no clock function) must be
                             on GR_PCLK2_0
``lvcmos33_in_bank7.lpf``    rgmii_txd[5] is LVCMOS33 (3.3 V) in bank 7 at
                             2.5 V
``duplicate_pin.lpf``        pin AH28 used by both sram_a[4] and sram_a[5]
``reference_moved.lpf``      clk_ref on AB32 (no clock function) must be on
                             LRC_GPLL0T_IN
``missing_locate.lpf``       led[3] has no LOCATE
``unparsed_statement.lpf``   unparsed LPF statement
``unknown_pin.lpf``          led[7] on A21: no such pin in CABGA756
``top_extra_port.sv``        RTL port debug has no place in the pin plan
``top_narrow_bus.sv``        RTL port sram_a is 18 bits out, the plan
                             says 19 bits out
===========================  ================================================

A missing constraint file and a missing database also fail. The runner itself
was seen to fail, with 13 failures, when the check was replaced by a command
that always succeeds.
