.. ==========================================================================
.. crossbar.rst : ingress buffers, crossbar and egress queues
.. ==========================================================================

4.8 Ingress buffers, crossbar and egress queues
-----------------------------------------------

The ``xbar`` unit holds one ingress buffer for each port, one egress queue
for each port and the crossbar between them, all in ``core_clk`` with the
synchronous reset ``core_rst``. Each ingress buffer stores the frames of the
guarded stream as they arrive and keeps them until their descriptors say
where they go. Copies waiting for an egress port are held in a virtual
output queue for each pair of ingress and egress port, so a full egress
queue never blocks frames to another egress. Each egress port chooses among
the ingress ports by deficit-weighted round robin and moves one whole copy
at a time over a registered 32-bit path, 3 Gb/s at 93.75 MHz. The ports are
listed below, with port ``n`` in slice ``n`` of every array.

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
``desc_ready``     8           out    low while the descriptor queue is full
``cfg_quantum``    8 x 16      in     DWRR quantum of each ingress port, bytes
``eg_data``        8 x 16      out    egress stream (section 3.4)
``eg_sof``         8           out
``eg_eof``         8           out
``eg_odd``         8           out
``eg_err``         8           out    always zero
``eg_valid``       8           out
``eg_ready``       8           in
``stat_addr``      5           in     drop counter select (section 4.8.7)
``stat_data``      32          out    counter value, three cycles after the address
=================  ==========  =====  =============================================

The parameters and the sizes that follow from them are listed below.

===============  =======  ======================================================
Parameter        Value    Meaning
===============  =======  ======================================================
``CAP_PAGES``    32       pages that copies waiting for all egress ports
                          together may hold in one ingress buffer (4,096 bytes)
``ADMIT_PAGES``  13       free pages needed to admit a frame (1,664 bytes), and
                          the reserve above the cap for an egress port that
                          holds less than that
``HOLD_CYCLES``  8,192    hold bound of a copy that waits for room (87.4 us)
===============  =======  ======================================================

4.8.1 Ingress buffer
....................

Each ingress buffer is 8 KB, 2,048 words of 32 bits in four DP16KD blocks,
divided into 64 pages of 128 bytes. Pairs of DATA entries are written as
one word, and the last word of an odd frame is padded with zero. A frame
occupies a chain of pages, named by its first page, and a page is taken from
the free list each time the frame crosses a page boundary.

At every START the buffer admits the frame when at least ``ADMIT_PAGES``
pages are free, which holds the largest frame of 1,546 bytes, and reports
the decision to the shaper on ``admit_valid`` and ``admit_ok`` one cycle
later. Only one frame is written at a time, so the pages of an admitted
frame are always there. The entries of a frame that was not admitted are
ignored. A frame that would need a 14th page stops being written at 1,664
bytes and is never forwarded, because it is always OVERSIZE.

Descriptors arrive in frame order, at any time after the frame's START.
Each admitted frame waits for its descriptor in one of 64 slots, and the
descriptor of an admitted frame is taken only after the frame's END has been
written. Frames that were not admitted take no slot. Their descriptors are
matched by a count, held with the next slot, of up to 511 refused frames in
a row. The ``length`` field of the descriptor is not used. The buffer counts
the bytes it stored, which equal the received length of every forwarded
frame.

A frame is forwarded when its descriptor carries reason NONE and a nonzero
egress mask, and it was neither empty nor cut short. Each copy goes to the
virtual output queue of its egress port if the cap of section 4.8.6 allows
it, and is dropped and counted otherwise. A frame that is not forwarded, or
whose copies were all dropped, is freed by walking its page chain, one page
a cycle.

4.8.2 Virtual output queues
...........................

