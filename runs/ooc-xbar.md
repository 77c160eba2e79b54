# Crossbar, out-of-context timing and size

The `xbar` unit (ingress buffers, crossbar and egress queues, section 4.8 of
the specification) was synthesized alone with `synth_ecp5` (yosys 0.69,
`read_slang`) and placed and routed with nextpnr-ecp5 0.11 out of context at
125 MHz, a third above `core_clk`:

    yosys -p "read_slang rtl/common/tie_pkg.sv rtl/core/xbar_ingress.sv \
        rtl/core/xbar_egress.sv rtl/core/xbar.sv --top xbar; \
        synth_ecp5 -top xbar -json xbar.json"
    nextpnr-ecp5 --85k --package CABGA756 --speed 8 --json xbar.json \
        --out-of-context --freq 125 --placer static --threads 1 --report report.json

One full run takes about 45 minutes, most of it in routing. The ingress
buffer and the egress side were also run alone in the same way, which takes
a few minutes each. All figures below come from these runs on the working
tree, in the order they were made. LUT4, CCU2C, DPR16X4 and DP16KD are
yosys' counts, COMB is nextpnr's TRELLIS_COMB count, which holds every LUT4
including the halves of carry cells and the LUTs of distributed RAM.

## Result

The target is not met. The best run (run 6) closed at 110.51 MHz and the
last (run 8) at 108.01 MHz, against 125 MHz out of context and 93.75 MHz in
the design. The worst path of run 8 lies inside one ingress buffer, from a
registered request through the round robin into the grant, and 7.35 ns of
its 9.26 ns are routing, because the static placer spread that buffer's
logic over about 30 rows:

    Info:   clk-to-q  0.40  0.40 Source g_ingress[1].u_ingress.request_seen_TRELLIS_FF_Q_3.Q
    Info:    routing  2.28  3.34 Net ... (56,42) -> (72,64)
    Info:    routing  1.50  7.73 Net ... (55,65) -> (70,71)
    Info: 1.91 ns logic, 7.35 ns routing
    ERROR: Max frequency for clock 'clk': 108.01 MHz (FAIL at 125.00 MHz)

By their slack histograms, at most about 300 endpoints fail in runs 7 and 8,
all within 1.3 ns of the target. The same buffer alone
closes at 127.70 MHz, so the next fixes are placement constraints that keep
each ingress and egress side together, or another placer, before any more
pipeline stages.

The unit is also far larger than its estimate of 7,400 LUTs and 128 RAMs.
Run 8 used 20,167 LUT4, 2,376 CCU2C and 584 DPR16X4 cells (30,425 COMB, 36%
of the device), 8,824 flip-flops and 136 DP16KD blocks. The ingress buffer
alone synthesizes to 971 LUT4 and 173 CCU2C, the egress side to 1,228 LUT4
and 84 CCU2C (both measured after run 5), and the crossbar with its drop
counters to about 2,400 LUT4. The virtual output queues cost most of the
difference: 64 queues with their heads, the paged buffers with their free
lists and reference counts, and the offer and request paths between every
pair of ports. The design was neither padded nor cut to meet the estimate.

## Runs

| Run | Change                                                | LUT4   | CCU2C | DPR16X4 | DP16KD | COMB   | Fmax        |
|-----|-------------------------------------------------------|--------|-------|---------|--------|--------|-------------|
| 1   | queues as lists in each ingress buffer                | 21,005 | 3,028 | 1,160   | 128    | not run | not run    |
| 2   | free list as a queue, deficits in distributed RAM     | 17,854 | 2,808 | 1,264   | 128    | 33,504 | stopped     |
| 3   | queues moved to one block RAM per egress port         | 16,588 | 2,413 | 392     | 136    | 25,896 | 74.10 MHz   |
| 4   | copy registered before the decision, requests registered, 64 pending slots | not kept | | | 136 | 26,854 | 85.43 MHz |
| 5   | descriptor sequencer, offers registered, queue RAM output registered, round robin without carry chain | 20,416 | 2,415 | 584 | 136 | 30,816 | 103.53 MHz |
| 6   | equality tests for queue state                        | 19,962 | 2,376 | 584     | 136    | 30,220 | 110.51 MHz  |
| 7   | egress queue writes registered                        | 19,208 | 2,376 | 584     | 136    | 29,466 | 109.45 MHz  |
| 8   | grants registered at the egress                       | 20,167 | 2,376 | 584     | 136    | 30,425 | 108.01 MHz  |

Run 2 was stopped during placement, when its size showed that the queues
had to leave distributed RAM. Its synthesis log and that of run 4 were
overwritten by later runs, so the missing figures are not known.

## Cause and fix

Run 3 failed on the slow output of the block RAM that holds the virtual
output queues. Its clock-to-output delay of 4.10 ns fed the length rounding,
the room compare and the request state in one cycle (13.50 ns). The copy is
now registered in a capture state before the round robin decides on it, and
the room is kept as a count of free words, so the compare has no adder.

Run 4 failed in the ingress buffer, where the cap test of a descriptor
decided in the same cycle whether the next descriptor could be taken
(11.70 ns, 8.61 ns of it routing). The descriptor now passes through a small
sequencer that judges the cap one cycle before placing the copies, and the
head of the pending slots is read one cycle ahead.

Run 5 failed on the pending-slot state, where a subtraction decided whether
the descriptor queue held anything (9.66 ns). Equality tests replaced it.
The ingress buffer alone then closed at 127.70 MHz and the egress side at
142.73 MHz, so the remaining paths are the long routes between the sides of
a unit that fills a third of the device.

Run 6 failed from an ingress grant through the header write into the write
enables of the egress queue's twelve blocks (9.05 ns, 7.43 ns of it
routing). Writes into the queue now pass one register first, and the words
become readable only once written. Run 7 then failed on the same grant
route into the free-word count (109.45 MHz), which led to the registered
grant of run 8. Run 8 moved the worst path back inside an ingress buffer,
where it is now set by placement.

Between runs 3 and 5 the count of LUT4 grew by about 3,800, mostly in the
egress side, where the offer registers, the four-word read buffer and the
deficit register were added. This was not investigated further.

## Not done

The 125 MHz target is open, with run 8 at 108.01 MHz. Every run used
nextpnr's default seed and no other seed was tried. The unit was not placed
inside the full design, and the default placer was not tried.
