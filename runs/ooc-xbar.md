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

Up to run 8 a full run took about 45 minutes, most of it in routing, and
used nextpnr's default seed. From run 9 on, each netlist was placed and
routed with `--seed 1` and `--seed 2` side by side, about 25 minutes each.
The ingress buffer and the egress side were also run alone in the same way,
which takes a few minutes each. Runs 20 to 22 each took about 10 minutes
per seed. All figures below come from these runs on the working tree, in
the order they were made. LUT4, CCU2C, DPR16X4 and DP16KD are
yosys' counts, COMB is nextpnr's TRELLIS_COMB count, which holds every LUT4
including the halves of carry cells and the LUTs of distributed RAM.

## Result

The target is met with the static placer. Run 22, the design as it now
stands, closed at 129.60 MHz on seed 1 and 131.96 MHz on seed 2 against
125 MHz out of context, with no hold violation reported. Both worst paths
run inside one egress port, from its port register through the waiting test
of its virtual output queues into the port register's enable, and are
mostly routing:

    Info:   clk-to-q  0.40  0.40 Source g_egress[4].u_egress.port_TRELLIS_FF_Q_2.Q
    Info:    routing  1.28  1.68 Net request_port[12] (53,33) -> (54,47)
    Info:      setup  0.00  7.72 Source g_egress[4].u_egress.port_TRELLIS_FF_Q_1.CE
    Info: 1.42 ns logic, 6.30 ns routing
    Info: Max frequency for clock 'clk': 129.60 MHz (PASS at 125.00 MHz)

Runs 20 to 22 bound the pages that an ingress buffer holds for all waiting
egress ports together (review row R19), let the reader start the next copy
while the current one moves, so that it carries the copy load of per-copy
charging, and made the unit smaller. The figures of run 17 and run 22 are
compared below. Positions count LUT4 + 2 CCU2C + 6 DPR16X4, as
`scripts/area_report.py` does, and reset loads are the flip-flops whose
reset input is `rst`, counted in the yosys netlist.

| Figure                                  | Run 17      | Run 22      |
|-----------------------------------------|-------------|-------------|
| LUT4                                    | 14,780      | 13,588      |
| CCU2C                                   | 1,891       | 1,979       |
| DPR16X4                                 | 568         | 608         |
| LUT positions                           | 21,970      | 21,194      |
| Flip-flops                              | 9,309       | 9,540       |
| Flip-flops on `rst`                     | 3,448       | 2,939       |
| DP16KD                                  | 136         | 136         |
| COMB (nextpnr)                          | 23,728      | 23,080      |
| Fmax, seed 1                            | 130.23 MHz  | 129.60 MHz  |
| Fmax, seed 2                            | 131.04 MHz  | 131.96 MHz  |
| Reader cycles per 89-byte copy          | 26.00       | 23.40       |
| Cycles per smallest transfer at one egress (`egress_throughput`) | 27.2 | 28.2 |

The reader figure is measured as described under "Reader throughput" below.
The unit is still far above its estimate of 7,400 LUTs and 128 RAMs.

### Cap for all egress ports together

The cap counted pages per egress port, so two congested egress ports could
each take 32 of an ingress buffer's 64 pages and leave no room to admit a
frame for a third. Run 17's RTL refuses 121 frames of tenant Y in the case
`r19_two_congested` (ports 2 to 4 congest egress 0, ports 5 to 7 congest
egress 3, port 1 has the smallest quantum and Y sends 1,522-byte frames at
900 Mb/s to egress 2).

The ingress buffer now also counts the pages of frames with a copy still
queued, once per frame, and a copy is kept while that count stays within
32 pages. An egress port that holds at most 13 pages of the buffer, the new
copy included, may go 13 pages beyond the cap, so an egress port that keeps
moving is never shut out by congested ones. The per-egress counts stay,
because they decide that reserve. Section 4.8.6 of the specification gives
the budget of the 64 pages and the two cases it does not cover, and section
9.5 shares the 32 pages among egress ports congested at once. With
`CAP_PAGES` = 40 the case `head_of_line_held` refuses five frames of Y, and
with 32 it passes.

