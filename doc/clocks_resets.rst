.. ==========================================================================
.. clocks_resets.rst : clock and reset plan with the crossing list
.. ==========================================================================

Clocks and Resets
=================

1. Clocks
---------

The engine runs in fourteen clock domains. Eight receive clocks come from the
PHYs, and the other six are made by two PLLs from one 25 MHz reference
oscillator. PLL_SYS is the lower-left PLL and makes the transmit, core and
host clocks. PLL_SRAM is the lower-right PLL and makes the SRAM clock and its
read-capture clock. The domains are listed below.

===============  ===========  ====================  ===========================================
Clock            Frequency    Source                Contents
===============  ===========  ====================  ===========================================
``rx_clk[n]``    125 MHz,     ``rgmii_rxc[n]`` pin  RGMII capture, MAC receive, RX FIFO write
                 100 ppm                            side, receive counters
``tx_clk``       125 MHz      PLL_SYS CLKOP         MAC transmit of all ports, TX FIFO read
                                                    side, transmit counters
``core_clk``     93.75 MHz    PLL_SYS CLKOS2        the whole core, core side of every FIFO
                                                    and of the configuration copy
``host_clk``     50 MHz       PLL_SYS CLKOS3        QSPI slave, register file, MDIO, lost-clock
                                                    supervisor, reset sequencer
``sram_clk``     125 MHz      PLL_SRAM CLKOP        SRAM controller, arbiter, SRAM pins
``sram_rd_clk``  125 MHz      PLL_SRAM CLKOS        SRAM clock pin only
``ref_clk``      25 MHz       ``clk_ref`` pin       power-on counter, PLL_SYS reference
===============  ===========  ====================  ===========================================

Every pair of domains is treated as asynchronous. No register is clocked by
``sram_rd_clk``, which drives only the I/O cell of the SRAM clock pin. The
three PLL_SYS outputs share one VCO, but no path relies on their phase.

1.1 PLL settings
~~~~~~~~~~~~~~~~

Both PLLs take CLKOP as feedback, so the VCO runs at the reference times
``CLKFB_DIV`` times the CLKOP divider over ``CLKI_DIV``, which is
25 MHz x 5 x 6 / 1 = 750 MHz. The phase detector runs at 25 MHz. Each output
is the VCO over its own divider, and an output whose ``CPHASE`` is its
divider less one is in phase with the feedback. The settings are listed below.

==========  ======  ===  ======  ======  ==========  ==========  ===============
PLL         Output  DIV  CPHASE  FPHASE  Frequency   Period      Clock
==========  ======  ===  ======  ======  ==========  ==========  ===============
PLL_SYS     CLKOP   6    5       0       125 MHz     8.000 ns    ``tx_clk``
PLL_SYS     CLKOS2  8    7       0       93.75 MHz   10.667 ns   ``core_clk``
PLL_SYS     CLKOS3  15   14      0       50 MHz      20.000 ns   ``host_clk``
PLL_SRAM    CLKOP   6    5       0       125 MHz     8.000 ns    ``sram_clk``
PLL_SRAM    CLKOS   6    5 + P   P mod   125 MHz     8.000 ns    ``sram_rd_clk``
                         div 8   8
==========  ======  ===  ======  ======  ==========  ==========  ===============

``P`` is the ``SRAM_RD_PHASE`` parameter of ``tie_shell``, from 0 to 47. One
step is an eighth of a VCO period, 166.7 ps, so ``sram_rd_clk`` lags
``sram_clk`` by ``P`` x 166.7 ps, at most 7.83 ns. The value is chosen in
the SRAM timing budget. The 750 MHz VCO and the 25 MHz phase detector are
assumed to lie inside the device's PLL ranges (a VCO of 400 to 800 MHz),
which no tool here checks.

``scripts/cdc_check.py`` checks these figures on the netlist. It derives
each domain by tracing every clock pin back to a pin or a PLL output,
computes the PLL outputs from the cell parameters, and fails when a frequency
differs from this table.

1.2 Clock networks
~~~~~~~~~~~~~~~~~~

Every clock is carried on the primary clock network through a DCCA. No edge
clock is used, because the RGMII and SRAM I/O cells are X1 gearing
(IDDRX1F, ODDRX1F), which take the primary clock. The fabric has 16 primary
clock lines into every tile. The 14 clocks use 14 of them and two resets use
the other two (section 2.1). The entry of each clock is listed below, with
the pad-to-DCCA route of the probe run recorded in ``runs/cdc-check.md``.

=====================  ==========================================  ==============
Clock                  Entry                                       Pad to DCCA
=====================  ==========================================  ==============
``rx_clk[0..5]``       PCLKT7_0/1, PCLKT6_0/1, PCLKT2_0/1 pins,    0.25 ns
                       dedicated route to the DCCA
``rx_clk[6]``          GR_PCLK2_0 (L26), general routing           0.82 ns
``rx_clk[7]``          GR_PCLK2_1 (N30), general routing           0.60 ns
``ref_clk``            AD32 (LRC_GPLL0T_IN) into PLL_SRAM, and     not timed
                       through ``u_ref_dcc`` to PLL_SYS
PLL outputs            DCCA placed by nextpnr                      not timed
=====================  ==========================================  ==============

nextpnr-ecp5 gives the primary network itself zero delay, so only the pad to
DCCA part of a clock's insertion delay appears in its figures. The receive
budget therefore treats the insertion delay of the primary network as an
assumed figure. Note that the general-routing entry of ports 6 and 7 is
routed again in every place and route, because the shell lock fixes cells
and not routes, so its delay can differ between the two variants.

