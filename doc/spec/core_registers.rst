.. ==========================================================================
.. core_registers.rst : shaper, counter and cut-off registers
.. ==========================================================================

8.5 Core registers
------------------

Core registers of units 0 to 3 belong to the shaper of one port, and unit 4
holds the crossbar's drop counters (section 4.8). All are reached through the
core address of section 8.4. The unit field selects the group, the port
field the shaper and the tenant field the tenant. Reads return 36 bits, of
which the host sees bits 31:0 in CORE_RDATA_LO and bits 35:32 in
CORE_RDATA_HI. Bits not listed read zero and ignore writes. A register that
is not listed or a unit above 4 reads zero and ignores writes. With
``CORE_TENANTS`` = 128 every tenant field names a tenant. A build with fewer
tenants reads zero and ignores writes for a tenant at or above
``CORE_TENANTS``.

8.5.1 Shaper configuration (unit 0)
...................................

Each tenant of each port has the registers below. RATE, BURST and GUARD are
held in block RAM, which no reset clears, and are zero after the device is
configured. An unconfigured tenant therefore has an empty bucket, so its
frames are policed, and its guard is disabled.

========  ==============  ====  ================================================
Register  Name            Type  Fields
========  ==============  ====  ================================================
0x00      RATE            RW    [15:0] committed rate in 1/65,536 byte per byte
                                time
0x01      BURST           RW    [15:0] bucket size in bytes
0x02      GUARD           RW    [7:0] threshold in violations, zero disables
                                the guard; [20:16] window, 0 to 16
0x03      TOKENS          RO    [35:0] tokens at the last update, in 1/65,536
                                byte, two's complement (section 6.1)
0x04      GUARD_TOKENS    RO    [23:0] guard tokens at the last update, in
                                1/65,536 violation
0x05      LAST            RO    [15:0] stamp of the last update
========  ==============  ====  ================================================

A write of RATE or BURST fills the tenant's token bucket to its new size, and
a write of GUARD fills its guard bucket. A window above 16 is stored as 16.
TOKENS, GUARD_TOKENS and LAST include the updates made by the background
sweep. After a re-basing they keep their stored values until the first job
that touches the tenant (section 6.3). They are for diagnosis and are not
predicted by the reference model.

8.5.2 Tenant counters (unit 1)
..............................

The register number is the counter index of section 6.4 (0 FWD_FRAMES to 7
CUTOFF_EVENTS). Each is a 36-bit read-only counter of the tenant on the port,
held in block RAM, which wraps and is never cleared.

8.5.3 Port counters (unit 2)
............................

The register number is the reason code of section 3.10 (0 to 15). Each is a
32-bit read-only counter of the frames with that reason charged to the port.
The tenant field is ignored. Codes that are never charged to a port read zero.

8.5.4 Cut-off control (unit 3)
..............................

The cut-off registers are listed below.

==========  ==============  ====  ==============================================
Register    Name            Type  Fields
==========  ==============  ====  ==============================================
0x00        CUTOFF          RW    [0] the tenant is cut off on the port; writing
                                  1 clears the cut-off and fills the guard
                                  bucket, writing 0 has no effect
0x01 + i    CUTOFF_MAP[i]   RO    cut-off flags of tenants 32i to 32i+31, for i
                                  below ``CORE_TENANTS`` / 32; the tenant field
                                  is ignored
==========  ==============  ====  ==============================================

8.5.5 Access timing and ordering
................................

A core register command completes within 40 ``core_clk`` cycles of
``creg_valid``. Each shaper takes host commands, frame decisions and sweep
visits one at a time, and a host command waits for at most the one in
progress. The outcomes where requests meet are listed below.

=====================================  =======================================
Requests                               Outcome
=====================================  =======================================
Counter read and an increment of that  The read returns the value before the
counter in the same cycle              increment.
Configuration write and a decision of  A decision taken after the command
the same tenant                        completes uses the new values, one in
                                       progress uses the old ones.
Cut-off clear and a violation of the   They take effect in the order taken. A
same tenant                            violation after the clear counts
                                       against the filled guard bucket.
Read of TOKENS and a decision          The read returns the state before or
                                       after the decision, and the order is
                                       free.
Any command while the core is in       Completes at once with the error bit
reset                                  (section 8.4) and no effect.
=====================================  =======================================

A core reset clears every cut-off flag and marks every tenant of every
port stale, so each bucket is re-based at the first job that touches it
(section 6.3). Configuration and counters are kept. The counters of a frame
are updated whole or not at all, and the rule is as follows.

* A frame whose verdict the shaper took before the reset (``verdict_ready``)
  is counted in full, also when its descriptor is dropped by the reset. The
  counters it has not yet written stay pending through the reset and are
  written within 12 cycles of the release, ahead of any later frame. A
  counter read in those cycles returns the value before them (the first row
  of the table above).
