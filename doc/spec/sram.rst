.. ==========================================================================
.. sram.rst : SRAM controller, lookup arbiter and SRAM interface
.. ==========================================================================

7. SRAM Controller
==================

The SRAM controller ``sram_ctrl`` serves the eight lookup ports and the table
commands of the register file from one 512K x 36 pipelined SRAM. It runs in
``sram_clk`` and holds the lookup FIFOs to and from ``core_clk``, the round
robin arbiter, the overflow ways, the ``sram_clk`` mirror of the active
generation bits and both ends of the command channel from ``host_clk``.
Every address, control and data register at the pins is an I/O cell clocked
by ``sram_clk``, and the SRAM clock pin carries ``sram_rd_clk``.

7.1 Ports
---------

The ports of ``sram_ctrl`` are listed below. Arrays are packed with port
``n`` in slice ``n``. Every output toward the core is driven from a register.

=====================  ==========  ====  ==========  ==========================================
Port                   Width       Dir   Clock       Meaning
=====================  ==========  ====  ==========  ==========================================
``sram_clk``           1           in                125 MHz, PLL_SRAM CLKOP
``sram_rd_clk``        1           in                125 MHz, PLL_SRAM CLKOS, SRAM clock pin only
``sram_rst``           1           in    sram_clk    domain reset, asynchronous assert
``host_clk``           1           in                50 MHz
``host_rst``           1           in    host_clk    register file reset
``core_clk``           1           in                93.75 MHz
``core_rst``           1           in    core_clk    core reset
``cmd_start``          1           in    host_clk    one-cycle pulse, taken only while not busy
``cmd_op``             3           in    host_clk    1 WRITE_BUCKET, 2 WRITE_OVERFLOW,
                                                     3 SET_ACTIVE, 4 LOAD_ACTIVE
``cmd_tenant``         7           in    host_clk    tenant of the command
``cmd_bucket``         17          in    host_clk    bucket index
``cmd_slot``           4           in    host_clk    overflow slot
``cmd_data``           128         in    host_clk    bucket in 107:0, overflow way in 53:0,
                                                     SET_ACTIVE value in 0, LOAD_ACTIVE bit t
                                                     for tenant t
``cmd_busy``           1           out   host_clk    a command is outstanding
``cmd_done``           1           out   host_clk    one-cycle pulse, the command took effect
``sram_rst_at_host``   1           out   host_clk    the SRAM domain is in reset
``quiesce_req``        1           in    host_clk    stop between bursts, level
``quiesce_ack``        1           out   host_clk    stopped, no burst in progress
``lookups_ready``      1           out   host_clk    STATUS bit 13
``lk_req``             8 x 67      in    core_clk    lookup requests (section 3.9)
``lk_req_valid``       8           in    core_clk
``lk_req_ready``       8           out   core_clk    request taken in this cycle
``lk_rsp``             8 x 60      out   core_clk    lookup responses (section 3.9)
``lk_rsp_valid``       8           out   core_clk    one cycle per response
``sram_clk_out``       1           out               SRAM clock pin
``sram_a``             19          out               address
``sram_dq``            36          io                data
``sram_ce_n``          1           out               chip enable
``sram_we_n``          1           out               write enable
``sram_adv_ld_n``      1           out               advance or load, driven low
``sram_oe_n``          1           out               output enable
=====================  ==========  ====  ==========  ==========================================

``cmd_start`` samples the other ``cmd_*`` inputs, which need not be held
afterwards. ``cmd_busy`` rises in the next cycle and falls either with
``cmd_done`` or, without it, when ``sram_rst_at_host`` rises. In the second
case the command may or may not have taken effect, and the register file
treats it as lost. ``cmd_done`` is given only after the command has taken
effect, and it wins when it comes in the same cycle as ``sram_rst_at_host``.
A ``cmd_start`` while ``sram_rst_at_host`` is high is dropped.