Each egress port keeps eight queues of up to 64 copies, one for each ingress
port, in one DP16KD block beside the twelve of its egress queue. An entry
of 36 bits holds the frame's tenant, stored length, first page, the number
of queue words the copy needs, the descriptor's ``uplink_in`` and bit ``e``
of its ``insert`` for egress port ``e``, which the egress header of the copy
carries (section 3.12). At 36 bits and 512 entries the queues still fit one
DP16KD in its 512 x 36 mode. The ingress buffer offers the copies of a forwarded
frame to every egress port of its mask at once. Each egress takes one offer
a cycle, choosing among the ingress ports by round robin, reads the chosen
copy in the next cycle and writes it to its queue in the cycle after that.
The next descriptor of that ingress waits until every copy of the current
one has been taken. Copies from one ingress port therefore enter each queue
in frame order, and since every queue and every egress queue is first in,
first out, frames from one ingress port to one egress port leave in the
order they arrived.

A frame's pages carry a reference count of the copies still queued. The
last copy frees each page as its transfer leaves it.

4.8.3 Scheduling and transfer
.............................

Each egress port runs a deficit round robin over the ingress ports whose
queue for it is not empty. When it arrives at an ingress port, the deficit
of that port grows by ``cfg_quantum[n]``. The head copy is requested when
the deficit covers its length and the egress queue has room for the whole
copy, and the deficit is reduced by the length after the transfer. When the
deficit is short, the egress moves to the next ingress port and keeps the
deficit. An empty queue clears its deficit. A quantum of zero stops the
port's traffic, so the host must program at least 1. The quantum of one
ingress port a cycle is copied into every egress port, so a change of
``cfg_quantum`` takes effect within eight cycles. The crossbar reads no port
role.

An ingress buffer has one read port and serves one transfer at a time. Its
reader grants one of the egress ports that request it, by round robin
starting after the egress it granted last, takes the copy's length and first
page from the granted egress in the next cycle, forms its page and word
counts in the cycle after, and then starts the copy, taking its reference
count down. These steps overlap the transfer in progress, so the first word
of the next copy follows the last word of the current one in the next
cycle. The round robin is evaluated in every cycle on the requests seen in
the cycle before. A frame that is waiting to be freed goes first, because it
returns pages, and a copy dropped at the hold bound waits until no transfer
is in progress, because it may walk its frame. Each transfer moves the
copy's words on consecutive cycles, so it never pauses, and the egress
writes the egress header (section 3.12) in front of it.

The scheme cannot deadlock. An egress requests exactly one ingress port at
a time and holds nothing while it waits. An ingress port never waits for an
egress, because the room for a copy is reserved before it is requested, and
every transfer ends. No egress starves, because an ingress serves every
waiting egress within seven transfers. A transfer holds the reader for at
most 388 cycles (a 1,546-byte copy of 387 words and the cycle that loads
it), and frames freed in between take less than one cycle in 16, so a
request is granted within 7 x 420 = 2,940 cycles (31.4 us).

A smallest copy takes 28.2 cycles from one transfer to the next at one
egress port, measured by the unit testbench (``egress_throughput``, seed 1).
The egress stream then needs 34 cycles for the same copy, so the transfer
path is never the bottleneck.

Copies of a multicast frame are moved one after another, each as its own
transfer. When each copy is charged to its tenant at its own edited length
plus 20 bytes, the charged copy load of one ingress port is at most the
square root of seven line rates (2.65 line rates, 3.53 charged bytes per
core cycle). A copy of ``S`` stored bytes holds the reader for ``ceil(S/4) + h``
cycles, where ``h`` is the overhead per copy, and the reader keeps up when
every copy moves within the cycles that its charge allows:

``ceil(S/4) + h <= (E + 20) / 3.53``, with ``E`` the edited length.

A copy from an uplink to a server port is the worst case, because the reader
moves the tag or outer header that the editor then strips, so ``E = S -
INS``. The allowed overhead falls as the copy gets shorter and is smallest
for a tunnel frame of 89 bytes, whose 23 words must move in 24.09 cycles.
The limits for the shortest copies are listed below, with the cycles per
copy measured by a case that floods every frame to the seven other ports, so
that requests are always waiting. The measured column comes from a copy of
the unit testbench (runs/ooc-xbar.md). The unit testbench case
``reader_cycles_per_copy`` repeats the measurement at the egress ports and
fails when a copy takes more than its allowed cycles.

