.. ==========================================================================
.. editor.rst : egress editor and FCS regeneration
.. ==========================================================================

4.6 Egress editor
-----------------

Each egress port has one ``editor``, which turns the internal stream from its
egress queue into TX FIFO entries and makes the edits of section 4.4. It
handles one word a cycle, so a frame passes in about as many cycles as it has
words. The ports are listed below.

=================  =====  ===  ===============================================
Port               Width  Dir  Meaning
=================  =====  ===  ===============================================
``clk``            1      in   ``core_clk``
``rst``            1      in   ``core_rst``
``eg_data``        16     in   egress stream (section 3.4)
``eg_sof``         1      in
``eg_eof``         1      in
``eg_odd``         1      in
``eg_err``         1      in
``eg_valid``       1      in
``eg_ready``       1      out  driven from registers only
``tx_entry``       18     out  TX FIFO entry (section 3.3)
``tx_valid``       1      out
``tx_ready``       1      in
``cfg_local_mac``  48     in   LOCAL_MAC
``cfg_peer_mac``   48     in   PEER_MAC
``port_down``      1      in   this port's receive domain is in reset
=================  =====  ===  ===============================================

The parameters are ``VARIANT`` and ``PORT``.

4.6.1 Modes
...........

The mode of a copy is chosen from its egress header (section 3.12) and
``port_down`` alone, sampled when the second header word is taken. The
header's ``uplink_in`` and ``insert`` carry the roles that the frame was
judged under (section 4.4.2), so the editor reads no port setting. The
modes are listed below, in order of precedence.

================================  ==========  ================================
Condition                         Mode        Output
================================  ==========  ================================
``port_down``                     discard     nothing
``uplink_in``, length below 64 +  discard     nothing
``INS``
``uplink_in``                     strip       frame without tag or outer
                                              header, new FCS
``insert``                        insert      tag or outer header, new FCS
neither                           pass        the frame unchanged with its FCS
================================  ==========  ================================

The crossbar never sets both fields, because ``insert`` is zero for a
frame from an uplink. An uplink frame below the uplink minimum is dropped
as RUNT before it is queued, so the short-copy row guards only a header
that disagrees with its length.

In the tag variant the four tag words follow frame word 5, and a strip drops
frame words 6 to 9. In the tunnel variant the twelve outer header words come
before frame word 0, and a strip drops frame words 0 to 11. The received FCS
is never copied into an edited frame. The payload is the first ``length - 4``
bytes, where ``length`` is taken from the egress header.

4.6.2 FCS
.........

Two identical CRC-32 engines run side by side. The check engine takes every
received word of an edited copy, its FCS included, and the result must equal
the residue 0xDEBB20E3. The new-FCS engine takes every output word before
the FCS. The output FCS is the complement of its CRC, sent least significant
byte first. It is sent uncomplemented, which is the correct value
inverted, when the residue is wrong, when ``eg_err`` is set on the last word,
or when the stream length does not match the header. A stream shorter than
its header is padded with zero bytes to the header's length. Words beyond the
header's length are dropped.

A copy in pass mode keeps its received FCS. When ``eg_err`` is set on its
last word, the byte or bytes of that word are inverted, so the FCS no longer
matches.

Each engine computes 16 bits a cycle. The engines take their inputs through
a register, so the sequencer's word select ends at a flip-flop. The data
terms of a word are computed from that register and registered one stage
before the state loop, so the loop holds only an XOR of at most ten state
bits with one registered term. A trailing single byte is folded in outside
the loop, because it can only be the last of a frame. The result is ready
four cycles after the last word enters.

4.6.3 Timing
............

An output FIFO of 16 entries sits in front of ``tx_entry``. The sequencer
issues a word only while at least three places are free, so ``eg_ready``
never depends on ``tx_ready`` in the same cycle and no entry is lost. At the
end of an edited frame the sequencer waits for both CRC results and then
writes the two or three FCS words. The cycles per smallest frame, measured by
the unit testbench over 24 back-to-back frames, are listed below against the
wire time of the output frame.

=======================  ==========  ==============  ========================
Copy                     Output      Editor cycles   Wire time (core cycles)
=======================  ==========  ==============  ========================
tag insert, 64 bytes     72 bytes    44.1            69
tunnel insert, 64 bytes  88 bytes    52.1            81
tag strip, 72 bytes      64 bytes    44.1            63
tunnel strip, 88 bytes   64 bytes    52.1            63
pass, 64 bytes           64 bytes    34.1            63
=======================  ==========  ==============  ========================

Once the MAC has started a frame the editor therefore stays ahead of it,
because the whole frame is already in the egress queue. Out-of-context
timing is recorded in runs/ooc-shaper-editor.md.
