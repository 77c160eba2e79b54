.. ==========================================================================
.. parser.rst : receive guard, microcoded parser and access check
.. ==========================================================================

4.7 Receive guard, parser and access check
------------------------------------------

Each port has one ``rx_guard``, one ``parser`` and one ``access_check``, all
in ``core_clk`` with the synchronous reset ``core_rst``. The guard turns the
RX FIFO entries into the guarded stream. The parser reads that stream once,
one word per cycle, and hands one header record per frame to the access
check. The access check makes the frame's lookups and hands one
``verdict_t`` per frame, in frame order, to the shaper. The parameter
``VARIANT`` selects the microcode and the key width, and ``PORT`` gives the
access check its own port number.

4.7.1 Ports
...........

The ports of the three units are listed below. The header record is
``hdr_t`` of ``parser_pkg`` (section 4.7.5).

=================  ===========  =====  ==============================================
Port               Width        Dir    Meaning
=================  ===========  =====  ==============================================
**rx_guard**
``rx_entry``       18           in     RX FIFO entry (section 3.2)
``rx_valid``       1            in     entry present
``rx_ready``       1            out    entry taken, see below
``port_down``      1            in     receive domain of the port in reset
``entry``          18           out    guarded entry, from a register
``valid``          1            out    guarded entry present, no back-pressure
**parser**
``entry``          18           in     guarded entry
``valid``          1            in
``uplink``         1            in     the frame's ingress role, from the
                                       setting snapshot, latched at START
``hdr``            115          out    header record, from a register
``hdr_valid``      1            out    one cycle per frame
**access_check**
``hdr``            115          in     header record
``hdr_valid``      1            in     always accepted
``cfg_uplink``     8            in     roles of the frame's setting
``cfg_enable``     8            in     enables of the frame's setting
``lk_req``         67           out    lookup request (section 3.9)
``lk_req_valid``   1            out
``lk_req_ready``   1            in
``lk_rsp``         60           in     lookup response (section 3.9)
``lk_rsp_valid``   1            in     always accepted
``verdict``        29           out    ``verdict_t``, from a register
``verdict_valid``  1            out
``verdict_ready``  1            in     the shaper takes the verdict
=================  ===========  =====  ==============================================

4.7.2 Receive guard
...................

The guard forwards every entry of a well-formed frame unchanged, one cycle
later, and keeps ``rx_ready`` high. It ends a frame with a synthetic END in
three cases. The END status holds the flag below and, in bits 10:0, twice
the number of DATA entries forwarded, saturating at 2,047.

============================================  ==========================
Case                                          END status flag
============================================  ==========================
``STALL_TIMEOUT`` cycles without an entry     bit 12 (stalled)
``port_down`` high inside the frame            bit 11 (port down)
a START inside the frame                      bit 12 (stalled)
============================================  ==========================

The stall END is written in the cycle after the 256th cycle without an
entry. After a synthetic END the DATA and END entries of the frame are
dropped until the next START. DATA and END entries outside a frame are
dropped, and so is an IDLE_STAMP inside a frame, so that a sweep never sees
a stamp later than the START of a frame still open. IDLE_STAMP entries
between frames are forwarded.

A START that arrives inside a frame, or in the cycle in which ``port_down``
ends a frame, needs a second output slot for the synthetic END. The guard
then holds the START for one cycle with ``rx_ready`` low and forwards it
after the END. This is the only case in which ``rx_ready`` is low outside
reset, and a correct MAC never causes it. Every forwarded START is followed
by exactly one END.

4.7.3 Microcode
...............

The parser runs one instruction for each DATA word of a frame. A word is
run when the entry after it arrives, so that the last word of a frame of odd
length, which holds one byte, is never taken for a whole field. That word is
not run at all, and a field that needs its missing byte is absent.

The program is held in one DP16KD configured as 1,024 x 18 and read on both
ports. The two successors of an instruction sit in one pair of slots, the
successor taken when the condition holds at ``2 * pair + 1`` and the other
at ``2 * pair``. While an instruction waits for its word, port A reads the
odd slot and port B the even slot, and the condition selects between the
two words already read. The next-instruction loop is therefore one block RAM
read and one 2:1 select. Pair 0 holds the entries, the server program in
slot 0 and the uplink program in slot 1, and START selects one of them by
the port role. A DP16KD port is at most 18 bits wide in true dual-port mode,
so the instruction is 18 bits and the compare values are fixed predicates
rather than an immediate field.

The instruction format is listed below.

=======  ==========  ==========================================================
Bits     Field       Meaning
=======  ==========  ==========================================================
17       done        the header record is complete after this word
16       skip        after this word, skip the IPv4 options
15:12    action      what is done with the current word
11:8     cond        condition code, or the class when ``done`` is set
7:0      pair        successor pair
=======  ==========  ==========================================================

