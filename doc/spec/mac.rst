.. ==========================================================================
.. mac.rst : RGMII MAC and receive clock supervisor
.. ==========================================================================

11. MAC and Receive Clock Supervisor
====================================

Each of the eight ports has one ``rgmii_mac``. It holds the RGMII I/O cells,
the receive and transmit state machines, the RX FIFO into ``core_clk``, the
TX FIFO out of it and the port's MAC counters. One ``lost_clock`` watches the
eight receive clocks from ``host_clk``. Both are part of the shell.

11.1 Ports
----------

Every reset input is active high, may be asserted asynchronously and is
released synchronously inside the MAC in each clock that uses it. The ports
of ``rgmii_mac`` are listed below.

================  =====  ===  ==========  ====================================
Port              Width  Dir  Clock       Meaning
================  =====  ===  ==========  ====================================
``rgmii_rxc``     1      in   rx_clk      receive clock from the PHY
``rgmii_rx_ctl``  1      in   rx_clk      RX_DV and RX_DV xor RX_ER, DDR
``rgmii_rxd``     4      in   rx_clk      receive data, DDR
``rgmii_txc``     1      out  tx_clk      forwarded transmit clock
``rgmii_tx_ctl``  1      out  tx_clk      TX_EN and TX_EN xor TX_ER, DDR
``rgmii_txd``     4      out  tx_clk      transmit data, DDR
``rx_clk_out``    1      out  rx_clk      the receive clock after its buffer
``rx_rst``        1      in   any         receive domain reset
``tx_clk``        1      in               125 MHz transmit clock
``tx_rst``        1      in   any         transmit domain reset
``core_clk``      1      in               93.75 MHz core clock
``core_rst``      1      in   any         core domain reset
``host_clk``      1      in               50 MHz host clock
``host_rst``      1      in   any         host domain reset
``rx_delay``      7      in   host_clk    DELAYF steps, PORT_CONFIG[8:2]
``enable``        1      in   host_clk    port enabled, PORT_CONFIG[1]
``rx_entry``      18     out  core_clk    RX FIFO entry (section 3.2)
``rx_valid``      1      out  core_clk    entry present
``rx_ready``      1      in   core_clk    entry taken
``tx_entry``      18     in   core_clk    TX FIFO entry (section 3.3)
``tx_valid``      1      in   core_clk    entry present
``tx_ready``      1      out  core_clk    entry taken
``rx_alive``      1      out  rx_clk      toggles every four rx_clk cycles
``cnt_sel``       3      in   host_clk    counter index (section 8.3)
``cnt_start``     1      in   host_clk    one-cycle pulse, starts a read
``cnt_busy``      1      out  host_clk    a read is in progress
``cnt_done``      1      out  host_clk    one-cycle pulse, read complete
``cnt_error``     1      out  host_clk    with ``cnt_done``, domain in reset
``cnt_data``      32     out  host_clk    counter value, held after done
``lost_event``    1      in   host_clk    one-cycle pulse, counted in 7
================  =====  ===  ==========  ====================================

``rx_entry``, ``rx_valid`` and ``tx_ready`` are driven from registers. The
ports of ``lost_clock`` are listed below, with port ``n`` in bit ``n``.

================  =======  ===  ==========  ==================================
Port              Width    Dir  Clock       Meaning
================  =======  ===  ==========  ==================================
``host_clk``      1        in               50 MHz host clock
``host_rst``      1        in   any         host domain reset
``rx_alive``      PORTS    in   rx_clk      toggles from the MACs
``rx_hold``       PORTS    out  host_clk    hold the port's receive domain
                                            in reset, 1 after ``host_rst``
``lost_event``    PORTS    out  host_clk    one-cycle pulse as a hold begins
================  =======  ===  ==========  ==================================

The parameter ``PORTS`` is 8 by default. ``rx_hold[n]`` is ORed into
``rx_rst`` of port ``n``, and ``lost_event[n]`` is wired to that MAC's
``lost_event``.

