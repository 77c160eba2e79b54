# Release runs of b3aa355 and c7a2ea3 at 128 tenants

Two `make -k release` runs were made, each from a clean clone with `build/`
in an empty folder, rumur installed from Debian's packages, on one machine
of 15 cores:

| Run | Commit | Started | Block RAM plan |
|---|---|---|---|
| A | b3aa355 | 08:34 | rows, the order of flow/README.rst section 3.1 for every port |
| B | c7a2ea3 | 10:44 | rows, with port 4's shaper block RAMs right after its parser microcode |

Neither is a release. In B every tag seed met every clock, but the committed
tunnel seed 3 missed `core_clk`.

## Run A: tag routing twice as slow per iteration

Every simulation and model of A passed (below), and all eight seeds placed
in 15 to 21 minutes with every shell cell on its recorded site. Tunnel seed
3 routed in 97 minutes from start to end and met every clock, `core_clk`
95.22 MHz against 93.76, no hold violation, 56 clock pairs within bound.
The tag seeds, however, routed at half the tunnel seeds' pace per router1
iteration, and at half the pace of the same tag seeds without the planned
block RAMs in the release run of aa80dde (seconds from the start of routing,
and arcs left):

| Run | 200k | 300k | 400k |
|---|---|---|---|
| tag seed 3, aa80dde, block RAMs free | 471 s, 210.2k | 1,107 s, 174.9k | 1,932 s, 148.8k |
| tag seed 3, A, rows | 1,004 s, 206.3k | 2,507 s, 171.6k | 3,964 s, 137.5k |
| tag seed 3, rows with port 4's shaper moved (trial, = B) | 570 s, 202.0k | 1,140 s, 164.0k | 1,893 s, 130.9k |
| tunnel seed 3, A, rows | 406 s, 194.0k | 777 s, 151.6k | 1,278 s, 119.0k |

The trial of the rows on tag seed 3 in runs/2026-12-24-routing-trials.md
had shown the same slowness, which that record put down to the load of the
machine. At the pace of A the tag seeds would have reached the four-hour
time-out with about 20,000 arcs left, as that trial did, so they were
stopped by hand at 10:43, after 122 minutes, to free the cores for run B:

    tag seed 1: 526000 iterations, 95,475 arcs left
    tag seed 2: 426000 iterations, 128,338 arcs left
    tag seed 3: 515000 iterations, 106,382 arcs left
    tag seed 4: 482000 iterations, 112,630 arcs left

Tunnel seeds 1 and 4 then routed and met every clock (`core_clk` 95.18 and
96.35 MHz, 229 and 167 minutes), and tunnel seed 2 missed `core_clk` at
92.90 MHz (168 minutes).

## Cause and fix

`make flow-diag` on the placements of seed 3 of A (both variants) found
router2's overuse at iteration 6 down from 50,432 to 40,436 (tag) and
38,014 (tunnel) against aa80dde, with the zone of port 4 still the hottest
(17,442 of 39,149 in the heat map). Its long-connection list named one new
split unit: the shaper of port 4, with 670 (tag) and 649 (tunnel)
connections of 40 tiles or more inside it, for example
`token_product[11]` from (123, 71) to (64, 93). In the row order, port 4's
four shaper block RAMs come last, and in row 82 the free sites after the
crossbar's lie among the SRAM controller's block RAMs, at x 105 to 120. The
placer kept the shaper's descriptor queue near the middle, where the
crossbar takes its verdicts, and its engine next to the far block RAMs. The
worst `core_clk` path of tunnel seed 3 in A ran across the same split, from
`request_register` at (68, 73) to the counter at (123, 87).

Commit 11b2261 gives port 4 its own order, parser microcode then shaper
counters and state, at x 71 to 78, and the egress queue banks after them.
`tests/cases/flow/ram_plan_check.py` holds the four sites and was seen to
fail on the old order (`port 4 shaper RAMs at [(105, 82), (116, 82), (118,
82), (120, 82)]`).

## Run B

All eight seeds placed in 19 to 30 minutes (placed wire 556,126 to 562,734
tag, 571,804 to 583,204 tunnel), every shell cell on its recorded site, and
the placement comparison passed (30,152 shell cells, 0 differences). The
tag variant met every clock on all four seeds, and the tunnel variant's
committed seed 3 missed `core_clk`:

| Variant | Seed | Start to end | `core_clk` MHz (93.76) | Hold violations | Clock pairs |
|---|---|---|---|---|---|
| tag | 3 | 188.0 min | 96.09 | 0 | 56, 0 errors |
| tag | 1 | 122.3 min | 97.96 | 0 | 56, 0 errors |
| tag | 2 | 180.7 min | 97.11 | 0 | 56, 0 errors |
| tag | 4 | 125.9 min | 98.64 | 0 | 56, 0 errors |
| tunnel | 3 | 170.7 min | 92.39, miss | 0 | 56, 0 errors |
| tunnel | 1 | stopped at 240 min | 40,008 arcs left at 968k | | |
| tunnel | 2 | stopped at 240 min | 5,747 arcs left at 1,141k | | |
| tunnel | 4 | stopped at 240 min | 2,387 arcs left at 1,033k | | |

Every other clock of the routed seeds met its target. The worst path of
tunnel seed 3 now runs inside the access check of port 4, 12.24 ns in the
path survey, from `dest_ptr` at (73, 86) through the `slot_stamp` LUT RAM
and its carry chain at (114 to 116, 89 to 93) back to `dest_late` at (77,
75): the access check of port 4 is split across its zone the way the
shaper was, and the path survey lists five of the seven endpoints above
the period there. The release fails for the tunnel variant on its
committed seed and on every other, so `flow-seeds` failed for it, make
exited with 2 at 14:52, and no bitstream or routed interface budget of the
tunnel variant was made. The three tunnel seeds stopped by the time-out
routed more slowly than the tunnel seeds of run A, which finished in 97 to
229 minutes, so the new order of port 4 helped the tag variant and not the
tunnel variant; why was not traced. Tag seed 3 routed in 188 minutes, 52 below
the time-out, on a machine that also carried the trial seed, so the
margin asked for on a machine half as fast is not shown.

## Simulation and models

Both runs built the same RTL and gave the same results:

| Target | Result |
|---|---|
| `tb-full` | `attack` passed in both variants, 762 of 762 honest flows protected; rate tables equal, line for line, to runs/2026-12-23-full-length-128-rates-tag.txt and -tunnel.txt |
| `tb-coverage` | 46 passed, 0 failed; line coverage of rtl/ 95.7% (3,156 of 3,299 lines), target 90% |
| `tb-icarus-x` | both variants passed |
| `tb-netlist` | 2 passed, 0 failed |
| `model` | 7,281,301 states (safety) and 1,147,616 (liveness), no error; six planted protocol faults each gave a counterexample |
| packing | tag 71,332 and tunnel 71,746 of 83,640 logic cells (85.3% and 85.8%), 206 of 208 DP16KD |

`make cdc` on the RTL of b3aa355 listed 563 (tag) and 565 (tunnel)
crossings with 0 errors and 56 known misses, as at 64 tenants.

## Not done

The access check of port 4 was not given planned sites or a zone of its
own. No seed was timed on an idle machine.
