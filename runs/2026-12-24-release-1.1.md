# Release 1.1: make release from a clean checkout of 9169995

Commit 9169995 was cloned into an empty folder, with `build/` in that
folder, on the machine of runs/2026-12-24-release-c7a2ea3.md (15 cores,
rumur installed from Debian's packages), and the release target was run
once:

    make -k release

It ran from 15:04 to 19:07 (4 h 3 min of wall time) and make exited with
0. Every result below comes from that run unless it names another.
For its first 11 minutes `.ci/run` of the same commit ran beside it, and
four `make flow-diag` runs of two threads, one after another in two pairs
(15:06 to 15:26 and about 16:50 to 17:08), on seeds of the earlier runs
(sections "Why the tunnel seeds of c7a2ea3 routed slowly" and "The
slowest tunnel seed").

9169995 differs from c7a2ea3 in the block RAM plan alone: port 4 of the
tag variant keeps its shaper's block RAMs right after its parser microcode,
as in c7a2ea3, and the tunnel variant keeps the common order of every other
port, as in b3aa355 (flow/README.rst section 3.1). Before the run, the plan
of each variant was compared with the placed block RAM sites of seed 3 of
those runs, and all 176 sites were equal. The RTL, the shell and every
other input of the seeds are those of both runs, and nextpnr repeats its
results for the same inputs and seed (runs/2026-12-23-release-1.0.md), so
this run was expected to repeat the tag seeds of c7a2ea3 and the tunnel
seeds of b3aa355. It did, to the figure, on every seed that finished in
both (table below).

## Place and route

The flow synthesized both variants, placed the shell with the stub core
(the locked placement of release 1.0), and routed seeds 3, 1, 2 and 4 of
both variants with router1 and the static placer, core zones on and every
core block RAM on its planned site, with no allow-fail or
allow-unconstrained option. The eight seeds ran side by side. The zones
were filled to 44.5% to 57.6% of their free slices (limit 65%).

| Variant | Seed | Start to end | core_clk MHz (93.76) | Receive clocks (125) | tx_clk (125) | sram_clk (125) | host_clk (50) | Hold violations | Crossing pairs | Survey endpoints above 10.67 ns |
|---|---|---|---|---|---|---|---|---|---|---|
| tag | 3 | 233.6 min | **96.09** | 174.67 and up | 151.93 | 174.79 | 88.00 | 0 | 56, 0 errors | 6 |
| tag | 1 | 140.7 min | **97.96** | 174.67 and up | 154.63 | 180.64 | 90.09 | 0 | 56, 0 errors | 4 |
| tag | 2 | 221.6 min | **97.11** | 174.49 and up | 152.70 | 179.08 | 90.19 | 0 | 56, 0 errors | 3 |
| tag | 4 | 138.7 min | **98.64** | 174.16 and up | 146.37 | 171.35 | 90.07 | 0 | 56, 0 errors | 7 |
| tunnel | 3 | 98.8 min | **95.22** | 174.52 and up | 153.66 | 169.49 | 88.94 | 0 | 56, 0 errors | 7 |
| tunnel | 1 | 224.7 min | **95.18** | 170.27 and up | 151.45 | 185.56 | 89.13 | 0 | 56, 0 errors | 5 |
| tunnel | 2 | 161.7 min | 92.90 | 174.67 and up | 152.25 | 188.04 | 88.61 | 0 | 56, 0 errors | 3 |
| tunnel | 4 | 160.6 min | **96.35** | 174.34 and up | 154.68 | 178.09 | 90.46 | 0 | 56, 0 errors | 4 |

Bold marks a seed on which every clock met. "Start to end" is the seed's
whole nextpnr run, placement included, from its stage record. The survey
counts come from `flow/path_survey.py` with typical cell delays and are
pessimistic against nextpnr's analysis. The seed sign-off (`flow-seeds`):

    shell placement: pass, clock crossings pass
    tag:
      seed 3    pass worst core_clk 96.09 of 93.76 MHz, hold violations 0, clock crossings pass
      seed 1    pass worst core_clk 97.96 of 93.76 MHz, hold violations 0, clock crossings pass
      seed 2    pass worst core_clk 97.11 of 93.76 MHz, hold violations 0, clock crossings pass
      seed 4    pass worst core_clk 98.64 of 93.76 MHz, hold violations 0, clock crossings pass
    tunnel:
      seed 3    pass worst core_clk 95.22 of 93.76 MHz, hold violations 0, clock crossings pass
      seed 1    pass worst core_clk 95.18 of 93.76 MHz, hold violations 0, clock crossings pass
      seed 2    FAIL worst core_clk 92.90 of 93.76 MHz, hold violations 0, clock crossings pass
      seed 4    pass worst core_clk 96.35 of 93.76 MHz, hold violations 0, clock crossings pass

Seven of the eight seeds met every clock. Every clock other than
`core_clk` met its target on all eight. Tunnel seed 2 missed `core_clk` by
0.9%, as in the run of b3aa355, and is reported as a miss. Every figure of
the table equals that of the same seed in the runs of b3aa355 (tunnel) and
c7a2ea3 (tag); only the times differ. The committed tag seed 3 finished
6.4 minutes inside the four-hour time-out, and tunnel seed 1 15.3 minutes
inside it: this run was slower per router1 iteration than those runs (tag
seed 3 reached 1,000,000 iterations after 11,705 s of routing against
9,415 s in the run of c7a2ea3), on a machine that also carried `.ci/run`
for 11 minutes and four `make flow-diag` runs of two threads for about 40
minutes. On a machine that routes half as fast, the committed tag seed and
tunnel seed 1 would be stopped by the time-out (README known issue 1).

The worst `core_clk` path of tunnel seed 3 runs across the split shaper of
port 4, as in b3aa355: the path survey's 11.98 ns path from
`request_register` at (68, 73) to `flag_pointer`'s carry chain at (123,
87), four of its seven endpoints above the period inside that shaper.

Both variants packed to 206 of 208 DP16KD, and to 71,332 (tag) and 71,746
(tunnel) of 83,640 logic cells (85.3% and 85.8%). The 75% packing bar
(`flow/report.py utilisation --comb-limit 75`, the command of `make
flow-growth`, on this run's pack reports) fails for both, as listed in the
README's known issues:

    utilisation: FAIL, logic cells 71332 of 83640 (85.3%) above the 75% bar
    utilisation: FAIL, logic cells 71746 of 83640 (85.8%) above the 75% bar

The placements of seed 3 are in runs/2026-12-24-release-1.1-tag.png and
runs/2026-12-24-release-1.1-tunnel.png, drawn by `scripts/placement_png.py
--ports` from the run's placements (the tag placement is the one of
c7a2ea3, so its picture equals runs/2026-12-24-release-c7a2ea3-tag.png).

## Shell comparison, crossings, interface budgets and bitstreams

The shell comparison passed on the committed seed and on every other seed:
30,152 shell cells placed alike in both variants with 0 differences, and
every seed's shell cells on the sites of the shell record. Every seed
checked 56 clock pairs in its routed delays with 0 errors. The interface
budgets of the committed seed checked 87 rows for both variants, every
margin positive (smallest 0.266 ns, the transmit clock against data at the
PHY), and the shell placement's own budget 44 rows. Every receive port
samples inside the RGMII window (-0.632 to 0.740 ns after RXC), ports 0 to
5 with setting 82 and ports 6 and 7, whose clocks arrive 0.575 ns later
through general routing, with setting 95, with 0.682 and 0.683 ns of
margin. These are the first routed interface figures of the 128-tenant
core. Both bitstreams were packed from seed 3.

## Simulation and models

The RTL is that of b3aa355 and c7a2ea3, and every result repeated theirs:

| Target | Result |
|---|---|
| `tb-full` | `attack` passed in both variants, 61,077 (tag) and 61,086 (tunnel) us simulated; 762 of 762 honest tenant rows held in each, lowest delivered over committed 1.0043; every attacker within its rate and burst; rate tables equal, byte for byte, to runs/2026-12-23-full-length-128-rates-tag.txt and -tunnel.txt |
| `tb-coverage` | 46 passed, 0 failed; line coverage of rtl/ 95.7% (3,156 of 3,299 lines), target 90% |
| `tb-icarus-x` | both variants passed, 12 frames sent, control outputs watched from reset to 134.24 us |
| `tb-netlist` | 2 passed, 0 failed on this run's merged netlists, 148 (tag) and 196 (tunnel) checker items |
| `model` | 7,281,301 states (safety) and 1,147,616 (liveness), no error; the six planted protocol faults each gave a counterexample |

The coverage run holds the reset cases: `domain_resets` reset every receive
port, the transmit, core and SRAM domains alone and the host domain through
a PLL lock loss in mid-traffic, each with its first transfer checked (rx 16
of 16 frames, tx 1 of 1, core 2 of 2, SRAM 1 of 1 and host 1 of 1 resets,
in both variants). The `mdio` case
reports its known miss, the last MDC high of 220 ns against 240 ns (README
known issue 14).

## Why the tunnel seeds of c7a2ea3 routed slowly

`make flow-diag DIAG=tunnel/seed-1` on the placement of tunnel seed 1 of
c7a2ea3 (the seed with 40,008 arcs left at its time-out) against tunnel
seed 3 of b3aa355, which routed in 97 minutes:

| | tunnel seed 3, b3aa355 | tunnel seed 1, c7a2ea3 |
|---|---|---|
| arcs of 40 tiles or more | 16,820 | 17,336 |
| router2 overuse at iteration 6 | 38,014 | 44,656 |
| of it in the access checks | 2,295 | 5,172 |
| of it in the editors | 1,716 | 4,024 |
| of it in the shapers | 8,691 | 6,310 |
| long arcs inside port 4's shaper | 649 | 103 or fewer (not among the 40 pairs listed) |
| long arcs inside port 4's access check | 101 or fewer (not among the 40 pairs listed) | 426 |
| long arcs inside port 4's editor | 101 or fewer | 385 |
| long arcs inside port 4's parser | 101 or fewer | 116 |

With its shaper next to the middle, the tunnel variant's port 4 put its
access check, editor and parser across its 75-column zone instead, each
split between cells near the middle and cells near the SRAM controller and
the MACs at the right end; the access check of seed 1 spans (54, 78) to
(111, 92) with `slot_resolved`. The split moved from one unit to three, and
the overuse rose by a sixth. Tunnel seed 3 of c7a2ea3, whose worst path ran
through the access check of port 4, showed the same three splits (390, 255
and 110 long arcs inside port 4's access check, editor and parser). In the tag variant the same order met every
clock on all four seeds; why the two variants' port 4 differ here was not
traced further. The fix of 9169995 is therefore a choice per variant of the
order each one closed with, not a placement that removes the split: port 4
of the tunnel variant still splits its shaper, and its worst path runs
across that split (table above), as in b3aa355.

## The slowest tunnel seed

The placements of this run's tunnel seeds are byte for byte those of
b3aa355 (compared with `cmp` for seeds 1 and 3; tag seed 3 likewise equals
that of c7a2ea3). `make flow-diag` on the tunnel seeds of b3aa355, with two
threads beside this run:

| Tunnel seed | Start to end (b3aa355) | Arcs of 40 tiles or more | router2 overuse at iteration 6 | of it in the shapers | in the crossbar's central part | Heat map in port 4's zone | in port 7's zone | Long arcs inside port 4's shaper |
|---|---|---|---|---|---|---|---|---|
| 3 | 97 min | 16,820 | 38,014 | 8,691 | 3,927 | 16,138 | 11,131 | 649 |
| 2 | 168 min | 16,703 | 38,586 | 8,939 | 3,862 | 16,714 | 11,201 | 559 |
| 1 | 229 min | 16,770 | 43,120 | 9,777 | 4,768 | 18,472 | 12,330 | 601 |

Seed 1, the slowest, starts routing with an eighth more overuse than seed 3,
most of the excess in the shapers and in the crossbar's central part
(`u_core.u_xbar` outside its port halves). Its long arcs are no more than
those of the others: the split of port 4's shaper, about 600 connections of
40 tiles or more, is common to all three, so the difference lies in where
the overuse gathers: the heat map of iteration 6 (summed over each zone's
tiles) puts 1,800 to 2,300 more in port 4's zone and about 1,150 more in
port 7's than on the other two seeds. Tunnel seed 1 of c7a2ea3, with the tag
order, had 23,267 in port 4's zone. No placement change that removes the split of port 4 in the tunnel
variant without moving it into another unit has been found.

## Not run or not checked

The seeds were not timed on an idle machine, nor on a machine half as
fast; the committed tag seed 3 ran 233.6 minutes and tunnel seed 1 224.7
minutes against the four-hour time-out. The access check and shaper of
port 4 were not given planned sites or a zone of their own. `make
flow-growth` itself was not run; its command was run on this run's pack
reports, as above. `.ci/run` of 9169995 passed in a clean clone with an
empty HOME in 10 min 52 s beside the start of this run, and `.ci/run` of
5375ae9, the commit that records this run, in 7 min 14 s after it, with
nothing else running.
