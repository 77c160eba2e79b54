.. ==========================================================================
.. interface.rst : behaviour seen at the ports and registers
.. ==========================================================================

Interface Behaviour
===================

1. Ports
--------

The engine is seen through its eight RGMII ports, the QSPI register
interface, the MDIO bus with the PHY resets, and the SRAM pins. Pins and I/O
standards are given in the pinout document, formats and registers in the
specification, and the timing of each external interface in the interface
timing budgets. This document states what a verification environment can
observe and, wherever two requests meet on one address or resource, which
outcome it must accept or that the order is free.

1.1 Pin groups
~~~~~~~~~~~~~~

The top-level pin groups are listed below. Port ``n`` of an RGMII bus uses
bits ``4n+3:4n`` of ``rgmii_rxd`` and ``rgmii_txd`` and bit ``n`` of the
other RGMII ports (specification section 2.5). The last column gives the
pins while the domain behind them is in reset.

=================  ==========================  ==============================  =======================
Group              Ports                       Clock and timing                In reset
=================  ==========================  ==============================  =======================
Reference          ``clk_ref``                 25 MHz on the PLL_SRAM input    unaffected
                                               (budgets section 7)
RGMII receive x8   ``rgmii_rxc``,              125 MHz from each PHY, DDR, a   ignored by a port in
                   ``rgmii_rx_ctl``,           DELAYF setting per port         receive reset
                   ``rgmii_rxd``               (specification 11.2, budgets
                                               section 2)
RGMII transmit x8  ``rgmii_txc``,              ``tx_clk``, 125 MHz, TXC edge   TXC running, TX_CTL low
                   ``rgmii_tx_ctl``,           aligned with the data
                   ``rgmii_txd``               (specification 11.3, budgets
                                               section 3)
PHY management     ``mdc``, ``mdio``,          MDC period 480 ns, only during  MDC low, MDIO released,
                   ``phy_rst_n``               a frame (specification 12.6,    every ``phy_rst_n`` low
                                               budgets section 6)
SRAM               ``sram_clk``, ``sram_a``,   ``sram_clk``, 125 MHz           clock running, CE_N,
                   ``sram_dq``,                (specification 7.3, budgets     WE_N and OE_N high,
                   ``sram_ce_n``,              section 4)                      data released, ADV_LD_N
                   ``sram_we_n``,                                              always low
                   ``sram_adv_ld_n``,
                   ``sram_oe_n``
Host               ``qspi_sclk``,              SCLK up to 12.5 MHz             IO released, IRQ_N high
                   ``qspi_cs_n``,              (specification 8.1 and 12.4,
                   ``qspi_io``, ``irq_n``      budgets section 5)
Status             ``led``                     LED ``n`` lit one ``host_clk``  off
                                               cycle after STATUS bit ``n``
                                               (port up) is set
=================  ==========================  ==============================  =======================

1.2 RGMII receive
~~~~~~~~~~~~~~~~~

A frame is accepted at line rate with the minimum gap of 12 bytes and any
number of preamble bytes before the SFD. A frame is judged as a whole: it
leaves on every port of its egress mask or is dropped and counted once, with
the reason of the specification's drop table. Frames from one ingress port to
one egress port leave in the order they arrived. Frames from different
ingress ports to one egress port leave in an order set by the weighted
round robin, which a testbench must treat as free.

A port whose PORT_CONFIG enable bit is clear receives nothing. A frame
whose SFD arrives while the port is disabled is discarded and counted in no
MAC, port or tenant counter. A frame in progress when the bit changes is
received whole if its SFD came while the port was enabled, and ignored
otherwise. The port's configuration, counters and shaper state are kept, so
it rejoins without reconfiguration when the bit is set again.

After a SOFT_RESET receive bit is cleared, the port takes a preamble that
starts at the first RXC edge after its reset is released. After a supervisor
hold the port is released once its clock has run for 20 us (1,000
``host_clk`` cycles, each with a change in the last four). In both cases a
frame already in progress at the release is ignored until RX_DV falls. Every
receive reset of a port, a supervisor hold included, clears its receive
counters (MAC counters 0 to 3).

