.. ==========================================================================
.. formats.rst : frame, table and interface formats
.. ==========================================================================

3. Formats
==========

Every multi-byte field on the wire is big-endian. Bit 0 is the least
significant bit of a field. A byte stream is carried in 16-bit words with the
earlier byte in bits 15:8.

3.1 Variants and constants
--------------------------

The variant is selected by the top-level parameter ``VARIANT``. The constants
below depend on it.

=====================  ==============  ==============
Constant               Tag (0)         Tunnel (1)
=====================  ==============  ==============
``INS`` (bytes)        8               24
Key width ``K``        48              51
Stored key bits        31              34
Edit EtherType         0x88B5          0x88B6
Largest server frame   1522            1522
Largest uplink frame   1530            1546
=====================  ==============  ==============

The shell and the core are sized for 128 tenants (7-bit tenant numbers,
``CORE_TENANTS`` = 128) in both variants. Every tenant number that a register
field can carry is therefore valid. A tenant byte of 128 to 255 can arrive
only in a tag or outer header on an uplink, where it is treated as a missing
tag (reason NO_TENANT, charged to the port). A build for measurement can set
``CORE_TENANTS`` to 64 with the define ``TIE_CORE_TENANTS``, and such a
build then also treats tenants 64 to 127 as missing.

3.2 Receive FIFO entries
------------------------

The MAC writes 18-bit entries into the RX FIFO. Bits 17:16 give the type.

====  ===========  =========================================================
Type  Name         Bits 15:0
====  ===========  =========================================================
0     DATA         two frame bytes, first byte in 15:8
1     START        byte-time stamp of the start of frame
2     END          status, see below
3     IDLE_STAMP   byte-time stamp, written while no frame is in progress
====  ===========  =========================================================

A frame is START, one or more DATA entries, END. The FCS is kept as the last
four bytes of the frame. When the frame length is odd the last DATA entry
holds one byte in bits 15:8 and zero in 7:0.

The END status is laid out as follows.

=======  ==============================================================
Bits     Field
=======  ==============================================================
15       ``fcs_bad``: the received FCS does not match
14       ``rx_error``: RX_ER was seen inside the frame
13       ``too_long``: more than 2,047 bytes, data after byte 2,047 dropped
12:11    reserved, zero
10:0     ``length``: bytes from destination address to FCS, saturating
=======  ==============================================================

The byte-time stamp is the count of ``rx_clk`` cycles since the port's receive
reset was released, modulo 2\ :sup:`16`. One cycle is one byte time. The START
stamp is taken in the cycle in which the SFD is received. An IDLE_STAMP is
written in every cycle where the stamp's low eight bits are zero, no frame is in
progress and the FIFO has room, so stamps reach the core at least every 256
byte times while the port is idle.

The MAC admits a frame only when the FIFO has at least 800 free entries at the
SFD. Otherwise the whole frame is discarded at the MAC and counted there. The
core reads faster than line rate, so an admitted frame is cut short only by a
reset, which flushes the FIFO as a whole and leaves no START without its END.

3.3 Transmit FIFO entries
-------------------------

The editor writes 18-bit entries into the TX FIFO. The frame includes its FCS.

====  ===========  =========================================================
Type  Name         Bits 15:0
====  ===========  =========================================================
0     DATA         two bytes, not the last word
1     LAST2        two bytes, the last word of the frame
2     LAST1        one byte in 15:8, the last word of the frame
3     reserved     never written
====  ===========  =========================================================

The MAC starts a frame when 32 entries or a whole frame are buffered. It adds
seven preamble bytes, the SFD and at least 12 bytes of gap. An underrun inside
a frame, which only a reset can cause, sends one byte time with TX_ER and ends
the frame.

3.4 Internal stream
-------------------

Units inside the core pass frames on a 16-bit stream.