Every output in ``host_clk`` is a register, or the AND of two, whose only
asynchronous reset is ``host_rst``, so the register file samples no signal
that changes between ``host_clk`` edges. ``sram_rst_at_host`` is ``sram_rst``
through a two-stage synchronizer, so it rises two or three ``host_clk``
cycles after ``sram_rst`` and falls as long after the SRAM domain leaves
reset. A command started in that first window is still dropped by the
controller and reported lost. An ``sram_rst`` must last at least 100 ns,
which every source in the clock and reset plan does by a wide margin,
because a command launched just before a shorter reset could take effect
after it, and its acknowledge could then end the next command.

``quiesce_ack`` is high while ``quiesce_req`` is high and the controller has
finished its burst and starts no new one. ``lookups_ready`` rises after
LOAD_ACTIVE has executed and the reset hold-off of section 5 has passed, and
is low whenever ``sram_rst_at_host`` is high. Both are gated by
``sram_rst_at_host`` after their synchronizers.

The SRAM clock pin is ``sram_clk`` at the top level (section 2.5). It is
named ``sram_clk_out`` here because ``sram_clk`` is the controller's own
clock.

7.2 Operation
-------------

A probe reads the three words of one bucket on three consecutive cycles.
The arbiter grants one probe at a time in round robin over the ports whose
request FIFO holds a request and whose response FIFO has room for every
answer still owed, so every busy port gets at least one probe in eight. The
next probe is fetched while the current one is on the bus, and probes follow
each other without a gap. The operations of the sequencer are listed below.

==================  ================  =================================================
Operation           Bus cycles        Notes
==================  ================  =================================================
probe               3 reads           back to back with the next probe or a write
WRITE_BUCKET        2 idle, 3         the idle cycles turn the data bus around, the
                    writes, 1 idle    acknowledge follows the last word by 4 cycles
WRITE_OVERFLOW,     none              wait until no probe is in flight, write, then
SET_ACTIVE,                           acknowledge in the next cycle
LOAD_ACTIVE
==================  ================  =================================================

A table command waits at most for the probe on the bus and is then served
before the next probe. The mirror and the overflow ways therefore change only
between a probe's compare and the next probe's first read (section 5.2).

The read data of a probe is registered in ``sram_clk`` 7 cycles after its
address register is loaded (``READ_STAGES``). The compare then takes four
cycles. The first reads the mirror group of sixteen tenants that holds each
bucket way's tenant, the second the tenant's own bit and the key compares,
the third forms the match, and the fourth waits for the overflow ways. The
answer is registered in the next cycle. An idle controller answers a request
about 23 ``sram_clk`` and 4 ``core_clk`` cycles after the access check hands
it over.

The overflow ways are held in four DP16KD blocks as 256 sets of four slots.
Set ``s`` serves every bucket whose low eight bits are ``s``, and each slot
holds a 54-bit way and the upper nine bits of its bucket index. The two rows
of a set are read four and three cycles before the bucket's last SRAM word is
registered, timed from the issue of the probe, registered once more because
the block RAM's own clock to output takes 4.26 ns, and pass one after the other
through the same compare: the bucket tag, the key, the tenant and the active
generation of the way's tenant from the mirror, as for the bucket ways. The
matches of both rows are registered, and the first match in slot order
wins, after way 0 and way 1. The generations are
therefore read from the mirror at compare time, and no command has to
recompute them.

``quiesce_ack`` is given only with the sequencer idle, no write word still
to be driven and no command half done. An SRAM-domain reset clears the
sequencer, the lookup FIFOs and the mirror. It never clears the overflow
ways, which like the SRAM hold table contents and start free from
configuration. Registers that carry only data (the address and write word
registers, the probe descriptors, the compare pipeline and the overflow
RAMs) have no reset, and each is qualified by a valid or state bit that
has one.

The answers of all eight ports share one DP16KD, because they are written
one at a time in ``sram_clk``. Each port has four entries and its own gray
pointers, and a round robin in ``core_clk`` reads one answer a cycle from
the ports that hold one, a port just served sitting out one cycle. Answers
come at most one every three ``sram_clk`` cycles (2.25 ``core_clk``
cycles), so an answer waits at most two ``core_clk`` cycles for the round
robin. Either reset clears every pointer, as in ``async_fifo``.