The lines are assigned as listed below. nextpnr-ecp5 0.11 gives a global
that feeds anything but a slice clock or LUT RAM write clock (a block RAM
clock, a PLL input, an LSR) only lines 0 to 7. The receive clocks clock
block RAMs and take lines 0 to 7, so nextpnr leaves ``core_clk``,
``tx_clk`` and the reference unrouted, and its router skips every global,
with no error. The runs of ``runs/2026-12-21-first-pnr.md`` and
``runs/2026-12-21-shell-placement.md`` have those three clocks unrouted.
``flow/route_globals.py`` now routes every open DCCA net after the router
and stops the run if any load stays open (``flow/README.rst`` section 4).

=========================================  ==========  =========================
Net                                        Line        Routed by
=========================================  ==========  =========================
``rx_clk[0..7]``                           0 to 7      nextpnr
``sram_rd_clk``, ``host_clk``,             8, 9, 10    nextpnr
``sram_clk``
``host_rst``, unit reset LSR loads         15, 14      ``route_globals.py``
``tx_clk``, ``core_clk``, reference        13, 12, 11  ``route_globals.py``
=========================================  ==========  =========================

The order in which nextpnr takes its lines comes from its cell order, so the
table is that of the shell placement of ``runs/2026-12-22-shell-reset.md``,
and each run prints its own assignment. An LSR input can take a global only
from lines 4 to 8, 14 and 15, so the reset nets are routed first.

Three outputs look like clocks at the pins but are data inside the device.
TXC and the SRAM clock leave through ODDRX1F cells driven with constant
levels, and MDC is a register toggled on a ``host_clk`` enable.

2. Resets
---------

Each domain has its own reset, asserted asynchronously and released
synchronously through a three-stage ``reset_sync`` in its own clock. A
release therefore takes effect on the third rising edge of the domain's clock
after the request falls. A domain whose clock has stopped stays in reset
until the clock returns. The sources are listed below.

===============  ==============================================  ===============
Reset            Asserted by                                     Released in
===============  ==============================================  ===============
``host_rst``     power-on count, PLL_SYS lock loss               ``host_clk``
``rx_rst[n]``    SOFT_RESET bit n, supervisor hold of port n,    ``rx_clk[n]``,
                 ``host_rst`` sources                            inside the MAC
``tx_rst``       SOFT_RESET bit 8, ``host_rst`` sources          ``tx_clk``, then
                                                                 in each MAC
``core_rst``     SOFT_RESET bit 9, ``host_rst`` sources          ``core_clk``
``sram_rst``     SOFT_RESET bit 10 after the quiesce, PLL_SRAM   ``sram_clk``
                 lock loss at once, ``host_rst`` sources
===============  ==============================================  ===============

The power-on count runs for 1,024 reference cycles (41 us) from
configuration and needs no reset of its own. Each SOFT_RESET bit holds its
domain for as long as it is set. The supervisor holds a port after 32 quiet
``host_clk`` cycles (640 ns) and releases it after 1,000 cycles (20 us) of
toggles. An SRAM-domain reset requested by SOFT_RESET is taken between
bursts, after ``quiesce_ack`` or after 64 ``host_clk`` cycles (1.28 us).

2.1 Distribution
~~~~~~~~~~~~~~~~

``core_rst`` and ``host_rst`` each come from one register in the clock and
reset unit. ``host_rst`` reaches about 2,900 loads across the device.
``core_rst`` reached about 7,400 while every core register took it directly,
as counted on a 64-tenant netlist in ``runs/2026-12-22-shell-reset.md``, and
it now reaches the shell's core side and the unit copies described below.
The flow puts every LSR load of these two nets on a global line through a
DCCA at a fixed bottom BEL (``flow/reset_globals.py``, BDCC0 and BDCC1), and
their LUT, CE and data loads stay on general routing. The loads of each net
and the routed delay from the register to its DCCA are printed by every run.
The release of either reset then reaches its loads one primary-network
insertion (about 2 ns, assumed) after the DCCA, which nextpnr does not time,
so the release path has that much less margin than reported. The other
resets stay on general routing, because ``sram_rst`` (about 680 loads) lies
in the bottom region and each port's receive and transmit resets are made
again in the port's own MAC.

Inside the core, every unit takes ``core_rst`` through a register of its own
(``rtl/core/unit_reset.sv``): the guard and parser, access check, shaper and
editor of each port, each ingress and egress port of the crossbar, and the
crossbar's scheduling, 49 copies in all. A ``keep`` attribute on the signal
does not stop synthesis from merging equal registers, and until commit
d56bc4a all 49 were one flip-flop driving about 5,000 loads on general
routing. ``flow/synth_core.tcl`` now puts ``keep`` on each copy's flip-flop,
and the core floorplan places each with its unit, so a unit's LUT and CE
loads are reached from nearby. All sixteen global lines are taken, so the
copies' LSR loads take over the line of ``core_rst``. In the variant runs
``flow/unit_resets.py`` feeds the BDCC0 buffer from the first copy and
returns the shell's 61 core-side LSR loads of ``core_rst`` to general
routing. This is sound because every copy holds the same value in every
cycle. The copies had 4,171 LSR loads in the packed netlists of the
64-tenant core (``runs/2026-12-22-unit-resets.md``). Every variant run
prints the count, but none is recorded for the 128-tenant core.

