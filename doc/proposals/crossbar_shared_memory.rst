.. ==========================================================================
.. crossbar_shared_memory.rst : proposed shared-memory crossbar
.. ==========================================================================

Proposed crossbar with a shared frame memory
--------------------------------------------

This structure was specified, reviewed, built and timed out of context as
a replacement for section 4.8 of the specification, and was not adopted
(runs/2026-12-22-xbar-shared-memory.md). Section numbers below are those it
would have had.

The ``xbar`` unit stores each frame once, as a chain of 64-byte cells in a
frame memory shared by all ports. Every port writes or reads that memory in
a fixed slot of an eight-cycle round, so no access is arbitrated between
ports and no copy is moved between buffers. A queue engine decides every
copy of a forwarded frame and puts one entry into a pair queue (one per
ingress port) of each egress port that accepts it. Each egress port serves
its pair queues by deficit round robin and reads its copies from the memory
in its own slot. The unit runs in ``core_clk`` with the synchronous reset
``core_rst``. Its ports, stream and egress header are unchanged and are
listed below, with port ``n`` in slice ``n``.

=================  ==========  =====  =============================================
Port               Width       Dir    Meaning
=================  ==========  =====  =============================================
``clk``            1           in     ``core_clk``
``rst``            1           in     ``core_rst``
``entry``          8 x 18      in     guarded stream, one cycle after ``rx_guard``
``entry_valid``    8           in
``admit_valid``    8           out    one pulse per START, in frame order
``admit_ok``       8           out    with ``admit_valid``, the frame is stored
``desc``           8 x 40      in     frame descriptor (section 3.11)
``desc_valid``     8           in
``desc_ready``     8           out    low while a descriptor is held
``cfg_uplink``     8           in     port roles, for the egress header
``cfg_quantum``    8 x 16      in     round-robin quantum of each ingress port
``eg_data``        8 x 16      out    egress stream (section 3.4)
``eg_sof``         8           out
``eg_eof``         8           out
``eg_odd``         8           out
``eg_err``         8           out    always zero
``eg_valid``       8           out
``eg_ready``       8           in
``stat_addr``      5           in     drop counter select (section 4.8.11)
``stat_data``      32          out    counter value, one cycle after the address
=================  ==========  =====  =============================================

The parameters are listed below. The memory is shared out exactly, with a
floor for each of the 56 pairs of different ports,
8 x 101 + 56 x 25 + 864 = 3,072 cells.

================  =======  ======================================================
Parameter         Value    Meaning
================  =======  ======================================================
``CELLS``         3,072    64-byte cells of the frame memory (196,608 bytes)
``IN_CELLS``      101      cells an ingress port may hold before its frames are
                           queued or released
``ADMIT_CELLS``   25       cells of the largest frame stored (1,600 bytes)
``PAIR_CELLS``    25       floor of every pair queue
``SHARED_CELLS``  864      cells above the floors, shared by all pairs
``SHARE_CAP``     396      shared cells that one egress port may take
``PAIR_DEPTH``    256      entries of one pair queue
``PENDING``       48       pending entries of one ingress port
``HOLD_CYCLES``   8,192    stall that marks an egress port stopped (87.4 us)
================  =======  ======================================================

4.8.1 Memories and slots
........................

The frame memory holds 12,288 rows of 16 bytes as two memories of 8,192 and
4,096 rows. Synthesis maps them to 90 DP16KD blocks of 2K x 9, fifteen
blocks wide, so a read passes a 6:1 block select. Cell ``c`` is rows ``4c``
to ``4c + 3``. A phase counter ``k`` (cycle count modulo 8, cleared by
``core_rst``) gives the slots listed below.

==============  ======  ======================================  ===================================
Memory          DP16KD  Write port                              Read port
==============  ======  ======================================  ===================================
Frame memory    90      ingress ``k`` in phase ``k``            egress ``k`` in phase ``k``
Link RAM        2 x 3   ingress ``k`` in phase ``k``, chains    copy A egress ``k`` in phase ``k``,
                        joining the free list otherwise         copy B the free list
Pair queues     12      queue engine                            egress ``k`` in phase ``k``
Frame table     3       queue engine                            egress ``k`` in phase ``k + 4``
Copy counts     5       queue engine, copy ends                 copy ends
Pending ends    8 x 1   ingress ``k`` at END                    ingress ``k``
Drop counters   0       distributed RAM, updates                updates, ``stat_addr``
==============  ======  ======================================  ===================================

