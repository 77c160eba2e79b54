.. ==========================================================================
.. design_review.rst : faults found in the plan and their fixes
.. ==========================================================================

Design Review
=============

1. Method
---------

The plan was reviewed by reading it against the requirements, working
concrete cases through it step by step: rates, buffer depths, clock crossings,
resources and pins. Each row below gives the failing case, its severity, the
fix taken into the specification, and the test or run that covers it. The
last column names only tests and runs that exist in the repository; a row
whose coverage is still missing says so.

2. First review
---------------

The rows of the first review are listed below.

====  ===========================================  ========  ==============================================  ==========================================
Row   Failing case                                 Severity  Fix                                             Covered by
====  ===========================================  ========  ==============================================  ==========================================
R1    A broadcast from a server port to a server   serious   Edits are made per egress copy by an editor on  Top-level case ``r1_broadcast``, both
      port and an uplink gets one edit for both              each egress port. Server-to-server copies keep  variants; editor unit test, every role
      copies, so either the server sees the tag              their received FCS.                             pair.
      or the uplink copy has no tenant.
R2    With one generation bit, every kept entry    serious   Each way carries a two-bit generation mask, so  Murphi model of the update protocol;
      of a tenant must be copied into a second               unchanged entries stay live in both             top-level case ``mid_update``.
      way at each update, which fails for most               generations. Two ways per bucket and 16
      tenants.                                               overflow ways.
R3    Tenant A on port 0 commits 0.6 of line rate  serious   An 8 KB ingress buffer per port and a 24 KB     ``xbar`` unit case ``review_r3``; top-level
      to the uplink while six ports each send one            queue per egress port, joined by a 3 Gb/s       case ``r3_bursts``.
      1,522-byte frame to it; A's per-crosspoint             transfer.
      buffer overflows.
R4    64 tenants on one port need 6,912 bytes of   serious   A full egress queue holds the transfer up to a  Derivation in section 9 of the
      burst against 2,550 bytes of headroom.                 bound, so egress queue and ingress buffers      specification; host model warning
                                                             absorb bursts together. The limit is derived    test.
                                                             and the host model warns beyond it.
R5    An SRAM-domain reset in mid-update tears a   serious   Active bits live in the register file and are   Murphi model; ``sram_ctrl`` unit test;
      write, loses the queued writes and commit              mirrored; the mirror is reloaded before         top-level cases ``sram_reset`` and
      and clears the active bits.                            lookups resume; resets wait for the end of a    ``domain_resets`` (lookup in the first
                                                             burst; a lost write or commit sets an aborted   cycle after the release).
                                                             flag.
R6    With the frame held in the RX FIFO until     serious   The parser reads the stream once as it is       Top-level case ``r6_ip_options``
      its verdict, header words are read twice               written into the ingress buffer, and frames     (tunnel).
      and the FIFO overflows at line rate.                   wait for their verdict there.
R7    A receive clock that stops inside a frame    serious   The stall timeout (2.73 us) is longer than      Top-level case ``r7_clock_loss``; MAC
      is charged to the tenant as a stalled frame            lost-clock detection (0.64 us), and a port      unit test.
      and cuts it off.                                       reset ends the frame as PORT_DOWN, charged to
                                                             the port.
R8    Runt floods on two ports take 115% of the    serious   Round-robin arbiter, one probe per grant, so    ``sram_ctrl`` unit test; top-level case
      derated SRAM rate and every port misses                each port is guaranteed an eighth. A late       ``r8_runt_flood``.
      its verdict bound.                                     verdict is charged to its port.
R9    Rates that add up to line rate overflow      moderate  Committed rates on an egress port sum to at     Host model limit check; full-length
      through 200 ppm of clock tolerance.                    most line rate less 200 ppm.                    isolation run on drifting clocks.