The units enter and leave reset one cycle after ``core_rst``, as the MAC
FIFOs' core sides do through ``core_rst_near``. The register bridge, the
core registers, the answer of unit 4, the stream register in front of the
ingress buffers, the SRAM controller's lookup side and the cut-off event
take ``core_rst`` itself. A host command reaches a shaper at the earliest
one cycle after the bridge sees ``core_rst`` low, when the shaper has left
reset, and no lookup is taken in the extra cycle because the access check
drives ``lk_req_valid`` low while in reset.

2.2 Reset of one domain
~~~~~~~~~~~~~~~~~~~~~~~

The effect of each reset taken alone is listed below. A PLL lock loss is
listed as its own row because it asserts several resets at once.

=================  =========================  ==========================  ======================================
Domain             Cleared                    Kept                        Seen by the other domains
=================  =========================  ==========================  ======================================
``rx_clk[n]``      framing, byte-time stamp,  every register, DELAYF      ``port_down[n]`` high two core cycles
                   receive counters, RX FIFO  setting, ``rx_alive``,      after the request, ``rx_valid[n]``
                   of port n, frame in        LOST_CLOCK, other ports     low, the frame in progress ended as
                   progress                                               PORT_DOWN and charged to the port,
                                                                          buckets of the port stale, counter
                                                                          reads 0 to 3 end with the error bit,
                                                                          STATUS port-up bit n low
``tx_clk``         transmit state and         every register, the core    ``tx_ready`` low on all eight ports,
                   counters, all eight TX     and its queues              TX_EN low at once on every port, rest
                   FIFOs                                                  of an interrupted frame taken and
                                                                          dropped, copies held past the
                                                                          crossbar hold bound dropped and
                                                                          counted, reads 4 to 6 end with the
                                                                          error bit, STATUS bit 10
``core_clk``       parser, access check,      every register, the         RX FIFO and TX FIFO of every port
                   shaper queue and cut-off   ``cfg_*`` copies, tenant    flushed with ``rx_valid`` and
                   flags, every tenant        configuration, bucket       ``tx_ready`` low, a frame being
                   marked stale, buffers and  values and counters in      received cut and counted in
                   queues, crossbar drop      core RAM                    RX_FIFO_DROPS, a frame being sent
                   counters, lookup FIFOs                                 ended with TX_ER, core register
                                                                          commands ended with the error bit,
                                                                          ``cfg_*`` sent again after release,
                                                                          STATUS bit 11
``sram_clk``       controller state,          every register,             ``lk_req_ready`` low on all ports,
                   ``sram_clk`` mirror of     ACTIVE_GEN, SRAM contents,  answers in flight lost and their
                   the active bits, command   the core                    frames dropped as LOOKUP_LATE, a
                   in progress, lookup                                    command in progress ended without
                   FIFOs                                                  ``cmd_done`` and its tenant marked
                                                                          ABORTED, STATUS bits 12 and 13
``host_clk``       every register, DELAYF     the tables in the SRAM      every other domain held in reset,
                   settings, LOST_CLOCK,                                  PHY_RESET back at 0xFF
                   QSPI and MDIO state
PLL_SYS lock loss  as ``host_clk``, and       the tables in the SRAM      as ``host_clk``, and the host must
                   every other domain                                     treat it as a power-on and write the
                                                                          tables and ACTIVE_GEN again
PLL_SRAM loss      as ``sram_clk``, taken at  as ``sram_clk``             as ``sram_clk``, and a burst in
                   once without a quiesce                                 progress can be cut, which leaves
                                                                          that command reported lost
=================  =========================  ==========================  ======================================

A receive reset held by the supervisor ends with the MAC ignoring the frame
in progress at release until RX_DV falls, so the port rejoins at the next
start of frame without reconfiguration. After an SRAM-domain release the
register file sends LOAD_ACTIVE first, and ``lk_req_ready`` stays low until
the mirror has been reloaded and the hold-off has passed.

2.3 Boundaries in reset
~~~~~~~~~~~~~~~~~~~~~~~

No port accepts a transfer while the logic behind it is in reset. Each
boundary and the way it refuses are listed below.

=================================  ===========================================
Boundary                           While either side is in reset
=================================  ===========================================
RX FIFO, rx_clk to core_clk        reset as a whole, ``rx_valid`` low, the MAC
                                   admits no frame
TX FIFO, core_clk to tx_clk        reset as a whole, ``tx_ready`` low, the MAC
                                   starts no frame
Lookup FIFOs, core_clk, sram_clk   reset as a whole on ``core_rst`` or
                                   ``sram_rst``, ``lk_req_ready`` low, no
                                   answer
Table commands, to sram_clk        ``cmd_start`` dropped while
                                   ``sram_rst_at_host`` is high, ``cmd_busy``
                                   falls without ``cmd_done``
Core registers, to core_clk        a command ends at once with the error bit
                                   while the core is in reset or its release
                                   has not been seen in ``host_clk``
MAC counters, to rx_clk, tx_clk    a read ends with ``cnt_error`` while the
                                   counter's domain is in reset or enters it
Configuration copy, to core_clk    both ends reset only by ``host_rst``, the
                                   copy is sent again after every core release
=================================  ===========================================

Each asynchronous FIFO synchronises the other side's reset into its own
clock and holds its pointers until both sides are released, so the side that
is not in reset reports empty or full for the whole reset and for six of its
own cycles after the other side's release.

