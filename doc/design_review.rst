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

====  ===========================================  ========  ==============================================  ==================================================
Row   Failing case                                 Severity  Fix                                             Covered by
====  ===========================================  ========  ==============================================  ==================================================
R1    A broadcast from a server port to a server   serious   Edits are made per egress copy by an editor on  Top-level case ``r1_broadcast``, both
      port and an uplink gets one edit for both              each egress port. Server-to-server copies keep  variants; editor unit test, every role
      copies, so either the server sees the tag              their received FCS.                             pair.
      or the uplink copy has no tenant.
R2    With one generation bit, every kept entry    serious   Each way carries a two-bit generation mask, so  Murphi model (``make model``, outside CI).
      of a tenant must be copied into a second               unchanged entries stay live in both             Top-level case ``mid_update``. Host model test
      way at each update, which fails for most               generations. Two ways per bucket and 256        ``test_no_free_way`` for a key that cannot be
      tenants.                                               overflow sets of four slots.                    placed.
R3    Tenant A on port 0 commits 0.6 of line rate  serious   An 8 KB ingress buffer per port and a 24 KB     ``xbar`` unit case ``review_r3``; top-level
      to the uplink while six ports each send one            queue per egress port, joined by a 3 Gb/s       case ``r3_bursts``.
      1,522-byte frame to it; A's per-crosspoint             transfer.
      buffer overflows.
R4    64 tenants on one port need 6,912 bytes of   serious   A full egress queue holds the transfer up to a  Derivation in specification section 9.5. Host
      burst against 2,550 bytes of headroom.                 bound, so egress queue and ingress buffers      model tests ``test_burst_limit``,
                                                             absorb bursts together. The limit is derived    ``test_burst_limit_mixed_frames`` and
                                                             and the host model warns beyond it.             ``test_burst_limit_two_congested_egress_ports``.
                                                                                                             The full-length run lies beyond the limit, with
                                                                                                             BURST_LIMIT on all eight egress ports, so no run
                                                                                                             holds every burst at the derived limit.
R5    An SRAM-domain reset in mid-update tears a   serious   Active bits live in the register file and are   Murphi model. SRAM controller unit cases
      write, loses the queued writes and commit              mirrored; the mirror is reloaded before         ``reset_mid_write``, ``quiesced_reset``,
      and clears the active bits.                            lookups resume; resets wait for the end of a    ``reset_mid_lookup`` and ``request_after_reset``.
                                                             burst; a lost write or commit sets an aborted   Top-level cases ``sram_reset`` and
                                                             flag.                                           ``domain_resets`` (a lookup in the first cycle
                                                                                                             after the release).
R6    With the frame held in the RX FIFO until     serious   The parser reads the stream once as it is       Top-level cases ``r6_ip_options`` (tunnel) and
      its verdict, header words are read twice               written into the ingress buffer, and frames     ``smallest``. Full-length run ``tb-full``,
      and the FIFO overflows at line rate.                   wait for their verdict there.                   smallest frames on all eight ports.
R7    A receive clock that stops inside a frame    serious   The stall timeout (2.73 us) is longer than      Top-level case ``r7_clock_loss``. MAC unit test,
      is charged to the tenant as a stalled frame            lost-clock detection (0.64 us), and a port      receive clock lost and restored.
      and cuts it off.                                       reset ends the frame as PORT_DOWN, charged to
                                                             the port.
R8    Runt floods on two ports take 115% of the    serious   Round-robin arbiter, one probe per grant, so    Top-level case ``r8_runt_flood``, with ports 2 to
      derated SRAM rate and every port misses its            each port is guaranteed an eighth. A late       7 strict. SRAM controller unit case
      verdict bound.                                         verdict is charged to its port.                 ``full_rate_eight_ports`` checks that each of
                                                                                                             eight saturated ports gets its share within two
                                                                                                             lookups and every answer comes within
                                                                                                             ``RSP_TIMEOUT``. Both checks were seen to fail on
                                                                                                             planted arbiter faults. No unit case loads the
                                                                                                             ports unequally.
R9    Rates that add up to line rate overflow      moderate  Committed rates on an egress port sum to at     Host model test ``test_rate_limit_at_65522``.
      through 200 ppm of clock tolerance.                    most line rate less 200 ppm.                    Full-length run on drifting clocks, every tenant
                                                                                                             into port 7 at 99.40% of the limit. The reference
                                                                                                             stays at 25 MHz less 50 ppm, so no run pairs
                                                                                                             receive clocks 100 ppm fast with a transmit clock
                                                                                                             100 ppm slow.
