.. ==========================================================================
.. sram.rst : SRAM controller, lookup arbiter and SRAM interface
.. ==========================================================================

7. SRAM Controller
==================

The SRAM controller ``sram_ctrl`` serves the eight lookup ports and the table
commands of the register file from one 512K x 36 pipelined SRAM. It runs in
``sram_clk`` and holds the lookup FIFOs to and from ``core_clk``, the round
robin arbiter, the overflow ways, the ``sram_clk`` mirror of the active
generation bits and both ends of the command handshake from ``host_clk``.
Its output registers and input registers at the pins are I/O cells.

7.1 Ports
---------

The ports of ``sram_ctrl`` are listed below. Arrays are packed with port
``n`` in slice ``n``. Every output toward the core is driven from a register.

=====================  ==========  ====  ==========  ==========================================
Port                   Width       Dir   Clock       Meaning
=====================  ==========  ====  ==========  ==========================================
``sram_clk``           1           in                125 MHz, PLL_SRAM CLKOP
``sram_rd_clk``        1           in                125 MHz, PLL_SRAM CLKOS, read capture only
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
treats it as lost. ``sram_rst_at_host`` is asserted asynchronously with
``sram_rst`` and released three ``host_clk`` cycles after the SRAM domain
leaves reset. A ``cmd_start`` while ``sram_rst_at_host`` is high is dropped.

``quiesce_ack`` is high while ``quiesce_req`` is high and the controller has
finished its burst and starts no new one. ``lookups_ready`` rises after
LOAD_ACTIVE has executed and the reset hold-off of section 5 has passed, and
falls with ``sram_rst_at_host``.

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
SET_ACTIVE,                           refresh the overflow ways' generations in 21
LOAD_ACTIVE                           cycles before the acknowledge
==================  ================  =================================================

A table command waits at most for the probe on the bus and is then served
before the next probe. The mirror and the overflow ways therefore change only
between a probe's compare and the next probe's first read (section 5.2).

The read data of a probe is registered in ``sram_clk`` 7 cycles after its
address register is loaded (``READ_STAGES``). The compare then takes four
cycles. The first reads the mirror group of sixteen tenants that holds each
bucket way's tenant, the second the tenant's own bit and the key compares,
the third forms the match, and the fourth waits for the overflow ways, whose
compare and first-match selection run alongside. The answer is registered in
the next cycle. An idle controller answers a request about 23 ``sram_clk``
and 4 ``core_clk`` cycles after the access check hands it over. The active
generations of the overflow ways are held in registers that the refresh
recomputes after every command that changes the mirror or an overflow way.

``quiesce_ack`` is given only with the sequencer idle, no write word still
to be driven and no command half done. An SRAM-domain reset clears the
sequencer, the lookup FIFOs and the mirror. It never clears the overflow
ways, which like the SRAM hold table contents and start free from
configuration.

The lookup port outputs toward the core are registers in ``core_clk``. The
SRAM-domain reset reaches them through a two-stage synchronizer, so they
never change between ``core_clk`` edges. ``lk_req_ready`` falls within three
``core_clk`` cycles of the reset, and a request taken in those cycles is lost
with the FIFO, as section 3.9 allows.

7.3 Interface timing budget
---------------------------

Address and control leave through ODDRX1F cells on ``sram_clk`` with
``D0`` = ``D1``, and the clock pin leaves through an ODDRX1F with ``D0`` = 0
and ``D1`` = 1. Write data leaves from fabric registers loaded at the rising
edge of ``sram_clk``, because the IOLOGIC of a data pin is clocked by
``sram_rd_clk`` for the read capture. Every output therefore changes just
after the rising edge of ``sram_clk``, and the SRAM clock rises half a cycle
later, at the falling edge. Read data is captured by an IDDRX1F on
``sram_rd_clk``, retimed on the falling edge of ``sram_rd_clk`` and then
taken into ``sram_clk``.

The SRAM registers address and control at its clock edge ``n``. Read data
leaves its output register at edge ``n`` + 1 and is valid at edge ``n`` + 2,
and write data is taken at edge ``n`` + 2, so a read and a write use the
data bus in the same cycle. The last write word is still driven half a cycle
after the SRAM edge that takes it, which is the edge at which a read issued
in the next cycle would start driving. A write burst is therefore followed
by one idle cycle.

The figures the budget assumes are listed below. None of them is measured,
and each must be checked against the board and the SRAM part that is fitted.

