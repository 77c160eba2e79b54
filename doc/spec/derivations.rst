.. ==========================================================================
.. derivations.rst : rates, budgets and buffer sizes
.. ==========================================================================

9. Derivations
==============

9.1 Core speedup
----------------

A 64-byte frame occupies 84 byte times on the wire with its preamble and
gap, which is 672 ns or 63.0 cycles of the 93.75 MHz core clock. Receive
clocks may run 100 ppm fast, which leaves 62.99 cycles. The figures for one
port are listed below.

=====================================  ===========  ============
Path                                   Cycles used  Share of 63
=====================================  ===========  ============
RX FIFO entries (START, 32 DATA, END)  34           54%
plus one IDLE_STAMP in the gap         35           56%
Crossbar transfer (16 words, header,   29           46%
arbitration, measured 28.2)
Editor, 88-byte tunnel output (44      50           79%
words, two header words, four cycles
of arbitration gap)
=====================================  ===========  ============

The editor row is the binding one, and it is measured against the output
frame, not the input. After the largest insertion the smallest frame is 88
bytes and occupies 108 byte times (864 ns, 81 core cycles) on the egress
wire, so the editor needs 50 of 81 cycles, 62% of its time. The crossbar figure was measured in its unit testbench. Every path
therefore keeps up with line rate on the smallest frame with the largest
insertion, with the crossbar's arbitration gaps included.

9.2 SRAM lookup budget
----------------------

Eight ports of 64-byte frames produce 8 x 1,488,095 = 11.90 million frames a
second, and each needs a source and a destination lookup, so 23.81 million
probes a second are needed, 23.81 million at 100 ppm more. A probe reads one
3-word bucket, so it takes three SRAM cycles. The budget is listed below.

=========================================  ==============  ===============
Item                                       Cycles/s        Share of 125 M
=========================================  ==============  ===============
Available at 70% efficiency                87.5 M          70.0%
Probes, 23.81 M x 3                        71.4 M          57.1%
Host commands, at most 130 k/s x 42        5.5 M           4.4%
Total used                                 76.9 M          61.5%
=========================================  ==============  ===============

The probes and host commands use 88% of the derated figure. A bucket write
is two idle cycles for the bus turnaround and three write cycles, and the
controller stops probes for at most 42 cycles around any host command
(section 7). A host bucket write is six QSPI register writes of 16 SCLK
cycles at 12.5 MHz, so it cannot come faster than once every 7.7 us, and the
row above takes that rate for every command.

The arbiter grants the eight ports in turn, one probe per grant, so each port
is guaranteed 125 M / 3 / 8 = 5.21 million probes a second, or 3.65 million
at 70% efficiency. A port of 64-byte frames needs 2.98 million. A port sending
12-byte runts (32 byte times each) would ask for 7.81 million, which exceeds
its share, so its own frames wait and are dropped as LOOKUP_LATE while the
other ports keep their share (review row R8).

9.3 Buffer sizes
----------------

The buffer sizes are derived below.

=============  =============  ==============================================
Buffer         Size           Reason
=============  =============  ==============================================
RX FIFO        2,048 x 18     A 1,546-byte frame is 775 entries with START and
                              END, admitted with 800 free. The core reads one
                              entry a cycle (93.75 M/s) against at most 62.5 M/s
                              written, so the FIFO fills only while the core is
                              in reset. 4 KB holds two largest frames.
TX FIFO        1,024 x 18     The editor writes at 1.5 Gb/s and the MAC reads
                              at 1 Gb/s. The MAC starts after 32 entries or a
                              whole frame, and the editor has the whole frame
                              in its egress queue, so an underrun can occur
                              only when the core is reset inside a frame.
Ingress        8 KB           Frames wait here for their verdict, at most
buffer                        two response timeouts (2,048 cycles, 21.8 us,
                              2.7 KB at line rate), plus the capped space of
                              frames held for a full egress queue.
Egress queue   24 KB          Shared by every ingress port, it absorbs the
                              bursts of section 9.5 together with the capped
                              space in the ingress buffers.
=============  =============  ==============================================

9.4 Committed rate limit
------------------------

Tokens accrue in byte times of the ingress port's receive clock, which may
run 100 ppm fast, while the egress port drains on the transmit clock, which
may run 100 ppm slow. Committed rates that add up to the line rate would gain
200 ppm, 25 KB a second, and overflow any buffer. Each copy is charged its
own edited length plus 20 bytes, so the charges of the copies sent to one
egress port add directly against its wire. For every egress port the
committed rates of all tenants that can send to it must therefore satisfy

``sum(rate) <= 65536 x (1 - 0.0002) = 65,522`` in units of 1/65,536 of a
byte per byte time.

The host model refuses a configuration beyond this limit. There is no limit
per ingress port, because section 9.6 bounds the copy load of an ingress port
from the limit above.

9.5 Pooled buffering
--------------------

When an egress queue is full the crossbar holds further transfers to it, so a
burst is absorbed by the egress queue ``Q`` = 24,576 bytes together with the
pages that the ingress buffers hold for copies waiting for that egress. One
ingress buffer holds at most ``C`` = 32 pages of 128 bytes (4,096 stored
bytes) for all waiting egress ports together (section 4.8.6), so the egress
ports that are congested at the same time share that space. A larger cap
would not leave room for two largest frames (13 pages each) of other traffic
in the 64 pages of the buffer.