The registers that a side not in reset reads are cleared on its own clock
edge, from a copy of the hold taken one edge after the hold asserts: the RX
FIFO's ``rx_valid``, ``rx_entry`` and skid pair in ``core_clk``, ``tx_ready``
and the frame tracking of the TX FIFO in ``core_clk``, the TX FIFO's
``entry``, ``entry_valid``, ``frame_ready`` and the transmitter's discard flag
in ``tx_clk`` (``fifo_hold``), and every FIFO's ``wr_ready`` and full flag
in its write clock. The MAC counter read logic decides from copies of
``rx_down``, ``tx_down`` and the done pulses taken on the ``host_clk`` edge. The guard, the editor and the transmitter
therefore see each entry whole or not at all, and a frame in progress ends at
an entry boundary. A register cleared asynchronously would change between
the reader's edges, and a word taken across the clear could hold cleared and
uncleared bits (section 3.6).

3. Clock Crossings
------------------

3.1 Methods
~~~~~~~~~~~

Every crossing uses one of the methods below. The bound is the largest
routed delay from the launching register to the capturing one.

===================  ====================================  ===============================
Method               Used for                              Routed delay bound
===================  ====================================  ===============================
two-flop             one independent bit, a toggle or a    none, the first stage has one
                     level, into ``sync_bits``             destination period less the
                                                           route to resolve
gray pointer         FIFO pointers and the TX frame-ready  skew below one destination
                     count, one bit changes per step       period
RAM read             FIFO entries, read only after their   one destination period
                     write pointer has crossed
held data            request and acknowledge handshakes,   one destination period
                     data held from start to done
reset                asynchronous assertion, release       none, the release is
                     through ``reset_sync``                synchronous in the destination
independent bits     several unrelated levels through one  none, as two-flop
                     ``sync_bits``
DELAYF control       ``LOADN``, ``MOVE``, ``DIRECTION``    none, the cell has no clock
                     from ``delay_stepper``
reset level          a reset output read as data in its    none, listed only where the
                     own clock (section 3.5)               level is stable whenever it is
                                                           sampled or the sample is
                                                           never read
===================  ====================================  ===============================

Held data is stable for at least two destination cycles before the toggle
that announces it leaves the second synchroniser stage, so one destination
period is a bound with margin. The gray-pointer bound keeps every bit of one
pointer value in the same destination sample or the next one. A DELAYF step
changes the data delay while data passes. ``delay_stepper`` steps whenever
the PORT_CONFIG setting differs from its position, whatever the port is
doing, so a frame received during a step may arrive with a bad FCS
(interface section 3.5).

3.2 Crossing list
~~~~~~~~~~~~~~~~~

The crossings of the design are listed below. Rows marked x8 occur once per
port. The list was read from the RTL and is the one that
``scripts/cdc_check.py`` finds in the netlist, where each row is one or more
lines of its output.

=====================================  ===================  ================  ================
Signals                                Domains              Method            Unit
=====================================  ===================  ================  ================
RX FIFO write pointer, 12 bits, x8     rx to core           gray pointer      ``async_fifo``
RX FIFO read pointer, 12 bits, x8      core to rx           gray pointer      ``async_fifo``
RX FIFO entries, 18 bits, x8           rx to core           RAM read          ``async_fifo``
TX FIFO write pointer, 11 bits, x8     core to tx           gray pointer      ``async_fifo``
TX FIFO read pointer, 11 bits, x8      tx to core           gray pointer      ``async_fifo``
TX FIFO entries, 18 bits, x8           core to tx           RAM read          ``async_fifo``
TX frame-ready count, 11 bits, x8      core to tx           gray pointer      ``mac_tx_fifo``
FIFO resets, both directions, x8       rx, tx and core      reset             ``async_fifo``,
                                                                              ``mac_*_fifo``
``enable``, x8                         host to rx           two-flop          ``rgmii_mac``
counter request toggles, x8            host to rx and tx    two-flop          ``mac_counters``
counter select, 2 bits, x8             host to rx and tx    held data         ``mac_counters``
counter acknowledge toggles, x8        rx and tx to host    two-flop          ``mac_counters``
counter values, 32 bits, x8            rx and tx to host    held data         ``mac_counters``
MAC domain resets seen in host, x8     rx and tx to host    reset             ``mac_counters``
``rx_alive``, 8 bits                   rx to host           independent bits  ``lost_clock``
DELAYF controls, 3 per pin, x8         host to DELAYF       DELAYF control    ``rgmii_mac``
``rx_rst`` requests                    host to rx           reset             ``clock_reset``
``port_down``, 8 bits                  host, ref, PLL lock  independent bits  ``core_sync``
                                       to core              with logic
configuration copy, 240 bits           host to core         held data         ``core_sync``
cut-off event toggles                  core to host         two-flop          ``core_sync``
core register command, 65 bits         host to core         held data         ``core_bridge``
core register result, 37 bits          core to host         held data         ``core_bridge``
core register toggles                  host and core        two-flop          ``core_bridge``
domain resets                          host, ref, PLL lock  reset             ``clock_reset``
                                       to every domain
reset states and PLL locks, 4 bits     tx, core, PLL lock   independent bits  ``clock_reset``
                                       to host
QSPI pins, 6 bits                      pins to host         independent bits  ``qspi_slave``
MDIO pin                               pin to host          two-flop          ``mdio_master``
table command, 159 bits                host to sram         held data         ``sram_ctrl``
table command toggles                  host and sram        two-flop          ``sram_ctrl``
host reset to the command toggles      host to sram         reset             ``sram_ctrl``
``quiesce_req``, quiesced              host and sram        two-flop          ``sram_ctrl``
lookups accepted                       sram to core, host   two-flop          ``sram_ctrl``
lookup request FIFOs, 67 bits, x8      core to sram         gray pointer,     ``async_fifo``
                                                            RAM read