The lookup port outputs toward the core are registers in ``core_clk``. The
SRAM-domain reset reaches them through a two-stage synchronizer, so they
never change between ``core_clk`` edges. ``lk_req_ready`` falls within three
``core_clk`` cycles of the reset, and a request taken in those cycles is lost
with the FIFO, as section 3.9 allows.

7.3 Interface timing budget
---------------------------

Every address, control and data pin has its registers in its I/O cell, all
clocked by ``sram_clk``. Address and control leave through ODDRX1F cells with
``D0`` = ``D1``, write data through ODDRX1F cells in the same way, and read
data is captured by IDDRX1F cells on the rising edge of ``sram_clk`` into a
fabric register in the same clock. An ECP5 I/O cell has one clock for its
input and output registers, so the phase needed for the read capture is put
on the SRAM clock instead. The SRAM clock pin leaves through an ODDRX1F on
``sram_rd_clk`` with ``D0`` = 1 and ``D1`` = 0, so it rises ``P`` x 166.7 ps
after ``sram_clk`` (``P`` = ``SRAM_RD_PHASE``, 29 in ``tie_shell``, which
gives 4.83 ns). Each data pin also has its own output-enable register in
its I/O cell, which drives the pad's tristate control through a BB buffer
(section 7.3.4).

The SRAM registers address and control at its clock edge ``n``. Read data
leaves its output register at edge ``n`` + 1 and is valid at edge ``n`` + 2,
and write data is taken at edge ``n`` + 2, so a read and a write use the
data bus in the same cycle. A write burst is followed by one idle cycle,
because the last write word is still driven after the SRAM edge at which a
read issued in the next cycle would start driving.

7.3.1 Figures
.............

The figures of the budget are listed below. Those marked DB come from the
Trellis timing database for speed grade 8 and the probe run, as collected in
section 1 of ``doc/interface_budgets.rst``. Those marked assumed have no
datasheet or tool run behind them, and the SRAM figures must be checked
against the part that is fitted. The insertion delay of the clock network is
the same for every I/O cell on one clock and cancels in each path below,
because the SRAM clock and the capture clock come from one PLL. The
difference between its two outputs at the I/O cells is ``t_pll``.

=========================================  ==========  =============  =======
Figure                                     Symbol      Min, max (ns)  Source
=========================================  ==========  =============  =======
ODDRX1F clock to pad (0.74 cell, 0.10      t_out       2.66, 3.04     DB
route, 1.82 to 2.19 LVCMOS33 buffer)
skew between two ODDRX1F outputs           t_skew      0.3            assumed
PLL_SRAM CLKOP to CLKOS skew at the I/O    t_pll       0.3            assumed
cells, clock network included
board trace, each way                      t_board     0.3, 0.7       assumed
trace skew between SRAM signals            t_trace     0.2            assumed
SRAM setup and hold                        t_s, t_h    1.4, 0.4       assumed
SRAM clock to data valid                   t_co        3.2            assumed
SRAM data hold after clock                 t_doh       1.0            assumed
SRAM clock to high impedance, to drive     t_chz       1.0, 3.0       assumed
pad to IDDRX1F (0.92 to 0.97 buffer,       t_in        1.07, 1.12     DB
0.15 route)
IDDRX1F setup and hold                     t_su, t_hd  0.31, 0.20     DB
bus driver, enable register to pad (0.76   t_oe        2.97, 3.40     DB
cell, 0.10 route, 2.11 to 2.54 LVCMOS33
tristate buffer)
=========================================  ==========  =============  =======

7.3.2 Paths
...........

