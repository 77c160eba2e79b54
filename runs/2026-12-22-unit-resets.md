# Unit resets kept apart, and two rounds of core path changes

The core-zone runs (runs/2026-12-22-core-floorplan.md) missed core_clk on
every seed, 69.08 to 77.14 MHz against 93.75. Their routed netlists showed
why the per-unit reset registers of commit c88dc9d had changed nothing:
synthesis had merged all 49 copies into one flip-flop,
`u_xbar.g_egress[7].egress_rst`. It drove 4,163 LSR, 798 LUT and 80 CE
inputs across the device on general routing, and reached paths such as the
editor of port 4 from 53 rows away. This record covers the fix and two
rounds of path changes after it, each routed on four seeds of both
variants on the unchanged shell.

## Reset copies

A `keep` attribute on a signal does not stop `opt_merge`, and a copy written
as a device primitive would not elaborate against the black-box cell list
that synthesis reads. The copies now come from `rtl/core/unit_reset.sv`;
`flow/synth_core.tcl` puts `keep` on every flip-flop from that file after
`proc`, which holds them apart through mapping (49 copies in the packed
netlists). One global line per copy is not possible: all sixteen lines are
taken, and a first attempt with a DCCA of its own took the SRAM read clock's
global and stopped the runs in `lock_shell.py` (shell cell
`$gbuf$u_shell.sram_rd_clk` missing). `flow/unit_resets.py` therefore feeds
the core reset's DCCA, whose name and locked BEL stay the same, from the
first copy, moves the copies' 4,171 LSR loads onto its line and returns the
shell's 61 core-side LSR loads to `core_rst` on general routing. Each copy
keeps its unit's LUT and CE loads. The copies are equal in every cycle, so
this is the reset each unit had. The shell placement was rerun by the flow
(its stamp had changed with `flow/io_delays.py`) and is byte for byte the
saved shell-K placement.

## Path changes

| Commit | Change | Check |
|---|---|---|
| d56bc4a | Unit reset copies kept apart. The access check registers its three bound decisions (request, destination stage, oldest answer) from the age each will have in the next cycle; the editor registers `space_ok` from the FIFO's next count; the crossbar's counter read takes three cycles with the address registered beside the counters. | access bench: each registered flag equals the compare it replaces in every cycle, 81,183 and 81,072 comparisons; editor bench likewise, 27,037 and 27,915 cycles |
| 7214dfa | Unit reset copies on the core reset's global line (above). | packing log: 49 copies, 4,171 LSR loads moved |
| 2d49b40 | The stream is registered once more on its way to the parser; the destination slot's uplink flag is a register read from the slot the pointer will hold; the editor's `left_zero` is written with `words_left`; each crossbar egress takes its one-hot select from a port copy of its own. | access bench: 105,453 and 106,061 comparisons, 0 differ; editor bench 54,071 and 55,827 |

Each new bench check was seen to fail on a version registered one cycle
late: 17 and 14 differences for `dest_late`, 974 and 918 for `space_ok`, 12
and 12 for `left_zero`, 74 and 47 for the uplink flag without its look-ahead.
The unit benches (access check 767 of 767, editor 33 of 33 per variant,
crossbar 17 of 17) and `make ci` in a clean clone passed on 7214dfa (10 min
47 s) and on 2d49b40 (10 min 38 s, beside eight place-and-route runs).

## Round 1: RTL and flow of 7214dfa

    make -k -j8 build/flow/{tag,tunnel}/seed-{1..4}/routed.json

All eight ran side by side from 22:41 to 23:50 with router1, the static
placer and the core zones; no allow-fail or allow-unconstrained option.

| Variant | Seed | core_clk MHz (93.75) | Endpoints above 10.67 ns | Worst pair in the survey |
|---|---|---|---|---|
| tag    | 1 | 69.75 | 766 | port 4 access check, destination stage |
| tag    | 2 | 70.22 | 778 | port 4 access check, destination stage |
| tag    | 3 | 76.04 | 801 | port 4 access check, destination stage |
| tag    | 4 | 71.39 | 849 | port 4 access check, destination stage |
| tunnel | 1 | 89.23 | 686 | port 4 access check, destination stage |
| tunnel | 2 | 78.62 | 727 | crossbar egress 4 |
| tunnel | 3 | 86.17 | 492 | port 4 access check, destination stage |
| tunnel | 4 | 79.52 | 853 | port 4 access check, destination stage |

Every other clock met on every seed, no hold violation, 56 crossing pairs
within bound on each. Seed 1's two variants were compared with the shell
placement: 30,152 shell cells placed alike. The interface budgets were
checked against each seed's own `io_delays.json`, written inside the run by
`flow/io_delays.py`: 87 rows, every margin positive, on all four seeds.

The endpoints above the period fell from 1,067 to 1,484 per seed to 492 to
853, and the tunnel variant gained 10 to 16 MHz. The tag variant did not
gain: its worst path, in the access check of port 4, runs from the slot
uplink flags through the destination-info memory, `pick_dest` and
`dest_advance` into `dest_start`, eleven cells between (70,75) and (110,90)
in the zone over the SRAM controller. The guard-to-parser hop (tunnel seed
1: guard at (15,52), parser beside its ROM at (53,82)), the editor's
`words_left` compare and the crossbar egress decode came next, and round 2
took them on.

