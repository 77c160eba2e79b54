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

With 128 tenants on each of seven server ports the worst case has 896
tenants each bursting one charged 1,566-byte frame (1,522 bytes, 24
inserted, 20 of gap) to one uplink. That needs 896 x 1,566 = 1,403,136
bytes, nearly three times the 479,232 bytes (468 KiB) of the device's 208
block RAMs, so no buffer organisation can guarantee it. Beyond the limit
above, committed rates are held only statistically, and the host model
warns.

Doubling the tenants leaves ``Q`` and ``C`` as they are, so the condition
admits the same pages per egress port and only the count of bursts that
share them grows. A burst of one smallest frame takes one page. Seven server
ports that all burst to one uplink, with a single congested egress port,
give that uplink ``Q`` / 128 = 192 pages beyond the 32 that each ingress
buffer holds, so each port can carry 32 + 192 / 7 = 59 such bursts, and
at most 59 of its 128 tenants can hold a one-frame burst toward the uplink
with a guarantee. With three server ports converging the figure is 32 + 64
= 96 tenants per port. The host model evaluates the condition over every
tenant below ``CORE_TENANTS`` that has a shaper setting, so it covers
tenants 64 to 127 with no change of method.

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

9.7 Shaper engine and sweep deadline
------------------------------------

Each shaper has one engine, which takes frame decisions, sweep visits and
host commands one at a time and reaches the state RAM through it. Its job
lengths, counted from the engine's states, are listed below. A decision
with a bucket job is the record fetch (three cycles), one cycle for the
head to settle, the start, three reads, four multiply cycles, accrue,
decide, two writes and the commit. A host command's engine time is at most
that of a configuration write or a cut-off map read.

==================================  ======  ==================================
Job                                 Cycles  Rate at which it comes
==================================  ======  ==================================
Frame decision with a bucket job    18      once per frame
Frame decision without one          7       once per frame
Sweep visit                         13      once every ``SWEEP_INTERVAL`` = 48
Host command                        12      at most once per CORE_CMD write,
                                            1.2 us or 112.5 cycles apart
==================================  ======  ==================================

``SWEEP_INTERVAL`` is the round of 6,144 cycles over 128 tenants. The engine
load at the smallest frames (63 cycles each) and at the shortest frame that
can run a bucket job is listed below. That frame is a 16-byte uplink frame
with a valid tag or outer header, dropped as RUNT and charged to its tenant
as a violation, 36 byte times or 27 cycles. A server frame that short names
no tenant, because its source answer cannot return before END, so it is
charged to the port and runs no bucket job.

==================================  =================  ==================
Cycles per frame                    64-byte frames     16-byte uplink
==================================  =================  ==================
Frame decision                      18                 18
Sweep visits, 13 x frame / 48       17.1               7.3
Host commands, 12 x frame / 112.5   6.7                2.9
Total                               41.8 of 63 (66%)   28.2 of 27 (104%)
Total without host commands         35.1 of 63 (56%)   25.3 of 27 (94%)
==================================  =================  ==================

At the smallest frames the engine keeps up with room to spare, and each
decision, sweep visit or host command reads and writes the state RAM only
inside its own job. The 16-byte flood fits while the host is idle or reads
counters (a counter read costs six register transactions, 8.48 us,
section 9.9). Only a host that writes CORE_CMD back to back with one address
overloads it, by 5 cycles per 112.5, and the shaper queue then fills by one
record per five commands. The queue keeps 171 records free beyond the 85 that
can wait for verdicts (2,304 cycles / 27), so this needs over 850 commands
in a row during the flood, about 1 ms. This case is a stated limit of the
shaper and is not covered by a test.

A sweep visit comes due every 48 cycles and waits for at most a job in
progress (18), a host command that arrived meanwhile (12), a record fetch
(3) and one cycle for the descriptor register, 34 cycles in all. That is
less than 48, so no visit is lost, and one bucket is visited again at most
6,144 + 34 = 6,178 cycles after its last visit. That is 65.9 us, or 8,238
byte times of a receive clock 100 ppm fast.

Every decision and sweep visit uses the START stamp of the oldest undecided
frame, or the latest stamp when no frame is pending (section 8.5.6). The lag
of that stamp behind the wire is longest for the longest reception whose
verdict is held to its bound. The contributions are listed below, in byte
times.