11.2 Receive
------------

The PHY is strapped to delay RXC internally, so the clock edges sit in the
middle of the data eye. RXD and RX_CTL each pass through a DELAYF and are
captured by an IDDRX1F on RXC itself. The rising-edge sample gives RXD[3:0]
and RX_DV, and the falling-edge sample gives RXD[7:4] and RX_DV xor RX_ER.
Every DELAYF of a port is stepped to ``rx_delay`` by a small sequencer in
``host_clk``, one step (about 25 ps) every four host cycles, so the full range
of 127 steps takes 10.2 us. The delay changes while data passes, so the
setting should be changed while the port is disabled. A frame received during
a change may arrive with a bad FCS.

A frame begins with any number of preamble bytes 0x55 and the SFD 0xD5 while
RX_DV is high. Any other byte before the SFD makes the MAC ignore the frame
until RX_DV falls, and the frame is not counted. The frame ends when RX_DV
falls. The receive behaviour is summarized below.

=====================  ======================================================
Item                   Behaviour
=====================  ======================================================
START stamp            the stamp of the cycle in which the SFD is taken
START entry            written with the first byte after the SFD, so a frame
                       with no byte after its SFD writes nothing and is not
                       counted
``fcs_bad``            CRC-32 over every byte received after the SFD,
                       including bytes beyond 2,047, against the residue
                       0xDEBB20E3
``rx_error``           RX_ER seen with RX_DV from the SFD to the last byte
``too_long``           more than 2,047 bytes, bytes from the 2,048th on are
                       not written
``length``             bytes written, at most 2,047
IDLE_STAMP             written when the stamp's low byte is zero, no frame is
                       between its SFD and its END, and the FIFO has two free
                       entries
After a reset          a frame already in progress when the receive reset is
                       released is ignored until RX_DV falls
=====================  ======================================================

``enable`` is sampled at the SFD. A frame that starts while the port is
disabled is discarded and not counted. An enabled frame is admitted when the
RX FIFO is out of reset and has at least 800 free entries at the SFD.
Otherwise no entry of it is written and it is counted in RX_FIFO_DROPS. An
admitted frame is cut only when the FIFO is reset under it from the core side.
A cut frame writes no further entry and no END, and it is counted in
RX_FIFO_DROPS. Every enabled frame is therefore counted exactly once, in
RX_FRAMES or in RX_FIFO_DROPS. At line rate a core reset always cuts the
frame in progress, and that frame adds nothing to RX_BYTES. Note that the
frame whose END meets the core reset in the same edge can be counted in both
RX_FRAMES and RX_FIFO_DROPS or in neither, which is listed as a known issue
of the shell.

The transmit side of a core reset is specified here as the device behaves.
The transmit side takes the core reset on one ``tx_clk`` edge, at which the
TX FIFO's output registers, its frame counts and their synchronizer are
cleared together. A frame being sent at that edge ends with TX_ER (section
11.3). Its last byte is never sent, so it is counted in TX_UNDERRUNS and not
in TX_FRAMES or TX_BYTES. The same holds for every frame that ends with
TX_ER. No frame starts after that edge until the reset ends, so a port whose
transmitter is idle sends nothing and its TX_UNDERRUNS is unchanged. A frame
that meets the reset sets no discard of the entries that follow, because the
reset has flushed the rest of it, even when the reset ends before the
frame's first data byte is due.

The core reads one entry per cycle, so the FIFO fills only while the core is
in reset, and then the FIFO is itself in reset. The cut therefore never leaves
a START without its END in the FIFO.

11.3 Transmit
-------------

All eight ports share ``tx_clk``. TXD and TX_CTL leave through ODDRX1F cells,
with TX_EN in the first half of the cycle and TX_EN xor TX_ER in the second.
TXC is forwarded through an ODDRX1F driven 1 and 0, so it is edge aligned with
the data and the PHY adds the clock delay.

