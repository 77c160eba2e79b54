.. ==========================================================================
.. reference_model.rst : reference model, stimulus and result exchange
.. ==========================================================================

10. Reference Model
===================

The reference model is the Python package ``tiemodel`` in ``model/``. It
uses the standard library of Python 3.11 only and serves both variants. For
every received frame it predicts the drop reason, the charged tenant, the
generation, the egress mask and the bytes of every egress copy with its FCS.
It also predicts every tenant counter, port counter and MAC counter and the
table registers of the register file. The model is untimed except for the
token and guard buckets, which run on the START stamps that the testbench
records from the design. The package also holds the host model, the
stimulus generator and the checker that compares a testbench run with the
model. Its modules are listed below.

==============  ===========================================================
Module          Contents
==============  ===========================================================
``formats``     constants, reason codes, CRC-32, tag, outer header, keys,
                hash split, ways, buckets, descriptor, frame builders
``parse``       classification and lookup keys (section 4.1 and 4.2)
``table``       SRAM image, overflow ways, active bits, lookups (3.8, 3.9)
``engine``      verdict, edits, charged length, buckets, guard, counters
``registers``   register map, host operations, register-file model
``host``        placement, update procedure, configuration limits
``stimulus``    scenarios, injections and the nominal frame timeline
``exchange``    the files of section 10.5
``judge``       model run of a case and comparison with a result
``gen``         command that writes a case
``check``       command that checks a result
==============  ===========================================================

The commands are run from ``model/`` or with ``PYTHONPATH=model``. ::

   python3 -m tiemodel.gen SCENARIO --variant tag|tunnel --seed N --out DIR [--scale K]
   python3 -m tiemodel.check DIR [--results DIR]

10.1 Frame Processing
---------------------

Each port's frames are processed in arrival order. A frame is classified as
in section 4.1, looked up as in sections 3.9 and 4.3, given one reason by the
precedence of section 3.10, charged as in section 4.5, policed and counted as
in section 6. Edits follow section 4.4, and an edited copy gets a new FCS,
inverted when the received FCS was wrong. The received length is the END
length, saturated at 2,047 bytes.

The model settles the points below, which the sections above leave open.

* The FCS is checked over every received byte, so a frame longer than 2,047
  bytes with a correct FCS is dropped as OVERSIZE, not FCS.
* A field is present when its last byte lies within the received length,
  FCS included, because the parser cannot tell the FCS from data before END.
  The IPv4 version field is not checked, and the inner length of a received
  outer header is ignored.
* In the tag variant a source address with the group bit set is judged as
  UNKNOWN_SOURCE without a lookup. A source lookup of such an address could
  otherwise match a tenant's flood entry and name that tenant.
* A frame dropped as SPOOF names no tenant, and its verdict does not mark
  the claimed tenant as known. When such a frame also ends with STALLED,
  FCS, RUNT or OVERSIZE, the drop is charged to the port. Charging the
  claimed tenant would let one tenant push another into cut-off.
* On a server port the tenant of a frame dropped as STALLED, FCS, RUNT or
  OVERSIZE is known only when the source lookup returned before END. The
  model accepts both outcomes and follows the descriptor's tenant field. A
  descriptor tenant of zero also means unknown, and generated scenarios
  therefore number their tenants from 1.
* A verdict naming a tenant at or above ``CORE_TENANTS`` is handled as in
  section 8.5.6. With 128 tenants only a tag or outer header can carry one,
  with a tenant byte of 128 to 255, and the frame is NO_TENANT, charged to
  the port. No tenant number is reduced to seven bits, so nothing aliases
  to a valid tenant.
* Each frame follows the port setting of section 4.4.2 in whole: its
  reason, egress mask and charges and the edit of every copy. A copy is
  expected on its egress port whatever that port's setting is when the
  copy leaves.
* MAC receive counters restart from zero at a receive reset of their port
  and transmit counters at a transmit reset. LOST_CLOCK is kept.
  RX_BYTES adds the END length.
* STALLED cannot be caused at the pins, because a pause long enough to
  trip ``STALL_TIMEOUT`` is first seen as a lost clock. A stimulus frame can
  carry a stall injection, which the testbench must force inside the core.

10.2 Buckets and Time
---------------------