Times are counted from the ``sram_clk`` edge ``E`` at which the address, or
the write word, leaves its ODDRX1F, with ``phi`` the lag of the SRAM clock
(``P`` x 0.1667 ns). The read data of that address is captured at ``E`` +
24 ns. In the two turnaround rows ``E`` is the edge at which the last read
address, or the last write word, leaves the I/O cell. The budget for each
path is derived below, at ``P`` = 37 (``phi`` = 6.17 ns) and at the
committed ``P`` = 29 (4.83 ns), which centres the read capture.

============================  ==========================================  =======  =======
Path                          Arithmetic                                  P = 37   P = 29
============================  ==========================================  =======  =======
address and control setup     phi - t_skew - t_pll - t_trace - t_s        3.97 ns  2.63 ns
                              = phi - 2.2
address and control hold      8.0 - phi - 0.3 - 0.3 - 0.2 - 0.4           0.63 ns  1.97 ns
write data setup              as address, from its own ODDRX1F            3.97 ns  2.63 ns
write data hold               as address, the driver turns off later      0.63 ns  1.97 ns
read data valid from          E + 8.0 + phi + 3.04 + 0.7 + 3.2 + 0.7
                              + 1.12 = E + phi + 16.76
read data valid until         E + 16.0 + phi + 2.66 + 0.3 + 1.0 + 0.3
                              + 1.07 = E + phi + 21.33
read capture setup            24.0 - (phi + 16.76) - t_pll - t_su         0.46 ns  1.80 ns
                              = 6.63 - phi
read capture hold             (phi + 21.33) - 24.0 - t_pll - t_hd         3.00 ns  1.66 ns
                              = phi - 3.17
read then write turnaround    driver on at E + 32 + 2.97 + 0.3, SRAM off  6.36 ns  7.70 ns
                              at E + 16 + phi + 3.04 + 0.7 + 3.0
write then read turnaround    SRAM on at E + 8 + phi + 2.66 + 0.3 + 1.0,  6.03 ns  4.69 ns
                              driver off at E + 8 + 3.40 + 0.7
============================  ==========================================  =======  =======

Every margin is positive over the full range of the figures, and no path
depends on a routed fabric delay. The driver rises one cycle before the
first write word and falls after the last, so ``t_oe`` enters only the
turnaround rows and never the write data window. The smallest margins are the read setup and the
address hold, which shrink as ``phi`` grows. ``SRAM_RD_PHASE`` = 29, the
committed phase, leaves at least 1.66 ns on every path, where 37 would leave
0.46 ns on the read setup. The phase is a parameter of ``tie_shell``.

Without the idle cycle after a write burst the write then read row loses
8 ns, and the SRAM would drive into the last write word.

The placed shell contributes no routed figure to these paths, because
nextpnr gives the clock network zero delay and times no path inside an I/O
cell. What placement must keep is every SRAM register in its I/O cell. A
register left in the fabric would show as the line ``Max delay posedge
<sram_clk net> -> <async>`` of nextpnr's log, so ``flow/report.py timing
--no-pin-path`` fails the shell placement and each variant run when that
line is present for ``sram_clk``. It also fails when the log has no
cross-domain delays at all or the report has no ``sram_clk``, so a missing
figure is never taken as a pass. This check replaces the 3.8 ns limit on
the route of the earlier fabric bus driver. The rows above are evaluated
again for every routed run, with the routes between each I/O cell and its
pad in place of the probe figures (``doc/interface_budgets.rst`` section 4).

7.3.3 Testbench sweep
.....................

The phase was swept in the unit testbench, with the SRAM model at t_co =
3.2 ns and t_doh = 1.0 ns, 3.0 ns from every ODDRX1F to the SRAM and
1.25 ns back to the IDDRX1F. The table below gives the result of each run
of ``tb/unit/sram/run.sh +phase=N`` on the committed RTL.

====================  =========================================================
SRAM_RD_PHASE         Result
====================  =========================================================
0 to 8                4 passed, 9 failed, read data one cycle off
9 to 16               5 passed, 8 failed, read data one cycle off
17 to 45              13 passed, 0 failed
46 and 47             12 passed, 1 failed, SRAM model hold errors
====================  =========================================================