========================  ======  =====  =======  ========  ========
Copy                      Stored  Words  Charged  Allowed   Measured
========================  ======  =====  =======  ========  ========
server port, shortest     64      16     84       23.81     16.34
tag strip, shortest       72      18     84       23.81     18.36
tunnel strip, shortest    88      22     84       23.81     22.39
tunnel strip, odd length  89      23     85       24.09     23.40
========================  ======  =====  =======  ========  ========

The overhead is zero whenever another copy is waiting, because the next copy
is granted and started while the current one moves. A load above one line
rate comes from at least two egress ports, since each receives at most one,
and an egress port requests its next copy about 12 cycles after its last
transfer ends (28.2 cycles per 16-word copy in ``egress_throughput``), so a
copy is waiting when a transfer ends. The measured
overhead of 0.34 to 0.41 cycles per copy comes from the frames whose copies
were all dropped at the cap and which the reader walks, and it leaves 2.9%
of margin for the 89-byte copy.

A frame that is not forwarded costs the reader one cycle per page and one
to start the walk, two cycles for a smallest frame against its 63 cycles on
the wire. When a share ``d`` of the ingress wire carries such frames, the
forwarded copy load is at most ``sqrt(7 (1 - d))`` line rates, and the
reader is busy for at most ``0.971 sqrt(1 - d) + 0.032 d`` of its cycles,
which never exceeds 0.971.

4.8.4 Egress queue
..................

Each egress queue is 24 KB, 6,144 words of 32 bits in three banks of four
DP16KD blocks. A copy of ``L`` bytes takes one header word and ``ceil(L/4)``
frame words, and it is requested only when that many words are free. A word
read towards the editor is counted free one cycle after its read. The queue
is read 16 bits a cycle towards the editor. The two halves of the header
word come first, with ``sof`` on the first, and the frame follows with
``eof`` and ``odd`` on its last half word.

4.8.5 Hold bound
................

When the egress queue has no room for the copy chosen by the round robin,
the copy waits and a timer counts. After ``HOLD_CYCLES`` cycles the copy is
removed from its virtual output queue, dropped and counted, and the timer
starts again for the next choice. The timer clears whenever a copy is
requested or the round robin moves on.

The bound is set well above the longest wait of a port that still sends.
The largest copy needs 388 words. A port frees queue words most slowly when
it sends 64-byte copies of 17 words, each 108 byte times on the wire after
a 24-byte insertion. Freeing 388 words then takes 23 copies, 2,484 byte
times or 19.9 us (1,863 cycles). ``HOLD_CYCLES`` is 4.4 times this, so a copy
is dropped only when its egress port has stopped, for example while the
transmit domain is in reset. The drop itself waits for the ingress reader
like a transfer, so a copy leaves between 8,192 and 11,132 cycles (87.4 us
to 118.8 us) after its egress stopped.

4.8.6 Sizes
...........

The copies that wait in one ingress buffer share one cap for all egress
ports together. A frame's pages are held from the time its copies are placed
until its last copy is accepted, and they count once however many copies it
has. A copy of a frame of ``p`` pages is placed when the pages held stay
within ``CAP_PAGES``, or when its egress port then holds at most
``ADMIT_PAGES`` pages of this buffer and the pages held stay within
``CAP_PAGES + ADMIT_PAGES``. Otherwise it is dropped and counted. Congested
egress ports therefore hold at most ``CAP_PAGES`` together however many
there are, and an egress port whose copies keep moving finds room for a
largest frame.

The 64 pages of a buffer are shared out as listed below, for a port whose
congested egress ports hold the whole cap while it sends largest frames to
an egress port that keeps moving.

===============================================  =====
Use                                              Pages
===============================================  =====
copies for congested egress ports                32
previous frame, waiting for its descriptor or    13
in the reserve until its copy is accepted
next frame, admitted at its START                13
descriptors that lag behind small frames         6
===============================================  =====