===========  =====  ======================================================
Signal       Width  Meaning
===========  =====  ======================================================
``data``     16     two bytes, first byte in 15:8
``sof``      1      first word of a frame
``eof``      1      last word of a frame
``odd``      1      with ``eof``, only bits 15:8 are valid
``err``      1      with ``eof``, the frame must be dropped or sent bad
``valid``    1      the word is present
``ready``    1      the sink accepts it in this cycle
===========  =====  ======================================================

3.5 Tenant tag (tag variant)
----------------------------

The 8-byte tag is inserted after the source MAC address, at frame bytes 12 to
19. The original EtherType, or an 802.1Q tag, follows it.

======  ======  ===========================================================
Offset  Size    Field
======  ======  ===========================================================
0       2       EtherType 0x88B5
2       1       version, 0x01
3       1       tenant, bit 7 zero
4       1       ingress port, 0 to 7
5       3       reserved, zero
======  ======  ===========================================================

3.6 Outer header (tunnel variant)
---------------------------------

The 24-byte outer header is placed before the frame. The inner frame follows
it without its own FCS, and one FCS covers the whole result, so the frame grows
by exactly 24 bytes.

======  ======  ===========================================================
Offset  Size    Field
======  ======  ===========================================================
0       6       destination MAC, register ``PEER_MAC``
6       6       source MAC, register ``LOCAL_MAC``
12      2       EtherType 0x88B6
14      1       version, 0x01
15      1       tenant, bit 7 zero
16      1       ingress port, 0 to 7
17      1       reserved, zero
18      2       inner length in bytes, without the inner FCS
20      4       reserved, zero
======  ======  ===========================================================

An uplink frame is accepted as tagged only when the EtherType and version
match, bit 7 of the tenant byte is zero and the tenant is below
``CORE_TENANTS``. Reserved fields are ignored on receive.

3.7 Lookup keys and hash
------------------------

A key is ``K`` bits. In the tag variant the key is the 48-bit MAC address with
the first byte on the wire in bits 47:40. The flood key of tenant ``T`` is
``{40'hFF_FFFF_FFFF, 1'b0, T[6:0]}``. The host must never install a unicast
entry whose key has bit 40 set (the group bit), so a flood key never collides
with an address.

In the tunnel variant the key has the fields below.

=======  =========================================================
Bits     Field
=======  =========================================================
50       type: 0 source key, 1 destination key
49:48    class: 0 host (ARP and IPv4 other than TCP or UDP, port zero), 1 TCP,
         2 UDP, 3 unused
47:32    L4 port, zero for class 0
31:0     IPv4 address
=======  =========================================================

The bucket index and stored key are made by an invertible split.

* ``H = key[K-1:17]`` is the stored key, zero-extended to 37 bits.
* ``L = key[16:0]``.
* ``fold(H)`` is the XOR of ``H[16:0]``, ``H[33:17]`` and ``H[36:34]``
  zero-extended to 17 bits.
* ``index = L ^ fold(H)``.

A key can be recovered from its index and stored key, so a match on index and
stored key has no false positives.

3.8 Ways, buckets and SRAM layout
---------------------------------

A way is 54 bits. Its header is at the same position in both variants, so the
shell can read the tenant and generation mask without knowing the variant.

=======  ==========================================================
Bits     Field
=======  ==========================================================
53:52    generation mask: bit ``g`` set means live in generation ``g``
51:45    tenant
44:8     stored key, 37 bits, unused high bits zero
7:0      port mask
=======  ==========================================================

A way with generation mask zero is free. A bucket is two ways, 108 bits, with
way 0 in bucket bits 53:0 and way 1 in bits 107:54. Bucket ``b`` (0 to
131,071) is held at SRAM addresses ``3b``, ``3b+1`` and ``3b+2``, which hold
bucket bits 35:0, 71:36 and 107:72. Addresses 393,216 and above are unused.

