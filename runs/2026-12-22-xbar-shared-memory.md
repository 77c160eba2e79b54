# Shared-memory crossbar, first netlists, tests and out-of-context timing

The `xbar` unit was rewritten as the shared-memory crossbar proposed in
doc/proposals/crossbar_shared_memory.rst (frame memory of 64-byte cells, pair queues, a queue
engine, a linked free list and per-port copy readers), with the port list of
the unit it replaces. Each netlist was synthesized alone and placed and
routed out of context at 125 MHz with the static placer on seeds 1 and 2,
side by side, with the commands of runs/ooc-xbar.md:

    yosys -p "read_slang rtl/common/tie_pkg.sv rtl/core/xbar_ingress.sv \
        rtl/core/xbar_egress.sv rtl/core/xbar.sv --top xbar; \
        synth_ecp5 -top xbar -json xbar.json"
    nextpnr-ecp5 --85k --package CABGA756 --speed 8 --json xbar.json \
        --out-of-context --freq 125 --placer static --threads 1 --seed N \
        --report report.json

LUT4, CCU2C, DPR16X4, flip-flops and DP16KD are yosys' counts. COMB is
nextpnr's TRELLIS_COMB count. A place and route took about 10 minutes.

## Result

The target is not met. The netlist of commit 1fb12c1 (run 8, the RTL as committed)
reached 102.86 MHz on seed 1 and 105.56 MHz on seed 2 against 125 MHz, with
no hold violation reported. The figures against run 17 of runs/ooc-xbar.md, the unit it
replaces, are listed below.

| Figure           | Run 17 (current unit) | Shared memory, last run |
|------------------|-----------------------|-------------------------|
| LUT4             | 14,780                | 12,507                  |
| CCU2C            | 1,891                 | 1,069                   |
| DPR16X4          | 568                   | 768                     |
| Flip-flops       | 9,309                 | 10,360                  |
| DP16KD           | 136                   | 124                     |
| COMB (nextpnr)   | 23,728                | 20,231                  |
| Fmax, seed 1     | 130.23 MHz            | 102.86 MHz              |
| Fmax, seed 2     | 131.04 MHz            | 105.56 MHz              |

## Outcome

The structure was not adopted, and the landed crossbar as tuned in run 22 of
runs/ooc-xbar.md stays in the design. Against that unit (23,080 COMB,
129.60 and 131.96 MHz) the shared-memory netlist saves 2,849 COMB (12%),
far short of the 7,400-LUT estimate it was drawn up to approach, misses
125 MHz by about 20 MHz, fails `dwrr_shares` on one seed, and its pooled
buffering, as derived for the RTL built, holds the full-length
configuration only at 93.8% of the committed-rate limit where the
requirements ask for 95%. It is the third attempt at the crossbar's size,
after the reworks of runs 9 to 17 and of runs 20 to 22 in
runs/ooc-xbar.md. Its specification is kept in
doc/proposals/crossbar_shared_memory.rst, and the findings of its review
with their fixes in doc/design_review.rst section 5. Its RTL is not part of
the design.

## Runs

Each run fixed the worst path of the one before. The worst path of each
run is named in the last column.

| Run | Commit  | Change                                                        | LUT4   | CCU2C | DPR16X4 | FF     | Fmax s1 / s2    | Worst path |
|-----|---------|---------------------------------------------------------------|--------|-------|---------|--------|-----------------|------------|
| 1   | 6676c2e | first netlist                                                 | 12,474 | 1,284 | 792     | 10,034 | 62.68 / 65.24   | pair counts read, added, held to the floor and compared in one cycle |
| 2   | 067fb4d | engine in three stages, releases through it                   | 12,221 | 1,062 | 768     | 10,096 | 86.98 / 91.29   | issue decision from the stage flags through release, load and copy choice |
| 3   | ebf93cc | next frame and release chosen a cycle ahead                   | 12,248 | 1,070 | 768     | 10,102 | 82.98 / 86.05   | next-frame choice through the load decision |
| 4   | 341e113 | frames without copies wait on the offered release             | 12,276 | 1,069 | 768     | 10,110 | 83.71 / 90.52   | the same choice loop |
| 5   | 9cb76e5 | next frame chosen from registered job flags only              | 12,564 | 1,069 | 768     | 10,131 | 96.99 / 82.00   | engine decision into the egress flush; ingress frame match |
| 6   | 565ea95 | flush held back on any decision, match without the row push   | 12,393 | 1,070 | 768     | 10,131 | 100.10 / 102.39 | pending end block RAM output (4.10 ns) into the job fields |
| 7   | 28f6c8d | pending ends and copy counts registered after their blocks    | 12,305 | 1,069 | 768     | 10,360 | 97.32 / 102.67  | ingress writer through the frame close into the pending end |
| 8   | 1fb12c1 | frame close term that cannot be true removed                  | 12,507 | 1,069 | 768     | 10,360 | 102.86 / 105.56 | seed 1: stage flags through the release offer into the next offer (9.72 ns); seed 2: ingress writer into the row queue write enable (9.47 ns) |
| 9   | b54ba16 | new-cell flag registered, release offer without this cycle's acknowledgement | 12,944 | 1,069 | 768 | 10,368 | 92.61 / 104.70 | ingress admission through the spare take into the new-cell flag; reverted in c4c1475 |