That needs ``CAP_PAGES`` + 26 <= 64, so the cap may be at most 38 pages. A
cap of 40 pages (5 KB) fails this case. Built with ``CAP_PAGES`` = 40, the
unit testbench case ``head_of_line_held`` fails, which it passes with 32.

Capped space is counted in pages. A stored frame of ``L`` bytes counts
``ceil(L/128)`` pages, so a 64-byte frame counts 128 bytes, and the cap
holds 32 smallest frames or two largest ones per ingress port. The pooled
buffering of section 9.5 shares these 4,096 stored bytes among the egress
ports that can be congested at once.

Two cases fall outside this budget. A congested egress port that holds
less than ``ADMIT_PAGES`` pages of a buffer can also take the reserve, and
copies for a third egress port are then dropped until its copy is accepted.
A copy for an egress port that keeps moving can wait behind seven largest
transfers (31.4 us), and if it still holds the reserve when the frame after
the next one starts, that frame is refused.

A virtual output queue never holds more than 45 copies, because each copy
counts at least one page against the cap and its reserve, so its 64 entries
never fill. The descriptor queue holds 16 descriptors and holds back the
shaper with ``desc_ready`` when full.

4.8.7 Drop counters
...................

The crossbar counts the copies it drops in 32-bit counters, which wrap and
are cleared by ``core_rst``. They are read through the core register
interface as unit 4 (section 8.4), where the port field selects the port.
The registers are listed below.

========  ==================  ====================================================
Register  Name                Counts
========  ==================  ====================================================
0x00      CAP_DROPS_IN        copies from this ingress port dropped at the cap
0x01      CAP_DROPS_OUT       copies to this egress port dropped at the cap
0x02      HOLD_DROPS          copies to this egress port dropped at the hold bound
========  ==================  ====================================================

Every copy named by a forwarding descriptor is delivered once or counted
once in these counters. A core reset loses the frames held in the buffers
and queues without counting them.

A read takes three cycles from ``stat_addr`` to ``stat_data``: the address
is registered beside the counters, because it comes from the shell's
register bridge across the device; the counter's low byte, upper bits and
waiting carry are taken in one cycle, so a sweep cannot split them; and the
carry is added in the third. The core answers the register command one
cycle later, four cycles after it (section 8.4).

4.8.8 Verification
..................

The unit testbench ``tb/unit/xbar`` drives the eight guarded streams at line
rate, answers every admission bit with a descriptor after a random delay,
sometimes before the frame's END, and reads the egress streams. For every
ingress and egress pair it checks each frame's bytes and header, the order,
and that the copies lost equal the cap and hold drops seen, which must also
match the counters. After each case every page must be back on its free
list. The cases are listed below.

======================  ====================================================
Case                    What must hold
======================  ====================================================
unicast_line_rate       all ports at line rate, one egress each, no loss
unicast_mixed           random unicast with drops by descriptor
multicast_full_rate     random masks and broadcast on all ports, overload
head_of_line_mixed      seven 8.6 KB bursts to egress 0 and tenant Y at
                        900 Mb/s to egress 2, no copy of Y lost
head_of_line_small      the same with 64-byte frames for Y
head_of_line_held       egress 0 stopped, port 1 at its cap, Y sends largest
                        frames at 900 Mb/s, none refused or lost
review_r3               tenant A at 0.6 of line rate and six 1,522-byte
                        bursts to one uplink, no loss (review row R3)
dwrr_shares             quanta 500, 1,000, 1,500 and 2,000 give shares within
                        0.03 of 0.1, 0.2, 0.3 and 0.4
held_and_released       a full egress queue stopped for 9,000 cycles, no loss
hold_bound              a stopped egress drops one copy per bound, no loss
                        to another egress of the same ingress port
egress_throughput       cycles per smallest transfer
======================  ====================================================

The results of the committed design are recorded in ``tb/unit/xbar``, and
its out-of-context timing and size in runs/ooc-xbar.md.