### Reader throughput

The reader spent three cycles between transfers (grant, fetch, start). A
stripped 89-byte tunnel copy, whose charge allows 24.09 cycles at the copy
load of 2.65 line rates, therefore took 26 cycles. The reader now grants,
fetches and starts the next copy while the current one moves and loads it
in the cycle after the last word. The copy's length and first page are
selected by a one-hot port straight from the granted egress, which holds
them until the copy's last word, so the 17-bit request copies of all eight
egress ports are no longer registered at every ingress port.

The cycles per copy were measured in a copy of the unit testbench with one
case added outside the repository: port 0 floods 600 frames of one length
to the seven other ports, every sink takes words at full speed, and words
and last words leaving ingress 0 are counted over 30,000 cycles after 6,000
cycles of warm-up. Requests were waiting in every cycle of the window.

| Stored length | Words | Allowed cycles | Run 17 RTL | Run 22 RTL | Overhead |
|---------------|-------|----------------|------------|------------|----------|
| 64            | 16    | 23.81          | 19.00      | 16.34      | 0.34     |
| 72            | 18    | 23.81          | 21.01      | 18.36      | 0.36     |
| 88            | 22    | 23.81          | 25.00      | 22.39      | 0.39     |
| 89            | 23    | 24.09          | 26.00      | 23.40      | 0.41     |

The remaining overhead is the walks of frames whose copies were all dropped
at the cap. A single egress port now waits one cycle longer between its own
transfers, 28.2 cycles per smallest copy against 27.2, because the setup
has one more stage, and that is still below the 34 cycles of the egress
stream.

### Area and resets

Each egress port took the quantum and role of its current ingress port
through a 17-bit 8:1 select (897 and 54 positions over the eight egress
ports). One port's settings a cycle are now sent round, and every egress
port keeps a copy in five DPR16X4. The offered copy and its queue slot are
selected by the one-hot acknowledgement that the egress already registers,
an AND-OR in place of an encoded select. Registers that only follow reset
registers by one or two stages lose their reset, because `core_rst` lasts
at least three cycles (three-stage `reset_sync`): the grant history,
registered requests and offers, transfer valid and last bits, the drop
counters' pending counts and the egress grant and transfer registers. The
hold timer loses its reset because every LOAD state now clears it.

The sub-blocks of `scripts/area_report.py --top xbar` are listed below for
the RTL of run 17 and run 22.

| Sub-block                                         | Run 17 | Run 22 |
|---------------------------------------------------|--------|--------|
| Ingress buffer (pages, pending slots, free list)  | 5,866  | 5,947  |
| Ingress descriptors, cap and offers               | 2,528  | 2,440  |
| Ingress requests, grants and copy select          | 1,458  | 1,338  |
| Ingress transfer and reader                       | 818    | 939    |
| Egress virtual output queues                      | 2,402  | 2,238  |
| Egress scheduling                                 | 2,640  | 1,731  |
| Egress queue                                      | 2,377  | 2,366  |
| Egress hold bound and other                       | 593    | 676    |
| Transfer select                                   | 1,488  | 1,446  |
| Top level (drop counters, settings, registers)    | 1,799  | 2,074  |
| Total                                             | 21,970 | 21,194 |

The distributed RAMs of the ingress buffers (pending slots, free list, page
links, reference counts) are unchanged at 384 DPR16X4. Moving the 64
pending slots of each buffer (27 bits) into block RAM would save about
1,340 positions of DPR16X4 and most of their 4:1 read selects, and costs
eight DP16KD, which with the 16 that the shapers need at 128 tenants fills
all 208. It was not done.

### Earlier rework

The figures before and after the rework are compared below.

| Figure                 | Run 8 netlist      | Run 17      |
|------------------------|--------------------|-------------|
| LUT4                   | 20,167             | 14,780      |
| CCU2C                  | 2,376              | 1,891       |
| DPR16X4                | 584                | 568         |
| Flip-flops             | 8,824              | 9,309       |
| DP16KD                 | 136                | 136         |
| COMB (nextpnr)         | 30,425             | 23,728      |
| Fmax, seed 1           | 113.96 MHz (run 19) | 130.23 MHz  |
| Fmax, seed 2           | 114.21 MHz (run 19) | 131.04 MHz  |
| Fmax, default seed     | 108.01 MHz (run 8) | not run     |