A port moves one row every eight cycles in each direction, 1.5 Gb/s, the
rate of the egress stream. The link RAM holds each cell's next cell, in two
copies written together. The frame table holds each forwarded frame's stored
length and tenant at its first cell, and the copy counts hold its number of
copies still to end, its last cell and its cell count. A pair queue entry is
a first cell, 256 entries for each of the 64 pairs. Each ingress port keeps
the start of its pending entries (section 4.8.2) in distributed RAM and
their end in a block of its own.

4.8.2 Ingress writer and admission
..................................

Each ingress port gathers DATA entries into a 16-byte row register. A full
row, or the last part of a frame at END, passes to one of two write
registers, and one write register is written in the port's phase. A row
that finds both write registers full cuts its frame. Only frames of fewer
than 16 bytes can come that fast, and they are runts.

A port keeps up to four spare cells, handed to it from the free list
(section 4.8.4). The reset leaves port ``n`` cells ``4n`` to ``4n + 3``, so
a frame is admitted in the first cycle after it. A frame starts in a spare cell and takes the next spare at
each cell boundary, and the link to each new cell is written in the port's
next phase. Cells taken as spares and not yet released count against the
port, which is given no spare beyond ``IN_CELLS``.

At each START the port admits the frame when the cells of its frames not yet
released hold at most 76 (``IN_CELLS - ADMIT_CELLS``), its pending queue has
two free entries and it holds a spare. The decision goes out on
``admit_valid`` and ``admit_ok`` a cycle later. Writing stops at 1,600
bytes, and a START inside an open frame ends that frame. Both frames are
cut, and a cut frame is never forwarded.

Each admitted frame takes a pending entry at START (its first cell and the
count of refused frames before it) and completes it at END (last cell and
stored byte count, or the cell count of a cut frame). Refused frames after
the newest entry are counted in an 8-bit run register. An entry waits at
most 2,416 cycles (section 4.8.7), in which at most 154 one-byte runts
arrive, so the count never wraps. The 48 entries hold the 38 waiting frames
of section 4.8.7. The ``length`` field of the descriptor is
not used.

4.8.3 Descriptors and the queue engine
......................................

A descriptor waits in one register per port, with ``desc_ready`` low. It
first takes one refused frame of the head entry's count, and otherwise
matches the head frame once that frame's END is written. When the pending
queue is empty it takes one refused frame from the run register, so a
refused frame's descriptor never waits for a later frame. A matched frame is
forwarded when the reason is NONE, the mask is not empty and the frame was
neither cut nor empty. A copy to the ingress port itself is never made.

The queue engine takes the matched frames of the eight ports in round robin,
one per load cycle, and decides its copies one a cycle in port order. Each
decision, and each release of cells from an egress port, passes three
stages: the counts of its pair are read, the change of shared cells is
formed, and the decision is written. An operation waits while an earlier one
for the same egress port is in the first two stages, so every read sees the
last write. The accounting uses these counts:

* ``q`` for each pair, the cells of its queued copies and of the copy being
  read,
* ``X_e = sum over the pairs of e of max(0, q - 25)``, the shared cells of
  egress port ``e``,
* ``U``, the sum of ``X_e`` over all egress ports.

A copy of ``n`` cells raises ``X_e`` and ``U`` by
``max(0, q + n - 25) - max(0, q - 25)``. It is accepted when its egress port
is not stopped, its pair holds fewer than 256 entries, and both sums stay
within ``SHARE_CAP`` and ``SHARED_CELLS``. Each copy is judged against the
sums left by the copies decided before it. A copy to a stopped port
(section 4.8.6) is a hold drop, any other refusal a cap drop. A pair whose
queue holds at most ``25 - n`` cells raises nothing, so it always takes its
next copy, whatever the other pairs hold.

The accepted copies are written to their pair queues as they are decided,
and are shown to the egress ports together after the frame's last decision,
when the copy counts take the number of accepted copies. The frame table is
written when the frame is loaded. A frame that is not forwarded, or whose
copies were all refused, joins the free list through a queue of eight
joins, and no frame is loaded while more than four wait. Either way its
cells leave the ingress port's count, and pair queues fill in frame order.