=========================================  ==========  ==========  ==========
Figure (assumed)                           Symbol      Min (ns)    Max (ns)
=========================================  ==========  ==========  ==========
ODDRX1F clock to pad, clock, address and   t_out       2.0         3.0
control
skew between two ODDRX1F outputs           t_skew                  0.3
board trace, each way                      t_board     0.3         0.7
trace skew between SRAM signals                                    0.2
SRAM setup and hold                        t_s, t_h    1.4, 0.4
SRAM clock to data valid                   t_co                    3.2
SRAM data hold after clock                 t_doh       1.0
SRAM clock to high impedance, to drive     t_chz       1.0         3.0
pad to IDDRX1F data input                  t_in        0.5         1.0
IDDRX1F setup and hold                     t_su, t_hd  0.3, 0.5
skew between the IDDRX1F and ODDRX1F       t_clk                   0.2
clocks
fabric register to pad, data and output    t_oe        2.0         5.0
enable
skew between PLL_SRAM CLKOP and CLKOS                              0.3
=========================================  ==========  ==========  ==========

The budget for each path is derived below. Times are counted from the
``sram_clk`` edge ``E`` whose falling half produces the SRAM clock edge that
launches the read data. In the two turnaround rows ``E`` is instead the edge
whose falling half makes the SRAM edge that ends the last read word, and the
edge at which the FPGA's output enable falls.

============================  ==================================================  =======
Path                          Arithmetic                                          Margin
============================  ==================================================  =======
address setup                 4.0 - 0.3 - 0.2 - 1.4                               2.1 ns
address hold                  4.0 - 0.3 - 0.2 - 0.4                               3.1 ns
write data setup              4.0 + 2.0 - 5.0 - 0.2 - 1.4                         -0.6 ns
write data hold               8.0 + 2.0 - 4.0 - 3.0 - 0.2 - 0.4                   2.4 ns
read data valid from          4.0 + 3.0 + 0.7 + 3.2 + 0.7 + 1.0 = 12.6
read data valid until         8.0 + 4.0 + 2.0 + 0.3 + 1.0 + 0.3 + 0.5 = 16.1
capture window                12.6 + 0.3 + 0.2 = 13.1 to 16.1 - 0.5 - 0.2 = 15.4
capture at E + 14.17, setup   14.17 - 13.1                                        1.07 ns
capture at E + 14.17, hold    15.4 - 14.17                                        1.23 ns
retime to sram_clk, setup     32.0 - (14.17 + 8.0 + 4.0) - 0.3                    5.53 ns
retime to sram_clk, hold      (14.17 + 8.0 + 4.0) - 24.0 - 0.3                    1.87 ns
read then write turnaround    (E + 24 + 2.0 + 0.3) - (E + 4 + 3.0 + 3.0)          16.3 ns
write then read turnaround    (E + 4 + 2.0 + 0.3 + 1.0) - (E + 5.0 + 0.7)         1.6 ns
============================  ==================================================  =======

The capture edge at ``E + 14.17`` ns is ``sram_rd_clk`` 6.17 ns (277.5
degrees) behind ``sram_clk``, which is ``SRAM_RD_PHASE`` = 37 eighths of a
VCO period. It lies 0.08 ns from the middle of the window.

The write data setup fails by 0.6 ns over the full range of ``t_oe``. It
holds when the routed clock-to-pad delay of the data registers is at most
4.4 ns, which must be shown from the routed design. A write burst starts with
two idle cycles, although one would leave 8.3 ns for the read-then-write
turnaround. The write-then-read row assumes the idle cycle after the burst.
Without it the SRAM would start driving 6.4 ns before the FPGA releases the
bus.

The phase was also swept in the unit testbench, with the SRAM model at
t_co = 3.2 ns and t_doh = 1.0 ns, 3.0 ns from every ODDRX1F to the SRAM and
1.25 ns back to the IDDRX1F. The table below gives the result of each run of
``tb/unit/sram/run.sh +phase=N``.

====================  =========================================================
SRAM_RD_PHASE         Result
====================  =========================================================
0 to 7                13 passed, 0 failed
8 to 23               5 passed, 8 failed
24 to 47              13 passed, 0 failed
====================  =========================================================

The failures from 24 down to 23 mark where the retimed word moves one
``sram_clk`` cycle earlier, and those from 7 up to 8 mark the end of the data
window at ``E + 17.25`` ns. The committed value 37 sits 13 steps (2.17 ns)
from the first edge and 19 steps (3.17 ns) from the second in this
simulation, which has none of the spread of the budget above.

7.4 Lookup budget check
-----------------------