The conditions are listed below. A word is held by the HOLD, ETYPE and
ETYPE2 actions, so that the words after an EtherType or a protocol byte can
test it again. Codes 11 to 15 are false.

====  ==========  =============================================
Code  Name        True when
====  ==========  =============================================
0     always      always
1     never       never
2     vlan        word is 0x8100
3     tag         word is 0x88B5
4     outer       word is 0x88B6
5     version     high byte is 0x01
6     group       bit 8 is set, the destination group bit
7     tcp         low byte is 6
8     held_ipv4   held word is 0x0800
9     held_arp    held word is 0x0806
10    held_udp    low byte of the held word is 17
====  ==========  =============================================

The actions are listed below. Codes 12 to 15 do nothing.

====  ==========  =============================================================
Code  Name        Effect
====  ==========  =============================================================
0     nop         none
1     hold        hold the word
2     ihl         keep bits 11:8 as IHL, and mark the frame when it is below 5
3     tenant      keep the low byte as tenant, valid when the high byte is 0x01
4     src0        source key bits 47:32
5     src1        source key bits 31:16
6     src2        source key bits 15:0
7     dst0        destination key bits 47:32
8     dst1        destination key bits 31:16
9     dst2        destination key bits 15:0
10    etype       hold, and make the frame NOT_IP if it ends from here on,
                  unless the word is 0x0800, 0x0806 or 0x8100
11    etype2      as ``etype``, with 0x8100 also NOT_IP
====  ==========  =============================================================

After a word with ``skip`` set the next ``(IHL - 5) * 2`` words are read
without running an instruction. The IHL word and the skip word are different
words, so the skip length is known when it starts.

4.7.4 Programs
..............

The programs are written as text in ``scripts/gen_microcode.py``, which
assembles them into ``rtl/core/microcode_tag.mem`` and
``rtl/core/microcode_tunnel.mem``. Every instruction with successors owns one
pair, and each slot of the pair holds a copy of its target, so 54 slots are
used in the tag variant and 172 in the tunnel variant. ``--check`` compares
the committed files with the program text.

In the tag variant the server program tests the group bit on word 0 and
then keeps the destination address from words 0 to 2 and the source address
from words 3 to 5. The record is complete after word 5 with class
TAG_FLOOD or TAG_UNICAST. The uplink program does the same and then checks
the tag. Word 6 must be 0x88B5, and word 7 must carry version 0x01 and gives
the tenant. The record is complete after word 9, the end of the tag.

In the tunnel variant the server program holds word 6. When it is 0x8100
the TCI word is passed and word 8 is held as the EtherType. The body that
follows is the same for both cases and is described from the first word
after the EtherType.

* Word 0 gives IHL. When the held EtherType is 0x0800, the protocol byte of
  word 4 is held and tested for TCP and then UDP.
* TCP and UDP keep the source address from words 6 and 7 and the
  destination address from words 8 and 9, skip the options, pass the L4
  source port and keep the destination port. The record is then complete.
* Other protocols are complete after the destination address.
* ARP keeps the sender address from words 7 and 8 and the target address
  from words 12 and 13, and is then complete.
* Any other EtherType ends as NOT_IP two words later.

The tunnel uplink program checks word 6 for 0x88B6 and word 7 for version
0x01 and the tenant, passes words 8 to 11 and then runs the server program on
the inner frame from word 12.

4.7.5 Header record
...................

The parser writes one record per START, in frame order. It appears two
cycles after the entry that follows the last needed word, or two cycles after
END when the frame ends first. The record is listed below.

================  ======  =====================================================
Field             Width   Meaning
================  ======  =====================================================
``cls``           4       class, see below
``uplink``        1       the port role sampled at START
``tenant_valid``  1       uplink only, the tag or outer header is valid
``tenant``        7       its tenant, zero when not valid
``src_key``       51      source key (section 4.2), zero-extended
``dst_key``       51      destination key, replaced for TAG_FLOOD
================  ======  =====================================================

The class codes are listed below.

====  ================  ====  ================
Code  Class             Code  Class
====  ================  ====  ================
0     PARSE             5     IPV4_TCP
1     NO_TENANT         6     IPV4_UDP
2     NOT_IP            7     IPV4_OTHER
3     TAG_UNICAST       8     ARP
4     TAG_FLOOD
====  ================  ====  ================

A field is present when its last byte is within the frame, with the FCS
counted as frame bytes, because the parser cannot tell the FCS from data
before END. The class follows section 4.1 with the rules below, which the
reference model shares.

* A tag or outer header is valid when bytes 12 to 15 are present, the
  EtherType and version match and the tenant is below ``CORE_TENANTS``. On
  an uplink without a valid header the class is NO_TENANT, whatever else the
  frame holds.
* A frame that ends after its EtherType and before its needed fields is
  NOT_IP when the EtherType is neither 0x0800 nor 0x0806, and PARSE
  otherwise. A first EtherType of 0x8100 needs the second one.