The failures below 17 mark where the read word moves past the capture edge,
and those from 46 mark the address hold at the SRAM model. The committed
value 29 sits 12 steps (2.0 ns) from the first edge and 17 steps (2.83 ns)
from the second, and 37 sits 20 steps (3.33 ns) and 9 steps (1.5 ns) from
them, in this simulation, which has none of the spread of the budget above.

7.3.4 I/O cell packing
......................

What nextpnr-ecp5 0.11 packs into an I/O cell was read from its packer
source (``ecp5/pack.cc``) and tried on small designs on SRAM pins of the
pinout, placed and routed in full (not out of context). The results are
listed below (``runs/2026-12-22-sram-controller.md`` and
``runs/2026-12-22-sram-output-enable.md``).

==================================================  ==========================================
Tried                                               Result
==================================================  ==========================================
ODDRX1F data and IDDRX1F capture on one pin,        packed into one IOLOGIC, mode
one clock                                           ``IDDRX1_ODDRX1``
ODDRX1F on one clock, IDDRX1F on another            error, the IOLOGIC has conflicting clocks
flip-flop with ``syn_useioff`` driving an output    packed as the output register (SIOLOGIC on
                                                    the bottom edge)
flip-flop with ``syn_useioff`` driving the          error, yosys merges the equal enable
tristate control of two pins                        registers into one
``syn_useioff`` and ``keep`` on the ``always_ff``   36 registers kept, but not packed, because
of each pin, inferred tristate                      nextpnr puts an inverter LUT between an
                                                    inferred tristate's enable and the pad
as above, register driving ``T`` of a BB buffer,    error, the IOLOGIC has conflicting LSR
ODDRX1F and IDDRX1F without reset                   signals
as above, ODDRX1F and IDDRX1F on ``sram_rst``       packed, each register in its pin's IOLOGIC
==================================================  ==========================================

The committed RTL uses the last row. The attribute must sit on the
``always_ff`` block, not on the variable, for yosys to keep the 36 cells.
The register holds the tristate control itself (high releases the bus), so
it reaches ``T`` with no gate between. The yosys cell library of the flow
does not declare BB, so ``sram_phy.sv`` declares it as a black box for
synthesis, and ``synth_ecp5`` maps it to TRELLIS_IO. An I/O cell has one
reset line, so the ODDRX1F and IDDRX1F of every data pin are reset with
``sram_rst`` like the enable register. This clears the write word and the
captured word while the SRAM domain is in reset, which no transfer can
observe. Packing the whole shell with the register stub places all 59 SRAM
I/O cells this way, with 124 IOLOGIC in use as before.

7.4 Lookup budget check
-----------------------

The lookup budget of section 9.2 assumes three SRAM cycles a probe and four
a host bucket write. The controller issues probes back to back, and the unit
testbench measured 41.6 million lookups a second from eight saturated ports,
which is the 41.67 million of three cycles a probe. A bucket write takes six
cycles here, two idle, three writes and one idle, and a WRITE_OVERFLOW, SET_ACTIVE or
LOAD_ACTIVE stops probes for at most 15 cycles while the pipeline drains.
The corrected figures are listed below.

==============================================  ==============  ===============
Item                                            Cycles/s        Share of 125 M
==============================================  ==============  ===============
Available at 70% efficiency                     87.5 M          70.0%
Probes, 23.81 M x 3                             71.4 M          57.1%
Host bucket writes, at most 130 k/s x 6         0.78 M          0.6%
Overflow writes, at most 195 k/s x 15           2.9 M           2.3%
Total used                                      75.1 M          60.1%
==============================================  ==============  ===============

An overflow write is four QSPI register writes, so it cannot come faster than
once every 5.1 us. The total is 86% of the derated figure, so the budget
still holds. The 15 cycles are counted in the RTL from the cycle after the
last probe's third read to the first read of the next probe, and they are
set by the last answer, which leaves the compare 12 cycles after that read. Commits add one register command per drain period and are left
out. The share of each port under round robin is unchanged.