Token and guard buckets follow sections 6.1 to 6.3 in exact integer
arithmetic in units of 1/65,536, and the tokens may fall below zero after a
multicast frame. The model unwraps each port's 16-bit stamps
into a running count, choosing for each frame the number of wraps that best
matches the frames' recorded times at 8 ns a byte time. This gives the same
result as the sweeps, which keep every update within one wrap. A bucket that
has not been touched since a reset, a configuration write or a cut-off clear
is full. A receive reset of a port, a lost clock or a core reset re-bases
every bucket of the port at its next frame, and a core reset also clears the
port's cut-offs. The lazy re-basing of section 6.3 gives the same decisions
as this rule, because a bucket filled at the re-basing stamp and one filled
at the stamp of its first job hold the same tokens at that job, so the
model keeps it.

10.3 Host Model
---------------

The host model keeps its own copy of the table and issues register
operations only. An entry is placed in the first free way of its bucket (way
0, then way 1) or else in the lowest free overflow slot of its set. A tenant's table
changes in the steps below, each write being a whole bucket or one overflow
way followed by a poll of TBL_STATUS.

1. Stage. Removed and changed entries keep only their active generation bit.
   New and changed entries are written live in the inactive generation only.
2. Commit. COMMIT operation 0, then a poll until the commit is done, which
   includes the drain.
3. Reconcile. Every way of the tenant that is live in the new active
   generation is made live in both, and every other way of the tenant is
   freed. This brings the old generation up to date, so a later update cannot
   revive a removed entry or lose an added one.
4. Sync. COMMIT operation 1.

Before traffic starts the generator loads tables directly with ways live in
both generations, which is equivalent to the backdoor image of section
10.5. The errors the host model reports are listed below.

=================  ===========================================================
Error              Condition
=================  ===========================================================
``NO_FREE_WAY``    both ways of the bucket and the four overflow slots of its set are taken
``KEY_IN_USE``     a key that a source lookup can match belongs to another
                   tenant
``GROUP_ADDRESS``  a tag-variant key other than a flood key has the group bit
``TENANT_RANGE``   a tenant outside 0 to 127 (``CORE_TENANTS`` - 1), for an
                   entry, a shaper setting, a commit or a cut-off clear
``RATE_RANGE``     a rate that does not fit 16 bits
``RATE_LIMIT``     committed rates that can reach one egress port sum to more
                   than 65,522 (section 9.4)
=================  ===========================================================

The committed rates of one ingress port are not limited in sum, because
section 9.6 bounds its copy load from the per-egress limit.

A pair of ingress port and tenant can reach an egress port when the tenant
has a shaper setting on that ingress port and a destination entry whose port
mask holds the egress port, and the two ports are not both uplinks. Beyond
the pooled-buffer condition of section 9.5 the host model gives the warning
``BURST_LIMIT``. The crossbar stores frames in 128-byte pages and caps the
space held for one egress port at 4,096 bytes per ingress buffer. A burst may
mix frame lengths, so it is counted as the largest number of stored bytes that
any mix of frames with that many charged bytes can take. This is a knapsack
over the shortest frame of each page count, and the limit is checked with that
figure and the two above.

10.4 Stimulus
-------------

A scenario is built from a seed, so one seed always gives the same files.
The ``scale`` argument multiplies the number of frames for full-length runs.
Stations are numbered by tenant, port and number, with MAC address
``02:00:00:TT:PP:NN`` on server ports and ``02:01:00:TT:PP:NN`` behind an
uplink, and IPv4 address ``10.T.P.N`` or ``10.T.(100+P).N``. Port 7 is the
uplink in every scenario. The scenarios are listed below.

==================  ==========================================================
Scenario            Traffic
==================  ==========================================================
``smoke``           a few frames of every kind on four ports
``smallest``        smallest frames on all eight ports in port pairs at line
                    rate
``largest``         largest frames on all eight ports at line rate
``errors``          RX_ER, bad FCS, a short clock pause, runts, oversize,
                    parse cases, a bad edit header, uplink runt and oversize
``r1_broadcast``    broadcast from a server port to a server port and the
                    uplink, and from the uplink to two server ports
``r3_bursts``       0.6 of line rate to the uplink from port 0 while ports 1
                    to 6 send one 1,522-byte frame each
``r6_ip_options``   VLAN-tagged IPv4 with 40 bytes of IP options at line rate
``r7_clock_loss``   the receive clock of port 2 stopped inside a frame three
                    times, with a guard threshold of two
``r8_runt_flood``   16-byte runts back to back on ports 0 and 1, smallest
                    frames on the other six
