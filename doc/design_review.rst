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
      write, loses the queued writes and commit              mirrored; the mirror is reloaded before         top-level case ``sram_reset``.
      and clears the active bits.                            lookups resume; resets wait for the end of a
                                                             burst; a lost write or commit sets an aborted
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
                                                                                                             interface budgets.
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