R10   Ports 0 and 1 were given bank 6 clock        moderate  Ports 0 and 1 use PCLKT7_0 and PCLKT7_1,        Pin check in CI, with a bad input that
      pins, ports 2 and 3 bank 7 ones.                       ports 2 and 3 PCLKT6_0 and PCLKT6_1.            moves port 0's clock to PCLKT6_0.
R11   Both PLLs were placed in one corner.         moderate  PLL_SRAM is the lower-right PLL, PLL_SYS the    Shell placement records
                                                             lower-left one.                                 runs/2026-12-21-shell-placement.md and
                                                                                                             runs/ooc-shell.md (PLL sites).
R12   The shell read tenant and generation at      moderate  Every way starts with a header at fixed         ``flow-shell-check`` in ``make synth-ci``, seen to
      variant-dependent positions, so the shell              positions.                                      fail on tests/cases/flow/shell_sees_variant. Shell
      netlist differed.                                                                                      placement comparison of both routed variants on
                                                                                                             every seed (runs/2026-12-22-variants-shell-k.md,
                                                                                                             runs/2026-12-22-core-floorplan.md).
R13   MDC at host_clk/20 is exactly at its limit.  moderate  Divide by 24 (2.08 MHz).                        MDIO unit test; MDIO budget in the
                                                                                                             interface budgets; top-level case
                                                                                                             ``mdio`` (MDC period at the pin).
R14   A tenant idle for one timestamp wrap plus 1  moderate  A sweep visits every bucket well within half    Shaper unit case "idle longer than the wrap".
      ms is credited only 1 ms of tokens.                    the wrap.                                       Model tests ``test_idle_longer_than_wrap`` and
                                                                                                             ``test_idle_longer_than_wrap_with_sweeps``.
====  ===========================================  ========  ==============================================  ==================================================

3. Second review
----------------

The rows of the second review are listed below.

====  ===========================================  ========  ==============================================  ==================================================
Row   Failing case                                 Severity  Fix                                             Covered by
====  ===========================================  ========  ==============================================  ==================================================
S1    Update 1 removes B and adds C; update 2      serious   After a commit is done the host copies every    Murphi model (fault SKIP_SYNC). Host model tests
      only adds D. Generation 0 was never brought            entry's active bit into its inactive bit and    ``test_second_update`` and
      up to date, so the second commit revives B             reports sync done. A commit is refused while    ``test_second_commit_refused_until_sync``.
      and loses C.                                           the previous one is not synced.                 Register-file unit test of the commit refused
                                                                                                             while UNSYNCED is set.
S2    Seven 8.6 KB bursts fill egress 0; tenant Y  serious   Each ingress buffer keeps one frame list per    ``xbar`` unit cases ``head_of_line_mixed``,
      on port 1 sends 900 Mb/s to idle egress 2              egress port, with a cap on the space that one   ``head_of_line_small`` and ``head_of_line_held``.
      and queues behind the held frames.                     held egress can take. Only the capped space
                                                             counts in the burst limit.
S3    A lookup answer that arrives after its       serious   Every request carries a 3-bit sequence number   Access check unit cases "late answers", "lost
      frame timed out is applied to the next                 and its kind, echoed in the response. A         answer", "sram reset" and "stray answers".
      frame, and after an SRAM-domain reset a                response that does not match the oldest
      valid answer would be discarded instead.               outstanding request is discarded.
S4    A sweep moves a bucket's time past a frame   serious   Idle stamps travel through the RX FIFO in       Shaper unit case "sweep against a pending frame".
      that is still waiting for its decision, and            order with the frames, and the sweep uses only  Model test ``test_sweeps_never_change_decisions``.
      the elapsed time wraps to a full bucket.               the latest stamp that has left the FIFO.
====  ===========================================  ========  ==============================================  ==================================================

4. Findings in the landed design and review of the revision
-----------------------------------------------------------

The landed specification and the records of the first full-size run were
read again against the requirements, and the revision that followed (per-copy
charging, the bounded crossbar and the 75% packing bar) was read by a
reviewer who had no part in it. Rows R15 and R16 come from the first
reading, R17 to R20 from the review of the revision, and R21 to R23 were
found while the revision was built. The rows are listed below.