* IPv4 with IHL below five is PARSE. The version nibble is not checked.
* The tag variant needs bytes 0 to 11 on a server port and 0 to 19 on an
  uplink.

4.7.6 Access check
..................

The access check holds ``HDR_QUEUE`` = 8 frame slots, filled in frame order
from the header records. A frame keeps its slot until its verdict is taken
into the verdict register, which therefore holds a ninth frame. A verdict is
issued only into an empty register, one at most every two cycles, so the
shaper's ``verdict_ready`` clears the register and reaches nothing else. A record
that finds all eight slots taken is dropped as LOOKUP_LATE without a lookup.
Its verdict is counted against the newest slot and issued right after that
slot's verdict, so verdicts stay in frame order.

Three stages walk the slots in order. The source stage makes the source
lookup of a server frame. The destination stage waits for that answer and
makes the destination lookup with the tenant and generation of the answer
and ``use_active`` clear, or, on an uplink, with the tag's tenant and
``use_active`` set. The verdict stage issues the oldest slot once it is
resolved. One request register drives ``lk_req``, and the destination stage
takes it first when both stages are ready. A request is loaded only into an
empty register and only while fewer than ``LK_OUTSTANDING`` = 4 requests are
accepted and unanswered, so ``lk_req_ready``, which comes from the SRAM
controller across the device, reaches only the request's valid, the blocked
flag and the count of requests awaited. A port therefore presents at most one
request every two cycles, 46.9 million a second at 93.75 MHz, against the
2 x 1.49 million a second that two lookups per smallest frame at line rate
need. Each answer is taken into a register before it is decoded, for the same
reason, and that cycle counts against ``RSP_TIMEOUT`` like the rest of the
round trip. What an answer, a response timeout or a withdrawal does to its
slot is registered and applied one cycle after it is decided, and the
destination and verdict stages read their slots' flags from a copy one
further cycle behind. A server frame's destination request is therefore presented four
cycles after its source answer is registered at the earliest. A frame
that needs no lookup is resolved when its record arrives. The lookups of later frames therefore overlap the
wait for earlier answers, and each frame's verdict follows two round trips
of its own.

Each request carries a 3-bit ``seq`` that counts loaded requests, and its
kind. Answers return in request order, so an answer is taken only when its
``seq`` and kind equal those of the oldest request still awaited. Any other
answer is dropped. After a lost answer the later answers are dropped as well
until the lost request times out, so every frame whose request was in flight
at an SRAM-domain reset is dropped as LOOKUP_LATE. This takes at most
``RSP_TIMEOUT`` cycles.

The bounds are listed below. A request that is still in the register when
its bound passes is withdrawn, and its frame is dropped as LOOKUP_LATE.

=========================  ===============================================  ==========
Bound                      Measured                                         Cycles
=========================  ===============================================  ==========
``DST_BOUND``              source answer to acceptance of the destination   256
                           request, also while it waits for the register
``RSP_TIMEOUT``            first cycle a request is presented to its        1,024
                           answer, or to acceptance while it is presented
=========================  ===============================================  ==========

After a withdrawal every frame that reaches the source or destination stage
is dropped as LOOKUP_LATE at once, until ``lk_req_ready`` is seen high. A
shell that refuses lookups for a long time, as in an SRAM-domain reset,
therefore costs one bound and not one bound per frame. A frame is never
judged by an answer that was requested for another frame.

The verdict is formed as below.

* A source miss gives UNKNOWN_SOURCE, and a hit whose port mask lacks
  ``PORT`` gives SPOOF. Neither marks the tenant known, so a runt with a
  copied source address is charged to the port.
* In the tag variant a source address with the group bit set is never looked
  up and gives UNKNOWN_SOURCE, because it could match a tenant's flood
  entry.
* A source hit names the tenant and generation, also for a tenant at or
  above ``CORE_TENANTS``, which the shaper treats as no tenant.
* The destination key of TAG_FLOOD is the flood key of the frame's tenant.
* The egress mask is the destination way's port mask without ``PORT``,
  without every port whose enable bit is clear and, for an uplink frame,
  without every port set as an uplink, both taken from the frame's setting.
  The access check takes the setting snapshot (section 4.4.2) with each
  header record and keeps it in the frame's slot, so a setting that changes
  while the lookups are in flight does not reach the frame. A miss or an
  empty mask gives NO_ROUTE.
* ``egress_uplink`` of the verdict is the slot's uplink bits, for every
  reason.
* The verdict's generation is that of the source answer on a server port and
  that of the destination answer on an uplink. A commit between the two
  lookups of a frame does not change the generation it is judged by.
* PARSE, NO_TENANT and NOT_IP give their own reason. On an uplink the tenant
  of a valid header is marked known for every reason.

The egress mask is zero in every verdict but NONE. After ``core_rst`` the
first header record is accepted in the first cycle, and its request is
presented two cycles later.