1.3 RGMII transmit
~~~~~~~~~~~~~~~~~~

Every frame is sent with seven preamble bytes, the SFD and a gap of at least
12 bytes. TX_ER is used only when a core reset empties the TX FIFO inside a
frame. The MAC then sends one byte time with TX_EN and TX_ER high and ends
the frame. A transmit reset inside a frame drops TX_EN at once without
TX_ER, and the rest of that frame is taken from the core and dropped. An
edited copy whose received FCS was wrong leaves with the correct FCS
inverted, and a copy passed unchanged between server ports keeps its
received FCS.

A disabled port still sends, whole, every copy that was judged before the
change (specification 4.4.2), and no copy of a frame judged after it. The
copies judged before fit in the port's egress queue, the space the ingress
buffers hold for it and the TX FIFO, so the last of them starts within
0.70 ms of the write (specification 4.4.1). A copy that would have gone to
a disabled port is not counted. A frame that has no other egress
port is dropped as NO_ROUTE and counted against its tenant, and one that has
is counted once as forwarded.

2. Host Interface
-----------------

2.1 Transactions
~~~~~~~~~~~~~~~~

Each QSPI transaction reads or writes one 32-bit register (specification
section 8.1). A write takes effect on its last data nibble, and a write that
CS_N cuts short before that nibble has no effect. A read returns the
register as it stood when its last address nibble arrived, and no register
has a read side effect. An unknown opcode is ignored until CS_N rises.

Writes reach the register file at least 1.2 us (60 ``host_clk`` cycles)
apart, the length of one write of 14 SCLK periods of 80 ns with the CS_N
figures of specification section 12.4.

An address that the map does not list reads zero and ignores writes. A
write to a read-only register, or to the bits of a register that the map
does not list, is ignored and reports no error. TBL_INDEX is the one
exception, because bits 27:26 are stored and read back beside the slot,
and the SRAM controller ignores them. IRQ_STATUS is cleared by writing ones,
and a zero bit leaves its flag unchanged.

2.2 Reset values
~~~~~~~~~~~~~~~~

The shell registers are reset only by ``host_rst``, which comes from the
power-on delay or from a PLL_SYS lock loss. Their values after it are
listed below.

==============================  ==================================================================
Register                        After ``host_rst``
==============================  ==================================================================
ID                              0x5449_4531
BUILD                           0x0000_8000 in the tag variant and 0x0000_8001 in the tunnel
                                variant (128 core tenants)
SOFT_RESET                      zero
STATUS                          Live. Port-up bits rise when the supervisor releases each port,
                                about 20 us after its clock runs, and bit 13 once LOAD_ACTIVE and
                                the hold-off have run.
IRQ_STATUS, IRQ_ENABLE          zero
PHY_RESET                       0xFF, every PHY held in reset
LOCAL_MAC, PEER_MAC             zero
PORT_CONFIG[n]                  0x0600_0002, a server port, enabled, receive delay 0, quantum
                                1,536 bytes
TBL_INDEX, TBL_DATA0 to 3       zero
TBL_STATUS, COMMIT_STATUS       zero
ACTIVE_GEN, ABORTED, UNSYNCED   zero for every tenant
CORE_ADDR to CORE_RDATA_HI      zero
MAC_SEL, MAC_STATUS, MAC_DATA   zero
MDIO_STATUS                     zero
==============================  ==================================================================

The state held outside the register file, and the resets that clear it, are
listed below.

======================================  ==========================================================
State                                   Cleared by
======================================  ==========================================================
RATE, BURST and GUARD (core unit 0)     no reset, zero after configuration
Tenant counters (unit 1), port          no reset, zero after configuration, wrapping at 36 and 32
counters (unit 2)                       bits
Cut-off flags (unit 3)                  a core reset
Token and guard buckets of a port       marked stale by a receive reset of the port or a core
                                        reset, and taken as full at the first job that touches
                                        each tenant (specification 6.3)
