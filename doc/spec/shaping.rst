.. ==========================================================================
.. shaping.rst : token buckets, guard and per-tenant counters
.. ==========================================================================

6. Shaping and Cut-off
======================

6.1 Token bucket
----------------

Each port keeps one bucket per tenant. Time is the port's 16-bit byte-time
stamp, which reaches the core in order with the frames (section 3.2). The
bucket state and configuration are listed below.

==========  ======  ==========================================================
Field       Width   Meaning
==========  ======  ==========================================================
``rate``    16      committed rate in 1/65,536 of a byte per byte time
``burst``   16      bucket size in bytes
``tokens``  33      tokens in 1/65,536 of a byte, two's complement
``last``    16      stamp of the last update
==========  ======  ==========================================================

An update to stamp ``t`` computes ``e = (t - last) mod 65536``, then
``tokens = min(burst * 65536, tokens + e * rate)`` and ``last = t``. The sum
is exact, and accrual is monotonic under the cap, so the result after any
number of updates depends only on the first and last stamps. Background sweeps
therefore never change a decision.

At a frame's decision the bucket is updated to the frame's START stamp. A
frame is charged once per copy, each copy at its own edited length plus 20
bytes (section 4.5). Let ``m`` be the charge of its largest copy and ``c`` the
sum over its copies. The frame conforms when ``tokens >= m * 65536``, and then
``tokens`` is reduced by the whole ``c * 65536``. A frame that does not
conform is dropped as POLICED and takes no tokens. Only frames that would
otherwise be forwarded are policed.

A conforming multicast frame can therefore leave the tokens below zero, by at
most six copies, because a frame has at most seven copies and the bucket held
the largest of them. A tenant whose burst is one smallest frame can send a
broadcast, and its next frame waits until the accrual has paid the deficit
back, so its long-term rate is unchanged. Section 9.6 derives the width of
``tokens`` and shows that no egress port receives more than the burst. The
example below is a tag-variant tenant on server port 0 with a burst of 92
bytes and a rate of 6,554 (a tenth of line rate) that sends a 64-byte
broadcast with the egress mask {1, 7}, port 7 being an uplink.

=================================  ============  ==============  ==============
Frame                              Copy charges  ``m``, ``c``    Tokens after
=================================  ============  ==============  ==============
(bucket full)                                                    92
broadcast at stamp ``t``           84, 92        92, 176         -84
broadcast at ``t + 1,759``         84, 92        92, 176         91.91, POLICED
broadcast at ``t + 1,760``         84, 92        92, 176         -84
=================================  ============  ==============  ==============

The tokens reach zero 840 byte times after the first broadcast and hold 92
bytes again after 1,760. A tenant that spaces its broadcasts by the time its
rate needs to pay for their whole charge is therefore never policed, whatever
its burst, as long as the burst holds the largest copy.

6.2 Guard and cut-off
---------------------

Each port keeps one guard bucket per tenant with the same update rule. Its
size is ``threshold`` violations and it refills one violation every
2\ :sup:`window` byte times. In 1/65,536 units the size is
``threshold * 65536`` and the rate is ``2^(16 - window)``, with
``window`` from 0 to 16.

A violation is a frame of the tenant dropped as RUNT, OVERSIZE, STALLED or
POLICED. At a violation the guard bucket is updated to the frame's START stamp
and one violation (65,536) is taken, saturating at zero. When fewer than
65,536 remain, the tenant is cut off on that port. A threshold of ``N``
therefore cuts off a tenant at its ``N``-th violation in a burst, and a
threshold of zero disables the guard.

Cut-off takes effect at the next verdict of the tenant on that port. Every
later frame of the tenant on the port is dropped as CUTOFF until the host
clears it. A frame dropped as CUTOFF is not a violation. Clearing a cut-off
fills the guard bucket. Section 9.8 derives the bound in frames and in
microseconds.

6.3 Re-basing after a reset
---------------------------