A frame starts when 32 of its entries or all of it are in the TX FIFO. It is
sent as seven bytes 0x55, the SFD and the frame bytes, followed by exactly 12
bytes of gap when the next frame is ready, and more otherwise. The frame's
FCS comes from the editor.

An entry that is missing when it is due is an underrun. The MAC then sends
that byte time with TX_EN and TX_ER both high and ends the frame, so the PHY
sends an invalid frame. The rest of the frame's entries are discarded up to
and including its last entry, and TX_UNDERRUNS counts the frame. The editor
holds the whole frame in its egress queue, so an underrun occurs only when the
core is reset inside a frame, which empties the TX FIFO. In that case there
is no rest to discard, and the next entries start a new frame.

A transmit reset inside a frame drops TX_EN at once, without TX_ER, because
the transmit logic is itself in reset. The TX FIFO is reset with it, and the
entries of that frame which the core writes after the reset are taken and
dropped up to its last entry, so the next frame starts whole.

11.4 FIFOs
----------

Both FIFOs are gray-pointer FIFOs that reset as a whole when either side is
reset. The side that is not in reset sees the FIFO empty (``rx_valid`` low) or
full (``tx_ready`` low) until both sides are released. Their sizes are listed
below.

========  ===========  ======  =================  ===========================
FIFO      Size         RAMs    Clocks             Core-side handshake
========  ===========  ======  =================  ===========================
RX FIFO   2,048 x 18   2       rx_clk to core     output and skid registers
TX FIFO   1,024 x 18   1       core to tx_clk     ``tx_ready`` registered,
                                                  low below 5 free entries
========  ===========  ======  =================  ===========================

The TX FIFO carries a second count besides its pointers. The core side counts
frames that have reached 32 entries or their last entry and passes that count
to ``tx_clk`` in gray code. A frame is started only when this count exceeds
the number of frames started, which sets the start rule without a fill level
on the read side. The count and the pointers cross separately, and the eight
byte times of preamble cover the difference. No reset clears the count. While
the transmit side is held it loads its started count from the count it
receives, and the core side stays held until the transmit side is released,
so the two counts are equal when the hold ends and an idle port starts no
frame at a core reset.

11.5 Counters
-------------

Counters 0 to 6 of section 8.3 are held in a 16 x 32 distributed RAM per
clock domain with one 32-bit adder, updated by a read-modify-write at most
every second cycle. The 2-bit counter index is repeated to form the 4-bit
address, so words 0, 5, 10 and 15 are used and no address pin is tied to a
constant. A per-word written bit makes a word read zero after its
domain's reset. Receive counters live in ``rx_clk`` and are cleared by a receive reset, transmit
counters live in ``tx_clk`` and are cleared by a transmit reset, and
LOST_CLOCK lives in ``host_clk`` and is cleared only by a host reset. A
supervisor hold is a receive reset, so the receive counters restart each time
the port is taken down, and LOST_CLOCK records that it happened. What each
counter adds is listed below.

=====  ==================  ==================================================
Index  Name                Adds
=====  ==================  ==================================================
0      RX_FRAMES           1 when an END is written
1      RX_BYTES            the END's ``length`` field, at most 2,047
2      RX_FCS_ERRORS       1 when an END with ``fcs_bad`` or ``rx_error`` is
                           written
3      RX_FIFO_DROPS       1 for an enabled frame refused or cut
4      TX_FRAMES           1 when a frame's last byte is sent
5      TX_BYTES            the frame's bytes including FCS
6      TX_UNDERRUNS        1 when a frame ends with TX_ER
7      LOST_CLOCK          1 for each ``lost_event`` pulse
=====  ==================  ==================================================