==================================================  =========  ===========
Contribution                                        Cycles     Byte times
==================================================  =========  ===========
Reception from SFD to its last byte, 2,047 bytes               2,047
(an OVERSIZE frame within the FIFO's length)
MAC, RX FIFO and guard (section 4.4.2)                         25
Verdict held, ``RSP_TIMEOUT`` + ``DST_BOUND`` +     2,304      3,072
``RSP_TIMEOUT`` (section 4.3)
Registers of the access check and the shaper        16         21
Decision behind a job and a host command, and its   52         69
own job
Total ``L``                                                    5,234
==================================================  =========  ===========

A longer reception ends in the core at 2,047 bytes plus ``STALL_TIMEOUT``,
but no stamp arrives until RX_DV falls, so its lag grows with its length on
the wire. The lag of a 1,546-byte frame, the longest that is forwarded, is
4,733 byte times.

The sweep must visit every bucket within half the stamp wrap less ``L``,
so that the elapsed time of every update is below half the wrap even when
one update is taken at the oldest stamp and the next at the newest. The
deadline is 32,768 - 5,234 = 27,534 byte times, and the round of 8,238 byte
times meets it 3.3 times over. The same condition bounds the reception that
a port can take without a wrong accrual to 32,768 - 8,238 - 3,187 = 21,343
bytes on the wire, where 3,187 is the lag beyond the reception. A PHY that
keeps RX_DV up for longer can leave the other tenants of its own port with
too little credit at their next frame, and this is a stated limit.

Design review row G2 gives the case that stated the deadline as the whole
wrap: a round of 62,500 byte times plus a lag of about 4,600 wraps the
elapsed time to 1,564 byte times.

9.8 Cut-off bound
-----------------

A tenant with a guard threshold of ``N`` is cut off at its ``N``-th
violation within the window (section 6.2). The decision that takes the last
violation sets the flag, and the next decision of the tenant on the port
is CUTOFF, because decisions are taken in frame order. The bound in frames is
therefore ``N`` violations, and no frame of the tenant decided after the
``N``-th is forwarded.

The bound in time runs from the END of the ``N``-th violating frame at the
pins to its decision. It is 25 byte times through the MAC and FIFO (0.2 us),
2,320 cycles for the verdict and the registers (24.75 us) and 52 cycles in
the engine (0.55 us), 25.5 us in all. A frame queued behind an earlier
held verdict is not later than this, because the engine decides a backlog
faster than frames arrive (section 9.7), so each frame behind it waits less
than the one held. The bound does not depend on the number of tenants
except through the sweep share, which is included. The fastest attacker
sends 16-byte uplink frames, one violation every 36 byte times (0.288 us),
so with the largest threshold of 255 it is cut off within 255 x 0.288 +
25.5 = 98.9 us of its first violation, and with a threshold of 4 within
26.7 us.

9.9 Counter wrap and host read period
-------------------------------------

Each tenant has eight 36-bit counters on each port, and each port has
sixteen 32-bit reason counters. The fastest of each kind and its wrap time
at a receive clock 100 ppm fast are listed below.

==================================  ============================  ==========
Counter                             Fastest rate                  Wrap time
==================================  ============================  ==========
FWD_BYTES (36 bits)                 123.4 million bytes a second  557 s
                                    (1,546-byte frames, 1,566
                                    byte times)
FWD_FRAMES and other frame          1,488,244 frames a second     46,174 s
counters (36 bits)                  (64-byte frames)
ERRORS, VIOLATIONS and CUTOFF       3.47 million a second         19,789 s
(36 bits)                           (16-byte uplink frames, 36
                                    byte times)
Port reason counters (32 bits)      5.95 million a second         721 s
                                    (1-byte frames, 21 byte
                                    times)
==================================  ============================  ==========

The host reads one counter with a CORE_ADDR write and a CORE_CMD write
(1.2 us each, the register path's write spacing of the interface document)
and then CORE_STATUS and CORE_RDATA_LO and HI reads (18 SCLK periods and the
select time, 1.52 us each). The command completes within 40 ``host_clk``
cycles (0.8 us), later than the first status read can capture, so a second
status read is counted. One counter takes 2 x 1.2 + 4 x 1.52 = 8.48 us. A
full pass over 128 tenants x 8 counters x 8 ports = 8,192 tenant counters
and 8 x 16 = 128 port counters is 8,320 reads, 70.6 ms, against 35.8 ms
of the 64-tenant core (4,224 reads). The host must read every counter
within 557 s of its last read, which a pass every 60 s meets with 0.12% of
the register path.