====  ===========================================  ========  ==============================================  ==================================================
Row   Failing case                                 Severity  Fix                                             Covered by
====  ===========================================  ========  ==============================================  ==================================================
R15   Tenant X on server port 0 commits half of    serious   A frame is charged once per copy, each copy at  Shaper unit cases of the multicast charge
      line rate and floods 1,522-byte broadcasts             its edited length plus 20 bytes (specification  and of random multicast; model test
      to seven ports. Charged once, X conforms,              4.5 and 6.1).                                   test_charged_length; top-level case
      but its reader needs 3.5 Gb/s, so tenant Z                                                             r15_multicast_flood, both variants.
      on port 0 at 0.4 to one egress is refused
      as BUFFER_FULL.
R16   The tunnel variant packs to 90.7% of the     serious   Every unit worked for area, wide-LUT muxes      ``make flow-growth`` and the packing records,
      logic cells and holds a cell in 97.9% of               left out of synthesis, core_rst and host_rst    which miss the bar with the 128-tenant tunnel
      the slices after placement, so units spread            moved to global lines and the constant-zero     build at 80.9% (README known issue 2). Routed runs
      over half the device and router2 diverges              net halved. The larger variant's 128-tenant     of both variants on four seeds in
      on every seed.                                         build must pack to at most 75%.                 runs/2026-12-22-variants.md,
                                                                                                             runs/2026-12-22-variants-shell-k.md and
                                                                                                             runs/2026-12-22-core-floorplan.md. Router2 still
                                                                                                             diverges, so the variants route with router1
                                                                                                             (README known issue 4).
R17   Tenants reached from uplink port 7 fill      serious   No per-ingress limit. Under per-copy charging   Host model test ``test_no_per_ingress_limit`` and
      each of seven server egress ports. A per-              the copy load of one ingress port is at most    the derivation of specification section 4.8.3.
      ingress rate limit at the reader's 3 Gb/s              the square root of seven line rates             ``xbar`` unit case ``reader_cycles_per_copy``
      would refuse this ordinary configuration.              (specification 9.6), and the reader sets up     measures the reader's cycles per copy for the four
                                                             the next copy during a transfer, moving a       shortest copies of 4.8.3 and fails above the
                                                             stripped 89-byte copy in 23.40 cycles against   allowed figure. The 89-byte copy takes 23.40 to
                                                             24.09 allowed (4.8.3).                          23.41 cycles against 24.09 on seeds 1 to 7, and a
                                                                                                             reader that idles one cycle between copies (fault
                                                                                                             ``reader_gap``) fails at 24.29
                                                                                                             (runs/2026-12-23-xbar-reserve-cases.md).
R18   A tenant with a burst of one smallest frame  serious   A frame conforms when the bucket holds its      Shaper unit cases "largest copy decides", "tokens
      sends an ARP broadcast to two ports.                   largest single copy. The whole per-copy charge  negative and recover" and "smallest burst sends
      Charged per copy it costs 176 bytes, is                is then taken and the tokens may go below zero  broadcasts". Model tests
      always POLICED and the tenant is cut off.              by up to six copies.                            ``test_largest_copy_decides``,
                                                                                                             ``test_tokens_negative_by_six_copies`` and
                                                                                                             ``test_smallest_burst_broadcasts_never_policed``.
                                                                                                             Top-level case ``r18_smallest_burst``, both
                                                                                                             variants.
R19   Ports 2 to 4 congest egress 0 and ports 5    serious   One 32-page cap per ingress buffer for all      ``xbar`` unit cases ``r19_two_congested``,
      to 7 egress 3. Port 1, with the smallest               waiting egress ports together, with a 13-page   ``reserve_congested`` and ``reserve_two_frames``,
      quantum, holds about 54 of its 64 pages for            reserve, so two largest frames always fit. The  and top-level case ``r19_two_congested``, both
      the two, and tenant Y's 1,522-byte frames              pooled-buffering condition of 9.5 shares the    variants. ``reserve_congested`` has a congested
      to idle egress 2 fail admission.                       cap among egress ports congested at once.       egress port take the 13-page reserve and checks
                                                                                                             that copies for a third egress port are dropped
                                                                                                             until it is accepted, with every frame admitted
                                                                                                             and 19 pages free. In ``reserve_two_frames`` a
                                                                                                             copy still holds the reserve when the frame after
                                                                                                             the next starts, and that frame is refused with 12
                                                                                                             pages free. The copy waits at its busy egress port
                                                                                                             there, not behind seven transfers at the reader.