With nextpnr's default heap placer, which the variant runs of the full flow
used until run 6 of runs/2026-12-21-first-pnr.md, the unit does not close: runs 12, 16 and 18 reached 98.82, 112.25 and
105.03 MHz on seed 1. The heap placer spreads the unit further, and its
worst paths cross the device between a block RAM or a free list and the
logic that feeds or reads it.

The unit is still far larger than its estimate of 7,400 LUTs and 128 RAMs.
Run 17 used 136 DP16KD blocks, eight above the estimate, because each
egress port keeps its 64 virtual output queues in a block of its own. The
LUT4 count is set by what the architecture needs between every pair of
ports. Each egress selects one of eight 24-bit copies for its queues and one
of eight 32-bit transfer words (about 145 and 160 LUT4), and the
request, offer and grant paths join every pair. The design was neither
padded nor cut to meet the estimate.

The observable behaviour is unchanged except in timing. A smallest copy now
takes 27.2 cycles from one transfer to the next at one egress port, against
25.3 before, and a transfer holds its ingress reader for at most 390 cycles,
one more than before. The deficit round robin still gives shares of 0.099,
0.200, 0.301 and 0.401 for quanta in the ratio 1:2:3:4 (seed 1).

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
| 9   | round robins registered and copies selected a cycle later, transfer path selected by the egress port, port settings taken at capture | 14,213 | 2,184 | 584 | 136 | 23,863 | 111.67 / 114.36 MHz |
| 10  | page counts registered at the fetch, drop counters in distributed RAM with pending counts | 14,579 | 1,883 | 616 | 136 | 23,799 | 119.30 / 113.75 MHz |
| 11  | counters as a low byte and a carry, narrower slot and descriptor RAMs, skip count neighbours formed early, room returned from the issue register | 14,446 | 1,891 | 568 | 136 | 23,394 | 132.98 / 133.83 MHz |
| 12  | run 11 with the heap placer, seed 1                   | 14,446 | 1,891 | 568     | 136    | 23,394 | 98.82 MHz   |
| 13  | block RAM reads without enables, waiting bits registered | 15,387 | 1,891 | 568  | 136    | 24,335 | 125.34 / 132.01 MHz |
| 14  | transfer end registered a word ahead, waiting bits as compares, one-hot transfer select | 14,953 | 1,891 | 568 | 136 | 23,901 | 122.17 / 129.13 MHz |
| 15  | egress queue in three banks with registered outputs, queue words stored with each copy | 14,941 | 1,891 | 568 | 136 | 23,889 | 133.16 / 130.51 MHz |
| 16  | run 15 with the heap placer, seed 1                   | 14,941 | 1,891 | 568     | 136    | 23,889 | 112.25 MHz  |
| 17  | ingress buffer writes registered                      | 14,780 | 1,891 | 568     | 136    | 23,728 | 130.23 / 131.04 MHz |
| 18  | run 17 with the heap placer, seed 1                   | 14,780 | 1,891 | 568     | 136    | 23,728 | 105.03 MHz  |
| 19  | run 8's netlist again, seeds 1 and 2                  | 20,167 | 2,376 | 584     | 136    | 30,425 | 113.96 / 114.21 MHz |
| 20  | one cap for all egress ports with a reserve, next copy set up during the transfer, copy selected from the egress by a one-hot port | 14,468 | 1,979 | 568 | 136 | 23,720 | 128.45 / 124.27 MHz |
| 21  | port settings in distributed RAM at each egress, one-hot offer select, resets of following registers removed, hold timer cleared in every LOAD state | 13,386 | 1,979 | 608 | 136 | 22,878 | 116.93 / 123.46 MHz |
| 22  | descriptor match decided a cycle before it is taken   | 13,588 | 1,979 | 608     | 136    | 23,080 | 129.60 / 131.96 MHz |