R10   Ports 0 and 1 were given bank 6 clock        moderate  Ports 0 and 1 use PCLKT7_0 and PCLKT7_1,        Pin check in CI, with a bad input that
      pins, ports 2 and 3 bank 7 ones.                       ports 2 and 3 PCLKT6_0 and PCLKT6_1.            moves port 0's clock to PCLKT6_0.
R11   Both PLLs were placed in one corner.         moderate  PLL_SRAM is the lower-right PLL, PLL_SYS the    Full-size shell placement record
                                                             lower-left one.                                 (PLL sites).
R12   The shell read tenant and generation at      moderate  Every way starts with a header at fixed         Shell netlist comparison between the
      variant-dependent positions, so the shell              positions.                                      variants; placement comparison on a
      netlist differed.                                                                                      test design only.
R13   MDC at host_clk/20 is exactly at its limit.  moderate  Divide by 24 (2.08 MHz).                        MDIO unit test; MDIO budget in the
                                                                                                             interface budgets; top-level case
                                                                                                             ``mdio`` (MDC period at the pin).
R14   A tenant idle for one timestamp wrap plus    moderate  A sweep visits every bucket well within half    Shaper unit test with a tenant idle
      1 ms is credited only 1 ms of tokens.                  the wrap.                                       longer than the wrap.
====  ===========================================  ========  ==============================================  ==========================================

3. Second review
----------------

The rows of the second review are listed below.

====  ===========================================  ========  ==============================================  ==========================================
Row   Failing case                                 Severity  Fix                                             Covered by
====  ===========================================  ========  ==============================================  ==========================================
S1    Update 1 removes B and adds C; update 2      serious   After a commit is done the host copies every    Murphi model (second update); host
      only adds D. Generation 0 was never                    entry's active bit into its inactive bit and    model test; register-file unit test of
      brought up to date, so the second commit               reports sync done. A commit is refused while    the refused commit.
      revives B and loses C.                                 the previous one is not synced.
S2    Seven 8.6 KB bursts fill egress 0; tenant    serious   Each ingress buffer keeps one frame list per    ``xbar`` unit case ``head_of_line_mixed``.
      Y on port 1 sends 900 Mb/s to idle egress              egress port, with a cap on the space that one
      2 and queues behind the held frames.                   held egress can take. Only the capped space
                                                             counts in the burst limit.
S3    A lookup answer that arrives after its       serious   Every request carries a 3-bit sequence number   ``access_check`` unit test of a late
      frame timed out is applied to the next                 and its kind, echoed in the response. A         answer and of an answer lost in an SRAM
      frame, and after an SRAM-domain reset a                response that does not match the oldest         reset.
      valid answer would be discarded instead.               outstanding request is discarded.
S4    A sweep moves a bucket's time past a frame   serious   Idle stamps travel through the RX FIFO in       Shaper unit test of a sweep during a
      that is still waiting for its decision, and            order with the frames, and the sweep uses only  long frame; accrual is exact, so the
      the elapsed time wraps to a full bucket.               the latest stamp that has left the FIFO.        decision does not depend on sweeps.
====  ===========================================  ========  ==============================================  ==========================================

4. Findings in the landed design and review of the revision
-----------------------------------------------------------

The landed specification and the records of the first full-size run were
read again against the requirements, and the revision that followed (per-copy
charging, the bounded crossbar and the 75% packing bar) was read by a
reviewer who had no part in it. Rows R15 and R16 come from the first
reading, R17 to R20 from the review of the revision, and R21 to R23 were
found while the revision was built. The rows are listed below.

====  ===========================================  ========  ==============================================  ==========================================
Row   Failing case                                 Severity  Fix                                             Covered by
====  ===========================================  ========  ==============================================  ==========================================
R15   Tenant X on server port 0 commits half of    serious   A frame is charged once per copy, each copy at  Shaper unit cases of the multicast charge
      line rate and floods 1,522-byte broadcasts             its edited length plus 20 bytes (specification  and of random multicast; model test
      to seven ports. Charged once, X conforms,              4.5 and 6.1).                                   test_charged_length; top-level case
      but its reader needs 3.5 Gb/s, so tenant Z                                                             r15_multicast_flood, both variants.
      on port 0 at 0.4 to one egress is refused
      as BUFFER_FULL.