``mid_update``      two updates of tenant 1 in mid-traffic, the second after
                    the sync of the first
``sram_reset``      an SRAM-domain reset while an update is staged, the lost
                    write, the refused commit and the rewrite
``resets``          a receive, transmit, core and SRAM-domain reset in turn
``attack``          64 tenants on every port, smallest frames at line rate on
                    all eight, honest tenants at their committed rates into
                    uplink port 7 or from it, and tenant 20 flooding with
                    runts, oversize and stalled frames on every port
==================  ==========================================================

The rates in ``r3_bursts`` are 0.6 and 0.066 of line rate, because the case
of design review row R3 with 0.067 sums to more than the limit of section 9.4.
Frames from a server port to an uplink are spaced so that the inserted bytes
still fit the egress line rate. The scenarios ``smallest``, ``largest``,
``r1_broadcast``, ``r3_bursts`` and ``r6_ip_options`` set every port in
``strict_ports``, and ``r8_runt_flood`` sets ports 2 to 7, so no frame of
those ports may be dropped for congestion or a late lookup.

A scenario changes a port's role or enable during traffic with
``Scenario.set_port``, which writes PORT_CONFIG at a given time after
``go`` and keeps the set-up values for the configuration before traffic.

Each frame is sent after its gap of idle byte times, a preamble of seven bytes
and the SFD. Its nominal START stamp counts receive clock cycles from the
start of traffic, and a lost clock restarts the count 2,500 byte times after
the clock returns. A frame may carry one injection from the table below.

====  =========  ============================================================
Code  Name       Meaning
====  =========  ============================================================
0     none
1     fcs        the FCS in the frame bytes is wrong
2     rx_er      RX_ER is asserted with data byte ``offset``
3     pause      the receive clock stops for ``duration`` byte times after
                 data byte ``offset``
4     stall      the frame's entries are held back inside the core for
                 ``duration`` core cycles after data byte ``offset``
====  =========  ============================================================

A pause of at most 50 byte times is never seen by the supervisor, and the
frame arrives whole. A pause of 120 byte times or more is a lost clock, so
the frame is dropped as PORT_DOWN and the next frame follows at least 3,500
byte times later. The generator uses no length in between.

10.5 Exchange Files
-------------------

A case directory holds the stimulus that ``gen`` writes and the results that
the testbench writes. Every file is plain text with one record per line.
Numbers are decimal unless the table says hex. The stimulus files are
listed below.

===================  =========================================================
File                 Lines
===================  =========================================================
``config.txt``       ``name value``: ``scenario``, ``variant`` (0 tag, 1
                     tunnel), ``seed``, ``scale``, ``strict_ports`` (port
                     mask), ``traffic_ns``, ``ppmN`` (receive clock offset of
                     port N), ``framesN``
``portN.txt``        one frame per line: ``index gap injection offset
                     duration length`` and then ``length`` bytes in hex
``table_load.txt``   host operations that load the tables before traffic
``sram_image.hex``   the same tables as SRAM words for ``$readmemh``
``host_ops.txt``     host operations, set-up first, then ``go`` and the timed
                     operations during traffic
``readback.txt``     host operations that read the counters after traffic
``expected.txt``     the nominal outcome of every frame and the counters, for
                     reading only
===================  =========================================================

A host operation is a line of an operation name and three hex fields, and
text after ``#`` is a comment. The operations are listed below.

========  ===========================================================
Name      Fields and action
========  ===========================================================
``wr``    address, data: one QSPI register write
``rd``    address, mask, value: read and fail the run unless
          ``data & mask == value``
``poll``  address, mask, value: read until ``data & mask == value``
``log``   address, label: read and log the value under the label
``at``    time: wait until this many ns after ``go``
``wait``  time: wait this many ns
``go``    start the traffic of every port
========  ===========================================================

The testbench runs ``table_load.txt`` or loads ``sram_image.hex`` into the
SRAM model, then ``host_ops.txt`` and then ``readback.txt``. By default
``readback.txt`` reads every counter of the tenants and reasons that the
nominal run touches, LOOKUP_LATE, BUFFER_FULL and PORT_DOWN of every port
with traffic, all MAC counters and the table flags. The option ``--readback
all`` reads every tenant with a shaper setting and every reason. A label
holds a kind in bits 31:28 (1 tenant counter, 2 port counter, 3 cut-off
flag, 4 MAC counter, 5 register), the port in 26:24, the tenant or reason in
22:16, the counter index or register address in 11:4 and, in bit 0, the
upper half of a 36-bit value. The result files that the testbench writes are
listed below.