7.5 Clock crossings
-------------------

The crossings inside ``sram_ctrl`` are listed below.

=====================  ===========  ===========  ====================================
Signal                 From         To           Method
=====================  ===========  ===========  ====================================
lookup requests        core_clk     sram_clk     ``async_fifo``, 4 entries a port
lookup responses       sram_clk     core_clk     one block RAM, 4 entries a port,
                                                 gray pointers a port, then a register
table command          host_clk     sram_clk     word held from the request toggle
                                                 until the acknowledge
command request        host_clk     sram_clk     toggle, ``sync_bits``
command acknowledge    sram_clk     host_clk     toggle, ``sync_bits``
host reset             host_clk     sram_clk     ``reset_sync``, resets the toggles
SRAM-domain reset      sram_clk     host_clk     ``sync_bits``, ``sram_rst_at_host``
SRAM-domain reset      sram_clk     core_clk     ``sync_bits``
lookups accepted       sram_clk     core_clk,    ``sync_bits``, ``lookups_ready``
                                    host_clk
quiesce request        host_clk     sram_clk     ``sync_bits``
quiesced               sram_clk     host_clk     ``sync_bits``, ``quiesce_ack``
=====================  ===========  ===========  ====================================

The command word is held for at least two ``sram_clk`` cycles before the
request toggle is seen and until the acknowledge, so any routed delay below
16 ns is safe. The toggles in ``sram_clk`` are reset only through the host
reset, because an acknowledge toggle cleared by ``sram_rst`` alone would
look like an acknowledge to the host. Read data crosses no clock, since it
is captured in ``sram_clk``.

7.6 Reset behaviour
-------------------

The table below gives what each reset does to the controller.

================  ============================================================
Reset             Effect
================  ============================================================
``sram_rst``      Sequencer, mirror, hold-off, probe pipeline and every lookup
                  FIFO are cleared, the command in flight is lost and
                  ``sram_rst_at_host`` rises. Overflow ways and the toggles of
                  the command channel are kept. Lookups resume after
                  LOAD_ACTIVE and the hold-off.
``core_rst``      The lookup FIFOs are cleared and the core-side registers
                  reset. Probes already fetched still run and their answers
                  are dropped by the held FIFO, which needs the reset to last
                  at least 32 ``sram_clk`` cycles (256 ns).
``host_rst``      Both ends of the command channel are reset, and a command in
                  flight may still take effect.
================  ============================================================

7.7 Verification
----------------

The unit testbench ``tb/unit/sram/tb_sram_ctrl.sv`` drives the controller
against ``tb/models/sram_model.sv`` with the board delays of section 7.3 and
checks every answer against a reference built from the SRAM model's contents,
the overflow ways and the mirror. An answer may match the table before any
command that was still open, or started, while its request was outstanding.
Monitors check, in every test, that the mirror and the overflow ways never
change with a probe in flight, that quiesce is never reported inside a burst,
that the SRAM model sees no setup, hold or control error, and that the data
bus is never driven from both ends. The
tests are listed below. ``tb/unit/sram/run.sh`` runs them under Verilator,
and ``tb/unit/sram/faults.sh`` plants fourteen faults in the RTL that the
tests must catch.

=================================  ===========================================
Test                               Checks
=================================  ===========================================
``request_after_reset``            requests held from the first cycle after
                                   reset until LOAD_ACTIVE and the hold-off
``way_order_and_generations``      way 0, way 1, overflow order, generations,
                                   tenants, both lookup kinds, an overflow way
                                   of another bucket in the same set
``full_rate_eight_ports``          12,000 random lookups from eight saturated
                                   ports, at least 38 M lookups a second in
                                   all, each port within two lookups of its
                                   share and every answer within
                                   ``RSP_TIMEOUT``
``write_atomic_against_lookups``   bucket rewritten 40 times under lookups of
                                   that bucket, never a torn answer