Releases go ahead of copies. An egress port releases the cells of one copy
at a time and sends a copy in at least 34 cycles, so releases take at most
8 of every 34 cycles. The frames of the eight ports need at most 72 cycles
to be chosen, loaded and copied, 94 cycles with the releases
(72 x 34 / 26), and each waits at most two cycles for its egress port, so a
frame is loaded at most 110 cycles after its descriptor is matched.

4.8.4 Free list and copy ends
.............................

Free cells form one list in the link RAM, with a head, a tail and a count.
A whole frame joins the list in one link write at the old tail, so joins
never walk a chain. They take the write port in every cycle in which the
ingress port of that phase has no link to write, and a port writes at most
one link per 32 cycles. One cell leaves the head every two cycles, because
the next head is read from copy B of the link RAM. Cells not used since
``core_rst`` are handed out by a counter first, starting above the 32 cells
that the reset leaves with the ports, so the unit needs no initialisation.

Spares go to the ports in round robin, one every two cycles, so each port
receives one at least every 16 cycles. That is one cell per 21.3 byte times,
against one per 48 byte times at line rate. Eight ports flooded with
one-byte runts at once can find no spare at START and refuse frames as
BUFFER_FULL, counted against their own ports.

Every copy ends after its last row is read, or when it is dropped at a
stopped port. Its egress port then hands the frame's cells to the queue
engine, which lowers the pair's ``q``, and decrements the frame's copy
count, one copy end every four cycles. The copy that brings the count to
zero returns the whole chain to the free list. A port posts the next copy
end only when both of the previous one are taken.

4.8.5 Scheduling and reading
............................

Each egress port runs a deficit round robin over its eight pairs. Arriving
at a nonempty pair adds its quantum, and while the deficit is positive the
head copy is taken and its length subtracted when it is read from the frame
table, so the deficit may go negative and is carried. An empty pair clears
its deficit and a quantum of zero stops the pair. A move to the next
nonempty pair takes one cycle, so ``k`` nonempty pairs gain ``k x q`` bytes
in ``2k`` cycles. The host model refuses a quantum below 32 bytes. A port
then gains at least 16 bytes of deficit a cycle against the 2 bytes it
sends, so a lone pair keeps its port busy with any frame length.

A copy is fetched from its pair queue in the port's phase and its length and
tenant from the frame table four cycles later, so a fetch takes two rounds
while the copy before it is sent. Rows are read in the port's phase into a
three-row buffer, and each next cell is read from copy A of the link RAM
while a cell is read. The port sends the two halves of the egress header
(section 3.12) and then the rows through an 8:1 word select. After a copy's
last row is read its copy end is posted (section 4.8.4).

4.8.6 Stopped egress ports
..........................

A hold timer counts the cycles in which the port has a word to send and
``eg_ready`` is low, and clears when a word is taken. A running port takes a
word every few tens of cycles, because its editor waits only for the MAC to
drain the TX FIFO. After ``HOLD_CYCLES`` the port is stopped. It refuses new
copies and drops its queued ones, one every 16 cycles, all as hold drops.
The copy being sent and the one fetched behind it stay, so the editor sees
no cut frame, and the port restarts when ``eg_ready`` is high. A stopped
port holds at most 7 x 25 + 396 = 571 one-cell copies and drops them within
8,192 + 571 x 16 = 17,328 cycles (184.8 us).

The shell has one transmit reset, and ``tx_rst`` drops ``tx_ready`` on all
eight ports, so every egress port stops at once. A single stopped port
arises only when one ``eg_ready`` is held in a unit test.

4.8.7 Bounds and rates
......................

The memory cannot run short. Each ingress port holds at most ``IN_CELLS``,
and the pairs hold at most the sum of ``max(25, q)``, which the engine keeps
within 1,400 + 864 cells. A multicast frame is counted once for each copy. A
queued copy counts at its egress port, so a congested egress port adds no
delay to copies of the same ingress port to other ports, with any number of
egress ports congested.

A frame's cells are released by the engine at most 2,304 cycles after its
END for the verdict (section 4.7.6, two response timeouts and the
destination bound), 2 for the match and 110 for the engine, 2,416 cycles or
3,221 byte times. Frames of 65 bytes bring the most cells in that time, two
per 85 byte times, so at most 38 frames and 76 cells wait (37 x 85 = 3,145
and 38 x 85 = 3,230), within the admission test. A runt flood with slow verdicts can fill the 76
cells, and its port then refuses frames as BUFFER_FULL, charged to that
port. No step waits for one resource while holding another, so the unit
cannot deadlock.