Let ``P(p,e)`` be the pages of the bursts of the tenants on ingress port
``p`` that can send to egress port ``e``, counted as stored bytes in whole
pages. A burst that mixes frame lengths can take more pages than its
charged bytes suggest, so the host model counts the worst mix (section
10.3). While ``e`` absorbs a burst, every other egress port ``f`` that can
be congested at the same time holds at most ``min(C, P(p,f))`` pages of
port ``p``, so ``e`` is left at least

``A(p,e) = max(0, C - sum over f != e of min(C, P(p,f)))`` pages.

Every burst is absorbed without loss when, for every egress port ``e``,

``sum over p of 128 x max(0, P(p,e) - A(p,e)) <= Q``

because each ingress buffer holds ``A(p,e)`` pages of its share and the
egress queue takes the rest. The host model takes every egress port that
the tenants of ``p`` can burst to as congested at the same time. With a
single congested egress port ``A(p,e) = C``. With two, an ingress port whose
tenants can burst 24 pages to each leaves 8 pages for either, so the other
16 pages (2,048 bytes) of each burst must fit in the egress queue.

The worst case in the plan has 448 tenants (64 on each of seven server ports)
each bursting one charged 1,566-byte frame (1,522 bytes, 24 inserted, 20 of
gap) to one uplink. That needs 448 x 1,566 = 701,568 bytes, more than the
479,232 bytes (468 KiB) of the device's 208 block RAMs, so no buffer
organisation can guarantee it. Beyond the limit above, committed rates are
held only statistically, and the host model warns.

9.6 Multicast charging
----------------------

A frame conforms when the bucket holds its largest copy ``m`` and then pays
the sum ``c`` of its copies (section 6.1). A frame has at most seven copies,
each at most ``m``, so the tokens after it are at least ``m - 7m = -6m``. The
ranges of the bucket are listed below.

===============================  ===============  ===============
Quantity                         Tag              Tunnel
===============================  ===============  ===============
Largest copy ``m``               1,550 bytes      1,566 bytes
Frame charge ``c``, at most      10,850 bytes     10,962 bytes
Lowest tokens ``-6m``            -9,300 bytes     -9,396 bytes
Highest tokens                   65,535 bytes     65,535 bytes
===============================  ===============  ===============

Tokens therefore need 17 integer bits with the sign and 16 fraction bits, 33
bits in all, and ``c`` needs 14 bits. The largest copy is a 1,522-byte frame
from a server port to an uplink.

No egress port receives more than the burst beyond the committed rate. Take
one egress port ``e`` and a shadow bucket with the same rate, size and
accrual as the tenant's bucket that pays only the copy to ``e`` of each
frame. Both start full, the shadow pays no more than the real bucket at every
frame, and the capped accrual is monotonic, so the shadow never holds less
than the real bucket. A frame conforms only when the real bucket holds its
largest copy, and so the shadow holds at least the copy to ``e``, which
keeps the shadow at or above zero. It is an ordinary token bucket, so the
copies to ``e`` in any interval ``T`` cost at most ``rate x T + burst``. The
pooled-buffering condition of section 9.5, which counts one burst per tenant
and egress port, is therefore unchanged. Over a long interval the real bucket
can pay at most six largest copies more than ``rate x T + burst``, so the
long-term rate is the committed rate.

No per-ingress limit is needed, because the per-egress limit bounds the copy
load of one ingress port. Let the frames of the port fall into flows ``j``,
each with ``f_j`` frames per byte time, ``k_j`` copies and a received length
of ``b_j`` bytes, and let ``C_j`` be the charge of one frame. The reader
moves ``R = sum(f_j k_j b_j)`` bytes per byte time. The two limits are:

* the ingress wire, ``sum(f_j (b_j + 20)) <= 1``;
* the per-egress limit summed over the seven egress ports that the port can
  reach, ``sum(k_j f_j C_j) <= 7``, because a flow that reaches ``k_j``
  egress ports is counted in ``k_j`` of their sums.

Every copy is charged at least ``b_j + 20`` from a server port and ``b_j + 20
- INS`` from an uplink, so ``C_j / k_j >= b_j^2 / (b_j + 20)`` for every
``b_j`` of 5 bytes or more in both variants. By the Cauchy-Schwarz inequality

``R = sum( sqrt(f_j (b_j + 20)) x sqrt(f_j k_j^2 b_j^2 / (b_j + 20)) )
<= sqrt(sum(f_j (b_j + 20))) x sqrt(sum(k_j f_j C_j)) <= sqrt(7) = 2.65``

line rates of received bytes. Between server ports, where every copy costs
``b_j + 20``, the same steps bound the copy load counted with its 20 bytes of
gap, and whole numbers of copies reach at most 2.6 line rates there (40% of
the wire in frames with two copies and 60% in frames with three). The reader
moves 3 Gb/s, three line rates, and its per-transfer overhead in the worst mix
of frame lengths is derived against this margin with the crossbar (section
4.8). A narrower reader would break the bound, so the reader's rate is a
property of the crossbar and not a limit that the host enforces.

An uplink that sends one line rate of unicast to seven server ports, each
filled to 0.9998 of line rate, passes the per-egress limit (review row R17).
Its committed rates on the uplink add up to seven line rates, but its copy
load is one line rate.