Run 2 was stopped during placement, when its size showed that the queues
had to leave distributed RAM. Its synthesis log and that of run 4 were
overwritten by later runs, so the missing figures are not known. From run 9
the Fmax column gives seed 1 and seed 2 in that order.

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
deficit register were added. Run 9 found the cause. A select whose index
comes from a round robin in the same cycle is mapped as one wide cone, so
the copy select behind each egress's offer round robin took about 620 LUT4
and the copy select behind each ingress grant about 340. Both round robins
now register their choice, and the copy is selected one cycle later by the
registered port, which the ingress holds stable for three more cycles. The
egress also registers the quantum and role of its current port while it
captures the copy, and selects its transfer words by its own port register
in place of an AND-OR of terms for every pair. Run 9 failed on both seeds
on the accepted copy's length through the page count, its negation and the
cap adder, three carry chains in one cycle (8.95 ns).

Run 10 registers the page count and its negation when the copy is fetched,
and the cap limit when the descriptor is taken. Its drop counters, kept in
distributed RAM with 8-bit pending counts, saved 300 CCU2C but added LUT4.
Seed 1 then failed in the descriptor match, from the pending tail through
the empty test into the skip count adder (8.38 ns). Seed 2 failed on the
egress read issue, which reached the free-word count at the far end of the
queue's blocks over routes of 2.27 ns and 1.78 ns (8.79 ns).

Run 11 forms both neighbours of the skip count before the match decides,
and the free-word count takes back a read from the register that already
follows the issue, one cycle later. The counters now keep their low byte in
flip-flops and their upper 24 bits in distributed RAM, which a sweep
updates from a carry flag. A cut-short frame, which is never forwarded,
keeps its page count in its length field, and the descriptor queue stores
the mask already cleared for a drop, so the slot RAM lost 4 of its 16
DPR16X4 and the descriptor queue 1 of 5. Both seeds met the target, at
132.98 MHz (descriptor head enable, 7.52 ns) and 133.83 MHz (fetch select
into the negated page count, 7.47 ns).

Run 12 placed the same netlist with the heap placer and reached 98.82 MHz.
The worst path ran from the queue pointers through the waiting test into
the clock enable of the virtual output queue block, 44 rows away (8.18 ns
of routing in 10.12 ns). Run 13 therefore reads the three kinds of block
RAM in every cycle and discards the reads that are not used, so no enable
crosses the device, and it registered the waiting bits from the pointers'
next values. It met the target on both seeds, seed 1 only just (125.34 MHz),
on the transfer's last-word compare through the page release into the free
page count (7.98 ns). The registered waiting bits and a select that the
mapper re-encoded cost about 940 LUT4.

Run 14 marks the last word of a transfer in a register one word ahead,
forms the waiting bits as plain compares again, since no enable follows
them now, and selects the transfer words by an AND-OR on a one-hot copy of
the egress port, 5 LUT4 a bit against 6 for the encoded select. Seed 1
failed at 122.17 MHz on the egress queue output: 4.26 ns from clock to
block RAM output, then 3.35 ns of route to the three-way select of the
queue's banks. Run 15 builds the queue as three banks of four blocks, each
registered before the bank is chosen, and stores the queue words of a copy
in its virtual output queue entry, so no adder follows that block either.
It met the target on both seeds.

Run 16 placed run 15's netlist with the heap placer and reached
112.25 MHz. The heap placer had put one ingress buffer's free list in a
corner of the device, 50 columns from its block RAMs, and the new page it
names fed the write address directly (8.91 ns, 7.59 ns of it routing). Run
17 registers the ingress buffer's writes, as the egress queue's already
were. A frame is read no sooner than several cycles after its END, so the
later write is never seen. Run 17 met the target on both seeds, and its
worst paths moved into the drop counters' sweep.