Frames are charged once per copy (architecture section 13), so the copy
load of one ingress port reaches 2.65 line rates. The port still writes each
frame once, at most 1.334 bytes a cycle against 2 bytes of slots. Its copies
are read by the readers of their egress ports, each in its own slot. A copy
of ``L`` stored bytes needs ``8 x ceil(L/16)`` cycles of slots, and its
charge ``E + 20`` (``E`` edited) lasts ``0.75 x (E + 20)`` cycles on the
wire. A strip reads bytes that are not sent, so strips set the margin, as
listed below.

===============================  ====  ======  ======  ====
Copy                             Rows  Read    Wire    Used
===============================  ====  ======  ======  ====
tunnel strip, 97 to 73 bytes     7     56      69.75   80%
tunnel strip, 88 to 64 bytes     6     48      63.00   76%
tag strip, 81 to 73 bytes        6     48      69.75   69%
pass, 65 bytes                   5     40      63.75   63%
tunnel insert, 64 to 88 bytes    4     32      81.00   40%
===============================  ====  ======  ======  ====

The readers use at most 80% of their slots, a margin of 1.25, and the egress
stream needs ``2 + ceil(L/2)`` cycles, 51 for the 97-byte strip. The engine
decides at most 0.34 copies and loads 0.13 frames a cycle for conforming
traffic on all ports at once (2.65 line rates of 84-byte charges), and the
copy ends come at most one per 34 cycles at each port, 0.24 a cycle, within
one every four cycles.

4.8.8 Pooled buffering
......................

The cells queued for egress port ``e`` are bounded by three terms. ``c_e``
is the copy in progress, 24 cells for a frame from a server port (1,522
bytes) and 25 from an uplink. ``B_e`` is the sum over the buckets that can
reach ``e`` of ``f_b(sigma)``, the most cells that frames whose charges fit
the bucket can take within its burst. ``f`` is the knapsack of section 10.3
in cells, at most three cells per 125 bytes (a 129-byte tunnel frame from an
uplink). A frame is charged at START and queued between 64 and
1,546 + 3,221 byte times later, so frames charged 4,703 byte times apart can
arrive together, and ``J_e = f(sum of rho x 4,703)``, at most 112 cells.
When port ``e`` is reached from one ingress port and its copies are not
lengthened (server to server, uplink to server), the wire delivers no faster
than ``e`` sends, apart from 200 ppm while ``e`` is busy, and
``B_e = f((sum of sigma - 1,566) x 0.0002 / (1 - sum of rho))``.

Because every pair has its floor of 25 cells, the shared cells that port
``e`` can need are ``S_e = c_e - 25 + B_e + J_e``. The host model may use
the smaller per-pair bound ``c_e + sum over p of max(0, B_p + J_p - 25)``,
with ``B_p`` and ``J_p`` taken over the buckets of ingress port ``p``. No
copy is refused, so the round robin alone decides the shares of a congested
port, when all of the following hold. The host model warns with
``BURST_LIMIT`` otherwise, in place of section 9.5.

* ``S_e <= 396`` for each egress port.
* The sum of ``S_e`` over the egress ports is at most 864.
* No pair exceeds 256 copies. A pair holds at most
  ``1 + (sum of sigma + sum of rho x 4,703) / 84`` copies, and at most
  ``1 + (sigma_p + rho_p x (4,703 + T_p)) / 84`` when its rate is within its
  share ``q_p / sum of q``, with ``T_p`` the sum over other pairs of
  ``1.69 x (q_i + 1,546)`` byte times (1.69 for 64 bytes sent as 108).

Beyond the limit a full port refuses copies, but only those that need
shared cells. A pair always takes a copy that fits its floor, so a pair
whose frames come no faster than one per round of the port is never refused
and gets its weighted share. Two egress ports beyond the limit leave
864 - 2 x 396 = 72 shared cells to the others, which covers a 1,522-byte
copy in progress, a burst of one such frame and the spread of two more at
an idle port (24 + 24 + 48 - 25 = 71). One port holds the bursts of 11
tenants of one 1,522-byte frame inserted to an uplink
(28 cells each, 11 x 28 + 86 - 1 = 393).

4.8.9 Worked cases
..................

The cases use the tunnel variant and quanta of 1,536.