R16   The tunnel variant packs to 90.7% of the     serious   Every unit worked for area, wide-LUT muxes      make flow-growth and the packing records;
      logic cells and holds a cell in 97.9% of               left out of synthesis, core_rst and host_rst    the routed variant runs of
      the slices after placement, so units spread            moved to global lines and the constant-zero     runs/2026-12-22-variants.md.
      over half the device and router2 diverges              net halved. The larger variant's 128-tenant
      on every seed.                                         build must pack to at most 75%.
R17   Tenants reached from uplink port 7 fill      serious   No per-ingress limit. Under per-copy charging   Host model test test_no_per_ingress_limit;
      each of seven server egress ports. A per-              the copy load of one ingress port is at most    the derivation of 4.8.3. The reader
      ingress rate limit at the reader's 3 Gb/s              the square root of seven line rates             measurement is not yet a bench case.
      would refuse this ordinary configuration.              (specification 9.6), and the reader sets up
                                                             the next copy during a transfer, moving a
                                                             stripped 89-byte copy in 23.40 cycles against
                                                             24.09 allowed (4.8.3).
R18   A tenant with a burst of one smallest frame  serious   A frame conforms when the bucket holds its      Shaper unit cases largest copy decides,
      sends an ARP broadcast to two ports.                   largest single copy. The whole per-copy charge  tokens negative and recover, smallest
      Charged per copy it costs 176 bytes, is                is then taken and the tokens may go below zero  burst sends broadcasts; model tests; top-
      always POLICED and the tenant is cut off.              by up to six copies.                            level case r18_smallest_burst, both
                                                                                                             variants.
R19   Ports 2 to 4 congest egress 0 and ports 5    serious   One 32-page cap per ingress buffer for all      xbar unit case r19_two_congested; top-
      to 7 egress 3. Port 1, with the smallest               waiting egress ports together, with a 13-page   level case r19_two_congested.
      quantum, holds about 54 of its 64 pages for            reserve, so two largest frames always fit. The
      the two, and tenant Y's 1,522-byte frames              pooled-buffering condition of 9.5 shares the
      to idle egress 2 fail admission.                       cap among egress ports congested at once.
R20   The first release packs to 75% and passes,   moderate  The 75% bar applies to the 128-tenant build of  make flow-growth, which fails above 75%
      but the growth to 128 tenants adds about               the tunnel variant.                             (seen to fail on the 90.7% pack of the
      2,270 cells on a shell that can no longer                                                              first full-size run).
      move.
R21   A port whose enable bit is clear still       moderate  Disabled ports leave the egress mask at the     Access and editor unit cases of disabled
      receives copies, because cfg_enable is not             destination answer, and the editor discards     ports; model test
      used in the core.                                      copies already queued (specification 4.4.1).    test_disabled_port_removed; top-level case
                                                                                                             disabled_port.
R22   An SRAM-domain reset changes                 serious   Every SRAM status sampled in host_clk passes a  make cdc, with a bad case that takes
      sram_rst_at_host, cmd_busy and                         two-stage synchronizer reset only by host_rst.  lookups_ready raw; SRAM unit reset cases.
      lookups_ready between host_clk edges, so
      register-file flip-flops see it in
      different cycles.
R23   nextpnr gives a global that feeds block RAM  serious   flow/route_globals.py routes every clock-       Shell placement run J and every variant
      clocks or a PLL input only lines 0 to 7,               buffer load left open after routing and stops   run (route_globals lines in the log).
      which the receive clocks take, and leaves              the run otherwise.
      core_clk, tx_clk and the reference unrouted
      with no message.
====  ===========================================  ========  ==============================================  ==========================================

5. Review of the shared-memory crossbar
---------------------------------------