Run 1's worst path, as nextpnr reported it:

    Info:   clk-to-q  0.40  0.40 Source s1_e_TRELLIS_FF_Q_1.Q
    Info:      logic  0.29  7.94 Source s1_q_new_CCU2C_S1$CCU2_COMB1.F
    Info:      setup  0.00 15.95 Source s2_room_TRELLIS_FF_Q.M
    ERROR: Max frequency for clock 'clk': 62.68 MHz (FAIL at 125.00 MHz)

A netlist that gathered released cells per pair at each egress port was
synthesized between runs 1 and 2 (17,272 LUT4) and dropped unrouted,
because the gathering cost about 465 LUT4 per port.

## Cause and fix

Run 1 read the cells of a pair, added the copy, held both values to the
floor, subtracted them and compared the shared sums in one cycle. The engine
was split into three stages, with an egress interlock so that every read
sees the last write, and the copy ends were passed through the same stages
instead of updating the counts beside them.

Runs 2 to 5 failed in the issue logic, where the choice of the next frame,
the offered release and the copy decision fed each other in one cycle.
Every choice is now made a cycle ahead from registers, and a stale choice
costs a cycle because a load checks the live flag. Runs 6 and 7 moved the
worst path to the slow outputs of two block RAMs and into the ingress
writer. The outputs are registered once more, and the pending end entry now
waits two cycles after its read.

The remaining paths are spread over the ingress writers, whose logic and
registers the placer scatters across the device, with routes of 1 to 2 ns
between logic levels, and in the release offer of the engine. Run 9 tried
to register the ingress writer's new-cell decision and lost 10 MHz on seed 1,
because the next state of that flag passes the admission test, so it was
reverted. Closing the unit needs the ingress writer's decisions, which
cross from the entry decode to the cell and row state, split over two
cycles, and the release offer made without the stage flags of S1.

## Tests

Lint: `verilator --lint-only -Wall` with tb/unit/xbar/lint.vlt, Icarus
`-g2012` and yosys `read_slang` are clean on the unit, and `make lint`
reports both variants clean.

Unit testbench. The committed bench of tb/unit/xbar does not build against
the new unit, because it reads internal signals of the unit it was written
for (`free_count`, `voq_pages`, `request_port`, `push_valid`, `in_last`) and
sets its parameter `CAP_PAGES`. A copy of the bench outside the repository,
with only those probes pointed at the new unit's signals, was run on seeds
1, 2 and 3. The results of the committed RTL (1fb12c1) are below, the same
on the three seeds except where stated.

| Case                | Result | Reason |
|---------------------|--------|--------|
| unicast_line_rate   | pass   | |
| unicast_mixed       | pass   | |
| multicast_full_rate | pass   | |
| head_of_line_mixed  | pass   | |
| head_of_line_small  | pass   | |
| head_of_line_held   | pass   | its probe of port 1's capped pages was pointed at the cells of pair (1, 0), which peak at 32 by chance; the check has no meaning here |
| review_r3           | pass   | |
| dwrr_shares         | fail on seed 2 | shares 0.097, 0.200, 0.332, 0.372 against 0.1, 0.2, 0.3, 0.4 within 0.03; seed 1 gives 0.097, 0.199, 0.306, 0.399 and seed 3 gives 0.370 for the largest quantum, at the edge. The cause is not found. Seed 2 passed on ebf93cc, so the change of the frame load order in 9cb76e5 is suspected |
| held_and_released   | pass   | |
| hold_bound          | fail   | expected: a stopped port drops its queued copies one every 16 cycles, not one per hold bound |
| egress_throughput   | fail   | expected: there is no transfer; copies leave at the egress stream's 34 cycles, and the bench's bound is 34.0 |

Top-level CI cases (`make tb-ci`, both variants) on the committed RTL:
23 passed, 0 failed, among them resets, r3_bursts, r1_broadcast, largest and
r8_runt_flood in both variants. The top-level
bench counted hold drops from internal signals of the old unit, so its probe
(tb/top/tb_top.sv) now reads the new unit's per-pair hold drop pulses.

## Not run or not met

* 125 MHz is not met on either seed.
* The Murphi model of cell ownership that section 4.8.12 names was not
  written.
* The bench cases that section 4.8.12 adds were not written, so the review's
  tests of the full egress port, the partial refusal, the lone pair, late
  verdicts, late drops, the refused frame followed by idle cycles, the
  transmit reset and the counters after reset have not been run.
* The bench's planted faults (tb/unit/xbar/faults.sh) were not run against
  the new unit.
* The heap placer, further seeds, the whole design's synthesis and packing,
  and `make ci` as a whole were not run.