Crossbar drop counters (unit 4)         a core reset
MAC counters 0 to 3 of a port           a receive reset of the port, a supervisor hold included
MAC counters 4 to 6                     a transmit reset
MAC counter 7 (LOST_CLOCK)              a host reset
Tables in the SRAM                      no reset
======================================  ==========================================================

2.3 Commands
~~~~~~~~~~~~

Five registers start work that outlasts the register write. Each keeps one
command outstanding, copies its operands when the command starts, and
reports completion in its status register. The commands are listed below.

================  ======================  ========================  ==================================
Command           Complete when           Time                      Lost or refused when
================  ======================  ========================  ==================================
TBL_CMD,          TBL_STATUS bit 0 falls  after the SRAM            the SRAM domain is in reset or
operation 1 or 2                          controller acknowledges.  lookups are not ready at the
                                          It waits at most for the  write, or the reset comes before
                                          probe on the bus          the acknowledge. TBL_STATUS bit 1,
                                          (specification 7.2), and  ABORTED of the tenant and
                                          no figure is specified,   IRQ_STATUS bit 2 are set.
                                          so the host polls.        Operations 0 and 3 are ignored.
COMMIT,           COMMIT_STATUS bit 0     DRAIN, 1,024              refused with bit 1, nothing sent,
operation 0       falls with bit 2 set    ``host_clk`` cycles       while a table write is busy,
                                          (20.48 us) after the      ABORTED or UNSYNCED of the tenant
                                          SET_ACTIVE acknowledge    is set or lookups are not ready.
                                                                    Lost in an SRAM-domain reset
                                                                    before the acknowledge, when bit 0
                                                                    falls without bit 2 and ABORTED
                                                                    and IRQ_STATUS bit 2 are set.
COMMIT,           at the write            one ``host_clk`` cycle    ignored while a commit is busy
operation 1 or 2                                                    (section 3.1). Operation 3 is
                                                                    ignored.
CORE_CMD          CORE_STATUS bit 0       under 40 ``host_clk``     the core is in reset, or its
                  falls                   cycles. The core answers  release has not been seen, at the
                                          within 40 ``core_clk``    write, or the reset comes during
                                          cycles (specification     the command, or the core gives no
                                          8.5.5).                   answer in 48 ``core_clk`` cycles.
                                                                    CORE_STATUS bit 1 is set and
                                                                    CORE_RDATA reads zero.
MAC_CMD           MAC_STATUS bit 0 falls  within 10 ``host_clk``    the counter's domain is in reset
                                          cycles, LOST_CLOCK in     at the write or during the read,
                                          the next cycle. A read    or was released less than four
                                          of a stopped receive      ``host_clk`` cycles before, or
                                          clock ends with the       MAC_SEL names counter 8 to 15.
                                          supervisor hold, in       MAC_STATUS bit 1 is set and
                                          under 1 us.               MAC_DATA reads zero.
MDIO_CMD,         MDIO_STATUS bit 0       64 MDC periods, 30.7 us   never. Requests 0 and 3 are
request 1 or 2    falls                                             ignored, and a read of an absent
                                                                    PHY returns 0xFFFF through the
                                                                    pull-up.
================  ======================  ========================  ==================================

A table write that a reset cuts may still have changed the SRAM. It is
reported lost all the same, and the host writes the tenant again
(specification section 5.1). A status or data register keeps the result of
the last completed command until the next one completes. COMMIT_STATUS bit 2
falls when the next commit is taken. TBL_STATUS bit 1 is cleared only when a
later write is acknowledged, so it reports the last write once bit 0 is
clear.
MDIO_STATUS bits 31:16 shift in the data of a read while it runs and hold
them once bit 0 is clear, and a write leaves them unchanged. After a core
register write CORE_RDATA reads zero, except for unit 4, whose counters
ignore the write and return their value.

2.4 Interrupts
~~~~~~~~~~~~~~