=================  ===========================================================
File               Lines
=================  ===========================================================
``rxN.txt``        ``F index status time_ns stamp reason tenant gen egress``
                   for every stimulus frame of port N in order, and
                   ``M time_ns kind`` at each receive reset (``rx_reset``),
                   lost clock (``lost_clock``) or core reset (``core_reset``)
``txN.txt``        ``F time_ns length bytes`` for a frame sent on port N,
                   ``E`` instead of ``F`` for a frame ended with TX_ER, and
                   ``M time_ns kind`` for ``tx_reset``, ``core_reset``,
                   ``port_down`` and ``port_up``
``host_log.txt``   ``file index start_ns end_ns value`` for every operation,
                   with ``file`` one of ``load``, ``ops`` or ``readback`` and
                   the value read in hex
``discards.txt``   ``ingress egress count`` for copies dropped in the crossbar,
                   with ``-`` for the ingress port when it is not known
=================  ===========================================================

In ``rxN.txt`` the status is ``core`` when the MAC wrote the frame's START
entry, ``lost`` when the MAC never saw the frame and ``mac_drop`` when it was
discarded for lack of FIFO space. The time is that of the SFD, and the stamp
is the START entry's. The reason (a name or a code), tenant, gen and egress
(hex) come from the frame's descriptor, and a field that was not observed is
written ``-``. The frame bytes in ``txN.txt`` start after the SFD and end
with the FCS. Times of every file share one time base. Frame records are
written in frame order and markers when the reset or the loss of clock
begins. The cases in ``tests/cases/refmodel/`` were written by ``gen``.

10.6 Checker
------------

The checker replays every host operation through a model of the register
file. The table changes only at an accepted commit, so each commit starts a
new table version. A frame whose SFD lies between 30 us before a commit's
QSPI transfer and 2 us after it may be judged by the version before or after
the commit, and by nothing else. Within one port the versions used never go
back. A cut-off clear is handled the same way, over a window that starts
45 us before its transfer.

A PORT_CONFIG write during traffic changes the roles and enables that the
model uses. A frame whose SFD lies from 0.2 us before the write's transfer
begins to 1 us after it ends may follow the setting before or after the
write (section 4.4.2), wholly, and every later frame follows the new one.
Within one port the settings used never go back. The quantum and receive
delay fields of such a write are not modelled.

The reason and the egress mask of every frame's record are compared with the
model. The tenant is compared when the drop is charged to a tenant or ends
the frame with STALLED, FCS, RUNT or OVERSIZE, and the generation for NONE,
POLICED and NO_ROUTE. A frame recorded as ``lost`` or ``mac_drop`` must
follow a reset marker or a lost clock with no frame of status ``core`` in
between. Two reasons depend on timing that the model does not follow. An
observed LOOKUP_LATE is accepted where the model's reason ranks at or below
UNKNOWN_SOURCE, and an observed BUFFER_FULL where the model gives POLICED or
NONE. The frame then takes no tokens and is charged to the port. Neither is
accepted on a port of ``strict_ports``. A frame without a descriptor just
before a core reset may have been lost in the reset, and it counts as lost
when none of its copies was sent.

Each expected copy must leave its egress port once, in ingress order for
each pair of ingress and egress ports. The discards of a pair must not
exceed its missing copies, and the missing copies beyond the discards must
fall in a gap of the pair's sequence that spans a marker of the egress
record or be covered by the egress port's discards without an ingress port.
Any other frame on an egress port is a failure. Counters read back must
equal the model's, and MAC transmit counters must agree with the transmit
records.

The checker prints one line per failure and ends with ``N passed, M
failed``. It exits with 0 when nothing failed, 1 on a mismatch, 2 when a
file is missing or a line cannot be read and 3 when the checker itself
fails.

10.7 Limits of the Model
------------------------

The model does not predict the order of frames from different ingress ports
on one egress port, the frames dropped for congestion or late lookups, the
TOKENS, GUARD_TOKENS and LAST registers or the timing of any interface. It
takes edit addresses and shaper settings from the operations before
``go``. A change of a shaper setting, a clear of a cut-off or a PORT_CONFIG
write during traffic is placed by its window, and no other setting may
change during
traffic.
