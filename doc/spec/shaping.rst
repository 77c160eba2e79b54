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
``tokens``  32      tokens in 1/65,536 of a byte
``last``    16      stamp of the last update
==========  ======  ==========================================================

An update to stamp ``t`` computes ``e = (t - last) mod 65536``, then
``tokens = min(burst * 65536, tokens + e * rate)`` and ``last = t``. The sum
is exact, and accrual is monotonic under the cap, so the result after any
number of updates depends only on the first and last stamps. Background sweeps
therefore never change a decision.

At a frame's decision the bucket is updated to the frame's START stamp. The
frame conforms when ``tokens >= c * 65536``, where ``c`` is the charged length
(section 4.5), and then ``tokens`` is reduced by ``c * 65536``. A frame that
does not conform is dropped as POLICED and takes no tokens. Only frames that
would otherwise be forwarded are policed.

The sweep updates every bucket of a port to a stamp that no pending frame
precedes. While a frame of the port is waiting for its decision, that is the
START stamp of the oldest such frame. Otherwise it is the latest stamp that
has left the RX FIFO (START or IDLE_STAMP). The latest stamp alone is not
enough, because a frame waiting for its verdict is overtaken by the START of
the next frame. Stamps are therefore monotonic for each bucket, and a bucket
is updated well inside half the 65,536 wrap. A rate of 65,536 would be the full
line rate and is not accepted (section 9 gives the limit).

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
fills the guard bucket.

6.3 Re-basing after a reset
---------------------------

After a receive reset of port ``n`` or a core reset, every bucket of the port
(both kinds) is filled to its size and its ``last`` is set to the first stamp
that arrives from the port. Configuration is kept in RAM, which no reset
clears. A core reset also clears every cut-off.

6.4 Counters
------------

Each port keeps eight 36-bit counters per tenant, which wrap. A frame is
counted once, at its decision, in the counter given by its reason.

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