A crossbar that stores each frame once in a shared frame memory was
proposed to bring the crossbar near its estimate
(doc/proposals/crossbar_shared_memory.rst). Before its RTL it was read by a
reviewer who had no part in it, against the requirements and the proposed
section, working the cases of R3, R15 and R19, a stopped egress port,
smallest broadcasts from an uplink and the full-length configuration
through it. The findings and the fixes made to the proposal are listed
below. The structure was then built and timed and was not adopted, because
it saved only 12% of the crossbar's logic cells, missed 125 MHz out of
context and held the full-length configuration only at 93.8% of the
committed-rate limit (runs/2026-12-22-xbar-shared-memory.md), so the
tests that the rows name were not written.

====  ===========================================  ========  ==============================================  ==========================================
Row   Failing case                                 Severity  Fix                                             Covered by
====  ===========================================  ========  ==============================================  ==========================================
C1    Ports 2 to 4 keep egress 0 full at 896       serious   Each of the 56 pairs keeps a 25-cell floor for  Not covered: the case of a full egress
      cells. Port 1 sends 0.05 of line rate to it            its next copy, and a shared pool of 864 cells   port was not written before the structure
      with quantum 384 against 1,536 and a                   gives at most 396 to one egress port. Copies    was dropped.
      weighted share of 7.7%, but a full port                are judged one a cycle against running sums,
      refuses in arrival order, so port 1 keeps              and pooled buffering is derived again.
      about 17% of its copies.
C2    A lone pair with a quantum of 8 bytes gains  moderate  A smallest quantum of 32 bytes, refused below   Not covered.
      its quantum once per eight-cycle round, so             that by the host model.
      16% of tenant Y's 1,522-byte frames at 900
      Mb/s are refused once the reserved cells
      fill.
C3    The section used a verdict bound of 2,048    moderate  The 2,304-cycle bound is used, with 101         Not covered.
      cycles where the access check keeps 2,304,             ingress cells and a spread of 4,703 byte
      so 37 frames of 65 bytes and 75 cells can              times.
      wait against 71 allowed.
C4    The burst term was defined on summed bursts  moderate  Bursts are counted per bucket, over frames      Derivation only.
      but computed per bucket, which gives 126               whose charge fits that bucket, and the R3 case
      cells for R4's uplink instead of 64.                   states its burst.
C5    The shell has one transmit reset for all     moderate  The case is reworked with every port stopped,   Not covered.
      eight ports, so the stopped-port case of               and a single held ready stays a unit case.
      one port alone cannot happen from the pins.
C6    A refused frame's descriptor waits for the   moderate  The descriptor of a refused frame is taken      Not covered.
      next admitted START, without bound on an               from the run register when no pending entry is
      idle port.                                             ahead of it.
C7    The link RAM gives each ingress one access   moderate  One linked free list, a whole frame joined in   Not covered.
      per eight cycles, and recycling, joining               one write, and a second copy of the link RAM
      and new links need up to 11 in 64 cycles.              for free-list pops.
C8    The section assumed per-copy charging that   moderate  Per-copy charging, as since specified in 4.5    Top-level cases r15_multicast_flood and
      the shaping sections did not yet have.                 and 6.1, is used throughout.                    r18_smallest_burst (on the landed
                                                                                                             crossbar).
C9    CAP_DROPS_IN may or may not count copies     minor     Only refusals for room count in CAP_DROPS_IN.   Not covered.
      refused at a stopped port.
C10   A counter read just after core_rst can       minor     Every counter reads zero from the first cycle   Not covered.
      return its old value while the counters are            after core_rst.
      cleared in address order.
C11   Resource figures: 14-bit row selects         minor     Figures corrected; the requirements' estimate   Not applicable.
      counted as 13 bits, a sum off by one, and              of 64 RAMs is cited.
      an estimate of 128 DP16KD with no source.
====  ===========================================  ========  ==============================================  ==========================================