The lookup budget of section 9.2 assumes three SRAM cycles a probe and four
a host bucket write. The controller issues probes back to back, and the unit
testbench measured 41.6 million lookups a second from eight saturated ports,
which is the 41.67 million of three cycles a probe. A bucket write takes six
cycles here, two idle, three writes and one idle, and a WRITE_OVERFLOW, SET_ACTIVE or
LOAD_ACTIVE stops probes for at most 42 cycles while the pipeline drains and
the overflow generations are refreshed. The corrected figures are listed
below.

==============================================  ==============  ===============
Item                                            Cycles/s        Share of 125 M
==============================================  ==============  ===============
Available at 70% efficiency                     87.5 M          70.0%
Probes, 23.81 M x 3                             71.4 M          57.1%
Host bucket writes, at most 130 k/s x 6         0.78 M          0.6%
Overflow writes, at most 195 k/s x 42           8.2 M           6.6%
Total used                                      80.4 M          64.3%
==============================================  ==============  ===============

An overflow write is four QSPI register writes, so it cannot come faster than
once every 5.1 us. The total is 92% of the derated figure, so the budget
still holds. Commits add one register command per drain period and are left
out. The share of each port under round robin is unchanged.

7.5 Clock crossings
-------------------

The crossings inside ``sram_ctrl`` are listed below.

=====================  ===========  ===========  ====================================
Signal                 From         To           Method
=====================  ===========  ===========  ====================================
lookup requests        core_clk     sram_clk     ``async_fifo``, 4 entries a port
lookup responses       sram_clk     core_clk     ``async_fifo``, 4 entries a port,
                                                 then a register
table command          host_clk     sram_clk     ``handshake``, word held until the
                                                 acknowledge
command acknowledge    sram_clk     host_clk     ``handshake`` toggle
read data              sram_rd_clk  sram_clk     same frequency, falling-edge retime,
                                                 section 7.3
SRAM-domain reset      sram_clk     host_clk     ``reset_sync``
SRAM-domain reset      sram_clk     core_clk     ``sync_bits``
lookups accepted       sram_clk     core_clk,    ``sync_bits``
                                    host_clk
quiesce request        host_clk     sram_clk     ``sync_bits``
quiesced               sram_clk     host_clk     ``sync_bits``
=====================  ===========  ===========  ====================================

The command word is held by the handshake for at least two ``sram_clk``
cycles before the request toggle is seen and until the acknowledge, so any
routed delay below 16 ns is safe. The routed figure is given in the run
record.

7.6 Reset behaviour
-------------------

The table below gives what each reset does to the controller.

================  ============================================================
Reset             Effect
================  ============================================================
``sram_rst``      Sequencer, mirror, hold-off, probe pipeline and every lookup
                  FIFO are cleared, the command in flight is lost and
                  ``sram_rst_at_host`` rises. Overflow ways are kept. Lookups
                  resume after LOAD_ACTIVE and the hold-off.
``core_rst``      The lookup FIFOs are cleared and the core-side registers
                  reset. Probes already fetched still run and their answers
                  are dropped by the held FIFO, which needs the reset to last
                  at least 32 ``sram_clk`` cycles (256 ns).
``host_rst``      The command handshake's source is reset, and a command in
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
and ``tb/unit/sram/faults.sh`` plants ten faults in the RTL that the tests
must catch.

=================================  ===========================================
Test                               Checks
=================================  ===========================================
``request_after_reset``            requests held from the first cycle after
                                   reset until LOAD_ACTIVE and the hold-off
``way_order_and_generations``      way 0, way 1, overflow order, generations,
                                   tenants, both lookup kinds
``full_rate_eight_ports``          12,000 random lookups from eight saturated
                                   ports, at least 38 M lookups a second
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

7.8 Resources
-------------

The controller was synthesized alone with ``synth_ecp5``, with its I/O cells,
and uses the cells listed below. The estimate for the unit is 2,500 LUTs and
4 block RAMs.

==========================================  ========  ========================
Part                                        LUT4      Other
==========================================  ========  ========================
overflow ways, 16 associative ways          2,289     1,200 flip-flops
lookup FIFOs, 16 of 4 entries               720       256 TRELLIS_DPR16X4
sequencer, compare, mirror, pin registers   1,522     18 TRELLIS_DPR16X4
arbiter and command handshake               56
Total, flattened                            4,130     4,983 flip-flops,
                                                      274 TRELLIS_DPR16X4,
                                                      64 CCU2C, no block RAM,
                                                      no multiplier
==========================================  ========  ========================

The unit is 1,630 LUTs over its estimate. Most of the excess is the overflow
ways, which compare 16 ways of 71 bits in one cycle, and the FIFOs, which
are distributed RAM rather than block RAM. Block RAM would not help the
FIFOs, whose eight ports each need their own write port.