IRQ_N is low while ``IRQ_STATUS & IRQ_ENABLE`` is not zero and follows it
two ``host_clk`` cycles later. An event in the same cycle as a write of one
to its bit leaves the bit set. The events are listed below.

=====  ===========================================================================================
Bit    Set by
=====  ===========================================================================================
0      the end of a commit's drain, when COMMIT_STATUS bit 2 rises
1      a tenant cut off on any port. Cut-offs that arrive while one is being carried to
       ``host_clk`` merge into one event.
2      a table write lost in an SRAM-domain reset or written before lookups are ready again, or a
       commit lost in such a reset
3      the supervisor taking a port down for a lost receive clock. A SOFT_RESET bit does not set
       it.
=====  ===========================================================================================

3. Requests That Meet
---------------------

The outcome of every pair of requests that can meet on one address or
resource is listed below, grouped by the resource. Inside one shaper, the
outcomes of a configuration write, a cut-off clear or a TOKENS read that
meets a frame decision of the same tenant are given in specification
section 8.5.5.

3.1 Host commands
~~~~~~~~~~~~~~~~~

The outcomes between host commands are listed below.

====================================  ============================================================
Requests                              Outcome
====================================  ============================================================
Two writes to one command register,   TBL_CMD, CORE_CMD, MAC_CMD and MDIO_CMD ignore the second
the second while the first is busy    write and record it nowhere, and the first command completes
                                      as usual. A write to COMMIT while a commit is busy is
                                      ignored, whatever its operation, and sets COMMIT_STATUS bit
                                      1. Because writes are at least 1.2 us apart, CORE_CMD and
                                      MAC_CMD are always complete before the next write, while an
                                      MDIO frame or a commit drain can still be running.
An MDIO command while one is running  The second MDIO_CMD is ignored, and no bit records it. The
                                      running frame completes, and MDIO_STATUS then holds its
                                      result. The host reads bit 0 clear before it writes the next
                                      command.
Commits of two tenants                One commit runs at a time in the device. A COMMIT for
                                      another tenant while one is busy is ignored and sets bit 1.
Two commits for one tenant            The second is refused until the first is done and the host
                                      has reported sync done.
Table write, then a commit            The commit is refused while the write is busy or queued. The
                                      host waits for TBL_STATUS bit 0 to clear.
Commit, then a table write            The write is accepted and reaches the SRAM controller after
                                      the commit's SET_ACTIVE, so the controller sees the host's
                                      order.
Commands of different registers       Table commands and commits share the channel to the SRAM
                                      controller, in the order above. CORE_CMD, MAC_CMD and
                                      MDIO_CMD use resources of their own and run beside them, and
                                      their order of completion is free.
An operand written while its command  The command keeps the operands copied when it started.
runs                                  TBL_INDEX, TBL_DATA, CORE_ADDR, CORE_WDATA and MAC_SEL may
                                      be written for the next command.
A write to a read-only register       Ignored, with no error and no side effect. This holds for
                                      ID, BUILD, STATUS, TBL_STATUS, COMMIT_STATUS, ACTIVE_GEN,
                                      ABORTED, UNSYNCED, CORE_STATUS, CORE_RDATA_LO and _HI,
                                      MAC_STATUS, MAC_DATA, MDIO_STATUS and every unlisted
                                      address. A core register command that writes a read-only
                                      core register completes without the error bit and changes
                                      nothing.
====================================  ============================================================

3.2 Tables and lookups
~~~~~~~~~~~~~~~~~~~~~~

The outcomes on the SRAM tables, the lookup ports and the table flags are
listed below.

====================================  ============================================================
Requests                              Outcome
====================================  ============================================================
Host bucket write and a lookup of     The write is one 3-word burst that no probe interleaves, and
the same bucket                       a table command waits at most for the probe on the bus and
                                      is served before the next probe. The lookup sees the whole
                                      bucket before or after the write, never a mix. Which one
                                      depends on arrival order at the arbiter and is free.
Overflow write or SET_ACTIVE and a    The command takes effect only while no probe is between its
lookup in flight                      first read and its compare, so each lookup sees the table
                                      wholly before or wholly after it. The order is free.