``second_update_after_sync``       update, commit, sync, second update: A, C
                                   and D hit, B misses
``old_generation_during_drain``    a destination lookup in the old generation
                                   after SET_ACTIVE
``reset_mid_write``                reset inside a write burst, no acknowledge,
                                   a request in the first cycle after reset
``quiesced_reset``                 quiesce waits for the write burst to finish
``quiesce_under_traffic``          quiesce and reset eight times under full
                                   traffic
``reset_mid_lookup``               reset under full traffic, no answer from
                                   before the reset
``destination_after_reset``        no destination request taken within
                                   ``DST_BOUND`` of a source answer across a
                                   reset
``commands_under_traffic``         SET_ACTIVE and WRITE_OVERFLOW between probes
                                   under full traffic
``sram_pins``                      SRAM model errors and bus contention
=================================  ===========================================

In ``full_rate_eight_ports`` the share of a port is its answers counted from
the latest first answer of any port to the earliest last one, the only time
in which all eight ports are busy. It must be within two lookups of
125 M / 3 / 8 = 5.21 M lookups a second (sections 7.2 and 9.2), which is not
derated to 70% because the case sends no host command and the SRAM model
has no wait state. The two lookups cover the ends of the count and the
answer round robin. The wait of a request is measured from the first cycle
in which it is presented to its answer, and the longest wait of each port
must stay within ``RSP_TIMEOUT`` (section 4.7.6). The figures of one run of
``tb/unit/sram/run.sh`` on the RTL of commit 3a75dc5 are listed below.

===================================  ==========================================
Figure                               Result
===================================  ==========================================
Time with all eight ports busy       287.6 us
Lookups a port in that time          1,498 (ports 0 to 4, 6, 7) and 1,499
                                     (port 5), 1,498.1 expected
Rate a port                          5.208 to 5.212 M lookups a second
Longest wait                         71 to 86 ``core_clk`` cycles
===================================  ==========================================

Both checks were seen to fail on two arbiter faults that ``faults.sh``
plants, and which the case passed before the checks were added. With a
fixed priority in place of the round robin, ports 3 to 7 waited up to 19,189
cycles, and some ports had all their answers before others had their first.
With port 7 granted out of turn, port 7 had 15.17 M lookups a second and
every other port 3.78 M, while no wait exceeded 113 cycles. The wait bound
therefore catches only a port held back for more than ten times its
measured wait, and the share check is the one that sees an uneven arbiter.

7.8 Resources
-------------

The controller was synthesized alone with ``synth_ecp5``, with its I/O cells,
and packed out of context with the I/O cells replaced by fabric registers
(``runs/2026-12-22-sram-controller.md``). It uses the cells listed below.
The parts are from the overflow ways and one request FIFO synthesized alone,
and the rest is the difference. The estimate for the unit is 2,500 LUTs and
4 block RAMs.

==========================================  ========  ========================
Part                                        LUT4      Other
==========================================  ========  ========================
overflow ways, 256 sets of 4 in block RAM   528       826 flip-flops, 4 DP16KD
request FIFOs, 8 of 4 entries               344       136 TRELLIS_DPR16X4
answer buffer, sequencer, compare, mirror,  about     2 DP16KD,
pin registers, arbiter, command channel     1,580     17 TRELLIS_DPR16X4
Total, flattened                            2,448     3,466 flip-flops,
                                                      153 TRELLIS_DPR16X4,
                                                      60 CCU2C, 6 DP16KD,
                                                      no multiplier
Packed                                      3,514     TRELLIS_COMB, and 153
                                                      TRELLIS_RAMW
==========================================  ========  ========================

The unit is still about 1,010 logic cells above its estimate and uses two
block RAMs more. The largest part left is the request FIFOs, whose 136
distributed RAM cells pack to 544 logic cells and take the LUTs of 136 more
slices as write ports. Each of the eight ports writes its own request FIFO
in ``core_clk``, so one block RAM would need a shared write port and a 67-bit
8:1 multiplexer in front of it, which would cost most of what it saves.
