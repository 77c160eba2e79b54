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
see one generation. A source address belongs to one tenant in the whole
table, so the host must not install one for two tenants.

A destination miss gives NO_ROUTE. On a hit the egress mask is the way's port
mask with the ingress port and every disabled port removed, and with every
uplink removed when the ingress port is an uplink. Enables and roles are
those of the frame's port setting (section 4.4.2). An empty result gives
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
of the ingress and egress ports in the setting that the frame was judged
under (section 4.4.2). The roles travel with the frame, so the editor reads
no port setting.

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
copy is sent with a bad FCS. A copy to a port that is down is discarded by
the editor and not counted.

An uplink frame shorter than ``64 + INS`` bytes is dropped as RUNT, so a
stripped frame is never shorter than 64 bytes.

4.4.1 Disabled ports
....................

A port is enabled by bit 1 of its PORT_CONFIG register, and the core sees the
bit as ``cfg_enable``. A disabled port receives no frame, and no frame judged
while it is disabled has a copy for it. Its
role, quantum, shaper settings, counters and table entries are kept, so the
port rejoins without reconfiguration as soon as the bit is set again.

On receive the MAC samples the bit at the SFD (section 11.2). A frame that
starts while the port is disabled is discarded by the MAC, writes no RX FIFO
entry and is counted nowhere, so the core never sees it. A frame whose SFD
came before the port was disabled is received whole and judged like any
other. The MAC keeps writing IDLE_STAMP entries between frames, so the
port's buckets stay in step with its receive clock. A frame already in
progress when the port is enabled is ignored until RX_DV falls.

On transmit the access check removes every port that is disabled in the
frame's setting from the egress mask when it takes the destination answer,
as it removes the ingress port. A removed copy is not counted on its own.
The frame is counted once, as forwarded when a copy is left, and otherwise
as NO_ROUTE against its tenant. The charged length (section 4.5) follows
the mask that is left. A copy judged while its egress port was enabled is
delivered, also when the port is disabled before the copy reaches its
editor, and the MAC sends every entry already in the TX FIFO. Frames judged
after the change carry no copy for the port, so the port's queue empties
within the delivery of the copies already judged. Those fit in the egress
queue (24,576 bytes with headers), the space that the seven other ingress
buffers hold for it (7 x 4,096 bytes), the TX FIFO (2,048 bytes) and the
editor's FIFO (32 bytes), 55,328 bytes in all. The smallest tunnel copy
stores 68 bytes and takes 108 byte times on the wire, so these copies leave
within 55,328 x 108 / 68 = 87,874 byte times (0.70 ms) of the write, and no
copy starts on a disabled port after that.

4.4.2 Port settings during traffic
..................................

Each frame is judged and edited under one port setting, the one that the
core holds when the frame's START entry leaves the receive guard. The core
keeps for every port ``n`` a snapshot ``frame_setting[n]`` of
``{cfg_enable, cfg_uplink}``, loaded in the cycle in which port ``n``'s
guarded stream carries a START entry and held until the next START of that
port. That START is the frame boundary at which a PORT_CONFIG change takes
effect for the frames of port ``n``. The units use the snapshot and nothing
else, as listed below.

==============  ============================================================
Unit            Use of the frame's setting
==============  ============================================================
parser          the ingress role, taken with the START one cycle after the
                guard
access check    the egress mask (section 4.3), and ``egress_uplink`` of the
                verdict set to the snapshot's uplink bits, kept per slot
shaper          the ingress role of the queue record, and the copy charges
                from ``egress_uplink`` (section 4.5)
ingress buffer  ``uplink_in`` and ``insert`` of the descriptor (section
                3.11), kept with the frame and written into every copy's
                egress header (section 3.12)
editor          the mode from the egress header alone (section 4.6.1)
==============  ============================================================

A PORT_CONFIG write reaches ``cfg_uplink`` and ``cfg_enable`` in the core
within 1 us of its last data nibble. A START entry leaves the guard at most
0.2 us after the frame's SFD at the pins. The MAC takes the first byte after
the SFD and writes the START entry with it, the write pointer crosses to
``core_clk`` through a register and a two-flop synchroniser, and the entry is
read, registered at the shell boundary and forwarded by the guard, about 40
ns of ``rx_clk`` and 75 ns of ``core_clk`` in all. The core reads one entry
a cycle, faster than the MAC writes, so no backlog adds to this. The 0.2 us
is a bound derived here from that path, not a measured figure. For a write
whose last nibble is at time ``W`` the frames of every port therefore fall
as listed below.

=======================================  ===================================
SFD at the pins                          Setting
=======================================  ===================================
before ``W`` - 0.2 us                    the old one
from ``W`` - 0.2 us to ``W`` + 1 us      either, but wholly one of them
at or after ``W`` + 1 us                 the new one
=======================================  ===================================

Wholly means that the frame's reason, egress mask, tenant charges and the
edit of every copy follow one setting. A frame is never judged under one
role and edited under the other. Copies already judged are delivered and
edited under their own setting, also after their egress port has been
disabled or has changed role. A copy from a server port judged while its
egress port was an uplink keeps its tag or outer header when the port has
since become a server port, and a copy from an uplink judged toward a
server port that has since become an uplink is stripped and sent.

The enable of the MAC is separate. A port disabled at the SFD of a frame
receives nothing of it (section 4.4.1). Copies to a port whose receive side
is down (``port_down``) are discarded by the editor and not counted, as
before, because ``port_down`` is a state of the port and not a setting.

4.5 Charged length
------------------

The shaper charges a frame once for every copy in its egress mask, each copy
at its own length after the edit of section 4.4 plus 20 bytes of preamble and
gap. From a server port a copy costs ``length + INS + 20`` to an uplink and
``length + 20`` to a server port. From an uplink every copy costs ``length -
INS + 20``. The largest copy decides whether the frame conforms and the sum is
taken from the bucket (section 6.1). A frame dropped before the shaper's
decision is not charged.