The SRAM controller also holds 1,024 overflow ways in 256 sets of four
slots. Set ``s`` serves the buckets whose index has ``s`` in its low eight
bits, and each slot holds a 54-bit way with the 17-bit bucket index it
belongs to. A probe of bucket ``b`` considers way 0, way 1 and then slots 0
to 3 of set ``b mod 256`` whose index is ``b``, in that order, and the first
that matches wins. WRITE_OVERFLOW writes the slot given in TBL_INDEX bits
25:24 of the set of its bucket.

3.9 Lookup request and response
-------------------------------

Each port's access check has one lookup port into the shell in ``core_clk``.
The request is 67 bits, held with ``valid`` until ``ready``.

=======  ==========  ====================================================
Bits     Field       Meaning
=======  ==========  ====================================================
66:64    seq         request number, echoed in the response
63       kind        0 source lookup, 1 destination lookup
62       use_active  1: use the active generation of ``tenant``
61       gen         generation for a destination lookup with use_active 0
60:54    tenant      frame tenant for a destination lookup
53:37    bucket      bucket index
36:0     key         stored key
=======  ==========  ====================================================

The response is 60 bits with ``valid`` only. The core always accepts it.

=======  ==========  ====================================================
Bits     Field       Meaning
=======  ==========  ====================================================
59:57    seq         from the request
56       kind        from the request
55       hit         a way matched
54       gen         generation used
53:0     way         the matched way, zero on a miss
=======  ==========  ====================================================

A way matches a source lookup when its stored key equals ``key`` and its
generation mask has the bit of the active generation of the way's own tenant.
The response then carries that active generation. A way matches a destination
lookup when its stored key equals ``key``, its tenant equals ``tenant`` and
its generation mask has the bit of generation ``g``, where ``g`` is ``gen`` or,
with use_active set, the active generation of ``tenant``. The response carries
``g``. The active generations are those of the ``sram_clk`` mirror at the
cycle the bucket's last word is read.

Responses on one port return in request order. An access check keeps at most
four requests outstanding, which is the depth of the response FIFO, so the
response FIFO never overflows. The shell drops no request, but a request or
response caught in an SRAM-domain reset is lost. The access check therefore
discards every response whose ``seq`` and ``kind`` differ from the oldest
request it still waits for.

3.10 Drop reasons
-----------------

Every frame gets one reason code. Where several apply, the first in the table
wins. The last column says whose counters are charged.

====  ==================  ==================================================  ========
Code  Name                Condition                                           Charged
====  ==================  ==================================================  ========
15    PORT_DOWN           the port's receive domain was reset in the frame    port
4     STALLED             no entry for ``STALL_TIMEOUT`` cycles in a frame    tenant
1     FCS                 ``fcs_bad`` or ``rx_error``                         tenant
2     RUNT                length below 64 bytes                               tenant
3     OVERSIZE            ``too_long`` or length above the role's largest     tenant
7     NO_TENANT           uplink frame without a valid tag or outer header    port
13    PARSE               a frame too short for the fields it needs           port
8     NOT_IP              tunnel: neither IPv4 nor ARP                        port
5     UNKNOWN_SOURCE      source lookup missed                                port
6     SPOOF               source entry's port mask lacks the ingress port     port
10    LOOKUP_LATE         verdict bound passed or no lookup slot              port
12    CUTOFF              the tenant is cut off on this port                  tenant
9     NO_ROUTE            destination missed or no egress port left           tenant
14    BUFFER_FULL         the ingress buffer could not take the frame         port
11    POLICED             the token bucket holds too few tokens               tenant
0     NONE                forwarded                                           tenant
====  ==================  ==================================================  ========

A reason charged to the tenant falls back to the port when the frame's tenant
is not known. A frame dropped as SPOOF has no known tenant, because the claimed
tenant is not trusted. Reasons 4, 1, 2 and 3 are decided at end of frame, so the
tenant is known when the source lookup (on an uplink, bytes 12 to 15 of the tag
or outer header) was complete by then.

3.11 Frame descriptor
---------------------

The shaper hands one 40-bit descriptor per frame, in frame order, to the
ingress buffer.