Run 18 placed run 17's netlist with the heap placer and reached
105.03 MHz. Its worst path stayed inside one egress, from the free-word
count through the room compare into the request state, but the heap placer
had spread that scheduler over 26 columns (7.87 ns of routing in 9.52 ns).
Runs 16 and 18 differ by 7 MHz on the same seed with nearly the same logic,
so the heap placer's spread, more than any one path, sets its result. Region
constraints that keep each ingress buffer and each egress side together are
the next step for it.

Run 19 placed run 8's netlist again on seeds 1 and 2, so that the figures
before and after the rework come from the same seeds. It failed on both,
at 113.96 and 114.21 MHz, so the rework gained about 16 MHz on the same
seeds as well as 6,700 COMB.

Run 20 met 125 MHz on seed 1 (128.45 MHz, from the head slot's length
through the new reserve limit) and missed it on seed 2 at 124.27 MHz, from
a queue pointer of egress 0 through the waiting test and the LOAD state
into the hold timer's enable (8.05 ns, 6.39 ns of it routing). The timer is
zero whenever the scheduler enters LOAD, so run 21 clears it there without
the test.

Run 21 failed on both seeds in the descriptor match of an ingress buffer,
which this work had not changed: from the descriptor queue pointers or the
skip count compare through the take into the descriptor head's enable and
the job state (116.93 MHz, 8.55 ns with 7.06 ns of routing, two routes of
about 2 ns across 45 columns; 123.46 MHz on seed 2). The smaller netlist
was placed differently, and the path had been close before (run 10). Run
22 registers the decision one cycle before the take and makes no decision
in the cycle of a take, so a descriptor needs two cycles, against at least
35 cycles between frames. A refused frame's descriptor checks again when it
is taken that the slot queue is still empty, because a START may have
filled it in between. Run 22 met the target on both seeds.

## Checks

### Runs 1 to 19

Each run's RTL passed the unit testbench (`make -C tb/unit/xbar test`,
which also lints with Verilator, Icarus Verilog and yosys). Run 17's RTL
passed all 11 cases on seeds 1 to 7. The seven faults of the testbench's
own record (the first seven rows) and nine more in the logic added here
were planted in copies of run 17's RTL, one text substitution each, and the
whole testbench was run on each with seed 1. The results are listed below.

| Fault                                              | Cases that failed |
|----------------------------------------------------|-------------------|
| `short_transfer`                                   | all 11 |
| `deficit_kept`                                     | dwrr_shares, held_and_released |
| `early_hold`                                       | hold_bound |
| `cap_unreported`                                   | multicast_full_rate, head_of_line_mixed, head_of_line_small, head_of_line_held, dwrr_shares, hold_bound, egress_throughput |
| `cap_off_by_one`                                   | head_of_line_held |
| `page_leak`                                        | all 11 |
| `order_swap`                                       | all 11 |
| `carry_lost`                                       | dwrr_shares, egress_throughput |
| `fetch_wrong_port`                                 | unicast_mixed, multicast_full_rate |
| `reason_ignored`                                   | none, not caught |
| `skip_miscount`                                    | multicast_full_rate |
| `place_stale_port`                                 | all 11 |
| `ending_late`                                      | all 11 |
| `bank_misaligned`                                  | all 11 |
| `words_short`                                      | none, not caught |
| `source_skewed`                                    | all 11 |

The fault that forwards a frame whose descriptor carries a drop reason is
not caught. The testbench, like the descriptor format, always gives a
dropped frame an empty mask, so this fault changes nothing it drives. The
unit testbench also never sends a frame longer than 13 pages or one cut
short by the next START, so those paths were run only in a copy of the
testbench outside the repository, with 40 of each among unicast frames.
Every page came back, and planting a wrong page count in either path left
53 and 40 pages held.

The fault that stores one queue word too few with a copy (`words_short`)
is not caught either. The egress then counts one word more free than it
has after that copy leaves, which overwrites a word only when the queue is
filled to its last word. No case fills it so exactly, so the fault stays a
listed weakness of the testbench.

The faults are planted by `tb/unit/xbar/faults.sh`, which writes each copy
and its log under `build/xbar/faults/`. Both faults above are caught since
the testbench gained its cases for dropped descriptors with a mask, an
exactly full egress queue, oversize and cut-short frames
(runs/2026-12-22-xbar-bench.md): 19 of 19 faults on run 22's RTL.