lookup answers, 60 bits, x8            sram to core         gray pointer,     ``sram_ctrl``
                                                            RAM read
SRAM reset seen in host                sram to host         two-flop          ``sram_ctrl``
SRAM reset seen in core                sram to core         two-flop          ``sram_ctrl``
FIFO write enables, x24                rx and core          reset level       ``async_fifo``
answer FIFO write enable               sram                 reset level       ``sram_ctrl``
``core_rst`` read by the bridge        core                 reset level       ``core_bridge``
SRAM OE_n from ``pin_oe_n``            sram                 reset level       ``sram_phy``
=====================================  ===================  ================  ================

Two rows are explained here. ``port_down`` is taken from ``rx_rst``, which is the
``host_clk`` request ORed with the power-on and lock-loss reset, so there is
logic in front of its synchroniser. Each input of that OR changes only
between resets, so it cannot produce a pulse that was not a reset, and the
check lists it with that reason. Every status of the SRAM controller that
the host samples (``sram_rst_at_host``, the acknowledge toggle behind
``cmd_busy`` and ``cmd_done``, ``lookups_ready`` and the quiesced level) is
a register in ``sram_clk`` or ``sram_rst`` itself, taken by a two-flop
synchroniser whose only reset is ``host_rst``, so none of them changes
between ``host_clk`` edges.

The pins of the RGMII receive ports are captured in their own ``rx_clk[n]``
and the SRAM data in ``sram_clk``. These are interface timing, covered by
the interface budgets, and are not crossings.

3.3 Timing in the flow
~~~~~~~~~~~~~~~~~~~~~~

nextpnr-ecp5 checks a path between two clocks only when both clocks have a
single common driver through combinational cells. The PLL outputs, the
receive pins and the reference are all separate drivers, so every pair of
domains here is unrelated. For unrelated clocks nextpnr computes no slack and
passes or fails nothing. It prints the worst path of each pair as a
cross-domain path report and a ``Max delay`` line after routing, and it
ignores ``set_false_path``. Every crossing is therefore routed and reported
but never held to a limit by the tool.

The bounds of section 3.1 are checked on the routed log by
``scripts/cdc_check.py --timing``. It reads the last ``Max delay`` block,
maps each clock net to its domain, and fails when a pair's delay is not below
one destination period, when the ``sram_rd_clk`` to ``sram_clk`` pair has no
phase given (``--sram-rd-phase``), or when a line or clock name is not
understood. The worst path of a pair bounds every path of that pair, so one
figure per pair is enough. Paths from or to a pin are reported and left to
the interface budgets. Note that reset assertion paths into ``reset_sync``
are timed in the same pairs and must meet the same bound, which is stricter
than they need.

Each port registers ``core_rst`` once more in ``core_clk`` inside the port's
own MAC (``core_rst_near``). That copy asserts the port's TX and RX FIFO
synchronisers in ``tx_clk`` and ``rx_clk`` and resets the FIFOs' core sides,
which therefore leave reset one core cycle after the core. The floorplan
keeps the copy in the port's region, so a port's reset assertion paths stay
inside that region. Without it, the routed shell placement of
``runs/2026-12-21-shell-placement.md`` took 8.68 and 8.72 ns from the clock
and reset unit to port 0's RX and TX synchronisers, over the 8.0 ns bound.

The largest delay of each pair in the probe run of ``runs/cdc-check.md`` was
4.59 ns (``ref_clk`` into the ``rx_clk[7]`` reset synchroniser), against the
smallest bound of 8.0 ns. Every variant run now checks the routed full
design this way, with the results of section 3.4.

3.4 Structural check
~~~~~~~~~~~~~~~~~~~~

``scripts/cdc_check.py`` elaborates the whole design with yosys, flattens it
and finds every register, RAM port and I/O register whose data, enable or
asynchronous input is driven, through any logic, from a register of another
domain or from an asynchronous pin. A crossing passes only when it lands on
the first stage of a ``sync_bits`` or ``reset_sync`` straight from one
register, or when it matches an entry of the script's crossing list, which
gives each method and its reason. It also fails when a first synchroniser
stage drives anything but the second, when a clock comes from logic, when a
cell cannot be seen into, and when a list entry matches nothing in the full
design. The check runs with ``python3 scripts/cdc_check.py`` and its bad
inputs with ``python3 scripts/cdc_check.py --cases tests/cases/cdc``.

The check is structural. It does not prove that held data is sampled only
after its toggle, that a pointer is really gray coded, or that two
independent bits are used independently. Those rules are kept by the shared
``handshake`` and ``async_fifo`` modules and the command channel of
``sram_ctrl``, and covered by their unit testbenches.

Every output of a ``reset_sync`` is also followed into its own clock domain,
where the crossing search sees no crossing (section 3.5). Its loads in other
domains are crossings like any other, and one that does not land on a
synchroniser is reported as a reset output used as data. The registers that
a reset clears asynchronously are followed to their readers in the same
clock (section 3.6).

The current state is listed below. The counts come from ``make cdc`` on
the RTL of d4bb20c (``runs/2026-12-25-cleared-registers.md``).

=========================================================  ============================================
Item                                                       State
=========================================================  ============================================
Every crossing of the design found and listed              met, 828 (tag) and 838 (tunnel), 321 and
                                                           329 of them registers cleared
                                                           asynchronously and read in their clock
