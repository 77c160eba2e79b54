.. ==========================================================================
.. interface.rst : behaviour seen at the ports and registers
.. ==========================================================================

Interface Behaviour
===================

1. Ports
--------

The engine is seen through its eight RGMII ports, the QSPI register
interface, the MDIO bus and the SRAM pins. Pins and standards are given in
the pinout document, formats and registers in the specification. This
document states what a verification environment can observe and, wherever
two requests meet on one address or resource, which outcome it must accept.

1.1 RGMII receive
~~~~~~~~~~~~~~~~~

A frame is accepted at line rate with the standard minimum gap of 12 bytes
and a preamble of seven bytes and the SFD. A frame is judged as a whole: it
leaves on every port of its egress mask or is dropped and counted once, with
the reason of the specification's drop table. Frames from one ingress port to
one egress port leave in the order they arrived. Frames from different
ingress ports to one egress port leave in an order set by the weighted
round robin, which a testbench must treat as free.

A port whose PORT_CONFIG enable bit is clear receives nothing. A frame
whose SFD arrives while the port is disabled is discarded and counted in no
MAC, port or tenant counter. A frame in progress when the bit changes is
received whole if its SFD came while the port was enabled, and ignored
otherwise. The port's configuration, counters and shaper state are kept, so
it rejoins without reconfiguration when the bit is set again.

1.2 RGMII transmit
~~~~~~~~~~~~~~~~~~

Every frame is sent with seven preamble bytes, the SFD and a gap of at least
12 bytes. A frame is never sent with TX_ER except after a core or transmit
reset inside the frame. The MAC then sends one byte time with TX_ER and ends
the frame. A copy whose received FCS was wrong leaves with the correct FCS
inverted.

A disabled port sends no frame that starts later than 40 us after the write
that disabled it, and every frame it sends is whole. A copy that would have
gone to a disabled port is not counted. A frame that has no other egress
port is dropped as NO_ROUTE and counted against its tenant, and one that has
is counted once as forwarded.

1.3 Register interface
~~~~~~~~~~~~~~~~~~~~~~

Every register access completes. An access that needs a domain in reset
(CORE_CMD, MAC_CMD) completes with its error bit set and has no effect. The
table and commit registers follow the protocol of the specification's update
section, and their status bits are the only completion signals.

2. Requests That Meet
---------------------

The outcome of every pair of requests that can meet on one address or
resource is listed below.

=====================================  =====================================================
Requests                               Outcome
=====================================  =====================================================
Host bucket write and a lookup of      The write is one 3-word burst that no probe
the same bucket                        interleaves. The probe sees the whole bucket before
                                       or after the write, never a mix. Which one depends
                                       on arrival order at the arbiter and is free.
Commit and lookups in flight           A frame's source lookup fixes its generation, and
                                       its destination lookup uses the same generation.
                                       Frames whose source lookup was read before the
                                       mirror changed are judged wholly by the old table,
                                       later ones wholly by the new. Commit done is
                                       reported only after every frame that can still use
                                       the old generation has made its destination lookup.
Two commits for one tenant             The second is refused until the first is done and
                                       the host has reported sync done.
Table write and SRAM-domain reset      The reset waits for the end of the burst. A write
                                       still queued is lost, reported in TBL_STATUS, and
                                       the tenant's aborted flag is set.
Counter read and increment of the      The read returns the value before the increment
same counter in one cycle              or after it; the order is free. A read never
                                       returns a torn value.
Two ingress ports to one egress        Whole frames are interleaved by the deficit
queue                                  round robin. The order between ports is free;
                                       each port's own order is kept.
Copies of one multicast frame          Each copy is edited for its own egress role.
                                       Copies may leave at different times, in any order
                                       between egress ports.
Register access to a domain in reset   The access completes with the error bit and no
                                       effect. Registers in host_clk are never cleared by
                                       another domain's reset.
A lookup in the first cycle after an   The request waits, with ``lk_req_ready`` low, until
SRAM-domain reset ends                 the mirror has been reloaded from the register
                                       file. It is then answered with the reloaded
                                       generations, never from a stale mirror.
A frame in the first cycle after a     The port rejoins at the next start of frame after
receive reset ends                     20 us of continuous clock. A frame already in
                                       progress at release is ignored until its end.
A frame in the first cycle after a     Entries wait in the RX FIFO, which was reset with
core reset ends                        the core and accepts no entry during the reset.
                                       Buckets are full and re-based on the first stamp.
Port disabled while copies to it       Every copy whose frame has its SFD 1 us or more
are queued or in flight                after the write is kept from the port. A copy
                                       queued before the write, or a frame that started
                                       earlier, may be sent or discarded. Either outcome
                                       is correct, and a discarded copy is not counted.
                                       A copy being sent is always sent whole.
Port enabled while frames to it are    A frame whose SFD arrives 1 us or more after the
being judged                           write has the port in its egress mask where the
                                       destination entry names it. Earlier frames may or
                                       may not have the port in their mask, and a copy
                                       already queued is sent.
Port disabled, and a frame to it that  The frame is counted once, as forwarded when a
names only disabled ports or also      copy is left, otherwise as NO_ROUTE against its
enabled ones                           tenant. Its charge covers only the copies left.
Port enable changed during a frame's   The MAC decides at the SFD. A frame already in
reception on that port                 progress keeps the decision made at its SFD.
=====================================  =====================================================