Commit and lookups in flight          A frame's source lookup fixes its generation, and its
                                      destination lookup uses the same generation. Frames whose
                                      source lookup was read before the mirror changed are judged
                                      wholly by the old table, later ones wholly by the new.
                                      Commit done is reported only after every frame that can
                                      still use the old generation has made its destination
                                      lookup.
Lookups of several ports              The arbiter grants one probe at a time in round robin, so
                                      every busy port gets at least one probe in eight. Answers
                                      return in request order on each port, and the order between
                                      ports is free. A port that asks for more delays only its own
                                      frames.
Table write and SRAM-domain reset     A reset requested by SOFT_RESET bit 10 is taken between
                                      bursts, after a quiesce of at most 64 ``host_clk`` cycles. A
                                      command that has not started when the quiesce begins waits
                                      and is lost with the reset, as is a write queued behind it.
                                      A PLL_SRAM lock loss can leave the word being written with
                                      undefined data, which may belong to the other way of the
                                      bucket, and lookups of that bucket can use it until the host
                                      writes the whole bucket again, which it does before its
                                      recovery commit. Every lost write or commit is reported as in
                                      section 2.3.
QSPI access during an SRAM-domain     Every register reads and writes as usual, because the
reset                                 register file is in ``host_clk`` and keeps ACTIVE_GEN.
                                      STATUS bit 12 is high and bit 13 low. A TBL_CMD is lost at
                                      once, with TBL_STATUS bit 0 never set and bit 1, ABORTED of
                                      its tenant and IRQ_STATUS bit 2 set. A COMMIT operation 0 is
                                      refused with bit 1 and sets no ABORTED, and operations 1 and
                                      2 are taken. The same holds after the release until STATUS
                                      bit 13 rises, after LOAD_ACTIVE and a hold-off of 512
                                      ``sram_clk`` cycles (4.10 us).
A lookup in the first cycle after an  The request waits, with ``lk_req_ready`` low, until the
SRAM-domain reset ends                mirror has been reloaded from the register file and the
                                      hold-off has passed. It is then answered with the reloaded
                                      generations, never from a stale mirror.
Read of ABORTED or UNSYNCED and a     A set that meets a register access is written one cycle
set of the same flag                  later, so a read in that cycle returns the flag before the
                                      set. The commit check sees the waiting set. A loss and a
                                      clear of the same ABORTED bit in one cycle leave it set.
====================================  ============================================================

3.3 Counters
~~~~~~~~~~~~

The outcomes on counters are listed below.

====================================  ============================================================
Requests                              Outcome
====================================  ============================================================
Counter read and an increment of the  The read returns the value before the increment, for the MAC
same counter in one cycle             counters, the tenant and port counters and the crossbar drop
                                      counters alike. A MAC counter shows an increment 2 to 8
                                      cycles of its own clock after the event (specification
                                      11.5). A drop counter read adds any carry still waiting, so
                                      it is exact. No read returns a torn value.
MAC counter read while its domain     The read ends with MAC_STATUS bit 1 set and MAC_DATA zero.
enters reset
MAC_SEL written while a MAC read      The read keeps the port and counter that it started with.
runs
====================================  ============================================================

3.4 Resets
~~~~~~~~~~

The outcomes of a request that meets a reset are listed below. What each
reset clears is given in the clocks and resets plan, section 2.2.

====================================  ============================================================
Requests                              Outcome
====================================  ============================================================
A core register command while the     A command written while STATUS bit 11 is set ends at once
core is in reset                      with CORE_STATUS bit 1 and no effect. A command that the
                                      reset meets in progress ends with the error bit as well. The
                                      first command after bit 11 falls reaches a running core.
Register access to another domain in  CORE_CMD and MAC_CMD complete with their error bit and no
reset                                 effect, and TBL_CMD and COMMIT as in section 3.2. Registers
                                      in ``host_clk`` are never cleared by another domain's reset.