A read is a pulse on ``cnt_start`` with ``cnt_sel``. Counter 7 is answered in
the next cycle. Counters 0 to 6 are captured in their own clock after a
request crosses from ``host_clk``, and the acknowledge leaves on the capture
edge. The captured value has no reset, so a domain reset never clears it.
The value is taken into ``cnt_data`` under a registered copy of the
acknowledge in ``host_clk``, and ``cnt_error`` is set at that edge from the
copy of the domain's reset. The acknowledge toggle and its synchronizer
have no reset, because a domain reset that returned the toggle to zero would
read in ``host_clk`` as the acknowledge of a read that the domain never
answered. A reset that cuts the capture therefore ends the read with the
error, provided that it reaches ``host_clk``'s synchronizer before the
acknowledge toggled at the capture edge has crossed two stages and been
copied: its route to ``u_rx_down`` or ``u_tx_down`` may be at most 56 ns
longer than its route to the capture enable, which every routed run checks
(doc/clocks_resets.rst section 3.8).
A read completes within 10 host cycles. The captured value is taken at one
edge of the counter's clock and is never torn. An increment becomes visible 2 to 8 cycles of its clock after the event,
and a host read takes priority over an update in its cycle, so a read in that
window returns the value before the increment. When the counter's domain
is in reset, as seen from ``host_clk``, or enters reset during the read, the
read completes with ``cnt_error`` set and ``cnt_data`` unchanged. A read
therefore never hangs, because a stopped receive clock leads to a supervisor
hold. The domain is seen in reset for three host cycles after its release in
its own clock, so a read just after a release can still return the error.

11.6 Receive Clock Supervisor
-----------------------------

``rx_alive`` is bit 2 of a counter in ``rx_clk`` that is reset only by the
host reset, so it keeps running while the receive domain is held. Each level
lasts 32 ns at 125 MHz, longer than the 20 ns host period, so every level is
sampled at least once whatever the ratio of the two clocks. A faster toggle
could be sampled at the same phase every time and look constant.
``lost_clock`` samples it through two flip-flops and acts as follows.

=====================  ======================================================
Event                  Action
=====================  ======================================================
host reset             every port held, no event counted
no change for 32 host  ``rx_hold`` rises and ``lost_event`` pulses
cycles (640 ns)
1,000 host cycles      ``rx_hold`` falls, and the MAC resumes at the next SFD
(20 us), each with a
change in the last
four
=====================  ======================================================

The supervisor expects 125 MHz receive clocks. A PHY that falls back to 100 or
10 Mb/s changes ``rx_alive`` less often than every four host cycles and is
held down.

A lost clock must be seen as PORT_DOWN before the receive guard's stall
timeout charges the tenant (review row R7). The bound is derived below from
the moment the clock stops.

===========================================================  ==========
Step                                                         Time
===========================================================  ==========
last change of ``rx_alive`` before the stop                  0 to 32 ns
two-flop synchronizer and edge detect, 3 host cycles         60 ns
quiet count to 32 and the hold register, 33 host cycles      660 ns
``rx_hold`` registered into ``rx_rst`` in ``clock_reset``    20 ns
``port_down`` through two flip-flops into ``core_clk``       21 ns
Total, worst case                                            793 ns
Stall timeout, 256 core cycles from the last entry read      2,731 ns
===========================================================  ==========

The last entry reaches the core no earlier than the stop, so the margin is at
least 1.9 us. The two shell steps were read from ``clock_reset`` and
``core_sync`` and must be checked again if those units change.

11.7 Resets
-----------

What a reset of each domain does to the MAC is listed below.

=============  ==============================================================
Reset          Effect on the MAC
=============  ==============================================================
``rx_rst``     Framing, stamp and receive counters cleared. The RX FIFO is
               flushed, ``rx_valid`` stays low until both sides are released,
               and the frame in progress is lost. Counter reads of 0 to 3
               complete with an error. ``rx_alive`` keeps running.
``tx_rst``     Transmit state and counters cleared, TX_EN low at once, TX FIFO
               flushed with ``tx_ready`` low. The rest of the interrupted
               frame is taken from the core and dropped. Reads of 4 to 6
               complete with an error.