Bad inputs rejected, 28 cases                              met
``sram_ctrl`` status into ``host_clk``, each from one      met
register through ``sync_bits``
Reset outputs read as data only where listed               met, no known miss
Registers cleared asynchronously read outside their        met, no known miss
reset only where listed
Routed delays of the full design within their bounds,      met in release 1.0, 56 pairs on all eight
64 tenants                                                 seeds (``runs/2026-12-23-release-1.0.md``)
Routed delays of the full design within their bounds,      met, 56 pairs with 0 errors on every
128 tenants                                                routed seed of release 1.1, both
                                                           variants
                                                           (``runs/2026-12-24-release-1.1.md``)
=========================================================  ============================================

3.5 Reset outputs read as data
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A ``reset_sync`` releases on an edge of its own clock but asserts as soon as
its input does, so in its own domain the output is safe only as a reset. The
check forces each output to its asserted level and evaluates every register,
RAM port, I/O register and pin that it reaches through logic, with every
other signal unknown. A load counts as a reset use when it is an
asynchronous reset or load, a synchronous reset or the reset of an I/O
register, or when the register's next value is then a constant whatever the
other inputs are (a flip-flop cleared by ``if (rst)``, a valid gated low in
reset). A register set asynchronously by a reset and fed only by resets and
constants asserts with it, so it is forced and followed in the same way
(``pin_oe_n``, the ``loaded`` flag of ``delay_stepper``). A register that
takes a reset on the clock edge alone, such as ``unit_reset`` and
``core_rst_near``, changes only on edges, and its loads are not followed. A
reset taken into the first stage of a ``sync_bits`` is synchronised.
``DELAYF`` ``LOADN`` held low is a reset of the delay.

Every other load reads the reset as a level that carries information, for
example a register that holds its value while the reset is asserted or a
status bit. Such a load must match a ``level`` entry of the crossing list,
whose reason says why a sample at the asserting edge cannot go wrong, or an
entry of the script's known-miss list. A known miss is printed with its
reason, ``make cdc`` writes it to the list that ``make ci`` prints, and it
does not fail the check, but an entry of either list that matches nothing in
the full design does. The uses found in the current RTL are listed below.

==============================  ======================  ==========  =======================================
Registers                       Reset output            Verdict     Reason
==============================  ======================  ==========  =======================================
``sram_ctrl`` ``answer_mem``    the answer FIFO's       listed      as above, for the answer FIFO
write enable                    write hold
``core_bridge``, core side      ``core_rst``            listed      ``core_rst`` rises only with
                                                                    ``host_rst_at_core`` or on a SOFT_RESET
                                                                    write, which takes 14 SCLK cycles
                                                                    (105 core cycles) after the command's
                                                                    own write, longer than the 48-cycle
                                                                    window of a command
``sram_phy`` ``u_oe``           ``pin_oe_n``, set by    listed      OE_n only stops the SRAM driving, and
                                ``sram_rst``                        ``sram_rst`` releases the bus drivers
                                                                    of every data pin at once
==============================  ======================  ==========  =======================================

The counter read, the RX FIFO admission and ``drop_rest`` of the TX FIFO
read copies of their resets taken on the clock edge, so each of their
registers sees one value of the reset. The counter read takes its word
under the copy of the acknowledge and decides from the copy of the domain's
reset at the same edge. The captured word has no reset, and neither has the
acknowledge toggle of the read's handshake, so only a reset at the capture
edge can cut the word, and the acknowledge then leaves at that edge or not
at all. That reset reaches ``u_rx_down`` or ``u_tx_down`` before the
acknowledge has crossed and been copied as long as its route there is at
most 56 ns longer than its route to the capture enable, which the routed
check of section 3.8 holds.

The evaluation treats arithmetic on an unknown input as unknown, so a load
behind such logic is reported as data even if it is in fact fixed. A
register that copies a reset on the clock edge takes the assertion through
one stage only, and its loads are not followed here.

3.6 Registers cleared asynchronously
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A register cleared by an asynchronous reset changes as soon as the reset
asserts, between the edges of its own clock. A register of the same clock
that reads it and is not held by the same reset can take a word in which
some bits are cleared and others are not, and several such readers can take
one bit in different cycles. The check therefore works per reset request:
each register, pin or PLL lock from which the asynchronous inputs of the
``reset_sync`` cells are computed, with a register that copies a reset on
the clock edge joined to that reset's request. For each request it asserts
every synchroniser behind it, finds every register that is then cleared
asynchronously, and evaluates each register of the same clock that reads one
of them through logic. The reader passes when its next value is fixed by the
request at once. A memory written from such a register passes when its
write enable is then low. A reader that is fixed only through the request's
copies on the clock edge is judged by the rule of section 3.7. Every other
reader must match a ``cleared`` entry of the crossing list, which names the
request, or a known miss.

The power-on and PLL_SYS lock-loss request asserts every synchroniser of
the design. A reader without any reset is then listed with the reason that
it holds an unknown value after power-up too, and the four-state run shows
that no such value reaches a control output after the release. The other
entries are listed below.

==================================  ===================  ==========  ======================================
Reader                              Cleared register     Verdict     Reason
==================================  ===================  ==========  ======================================
``async_fifo`` ``rd_data``          ``rd_bin``           listed      used only while ``rd_valid`` is set,
                                                                     which the same hold clears at once
``sram_ctrl`` ``answer_port``       arbiter state        listed      used only with ``answer_valid``,
                                                                     cleared at once by the same hold