R20   The first release packs to 75% and passes,   moderate  The 75% bar applies to the 128-tenant build of  ``make flow-growth``, which fails above 75%. It
      but the growth to 128 tenants adds about               the tunnel variant.                             was seen to fail on the 90.7% pack of the first
      2,270 cells on a shell that can no longer                                                              full-size run (runs/2026-12-22-area-breakdown.md)
      move.                                                                                                  and fails on the packs of release 1.1 at 85.3%
                                                                                                             (tag) and 85.8% (tunnel) (README known issue 2).
R21   A port whose enable bit is clear still       moderate  Disabled ports leave the egress mask at the     Access and editor unit cases of disabled
      receives copies, because cfg_enable is not             destination answer, and the editor discards     ports; model test
      used in the core.                                      copies already queued (specification 4.4.1).    test_disabled_port_removed; top-level case
                                                                                                             disabled_port.
R22   An SRAM-domain reset changes                 serious   Every SRAM status sampled in host_clk passes a  ``make cdc`` checks every clock crossing of the
      sram_rst_at_host, cmd_busy and                         two-stage synchronizer reset only by host_rst.  netlist, those into the register file included. It
      lookups_ready between host_clk edges, so                                                               was seen to fail once on a copy that took
      register-file flip-flops see it in                                                                     ``lookups_ready`` raw
      different cycles.                                                                                      (runs/2026-12-22-sram-controller.md), a case not
                                                                                                             kept in tests/cases/cdc. It also follows every
                                                                                                             reset synchronizer's output in its own clock and
                                                                                                             rejects ``reset_as_status.sv``, the form in which
                                                                                                             this fault first appeared. On the RTL before
                                                                                                             commit decd564 it reports the 27 register-file
                                                                                                             registers that took ``u_sram_rst_at_host``
                                                                                                             (runs/cdc-check.md). Simulation cannot show a
                                                                                                             change between ``host_clk`` edges, so no
                                                                                                             testbench covers it.
R23   nextpnr gives a global that feeds block RAM  serious   flow/route_globals.py routes every clock-       ``flow/route_globals.py`` runs after routing in
      clocks or a PLL input only lines 0 to 7,               buffer load left open after routing and stops   the shell run and every variant run, and its lines
      which the receive clocks take, and leaves              the run otherwise.                              are quoted in runs/2026-12-22-shell-reset.md,
      core_clk, tx_clk and the reference unrouted                                                            runs/2026-12-22-locked-shell.md (runs J and K) and
      with no message.                                                                                       runs/2026-12-22-variants.md. Its stop on a load
                                                                                                             left open has no committed bad case.
R24   A receive reset clears the RX FIFO's output  serious   Registers that a reader outside the reset       ``make cdc`` follows every register cleared
      registers asynchronously while the guard,              takes are cleared on the reader's clock edge,   asynchronously to its readers in the same clock
      which it does not hold, samples them on                from a copy of the hold (clocks and resets      and fails on ``cleared_read_outside.sv``. On the
      every core_clk edge, so an END can arrive              section 2.3): the FIFO outputs, ``tx_ready``    RTL before 1d34673 it reports 256 readers, the
      with its error flags cleared. The same                 and every FIFO's ``wr_ready`` (1d34673,         guard's among them
      holds for ``tx_ready`` toward the editor,              d4bb20c). The counter read decides from copies  (runs/2026-12-25-cleared-registers.md).
      the TX FIFO toward the transmitter, the                of its resets and done pulses. Other readers    Simulation cannot show a clear between edges, so
      counter read logic and the RX FIFO's                   are listed with reasons (section 3.6 there).    no testbench covers it.
      admission.
R25   A core reset clears the TX FIFO's ready      serious   No frame starts while ``fifo_hold`` is high,    ``make cdc`` requires a reader held through a
      count synchronizer at once, while                      and readers of ``wr_used`` take two registers   clocked copy to be listed, and fails on
      ``frame_ready`` and the started count clear            cleared on one edge. No data word is loaded     ``edge_hold_compare.sv``. The top-level cases
      on the next ``tx_clk`` edge, so an idle                under ``rd_valid``. The captured counter word   ``core_reset_idle`` and ``core_reset_busy`` check
      port sends a frame with TX_ER. A counter               has no reset, the acknowledge leaves on the     the pins and TX_UNDERRUNS. The MAC bench sweeps a
      read takes its word on the edge of the                 capture edge, and the word is taken under the   core reset across the frame-ready crossing and
      copies that decide it, so a reset reaching             copy of the acknowledge.                        reads counters against a synchronizer reset 2, 20,
      the synchronizer late ends it without the                                                              40 and 80 ns late, which the unit before a964782
      error and with a cleared word.                                                                         fails at 40 and 80 ns.