``core_rst``   Both FIFOs flushed, ``rx_valid`` and ``tx_ready`` low. A frame
               being received is cut, and a frame being sent ends with TX_ER.
``host_rst``   DELAYF cells loaded with zero and stepped again to
               ``rx_delay``, supervisor holds every port, LOST_CLOCK cleared.
=============  ==============================================================

11.8 Clock Crossings
--------------------

Every crossing in the MAC and the supervisor is listed below.

=================================  ==============  ==================================
Signal                             Clocks          Method
=================================  ==============  ==================================
RX FIFO pointers                   rx and core     gray code, two flip-flops
TX FIFO pointers                   core and tx     gray code, two flip-flops
TX frame-ready count               core to tx      gray code, two flip-flops
FIFO data                          both FIFOs      block RAM, read after the pointer
``enable``                         host to rx      two flip-flops, quasi-static
``rx_delay``                       host to pins    DELAYF controls, no clock
counter request and ``cnt_sel``    host to rx, tx  toggle, two flip-flops, data held
counter value                      rx, tx to host  held from the acknowledge
``rx_alive``                       rx to host      toggle, two flip-flops
resets                             all             asynchronous assert, release
                                                   through three flip-flops
=================================  ==============  ==================================

A gray-coded bus is safe while its routed skew stays below one destination
period, and held data while its delay stays below two. The largest routed
delay between any two clocks in the out-of-context run recorded in
runs/ooc-mac.md is 2.47 ns, against 6 ns at the 167 MHz target. The DELAYF
controls have no clock, and the data glitches while a step is taken, as
section 11.2 states.

11.9 Verification
-----------------

The unit testbench ``tb/unit/mac/tb_mac.sv`` drives RGMII on a receive clock
100 ppm fast and reads the transmit pins 2 ns after each edge of TXC, as a PHY
with its clock delay does. Beside ``rgmii_mac`` it holds a copy of
``mac_counters``, made from the RTL by ``late_sync.sh``, whose two reset
synchronisers get the domain resets through a transport delay of the
testbench, 2, 20, 40 or 80 ns after the rest of the module, as a longer route
would deliver them. A second ``rgmii_mac`` shares ``tx_clk`` and
``host_clk`` and has a core clock of its own, which is restarted at a chosen
phase of ``tx_clk`` while that port's core is in reset. The port registers
``core_rst`` on ``core_clk``, so only the phase of that edge moves the hold
against ``tx_clk``. A third port is built from copies of ``rgmii_mac`` and
``mac_tx_fifo``, made by ``late_hold.sh``, in which ``u_core_at_tx`` takes
``core_rst_near`` from an added port. The testbench delays that one net on
both edges, as a long route to the transmit side's hold would, while the TX
FIFO's own synchronisers and every other load take the reset on time. A
frame in flight therefore runs dry before ``fifo_hold`` is set. The port's
core clock is moved against ``tx_clk`` in the same way as the second port's.
``tb_prims.sv`` checks the primitive models.
``make -C tb/unit/mac`` lints both units with Verilator -Wall and runs both
testbenches in Icarus and Verilator. The cases are listed below.

===========================================  ===============================
Case                                         Checks
===========================================  ===============================
14 frames of 64 to 1,522 bytes at minimum    bytes, status, START stamps
gap, one with a 1-byte preamble              against byte times, counters
bad FCS, RX_ER, 20-byte runt, 2,100 and      status bits, stored bytes,
2,047-byte frames                            RX_FCS_ERRORS
bad preamble byte, SFD with no data          nothing written
idle port                                    IDLE_STAMP every 256 byte times
disabled port                                nothing written or counted
core not reading                             three frames admitted, fourth
                                             refused and counted
``rx_delay`` 10 then 3                       DELAYF steps, frame received
transmit at minimum gap                      preamble, bytes, 12-byte gap,
                                             TX counters
transmit underrun                            TX_ER, rest discarded, next
                                             frame whole, TX_UNDERRUNS