``sram_ctrl`` ``lk_rsp_valid``,     ``answer_valid``     listed      taken with ``answer_port``, so at most
SRAM-domain request                                                  one port takes the answer, whole; a
                                                                     lost answer is one that the reset
                                                                     drops (section 2.3)
``sram_ctrl`` ``eligible``, core    ``rd_valid``         listed      the request is probed, its answer
request                                                              dropped by the answer hold, and
                                                                     ``port_inflight`` counts it back
``acknowledge_toggle`` of           ``command_ack``      listed      one bit, one reader: the command is
``sram_ctrl``                                                        seen done or lost
``sram_ctrl`` lookup pipeline       valid and state      listed      data used only behind valid bits that
data, ``pin_address``,              registers                        ``sram_rst`` clears at once, or pins
``write_stage1``                                                     that the SRAM ignores from the first
                                                                     edge after the assertion, when CE_N
                                                                     leaves its I/O register high
``sram_ctrl`` ``probe_ring``,       pointers and         listed      an entry written as the reset asserts
``shaper`` ``stage_mem``            valid bits                       is never read, the pointers being
                                                                     cleared with it
``overflow_ways`` ways              ``write_held``       listed      one enable writes the whole entry
``mac_counters`` ``rx_table``,      index registers      listed      the word reads as zero until written
``tx_table``                                                         again, ``rx_written`` or
                                                                     ``tx_written`` being cleared
``mac_counters`` ``rx_done_q``,     ``src_done``         listed      read by its copy alone, and the word
``tx_done_q``                                                        is taken under that copy
``mac_tx_fifo`` ``ready_gray``      write valid, word    listed      one bit changes per frame, so a cut
                                    count                            count is the old or the new one, and
                                                                     the core side reads it again only
                                                                     after ``core_hold`` ends
``mac_tx_fifo`` ``started``,        ``rgmii_tx`` state   listed      loaded again from the ready count
``started_gray``, transmit                                           under ``fifo_hold``, which the same
request                                                              reset sets while ``rgmii_tx`` is
                                                                     held
``mac_counters`` ``rx_capture``,    capture enables      listed      a capture cut by the reset is reported
``tx_capture``                                                       only by an acknowledge toggled at
                                                                     that edge, and the reset reaches the
                                                                     copy of ``rx_down`` or ``tx_down``
                                                                     before that acknowledge is copied
                                                                     (section 3.8)
acknowledge toggles of the          capture enables      listed      one bit read by the toggle alone,
counter reads                                                        which toggles once or not at all;
                                                                     a toggle without its capture is
                                                                     never reported, as above
==================================  ===================  ==========  ======================================

The check is structural and judges each reader alone. The check does not follow a pin that a cleared register
drives, and it trusts each entry's reason, which was found by reading the
RTL.

3.7 Readers held through a clocked copy
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A reader that a request holds only through a copy of the hold taken on the
clock edge is free on the edges before the copy asserts. On those edges it
takes the value that the request has cleared at once beside registers that
the copy has not yet cleared, a pair that is never seen otherwise. If
``frame_ready`` of ``mac_tx_fifo`` compared a ready count cleared at once
with ``started_gray``, still counted, it could be set at a core reset, and
the idle transmitter would start a frame that ends with TX_ER. The ready
count is therefore never cleared. While ``fifo_hold`` is set the started
count is loaded from the synchronised ready count, and the core side is held
until ``fifo_hold`` ends, so both counts are equal at the release in
whichever order the two sides take the hold.

For each request the check therefore takes every register and memory of
section 3.6 that passes only through the request's copies, and reports it
with each register cleared at once that it reads through logic. The report
also names the registers held through a copy that the same reader takes, so
a compare, a count or a pointer difference across the two kinds is seen at
once. Every such reader must match an ``edge`` entry of the crossing list,
which names the request. A reader that takes one cleared flag whose cleared
value reads as no entry can be listed, and one that combines registers
cleared at once with registers cleared on the edge is a fault to mend in
the RTL, by clearing the registers that it uses together from the same
copy. Under the power-on and PLL_SYS lock-loss request every register with
a reset is cleared while the request lasts, so a value taken before a copy
asserts does not outlive it, and those readers are listed together.

The entries are listed below.

==================================  ======================  ==========  ===================================
Reader                              Cleared at once         Verdict     Reason
==================================  ======================  ==========  ===================================
``async_fifo`` ``rd_bin_q``         ``rd_gray_at_wr``       listed      takes the cleared pointer whole,
                                                                        and ``wr_hold_q`` holds
                                                                        ``wr_ready`` low until
                                                                        ``rd_bin_q`` and ``wr_count`` are
                                                                        cleared together. The ready of
                                                                        ``sram_ctrl``'s request FIFOs,
                                                                        which does not take ``wr_ready``,
                                                                        can take one request that the
                                                                        SRAM-domain reset then drops
``async_fifo`` ``wr_count``         written valid, or       listed      reads as no write, as ``wr_bin``
                                    ``ready`` of                        takes none
                                    ``sram_ctrl``
``async_fifo`` ``wr_full``          written valid           listed      read only through ``wr_ready``,
                                                                        which ``wr_hold_q`` holds low
                                                                        until ``wr_full`` is cleared
``async_fifo`` ``mem``              ``wr_bin``, written     listed      the entry at the cleared
                                    data and valid                      ``wr_bin`` is written again
                                                                        before it can be read
``mac_rx_fifo`` output and skid     ``rd_valid``            listed      reads as an empty FIFO, so the
                                                                        output takes the skid entry or
                                                                        nothing