R26   The core reset reaches the transmit side's   serious   The ready count is never cleared and is kept    The MAC bench delays the reset at ``u_core_at_tx``
      hold through a longer route than the ready             in Gray code only. The transmit side loads its  by 0 to 80 ns (``late_hold.sh``). The FIFO before
      count it clears. With the route two                    started count from it while ``fifo_hold`` is    d151a7f sends the TX_ER frame at every route of 24
      ``tx_clk`` periods longer, the cleared                 set, and the core side stays held until         ns or more, and a planted fault without
      count arrives first and an idle port sends             ``fifo_hold`` ends (d151a7f).                   ``fifo_hold`` in the core hold is caught.
      a frame with TX_ER.
R27   A domain reset returns the counter read's    serious   The acknowledge toggle and its synchronizer     The MAC bench reads the byte counter before each
      acknowledge toggle from 1 to 0, which the              have no reset (rtl/common/handshake.sv). The    swept read, with the synchronizer reset 2, 20, 40,
      host takes as the acknowledge of a read                routes of each MAC's receive and transmit       56 and 80 ns late; the handshake before 7e5f23f
      the domain never answered: with the reset              resets to their host synchronizers and of       fails at 80 ns. ``flow/reset_budget.py`` holds the
      reaching the host synchronizer more than               ``core_rst_near`` to the transmit side's hold   routed races to 56.00 and 67.33 ns in every run
      about 60 ns late, the read ends with the               are held to bounds on every routed layout       and fails on eight bad arcs files
      previous read's word and no error bit.                 (clocks and resets section 3.8).                (``tests/cases/flow/reset_budget``).
====  ===========================================  ========  ==============================================  ==================================================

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

6. Coverage audit
-----------------

The last column of every row was checked for the release against the
repository. Each test, case, make target, script and run record that a row
names was looked up under that name in ``tb/``, ``tests/``, ``scripts/``,
``flow/``, ``formal/``, the Makefiles and ``runs/``. Each named testbench case
and model test was read, to see that it drives the failing case of its row
and checks its outcome. Rows R1 to R20 were compared with the review
findings that they carry forward, and every finding has its row. Nothing
was run for the audit. The files that each group of rows was checked
against are listed below.

=============================  ==============================================
Rows                           Checked against
=============================  ==============================================
R1, R3, R5 to R8, R15, R18,    ``CI_CASES`` of ``tb/top/run_case.py`` and the
R19, R21                       scenarios of ``model/tiemodel/stimulus.py``,
                               with their protected flows and strict ports
R1, R21                        ``tb/unit/editor/gen_vectors.py``
R2, R5, S1                     ``formal/model.mk`` and the fault switches of
                               ``formal/murphi/update_msg.m``
R3, R19, S2                    ``tb/unit/xbar/xbar_tb.sv`` and
                               ``tb/unit/xbar/README.md``
R5, R8                         ``tb/unit/sram/tb_sram_ctrl.sv``
R7, R25 to R27                 ``tb/unit/mac/tb_mac.sv``
R14, R15, R18, S4              ``tb/unit/shaper/shaper_cases.py`` and
                               ``tb/unit/shaper/tb_shaper.sv`` (stamp rate)
S3, R21                        ``tb/unit/access/tb_access_check.sv``
S1                             ``tb/unit/shell/tb_reg_file.sv``
R13                            ``tb/unit/shell/tb_mdio.sv`` and section 6 of
                               the interface budgets
R2, R4, R9, R14, R15, R17,     ``tests/model/test_host.py``,
R18, R21, S1, S4               ``test_shaping.py`` and ``test_verdict.py``
R10                            ``scripts/test_pin_check.sh`` and
                               ``tests/cases/pin_check``
R12, R16, R20, R27             ``flow/flow.mk`` and
                               ``scripts/test_flow_checks.sh``