### Runs 20 to 22

Run 22's RTL passed `make -C tb/unit/xbar test` (all 11 cases and the
three lints) with seed 1, and the same testbench on seeds 2 to 7. Five cases that are not in the
repository (`drop_reason_mask`, `egress_queue_exact`, `oversize_frames`,
`cut_short_frames` and `r19_two_congested`) were run from a copy of the
testbench that holds them, together with the 11, and all 16 passed on seeds
1 to 7. Run 17's RTL fails `r19_two_congested` in the same copy, with 121
frames of tenant Y refused.

On run 22's RTL the whole design also passed `make lint`, the 23 cases of
`make tb-ci` against the reference model, and the four-state Icarus run of
both variants (`make tb-icarus-x`), which the removed resets could have
upset, and `make cdc`. `make synth-ci-known` packed both variants, the
tunnel variant to 74,987 TRELLIS_COMB (89.7%) and the tag variant to
73,882, each with 184 DP16KD. `make ci` as a whole and the planted-fault
table of `scripts/plant_bugs.py` were not run.

Faults were planted in the logic added by runs 20 to 22, one text
substitution each in a copy of run 22's RTL, and that copy of the testbench
was run on each with seed 1. The results are listed below.

| Fault               | Substitution                                          | Cases that failed |
|---------------------|-------------------------------------------------------|-------------------|
| `reserve_off`       | copies placed only within the cap                     | head_of_line_held, hold_bound, r19_two_congested |
| `cap_closed`        | the cap never passes, only the reserve                | 7 of 16, r19_two_congested among them |
| `held_not_released` | held pages never taken back at the start of a copy    | 12 of 16 |
| `release_stale`     | a copy started and loaded in one cycle frees nothing  | unicast_line_rate, multicast_full_rate, head_of_line_mixed |
| `walk_skipped`      | the next copy loaded while a frame waits to be freed  | multicast_full_rate, dwrr_shares, cut_short_frames, r19_two_congested |
| `copy_wrong_port`   | the copy select follows the round robin after a grant | 8 of 16 |
| `settings_stale`    | port settings written one port off                    | multicast_full_rate, review_r3, dwrr_shares, r19_two_congested |
| `slot_wrong`        | the queue slot taken from the read pointer            | 15 of 16 |

Four lines that `tb/unit/xbar/faults.sh` plants faults in were rewritten,
so its substitutions no longer apply. The same faults on the new lines are
listed below, with what the 16 cases caught.

| Fault              | Line it now plants in                               | Cases that failed |
|--------------------|-----------------------------------------------------|-------------------|
| `short_transfer`   | `accept_final  <= words_of(accept_bytes) - 9'd1;`, `- 9'd2` | all 16 |
| `cap_off_by_one`   | `assign below_cap     = held_pages <= fit_limit;`, `<` | head_of_line_held, r19_two_congested |
| `fetch_wrong_port` | `accept_bytes <= copy_from[16:6];`, `request_copy[pick_port][16:6]` | unicast_mixed, multicast_full_rate |
| `place_stale_port` | `place_copy <= copy_from;`, `push_copy[offer_pick]` | all 16 |

## Not done

The unit does not close with the heap placer (runs 12, 16 and 18), which the
variant runs of the full flow used until the static placer was adopted, and
runs 20 to 22 were not tried with it. The unit was not placed inside the
full design. The static placer was not tried on seeds other than 1 and 2
from run 9 on. The measurement of the reader's cycles per copy is not a case
of the unit testbench in the repository. The two cases outside the page
budget of section 4.8.6 (a congested egress port taking the reserve, and a
copy for a moving egress port that still holds the reserve two frames later)
are not covered by any test. The pending
slots were left in distributed RAM
because block RAM is short. The estimate of 7,400 LUTs and 128 RAMs is not
met: run 22 uses 13,588 LUT4 (21,194 LUT positions) and 136 DP16KD.