``mac_tx_fifo`` ``entry``,          ``rd_valid``            listed      reads as an empty FIFO
``entry_valid``
``mac_tx_fifo`` and ``rgmii_tx``,   ``state``, ``count``    listed      GAP with count zero starts no
transmit request                    of ``rgmii_tx``                     frame and takes no data entry
``access_check`` request and        ``ready``,              listed      reads as a request not taken or
answer registers, core request      ``lk_rsp_valid``                    no answer, and the unit reset
                                                                        one edge later clears the rest
==================================  ======================  ==========  ===================================

The check judges the reader's own next value only. What a reader passes on
in the cycle before its copy clears it is not followed, so a listed reason
must cover the registers that read it.

3.8 Reset races held on the routed layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Two mends in the MAC depend on one load of a reset being reached no later
than a bound after another load of the same reset. The structural check of
sections 3.5 to 3.7 cannot see a route, so ``flow/reset_routes.py`` writes
the routed arcs of these resets after routing in the shell placement and in
every variant run, and ``flow/reset_budget.py`` holds each MAC's races to
the bounds below. A seed, or the shell placement, whose races are over their
bound, or whose arcs are missing, unrouted or not understood, fails
``flow-seeds``. The arcs through a LUT count the LUT as 0.5 ns on the late
side and as no delay on the early side, so that each figure errs towards a
longer lateness. Each bound allows 1 ns for each flip-flop that the race
passes (set to output, clock to output or setup) and 2 ns of insertion skew
between two primary clock networks, which nextpnr does not time (section
1.2).

Counter read against its domain reset (``rx read`` and ``tx read``, per
MAC). The acknowledge toggle of the read's handshake has no reset, so a
domain reset never changes it. A reset that reaches ``rx_read_capture`` or
``tx_read_capture`` at a capture edge can cut the captured word and still
let the toggle change at that edge. The host's first synchroniser stage can
take the change at once, its second one host cycle later, the done pulse one
later and its copy ``rx_done_q`` one later, so the read logic can take the
word three host periods after the capture edge. By then the same reset must
have set ``rx_down_q``. A reset can cut the capture at its enable or at
the registers that select the captured word (the written bits and the read
index), so the figure is the latest arc of the reset to the three
``u_rx_down`` flip-flops less its earliest arc to any register of the
counters in the receive domain that it clears, plus the arc from
``u_rx_down`` to ``rx_down_q``:

=========================================================  ==========
Term                                                       ns
=========================================================  ==========
three host periods                                         60.00
``u_rx_down`` set to output, ``rx_down_q`` setup           -2.00
insertion skew of ``rx_clk`` or ``tx_clk`` and             -2.00
``host_clk``
Bound                                                      56.00
=========================================================  ==========

Transmit hold against the core reset (``tx hold``, per MAC). The core side
of the TX FIFO waits for ``fifo_hold`` (section 3.7), which the transmit side
sets from ``core_rst_near`` through ``u_core_at_tx``. The wait holds only
while ``fifo_hold`` comes back to ``u_core_hold`` before the core side's own
hold ends, which is at the earliest two core periods after ``core_rst_near``
falls. ``core_rst`` lasts at least three host cycles in the device: a
lock-loss pulse of any length holds ``host_rst`` for at least two host
periods, ``core_request`` for one more, and ``u_core_rst`` for two more
core periods; a SOFT_RESET bit lasts from one register write to the next.
The figure is the arc of ``core_rst_near`` to the three ``u_core_at_tx``
flip-flops less its way through the LUT to ``u_core_hold``, plus the way
back: ``u_core_at_tx`` through the LUT to ``u_fifo_hold``, ``u_fifo_hold``
to ``fifo_hold``, and ``fifo_hold`` through the LUT to ``u_core_hold``.

=========================================================  ==========
Term                                                       ns
=========================================================  ==========
shortest ``core_rst``, three host periods                  60.00
core side's release, two core periods                      21.33
wait for the ``tx_clk`` edge that sets ``fifo_hold``       -8.00
four flip-flops (``u_core_at_tx`` and ``u_fifo_hold``      -4.00
set, ``fifo_hold`` setup and clock to output)
insertion skew of ``core_clk`` and ``tx_clk``              -2.00
Bound                                                      67.33
=========================================================  ==========

The MAC bench shows both at the level of the RTL: the counter reads with the
synchroniser reset 2, 20, 40, 56 and 80 ns late, each after a read of
another counter, and the transmit hold with the core reset reaching
``u_core_at_tx`` up to 80 ns late while the reset lasts 12 core cycles and
up to 64 ns late while it lasts 6, the shortest that the device makes
(doc/spec/mac.rst section 11.9). The bench does not tear a captured word,
which only a real edge can, so it passes at 80 ns, and the bound of the
counter read comes from the count above. The bound of the transmit hold is
cautious by about one core cycle: a probe of the bench, not kept, passed
routes of 72 and 80 ns with the 6-cycle reset, and with a 3-cycle reset,
shorter than the device makes, lost the frame after the release at 72 and
80 ns. ``tests/cases/flow/reset_budget``
holds a good arcs file and eight bad ones (a receive reset 70 ns late at its
synchroniser, one 56.5 ns late that is within the bound against the capture
enable but not against a written bit, a core reset 80 ns late at
``u_core_at_tx``, an arc without a routed delay, a missing MAC, a capture
enable on a net of its own, a script failure and a cut file), each of which
the check fails. ``make flow-reset-races`` checks the arcs of every routed
run in a build folder again, for runs whose stage ran an earlier version of
the check.