R22, R24                       the ``cdc`` target, ``tests/cases/cdc/cases.txt``
                               and ``tests/planted_faults.csv``
R4, R9, R11, R12, R16, R17,    the run records that the rows name, and the
R19, R20, R22, R23, R24        known issues of the README
C1 to C11                      names only, since the structure was not adopted
=============================  ==============================================

The audit changed rows R2, R4 to R9, R11, R12, R14, R16 to R20, R22, R23
and S1 to S4. Most gained the exact case names. Row R2 had a stale overflow
size, R8 named an SRAM controller case that does not check the share of
each port, R12 still named a placement comparison on a test design only,
and R22 named a bad clock-crossing case that is not in the repository. Rows
R4, R9, R16, R17, R19, R20, R22 and R23 now say what no committed test or
run covers, or which target is still missed.

7. Review of the growth to 128 tenants
--------------------------------------

The growth of the core to 128 tenants was read by a reviewer who had no part
in it, against the requirements, the plan and the documents of release 1.0.
The rows are listed below with the tests and runs that cover them.

====  ===========================================  ========  ==============================================  ==================================================
Row   Failing case                                 Severity  Fix                                             Covered by
====  ===========================================  ========  ==============================================  ==================================================
G1    After a receive or core reset the shaper     serious   Buckets are re-based lazily. The re-basing      Top-level case rebase, both variants: a receive
      ran one fill job per tenant, nine cycles               point marks every tenant of the port stale,     reset and a core reset at line rate of smallest
      each, before its next decision, 1,152                  and the first job that touches a stale tenant   frames on strict ports 0 and 2, every frame
      cycles at 128 tenants, while the access                takes both buckets as full at its own stamp     forwarded after the port's rejoin (frames 10 to
      check's slots and verdict register hold                (specification section 6.3). No walk remains,   19 were LOOKUP_LATE with the walk). Shaper unit
      nine 64-byte frames (567 cycles). A port               and a job of a stale tenant costs the cycles    cases rebase_port_down and rebase_core_reset:
      rejoining at line rate loses frames 10 to              of any other.                                   each job kind's first touch of a stale tenant,
      19 as LOOKUP_LATE, on all eight ports after                                                            first decision 84 cycles after the re-basing.
      a core reset.
G2    A sweep period of 62,500 byte times met the  moderate  The deadline is half the wrap less the longest  Derivation in specification section 9.7. Shaper
      stated deadline of the whole wrap. A bucket            lag of a decision stamp, 32,768 - 5,234 =       unit cases sweep_lag (a decision 5,141 byte times
      swept behind a 1,546-byte frame and its                27,534 byte times, against a round of 8,238     behind the wire, then 60,000 idle byte times) and
      held verdict (about 4,600 byte times of                byte times that includes the wait behind        sweep_held (a stamp advance of 32,766).
      lag) and next swept on an idle port sees               decisions and host commands (specification
      its stamp advance 67,100 byte times, which             section 9.7). The round of 6,144 cycles is
      wraps to 1,564, so a conforming frame is               kept.
      POLICED.
G3    Register tenant fields are 7 bits in the     moderate  With 128 tenants every number that a field can  Top-level case tenant_range, both variants
      locked shell. A RATE write for tenant 128              carry is valid. The field widths and the        (tenant bytes 128, 129, 191 and 255 beside
      sets core address bit 23, which is dropped,            ignored bit 23 are specified (section 8.4). A   tenants 0 and 127), and tests/model/test_host_128.py
      so it programs tenant 0, and COMMIT with               tenant byte of 128 to 255 in a tag or outer     (TENANT_RANGE at every host procedure).
      0x0000_0080 commits tenant 0.                          header gives NO_TENANT, and the host model
                                                             refuses tenants outside 0 to 127 as
                                                             TENANT_RANGE.
G4    Section 9 of the plan counted one added      minor     The resources section points to the measured    The packing of the 128-tenant build of both
      block RAM per shaper, 190 in all, but                  figures of the growth: four DP16KD per shaper,  variants, 206 of 208 DP16KD
      release 1.0 already uses 190 and the                   the state and counter RAMs each split by        (runs/2026-12-23-growth-128.md).
      128-tenant state and counter tables take               width, 206 of 208 in all.
      two more per shaper, 206 of 208. A unit
      planned from it would count 18 free blocks
      where two remain.
====  ===========================================  ========  ==============================================  ==================================================