* A frame whose verdict was not taken when the reset arrives is lost with
  every increment it would have made, in the tenant counters and in the port
  counters.

A PLL_SYS lock loss stops ``core_clk`` at once, and the shaper sees the reset
one edge after the clock returns, so an update can be frozen between two of
its counters. It is completed after the release under the same rule.

8.5.6 Decision rules
....................

The shaper settles the points below, which section 6 leaves open. The reference model must follow them.

* The shaper waits for the verdict of every frame, including one that ends
  with STALLED, FCS, RUNT or OVERSIZE. The tenant of such a frame is the
  verdict's tenant when the verdict marks it known.
* A verdict naming a tenant at or above ``CORE_TENANTS`` is treated as one
  without a tenant. A frame whose verdict carries reason NONE and no tenant
  is dropped as NO_TENANT and charged to the port.
* The descriptor carries the verdict's tenant whenever it is known, also for
  a reason charged to the port.
* The sweep of section 6.1 takes the START stamp of the oldest frame whose
  descriptor has not yet been issued, and the latest stamp only when no frame
  is pending. Every decision then equals one made on unwrapped byte times with
  no sweep.
* A rate write and a burst write each fill the token bucket, so tokens
  accrued before the write are not carried over.
* VIOLATIONS counts every violation, also when the guard is disabled or the
  tenant is already cut off. CUTOFF_EVENTS counts only a change from not cut
  off to cut off, and ``cutoff_event`` pulses once for each.
* After a receive reset of the port, the re-basing point is the first
  START or IDLE_STAMP entry that arrives after ``port_down`` falls. After a
  core reset it is the first such entry after the reset. Frames that ended
  before ``port_down`` rose are decided with the buckets as they were, and
  are decided before the re-basing point marks the tenants stale.
* A job of a stale tenant first fills both buckets at its own stamp and
  clears the stale bit (section 6.3). A frame that runs no bucket job
  leaves the bit set.
* The queue record's ingress role is the uplink bit of the port's setting
  snapshot, which at RX_END still holds the frame's START setting. Copy
  charges use the verdict's ``egress_uplink``. The descriptor's
  ``uplink_in`` is the record's role, and ``insert`` is the forwarded egress
  mask ANDed with ``egress_uplink`` for a server frame and zero for an
  uplink frame.
* Frames that have ended but are still waiting for their verdict are held in
  a queue of 256 frames per port. The access check must deliver each verdict
  before 256 later frames have ended. Its bounds of section 4.3 hold a verdict
  for at most about 2,300 cycles, in which at most 147 frames of the shortest
  kind can end (one data byte with preamble and gap, 21 byte times or 15.75
  cycles).

8.5.7 Shaper and decode ports
.............................

The shaper of each port has the ports below. Its parameters are
``VARIANT``, ``PORT``, ``TENANTS`` (default ``CORE_TENANTS``) and
``QUEUE_DEPTH`` (default 256).

=================  =====  ===  ==============================================
Port               Width  Dir  Meaning
=================  =====  ===  ==============================================
``clk``            1      in   ``core_clk``
``rst``            1      in   ``core_rst``
``entry``          18     in   guarded entry stream (section 2.3)
``entry_valid``    1      in   an entry in every cycle it is set
``verdict``        29     in   ``verdict_t``, one per frame in frame order
``verdict_valid``  1      in
``verdict_ready``  1      out  one-cycle, when the frame is decided
``admit_valid``    1      in   one per START, in frame order
``admit_ok``       1      in   the ingress buffer took the frame
``cfg_uplink``     8      in   uplink bits of the port's setting snapshot
``port_down``      1      in   this port's receive domain is in reset
``host_*``                in   one command from ``core_regs``
``host_done``      1      out  one-cycle completion
``host_rdata``     36     out  valid with ``host_done``
``desc``           40     out  ``desc_t`` (section 3.11)
``desc_valid``     1      out  held until ``desc_ready``; the next frame is
                                committed only once it is low
``desc_ready``     1      in   tie high when the sink always accepts
``cutoff_event``   1      out  one-cycle pulse per cut-off
=================  =====  ===  ==============================================

``core_regs`` registers ``creg_*`` and passes the command to the addressed
shaper on ``host_valid[port]``, ``host_write``, ``host_unit``,
``host_register``, ``host_tenant`` and ``host_wdata[20:0]``. It returns
``host_rdata[port]`` on ``creg_rdata`` with ``creg_done``. Unit 4 is answered
by ``tie_core`` from the crossbar, and a unit above 4 completes in the next
cycle with zero.