## Round 2: RTL of 2d49b40

    make -k -j8 build/flow/{tag,tunnel}/seed-{1..4}/routed.json

All eight ran side by side from 23:46 to 00:41, same flow and options.

| Variant | Seed | core_clk MHz (93.75) | Endpoints above 10.67 ns | Worst pair in the survey |
|---|---|---|---|---|
| tag    | 1 | 83.41 | 362 | port 4 access check, destination stage |
| tag    | 2 | 80.89 | 422 | port 4 access check, destination stage |
| tag    | 3 | 87.11 | 320 | crossbar egress 0 |
| tag    | 4 | 88.43 | 247 | port 4 access check, destination stage |
| tunnel | 1 | 74.09 | 561 | port 7 access check, destination stage |
| tunnel | 2 | 84.30 | 609 | port 4 access check, destination stage |
| tunnel | 3 | 83.05 | 468 | port 7 access check, destination stage |
| tunnel | 4 | 79.42 | 582 | port 7 access check, destination stage |

Every other clock met on every seed (tag seed 4: receive clocks 173.55 MHz
and up, tx_clk 151.52, sram_clk 182.22, host_clk 89.22), no hold violation,
56 crossing pairs within bound on each. The shell comparison passed on all
four seeds (30,152 shell cells placed alike), and the interface budgets
passed on all four against each seed's own delays (87 rows).

| Runs | core_clk MHz, four seeds each | Median |
|---|---|---|
| core zones, RTL 27bb217 (runs/2026-12-22-core-floorplan.md) | tag 69.23 to 74.96, tunnel 69.08 to 77.14 | 72.9 |
| round 1, RTL 7214dfa | tag 69.75 to 76.04, tunnel 78.62 to 89.23 | 77.8 |
| round 2, RTL 2d49b40 | tag 80.89 to 88.43, tunnel 74.09 to 84.30 | 83.2 |

The tag variant gained 9 to 17 MHz and the tunnel variant lost up to 15 MHz
on seed 1 while the others stayed within 5 MHz. The survey showed one
change undone by synthesis: the parser's input register was merged with
the crossbar's equal copy of the guard stream (`u_core.buffer_entry`), so
the hop to the parser was still there (50 endpoints on tunnel seed 2 from
`buffer_entry` into the parser of port 4). The register is now kept apart
(`rtl/core/kept_register.sv`, kept by `flow/synth_core.tcl`), in the RTL
that the release routes.

## Reading

What remains is the destination stage of the access checks of ports 4 and
7, whose zones lie over the shell's SRAM controller: port 4's zone has
1,265 of its 1,472 tiles in the shell's bottom region, so its cells sit in
the free slices scattered there, 20 to 40 columns apart along one path.
The paths are 11 cells deep, from a slot flag through the 8:1 selects,
`pick_dest` and `dest_advance` into `dest_start` and `dest_late`. Then come
the editors' CRC select and the shapers' queue push, 11 to 12 cells each,
and the crossbar egress state. Closing these needs either zones for ports
4 and 7 outside the SRAM controller, which the device has no room for
beside the other six zones at the 75% fill limit, or a destination stage
that registers its slot's flags like the uplink flag, with a bypass for
the flags that answers change.

## Not run

No bitstream was packed from these runs; the release packs its own. The
full-length simulation was not run on the RTL of either round; the
release runs it.

## Round 3, after the release: RTL of be796eb

The release run (runs/2026-12-23-release-f324abd.md) still had the access
checks' destination stage among its worst pairs. Commit be796eb forms the
resolved and source-ok flag arrays as next values and registers the pair of
the slot that the destination pointer will hold, so `pick_dest` starts from
two flip-flops instead of two 8:1 selects. The access bench compares the
pair with the arrays in every cycle (153,991 and 154,565 comparisons, 0
differ) and saw 317 and 298 differences on a version that reads the present
flags; the unit bench passed 767 of 767 per variant and `make faults` 4 of
4, with planted fault F004 moved to its rewritten line. The eight seeds
were routed from a build folder of that commit, as in rounds 1 and 2.

| Variant | Seed | core_clk MHz (93.75) | Endpoints above 10.67 ns | Worst pair in the survey |
|---|---|---|---|---|
| tag    | 1 | 83.66 | 225 | port 4 editor |
| tag    | 2 | 93.02 | 262 | port 7 editor |
| tag    | 3 | 86.93 | 272 | port 4 editor |
| tag    | 4 | 90.37 | 360 | crossbar ingress 4 |
| tunnel | 1 | 81.64 | 460 | crossbar ingress 4 |
| tunnel | 2 | not finished: still in router1 after 70 min with about 25,000 overused wires when this record was written | | |
| tunnel | 3 | 84.35 | 376 | crossbar ingress 4 |
| tunnel | 4 | 81.55 | 425 | port 4 editor |

No hold violation and 56 crossing pairs within bound on each finished seed.
The access checks left the head of the survey in every seed, but core_clk
did not rise beyond the seed-to-seed spread of the release run (tag 86.06
to 93.98, tunnel 75.73 to 84.13), and no seed meets 93.75 MHz. The editors
of ports 4 and 7 and the crossbar ingress of port 4, all beside the SRAM
controller, now lead.