QSPI transaction while the host       The transaction is ignored and IO is not driven. A
domain is in reset                    transaction whose CS_N falls in the first ``host_clk`` cycle
                                      after the release is served.
PLL_SYS lock loss during any command  Every domain is reset, every register is cleared, ACTIVE_GEN
                                      included, and every command in progress is lost without a
                                      status. The SRAM keeps its contents, but the host treats the
                                      event as a power-on and writes the tables again. It sees
                                      PHY_RESET back at 0xFF.
SOFT_RESET bit 10 cleared before the  No reset is taken.
quiesce is acknowledged
A frame in the first cycle after a    A preamble that starts at the first RXC edge after the
receive reset ends                    release is received. A frame already in progress at the
                                      release is ignored until RX_DV falls. After a supervisor
                                      hold the release itself follows 20 us of continuous clock.
A frame in the first cycle after a    Entries wait in the RX FIFO, which was reset with the core
core reset ends                       and accepts no entry during the reset. Every tenant is
                                      stale, and its buckets are full at the stamp of its first
                                      bucket job.
A TX entry in the first cycle after   The TX FIFO refuses entries, with ``tx_ready`` low, until
a transmit reset ends                 both sides are released. The rest of a frame cut by the
                                      reset is taken and dropped, and the first whole frame
                                      offered after the release is the first frame on the wire.
====================================  ============================================================

3.5 Frames and ports
~~~~~~~~~~~~~~~~~~~~

The outcomes on frames, egress queues and port settings are listed below.

====================================  ============================================================
Requests                              Outcome
====================================  ============================================================
Two ingress ports to one egress       Whole frames are interleaved by the deficit round robin. The
queue                                 order between ports is free, and each port's own order is
                                      kept.
Copies of one multicast frame         Each copy is edited for its own egress role. Copies may
                                      leave at different times, in any order between egress ports.
Copies beyond the ingress reader's    A frame is refused as BUFFER_FULL at its START or its copies
rate                                  are dropped at the cap, and which is free. Each frame is
                                      counted once, and each copy is delivered or counted once.
Port disabled while copies to it are  Every copy judged before the change is delivered whole,
queued or in flight                   also after the port is disabled. A frame whose SFD is at or
                                      after the write's last nibble plus 1 us has no copy for the
                                      port, one whose SFD is 0.2 us or more before that nibble is
                                      judged with the port enabled, and a frame in between follows one
                                      setting or the other (specification 4.4.2).
Port enabled while frames to it are   A frame whose SFD arrives 1 us or more after the write's last
being judged                          nibble has the port in its egress mask where the destination
                                      entry names it, and one whose SFD is 0.2 us or more before
                                      that nibble has not. A frame in between follows one setting or the
                                      other, wholly.
Port disabled, and a frame to it      The frame is counted once, as forwarded when a copy is left,
that names only disabled ports or     otherwise as NO_ROUTE against its tenant. Its charge covers
also enabled ones                     only the copies left.
Port enable changed during a frame's  The MAC decides at the SFD. A frame already in progress
reception on that port                keeps the decision made at its SFD.
Role changed while frames of the      Each frame is judged, charged and edited under the setting
port are in flight                    that the core holds when its START leaves the receive guard.
                                      A frame whose SFD is 0.2 us or more before the write's last
                                      nibble follows the old roles, one whose SFD is 1 us or more
                                      after it the new ones, and one in between wholly one or the other
                                      (specification 4.4.2). Copies already judged are edited under
                                      their own roles when they leave, also after their egress port
                                      has changed role. No frame is judged under one role and
                                      edited under the other.
Quantum changed while frames are      A PORT_CONFIG write reaches the core within 1 us, and the
queued                                crossbar takes the new quantum within eight ``core_clk``
                                      cycles after that.
Receive delay written while the port  The stepper moves one step every four ``host_clk`` cycles
steps its DELAYF cells                from its current setting toward the value written last. A
                                      frame received during a step may arrive with a bad FCS
                                      (specification section 11.2).
====================================  ============================================================