transmit reset inside a frame                ``tx_ready`` low, read error,
                                             next frame whole
core reset in both directions                TX_ER on the wire, first frames
                                             after release whole
receive reset released inside a frame        frame ignored, next one whole
receive clock stopped inside a frame         hold within 32 host cycles, read
                                             error, release after 20 us,
                                             LOST_CLOCK
RX_FRAMES and TX_FRAMES at 5, read while     error bit or 5, never another
the domain reset, 2, 20, 40, 56 or 80 ns     value, within 10 host cycles;
later at ``u_rx_down`` and ``u_tx_down``,    the byte counter read just
asserts 0.1 ns apart within 3 ns of the      before each, 320 without the
done edge at the domain and at the           error bit
synchronisers, and 1 ns apart from 60 ns
after that edge back to one host cycle
before the read at the synchronisers, each
read after a read of RX_BYTES or TX_BYTES
so that the acknowledge toggle is 1 when
the reset comes, 3,314 reads
16-entry frame, core reset held 12 core      no start after the ``tx_clk``
cycles from 0 to 3 core cycles after the     edge that takes the reset, a
frame's count edge, core clock moved 0.2 ns  frame started by that edge ends
at a time over one ``tx_clk`` period, 160    with TX_ER and is counted once in
runs, each begun by a core reset of the      TX_UNDERRUNS, only the new frame
idle port                                    after the release, whole,
                                             nothing sent at the reset of the
                                             idle port, and ``frame_ready``
                                             high as ``fifo_hold`` rises in at
                                             least one run
core reset held 12 core cycles, reaching     ``fifo_hold`` set within one
``u_core_at_tx`` 0, 8, 16, 24, 32, 48 or     ``tx_clk`` period of the late
80 ns late, and held 6 core cycles (the      reset, no start and no TX_ER from
shortest core reset, 60 ns or more),         the reset to the release,
reaching it 0, 32 or 64 ns late, core clock  TX_UNDERRUNS of the idle port
moved 1 ns at a time over one ``tx_clk``     unchanged, the cut frame ends
period, three resets at each step (two of    with TX_ER once and is counted
an idle port that has sent a frame, one 100  once, the new frame whole
bytes into a 600-byte frame), 240 in all, a
64-byte frame offered from the first cycle
after each release
===========================================  ===============================

``tb/unit/mac/faults.sh`` plants seven faults in copies of the RTL (gap of 11
bytes, wrong FCS residue, admission without the free-space test, loss
detection after 48 cycles, no discard after an underrun, a frame start not
stopped by ``fifo_hold``, ``fifo_hold`` left out of the core side's hold),
and the testbench caught each of them. Only the core reset sweep catches the
sixth, because a frame that starts one edge after the edge that takes the
reset looks the same at the pins as one that starts at it, except for its
time. Only the late-route case catches the seventh. With the route 48 ns late
or more, the core side leaves its hold while ``fifo_hold`` is still set, and
the read side drains the first entries of the frame offered at the release,
which goes out short (14 of 24 resets at 48 ns, all 24 at 80 ns).

The late-route case also fails on the TX FIFO of the commit before d151a7f,
which cleared its ready count at the core reset. At every route of 24 ns or
more the idle port then sent seven 0x55 bytes, the SFD and one byte with
TX_ER, and TX_UNDERRUNS counted it. Note that the core side's hold covers a
late route only while ``core_rst_near`` lasts longer than the route less about
three core cycles. Every reset of the case lasts 12 core cycles.

The late-synchroniser case fails on the counters of d4dea26, which cleared
the captured word at the domain reset and set the error bit from ``rx_down``
or ``tx_down`` one host cycle after taking the word. With the synchronisers
40 ns late or more, a reset reaching the domain up to 19 ns after the done
edge cleared the word before it was taken and reached the synchroniser after
that sample, so the read returned 0 without the error bit (47 of 339 reads on
each side at 40 ns, 114 of 379 at 80 ns). At 2 and 20 ns every read passed.