*R3.* Tenant A on port 0 sends 64-byte frames (charged 108, burst 108) to
uplink 7 at 0.6 of line rate while ports 1 to 6 each send one 1,522-byte
frame at once (burst 1,566), queuing 144 cells. One visit to each pair of
egress 7 takes 24 x 108 + 6 x 1,566 = 11,988 byte times, in which A sends 67
frames and gets 24 copies out, so A's pair grows by 43. With the others
sending at their committed 0.066 the port then drains at only 0.004 of line
rate, but it stays within the bounds of section 4.8.8. ``B_7`` is
1 + 6 x 28 = 169 and ``J_7`` is 85, so ``S_7`` = 24 - 25 + 169 + 85 = 253
shared cells, and A's pair holds at most 169 copies, so nothing is refused.

*Full egress port.* Ports 2 to 4 send 1,522-byte frames at line rate to
egress 0, which reaches its 396 shared cells. Port 1 sends 1,522-byte frames
to egress 0 at 0.05 of line rate with quantum 384. One round of egress 0
takes at most 3 x 1,566 + 1,566 byte times, while port 1's frames come
30,840 byte times apart, so its pair is empty whenever a copy arrives. The
copy fits the floor and is accepted, and port 1 gets its whole 0.05. A frame
from port 1 to egress 0 and to egress 2 loses only the copy to egress 0.

*R15.* X on port 0 commits 0.5 and floods 1,522-byte broadcasts to ports 1
to 7, and Z on port 0 sends 0.4 to port 2. Charged 10,818 bytes a frame
(six copies of 1,542 and 1,566 to the uplink), X conforms once per 21,636
byte times and the rest is POLICED. Even with all frames forwarded, port 0
writes each frame once, each egress port gets about 0.5 from X and egress 2
carries 0.9. Port 0 holds only frames awaiting verdicts, so Z is always
admitted, and at egress 2 Z's copies wait only behind the bursts and spread
of section 4.8.8.

*R19.* Ports 2 to 4 overload egress 0, ports 5 to 7 egress 3, and port 1
sends to both, while Y on port 1 sends 1,522-byte frames at 900 Mb/s to
idle egress 2. Port 1's copies count at egress 0 and 3, so port 1 holds at
most 76 cells of waiting frames and admits Y. Egress 0 and 3 take at most
396 shared cells each. At egress 2, Y's copy in progress (24 cells), burst
(24) and spread (0.9 x 4,703 bytes, two frames, 48) need 71 cells beyond
its floor, within the 72 left, so no frame of Y is lost.

*Transmit reset.* ``tx_rst`` is held for 20,000 cycles while every port
sends 1,522-byte broadcasts. Each frame makes seven copies of 24 cells, so
the 56 copies of the first round fill the floors, and the next 36 copies
take the 864 shared cells within about 1,900 cycles of the reset. Every
later copy is a cap drop. At 8,192 cycles every port is stopped and drops
its queued copies within 16 x 23 = 368 cycles (7 in floors and at most 16
shared), and later copies are hold drops.
After the release every port restarts, sends the copies it had fetched,
and every copy is delivered or counted once, with every cell back on the
free list.

*Smallest broadcast from an uplink.* Uplink 7 receives 88-byte frames every
108 byte times (81 cycles), flooded to ports 0 to 6. Port 7 writes six rows
in 81 cycles, and each egress port reads them in 48 cycles and sends 64
bytes in 63 of every 81 cycles (78%). A frame is charged 7 x 84 = 588 bytes
against 0.9998 of line rate for the tenants reaching each port, so at most
108 / 588 = 18.4% of the frames conform. In the tag variant the frames are
72 bytes in 92 byte times, 91% per port.

*R4.* The full-length run pairs ports 0-1, 2-3, 4-5 and 6-7, port 7 the
uplink, with 64 tenants on each port at a rate of 960 (0.01465 of line rate),
so each egress port sums to 61,440, 93.8% of the 65,522 limit. A rate of 973
(95%) would need 869 shared cells, five more than there are. Each
burst is one smallest frame, charged 84 bytes, or 108 from a server to the
uplink. The bounds are listed below.

=============  =========================  ===  ====  ====  ===
Egress port    Reached from               c_e  B_e   J_e   S_e
=============  =========================  ===  ====  ====  ===
0 to 5         its pair, not lengthened   24   0     103   102
6              uplink 7, stripped         25   0     105   105
7              port 6, inserted           24   64    80    143
=============  =========================  ===  ====  ====  ===