After a receive reset of port ``n`` or a core reset, every bucket of the port
(both kinds) behaves as if it had been filled to its size with ``last`` set
to the re-basing stamp. The re-basing point is the first START or IDLE_STAMP
entry of the port after ``port_down`` falls, or after the core reset ends,
and it takes effect in frame order when it reaches the head of the shaper's
queue. Frames that ended before the reset are decided with the buckets as
they were. Configuration is kept in RAM, which no reset clears. A core reset
also clears every cut-off. A receive reset leaves the cut-offs, which only a
core reset or the host clears.

The buckets are re-based lazily. The shaper keeps one stale bit per tenant,
and the re-basing point sets all of them at once. The first job that touches
a stale tenant's buckets takes both as full at that job's stamp, before it
does its own work, and clears the bit. The jobs that touch buckets are a
frame decision that runs a bucket job, a sweep visit, a RATE, BURST or GUARD
write and a cut-off clear. The fill writes the values below.

=================  =========================================================
Field              Value after the fill
=================  =========================================================
``tokens``         ``burst * 65536``
guard tokens       ``threshold * 65536``
``last``           the job's stamp
=================  =========================================================

The outcome equals an eager fill at the re-basing stamp. Accrual is capped
at the bucket size, so a bucket filled at stamp ``r`` and updated at a later
stamp ``t`` holds ``min(burst * 65536, burst * 65536 + (t - r) * rate)``,
which is the full bucket, exactly as one filled at ``t``. A frame that is
decided without a bucket job leaves its tenant stale, because its decision
reads no bucket. The stale bit is read one cycle ahead of the job, like the
cut-off flag, so it adds no logic level to the bucket's read-modify-write
loop, and a job of a stale tenant takes the same cycles as any other job.

No frame is held back by the re-basing. The eager fill of release 1.0 ran
one nine-cycle job per tenant before the next decision, 128 x 9 = 1,152
cycles, while the access check's eight slots and its verdict register hold
only nine smallest frames (9 x 63 = 567 cycles), so a port rejoining at line
rate lost about ten frames as LOOKUP_LATE (review row G1). The lazy fill
adds no job, and the engine budget of section 9.7 holds from the first
frame after the re-basing point.

The host reads of TOKENS, GUARD_TOKENS and LAST (section 8.5.1) return the
stored values. For a stale tenant these are the values from before the
re-basing, until the first job touches the tenant.

The state of a shaper is held in two block RAMs of 34-bit words, 512 state
words (four per tenant) and 256 queue words, and its counters in 1,024
words of 36 bits (eight per tenant). At 128 tenants each takes two DP16KD
in their 1,024 x 18 mode, split by width and not by depth, so no read
multiplexer follows the RAM. A shaper therefore uses four DP16KD, and the
eight shapers bring the device to 206 of its 208.

6.4 Counters
------------

Each port keeps eight 36-bit counters per tenant, which wrap. A frame is
counted once, at its decision, in the counter given by its reason. Section
9.9 gives the wrap times and the host's read period.

=====  ========================  =============================================
Index  Name                      Counts
=====  ========================  =============================================
0      FWD_FRAMES                frames forwarded
1      FWD_BYTES                 received length of frames forwarded
2      POLICED                   frames dropped as POLICED
3      NO_ROUTE                  frames dropped as NO_ROUTE
4      ERRORS                    frames dropped as FCS, RUNT, OVERSIZE, STALLED
5      CUTOFF                    frames dropped as CUTOFF
6      VIOLATIONS                violations counted by the guard
7      CUTOFF_EVENTS             times the tenant was cut off
=====  ========================  =============================================

Each port also keeps one 32-bit counter per reason code for frames charged to
the port.

The ingress buffer decides at each START whether it has room for a frame of
the largest size and passes that decision, in frame order, to the shaper. A
frame that was not admitted and would otherwise be policed or forwarded is
dropped as BUFFER_FULL, takes no tokens and is counted against the port.
