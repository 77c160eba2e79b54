.. ==========================================================================
.. registers.rst : host interface and register map
.. ==========================================================================

8. Host Interface and Registers
===============================

8.1 QSPI transactions
---------------------

The host is the QSPI master. SCLK idles low and is at most 12.5 MHz. Every
transfer after CS_N falls uses all four IO lines, high nibble first. The slave
samples IO on the rising edge of SCLK. When it drives read data, it changes IO
after a rising edge, and the host samples that nibble on the next rising edge.
A transaction addresses one 32-bit register.

===========  ==============================================================
Operation    Nibbles after CS_N falls
===========  ==============================================================
Write        opcode 0x02 (2), address (4), data (8), CS_N rises
Read         opcode 0x0B (2), address (4), 4 turnaround cycles, data (8)
===========  ==============================================================

The register is written on the last data nibble. Read data is captured when the
last address nibble arrives. During the four turnaround cycles IO is released
by the host and the slave starts driving on the rising edge of the last one.
Any other opcode is ignored until CS_N rises. The interrupt output IRQ_N is
low while ``IRQ_STATUS & IRQ_ENABLE`` is not zero.

8.2 Shell registers
-------------------

Registers are 32 bits at 16-bit word addresses, in ``host_clk``. A reset of any
other domain leaves them unchanged. Bits not listed read zero. The map is
listed below.

========  ===============  ====  =============================================
Address   Name             Type  Fields
========  ===============  ====  =============================================
0x0000    ID               RO    0x5449_4531
0x0001    BUILD            RO    [0] variant (1 tunnel), [15:8] core tenants
0x0002    SOFT_RESET       RW    [7:0] rx port, [8] tx, [9] core, [10] sram;
                                 a set bit holds the domain in reset
0x0003    STATUS           RO    [7:0] port up (enabled in PORT_CONFIG,
                                 its SOFT_RESET bit clear and released by
                                 the supervisor), [8] PLL_SYS lock,
                                 [9] PLL_SRAM lock, [10] tx in reset,
                                 [11] core in reset, [12] sram in reset,
                                 [13] lookups ready
0x0004    IRQ_STATUS       W1C   [0] commit done, [1] cut-off, [2] table
                                 write lost, [3] port down
0x0005    IRQ_ENABLE       RW    as IRQ_STATUS
0x0006    PHY_RESET        RW    [7:0] PHY reset asserted, reset value 0xFF
0x0008    LOCAL_MAC_HI     RW    [15:0] MAC bits 47:32
0x0009    LOCAL_MAC_LO     RW    MAC bits 31:0
0x000A    PEER_MAC_HI      RW    [15:0] MAC bits 47:32
0x000B    PEER_MAC_LO      RW    MAC bits 31:0
0x0010+n  PORT_CONFIG[n]   RW    [0] uplink, [1] enable, [8:2] receive
                                 delay (DELAYF steps), [31:16] DWRR quantum
                                 in bytes, reset value 0x0600_0002
0x0020    TBL_INDEX        RW    [16:0] bucket, [25:24] overflow slot
0x0021    TBL_DATA0        RW    bucket bits 31:0 (overflow: way 31:0)
0x0022    TBL_DATA1        RW    bucket bits 63:32 (overflow: [21:0] way 53:32)
0x0023    TBL_DATA2        RW    bucket bits 95:64
0x0024    TBL_DATA3        RW    [11:0] bucket bits 107:96
0x0025    TBL_CMD          WO    [1:0] 1 write bucket, 2 write overflow way;
                                 [14:8] tenant the write belongs to
0x0026    TBL_STATUS       RO    [0] busy, [1] last write lost
0x0028    COMMIT           WO    [6:0] tenant, [9:8] 0 commit, 1 sync done,
                                 2 clear aborted
0x0029    COMMIT_STATUS    RO    [0] busy, [1] last request refused,
                                 [2] last commit done
0x0030+i  ACTIVE_GEN[i]    RO    active generation of tenants 32i to 32i+31
0x0034+i  ABORTED[i]       RO    aborted flags
0x0038+i  UNSYNCED[i]      RO    set when the commit's drain ends
                                 (COMMIT_STATUS bit 2 rises), cleared by
                                 sync done
0x0040    CORE_ADDR        RW    core register address
0x0041    CORE_WDATA       RW    write data
0x0042    CORE_CMD         WO    [0] 1 write, 0 read; starts the access
0x0043    CORE_STATUS      RO    [0] busy, [1] error (core in reset)
0x0044    CORE_RDATA_LO    RO    read data 31:0
0x0045    CORE_RDATA_HI    RO    read data 35:32 in [3:0]
0x0050    MAC_SEL          RW    [2:0] port, [7:4] counter
0x0051    MAC_CMD          WO    any write starts a read
0x0052    MAC_STATUS       RO    [0] busy, [1] error (domain in reset)
0x0053    MAC_DATA         RO    counter value
0x0060    MDIO_CMD         WO    [31:30] 1 write, 2 read; [29:25] PHY;
                                 [24:20] register; [15:0] data
0x0061    MDIO_STATUS      RO    [0] busy, [31:16] read data
========  ===============  ====  =============================================

A write-only register reads zero. A write to TBL_CMD, CORE_CMD or MAC_CMD
while its busy bit is set is ignored. A write to COMMIT while a commit is
busy is ignored too and sets COMMIT_STATUS bit 1. The BUILD fields come from
the core's constant ``core_info`` output, because the shell does not depend
on the variant. The table, commit and counter protocols are given in
sections 5 and 8.4.

8.3 MAC counters
----------------

Each MAC keeps the 32-bit counters below, which wrap. Receive counters live in
``rx_clk`` and transmit counters in ``tx_clk``.

=====  ==================  ====================================================
Index  Name                Counts
=====  ==================  ====================================================
0      RX_FRAMES           frames written to the RX FIFO
1      RX_BYTES            their bytes including FCS
2      RX_FCS_ERRORS       frames with ``fcs_bad`` or ``rx_error``
3      RX_FIFO_DROPS       frames discarded for lack of FIFO space
4      TX_FRAMES           frames sent
5      TX_BYTES            their bytes including FCS
6      TX_UNDERRUNS        frames ended with TX_ER
7      LOST_CLOCK          times the supervisor took the port down
=====  ==================  ====================================================

8.4 Core register access
------------------------

The core is reached through CORE_ADDR, CORE_WDATA and CORE_CMD. A command is
carried to ``core_clk`` by a request and acknowledge handshake with the
address and data held stable, and completes in under 40 ``host_clk`` cycles.
While the core is in reset a command completes at once with ``error`` set and
no effect. Core addresses are 32 bits.

=========  ================================================================
Bits       Field
=========  ================================================================
31:28      unit: 0 shaper configuration, 1 tenant counters, 2 port
           counters, 3 cut-off control, 4 crossbar drop counters
26:24      port
23         ignored
22:16      tenant
7:0        register within the unit
27, 15:8   ignored
=========  ================================================================

Every tenant field of the register map is 7 bits wide: the core address
(bits 22:16), TBL_CMD (bits 14:8) and COMMIT (bits 6:0). The core ignores
bit 23 of a core address and the register file takes only bits 6:0 of a
COMMIT tenant byte. A host that writes tenant 128 + ``T`` therefore reaches
tenant ``T``, and the host model refuses such a tenant before it is written
(``TENANT_RANGE``, section 10.3). With 128 core tenants every number that
the fields can carry names a valid tenant.

The core registers are listed in section 8.5.