The shared cells sum to 6 x 102 + 105 + 143 = 860 of 864, and egress 7 holds
at most 135 copies (1 + 11,321 / 84, rounded down). The same 448 server
tenants sending only to the uplink give 7 x (64 + 11 - 25) + 24 = 374 shared
cells by pairs and at most 140 copies per pair, within the limit.

4.8.10 Resources
................

The requirements estimate the unit at 7,400 LUTs and 64 RAMs. This structure
uses 124 DP16KD (section 4.8.1), because the memory must hold the floors of
56 pairs, the ingress room of section 4.8.7 and the shared cells of the R4
case, and its frame memory alone is 90 blocks. The unit as synthesized alone
is compared below with the current unit, in LUT positions
(LUT4 + 2 CCU2C + 6 DPR16X4). The figures are from
runs/2026-12-22-xbar-shared-memory.md and, for the current unit, run 17 of
runs/ooc-xbar.md.

===============  ===========  =======
Figure           This unit    Current
===============  ===========  =======
LUT4             12,507       14,780
CCU2C            1,069        1,891
DPR16X4          768          568
LUT positions    19,253       21,970
Flip-flops       10,360       9,309
DP16KD           124          136
===============  ===========  =======

The positions are 12% below the current unit and nearly three times the
6,610 that the sub-blocks were first estimated at. Synthesized alone, each
ingress port takes 806 positions, 306 of them in distributed RAM for its
pending entries and row queue, and each egress port 911, 210 of them in
distributed RAM for its row buffer, copies and deficits. The rest, about
5,500, is the queue engine, the free list, the slot buses and the drop
counters. The 124 DP16KD bring the design to 172 of 208 blocks, 180 at 128
tenants. Out of context the unit reaches 102.86 and 105.56 MHz on seeds 1
and 2, short of the 125 MHz target.

4.8.11 Drop counters
....................

The crossbar counts dropped copies in 32-bit counters, which wrap and are
read through the core register interface as unit 4 (section 8.4). The
registers are listed below.

========  ==================  ====================================================
Register  Name                Counts
========  ==================  ====================================================
0x00      CAP_DROPS_IN        copies from this ingress port refused for room
0x01      CAP_DROPS_OUT       copies to this egress port refused for room
0x02      HOLD_DROPS          copies to this egress port refused or dropped while
                              it is stopped
========  ==================  ====================================================

A copy refused at a stopped port counts only in HOLD_DROPS. The low byte of
each counter is cleared by ``core_rst`` and the upper bits read as zero
until they are first written after it, so every counter reads zero from the
first cycle after the reset. Every copy named by a forwarding descriptor is
delivered or counted once. A core reset loses the frames in the memory
without counting them.

4.8.12 Verification
...................

The cell ownership rules (spares, free list joins and pops, copy counts and
their order against the publication of copies) are to be model-checked in
Murphi with two ingress ports, two egress ports and four cells. That model
has not been written yet.

The unit testbench keeps the current cases and checks after each that every
cell is free. Two of them change their expectation. In ``hold_bound`` a
stopped port drops its queued copies one every 16 cycles instead of one per
``HOLD_CYCLES``, and in ``egress_throughput`` there is no transfer, so copies
leave at the rate of the egress stream, 34 cycles for a smallest copy. The
cases listed below are to be added.

===========================  =================================================
Case                         What must hold
===========================  =================================================
full_port_share              the full egress port case of section 4.8.9, port
                             1 gets at least 0.045 of line rate
partial_refusal              a frame to a full and a nearly full port loses
                             only the copy that does not fit
lone_pair_quantum            a lone pair with quantum 32 keeps its port at
                             line rate with 64-byte and 1,522-byte copies
late_verdicts                65-byte frames at line rate with verdicts 2,304
                             cycles after END, then a 1,522-byte frame is
                             admitted
late_drops                   64 late descriptors that drop their frames while
                             65-byte frames arrive, and a one-byte runt flood,
                             with every port at or below 101 cells
refused_then_idle            one refused frame and 10,000 idle cycles, then
                             ``desc_ready`` high within 16 cycles
transmit_reset               every ``eg_ready`` low for 20,000 cycles under
                             broadcasts from every port, every copy delivered
                             or counted and every cell free after it
counters_after_reset         every counter reads zero in the first cycle after
                             ``core_rst``
worked_cases                 R3, R15, R19 and the smallest broadcast of
                             section 4.8.9
===========================  =================================================
