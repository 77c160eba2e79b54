.. ==========================================================================
.. forwarding.rst : classification, lookups and verdicts
.. ==========================================================================

4. Forwarding
=============

4.1 Classification
------------------

The parser reads each frame once, one word per instruction, and ends in one of
the classes below. Frame offsets are counted from the first destination
address byte. On an uplink the fields are read from the inner frame, which
starts at offset 0 in the tag variant (the tag sits at 12 to 19 and is skipped)
and at offset 24 in the tunnel variant. One 802.1Q tag (0x8100) before the
EtherType is skipped in both variants.

The classes are listed below for the tag variant.

=====================  ===========================================================
Class                  Condition
=====================  ===========================================================
TAG_UNICAST            destination group bit clear
TAG_FLOOD              destination group bit set
NO_TENANT              uplink, tag missing or invalid
PARSE                  frame ends before the needed fields (uplink: before byte 20)
=====================  ===========================================================

The classes are listed below for the tunnel variant.

=====================  ===========================================================
Class                  Condition
=====================  ===========================================================
IPV4_TCP               EtherType 0x0800, protocol 6
IPV4_UDP               EtherType 0x0800, protocol 17
IPV4_OTHER             EtherType 0x0800, any other protocol
ARP                    EtherType 0x0806
NOT_IP                 any other EtherType
NO_TENANT              uplink, outer header missing or invalid
PARSE                  frame ends before the needed fields
=====================  ===========================================================

Lengths and offsets count every frame byte including the FCS, so a frame is
PARSE only when it ends before the needed field, FCS included. The IPv4 version
field and the outer header's inner length are not checked on receive.

For IPv4 the header length (IHL) is honoured, so the L4 destination port is
read at ``14 + 4v + 4*IHL + 2`` on a server port, where ``v`` is one when an
802.1Q tag is present, plus 24 on an uplink. IHL below five is treated as
PARSE. Fragments are not recognised, so the two bytes at that offset are used
for every IPv4 frame of class TCP or UDP.

4.2 Keys
--------

A server port makes a source lookup and then a destination lookup. An uplink
takes the tenant from its tag or outer header and makes only the destination
lookup, with ``use_active`` set. The keys are listed below.

=================  =========================  ====================================
Variant, class     Source key                 Destination key
=================  =========================  ====================================
tag, unicast       source MAC                 destination MAC
tag, flood         source MAC                 flood key of the frame's tenant
tunnel, TCP        type 0, class 0, source    type 1, class 1, destination port,
                   IP, port 0                 destination IP
tunnel, UDP        as TCP                     type 1, class 2, destination port,
                                              destination IP
tunnel, other IP   as TCP                     type 1, class 0, port 0,
                                              destination IP
tunnel, ARP        type 0, class 0, sender    type 1, class 0, port 0, target
                   protocol address, port 0   protocol address
=================  =========================  ====================================

4.3 Verdict
-----------

On a server port a source miss gives UNKNOWN_SOURCE. In the tag variant a
source address with the group bit set is judged UNKNOWN_SOURCE without a
lookup, because it could otherwise match a flood entry. A source hit names the
tenant and generation of the frame, and its port mask must contain the ingress
port or the frame is dropped as SPOOF. The destination lookup then uses that
tenant and generation with ``use_active`` clear, so both lookups of a frame
see one generation.

A destination miss gives NO_ROUTE. On a hit the egress mask is the way's port
mask with the ingress port and every disabled port removed, and with every
uplink removed when the ingress port is an uplink. An empty result gives
NO_ROUTE.

The destination request must be accepted by the shell within
``DST_BOUND`` = 256 ``core_clk`` cycles of the source response, and every
response must arrive within ``RSP_TIMEOUT`` = 1,024 cycles of its request.
Otherwise the frame is dropped as LOOKUP_LATE and the late response is
discarded by its ``seq``. The access check queues up to eight parsed headers.
A frame whose header finds the queue full is dropped as LOOKUP_LATE.

4.4 Egress edits
----------------

Every copy is edited by the editor of its egress port, according to the roles
of the ingress and egress ports.

=============  =============  =================================================
Ingress        Egress         Edit
=============  =============  =================================================
server         server         none, received FCS kept
server         uplink         insert tag or outer header, new FCS
uplink         server         strip tag or outer header, new FCS
uplink         uplink         never happens, removed from the egress mask
=============  =============  =================================================

The editor checks the received FCS while it computes the new one. When the
received FCS is wrong, the output FCS is the correct value inverted, so the
copy is sent with a bad FCS. A copy to a port that is down or disabled is
discarded by the editor (section 4.4.1).

An uplink frame shorter than ``64 + INS`` bytes is dropped as RUNT, so a
stripped frame is never shorter than 64 bytes.

4.4.1 Disabled ports
....................

A port is enabled by bit 1 of its PORT_CONFIG register, and the core sees the
bit as ``cfg_enable``. A disabled port neither receives nor sends frames. Its
role, quantum, shaper settings, counters and table entries are kept, so the
port rejoins without reconfiguration as soon as the bit is set again.

On receive the MAC samples the bit at the SFD (section 11.2). A frame that
starts while the port is disabled is discarded by the MAC, writes no RX FIFO
entry and is counted nowhere, so the core never sees it. A frame whose SFD
came before the port was disabled is received whole and judged like any
other. The MAC keeps writing IDLE_STAMP entries between frames, so the
port's buckets stay in step with its receive clock. A frame already in progress when the port is
enabled is ignored until RX_DV falls.

On transmit the core keeps copies away from the port in two places:

* The access check removes every port whose ``cfg_enable`` bit is clear from
  the egress mask when it takes the destination answer, as it removes the
  ingress port. A removed copy is not counted on its own. The frame is
  counted once, as forwarded when a copy is left, and otherwise as NO_ROUTE
  against its tenant. The charged length (section 4.5) follows the mask that
  is left.
* The editor discards a copy whose egress header arrives while its port is
  disabled, as it does for a port that is down, and takes the copy's words at
  one per cycle without writing a TX FIFO entry. Such a copy was queued
  before the port was disabled and is not counted.

The editor decides at the second header word, so a copy that it has started
is always sent whole, and the MAC sends every entry already in the TX FIFO.
No frame starts on a disabled port later than 40 us after the write that
cleared the bit. The write reaches ``cfg_enable`` within 1 us, and after that
at most the TX FIFO (1,024 entries, 2,048 bytes), the editor's own FIFO and
the rest of one largest copy remain to be sent. That is at most 3,626 bytes
in at most 35 frames, 4,326 byte times or 34.6 us on the wire.

After the bit is set again, a copy whose egress header reaches the editor is
sent, and every frame whose SFD arrives at any port 1 us or more after the
write has the port in its mask where its destination entry names the port.
A frame that started before that was judged with the port disabled or
enabled, and either outcome is correct.

4.5 Charged length
------------------

The shaper charges a frame once for every copy in its egress mask, each copy
at its own length after the edit of section 4.4 plus 20 bytes of preamble and
gap. From a server port a copy costs ``length + INS + 20`` to an uplink and
``length + 20`` to a server port. From an uplink every copy costs ``length -
INS + 20``. The largest copy decides whether the frame conforms and the sum is
taken from the bucket (section 6.1). A frame dropped before the shaper's
decision is not charged.