=======  ==========  ====================================================
Bits     Field       Meaning
=======  ==========  ====================================================
39:36    reason      drop reason, 0 to forward
35:29    tenant      frame tenant, zero when unknown
28       gen         generation of the verdict
27:20    egress      egress port mask, zero when dropped
19       uplink_in   the ingress port was an uplink in the frame's setting
18:11    insert      copies to be edited for an uplink egress
10:0     length      received length including FCS
=======  ==========  ====================================================

Both role fields come from the port setting that the frame was judged under
(section 4.4.2). ``insert`` is the egress mask ANDed with the verdict's
``egress_uplink`` when ``uplink_in`` is clear, and zero otherwise.

3.12 Egress frame header
------------------------

The crossbar writes one 32-bit header word ahead of each frame in an egress
queue. The frame follows in 32-bit words, first byte in bits 31:24.

=======  ==========  ====================================================
Bits     Field       Meaning
=======  ==========  ====================================================
31:21    length      received length including FCS
20:14    tenant      frame tenant
13:11    ingress     ingress port
10       uplink_in   the frame was received on an uplink
9        insert      this copy gets a tag or outer header
8:0      reserved    zero
=======  ==========  ====================================================

The crossbar copies ``uplink_in`` and bit ``e`` of the descriptor's
``insert`` into the header of the copy for egress port ``e``.

3.13 Table capacity
-------------------

The table has 131,072 buckets of two ways and 256 overflow sets of four
slots, each set shared by 512 buckets. A key can be placed in a free way of
its own bucket or in a free slot of its bucket's set. The host places each
new or changed entry in the first free way of its bucket and otherwise in
the lowest free slot of the set, and reports ``NO_FREE_WAY`` and writes
nothing when neither is free (section 10.3). A changed entry needs a second
way until the commit and sync have freed the old one, so an update counts
its changed keys twice.

With ``n`` keys spread evenly, a bucket holds a Poisson number of keys with
mean ``n / 131,072``, and every key beyond the second in a bucket needs an
overflow slot. A placement fails when the buckets of one set need more than
four slots together. The rated capacity is 8,192 entries. For each load the
table gives the expected number of overflow slots needed in the whole table,
and the probability that some set needs more than four, computed from the
exact distribution of one set's demand (the sum over its 512 buckets) and
taking the 256 sets as independent. ``scripts/overflow_capacity.py`` prints
the table.

=======  ============  ===============  ==========================
Keys     Keys/bucket   Overflow needed  P(some set needs over 4)
=======  ============  ===============  ==========================
4,096    0.031         0.66             2.0 x 10^-9
8,192    0.063         5.2              1.1 x 10^-6
12,288   0.094         17.2             6.9 x 10^-5
16,384   0.125         40.1             1.6 x 10^-3
=======  ============  ===============  ==========================

At the rated capacity the chance of a refused placement is lower than with
the 16 fully associative ways used before (3.0 x 10^-5), and it stays small
well past it. Keys that share their low 17 bits after the hash split fall in
one bucket, so a set of keys chosen to collide can exhaust a set's slots at
any load, with seven keys in one bucket or three in each of five buckets of
one set.

With 128 tenants on every port the rated 8,192 entries give each tenant 64
entries on average. A station behind a server port takes one entry in the tag
variant, where its address is both the source and the destination key, and at
least two in the tunnel variant (a source key and one destination key per
class that it serves). The table therefore holds the configurations below at
the rated load, with every tenant present on all seven server ports.

=========================================  ==================  ==================
Item                                       Tag                 Tunnel
=========================================  ==================  ==================
Flood entries, one per tenant              128                 0
Entries left for stations                  8,064               8,192
Entries per station                        1                   2
Stations per tenant and server port        9 (8,064 / 896)     4 (8,192 / 1,792)
=========================================  ==================  ==================

An update stages its changed keys in second ways, so a tenant being updated
needs its changed entries twice until its sync, and the host keeps that many
entries free.
