# core_clk closure: path cuts, per-unit mapping and wider zones

After release record f324abd and round 3 of runs/2026-12-22-unit-resets.md,
`core_clk` met 93.75 MHz on one seed of the tag variant and none of the
tunnel variant. The routed paths were 75 to 85% routing, and their cells
often sat tens of tiles apart. This record covers three rounds of changes
after that, each routed on the unchanged locked shell with router1 and the
static placer, and no allow-fail or allow-unconstrained option:

    make -k -j8 build/flow/{tag,tunnel}/seed-{1,2,3,4}/routed.json [FLOW_FLOORPLAN=...]

Every run copied the shell placement of build/flow/shell into its own build
folder, and the shell stamp matched, so no shell stage ran again.

## Round 4: CRC input register

Commit be0e4e3 registers every input of the editor's CRC engine. The
sequencer's word select (state, egress valid, body step, `new_valid`, the
check's half-word select) ran straight into the CRC data terms, eleven
cells, and led the tunnel runs of round 3.

| Variant | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| tag, round 3 (be796eb) | 83.66 | 93.02 | 86.93 | 90.37 |
| tag, round 4 (be0e4e3) | 84.13 | 90.13 | 91.12 | 92.36 |
| tunnel, round 3 | 81.64 | not finished | 84.35 | 81.55 |
| tunnel, round 4 | 89.74 | 86.79 | 89.79 | 79.13 |

core_clk in MHz against 93.75; every other clock met in every run. No seed
met core_clk. The worst path of tunnel seed 4 was four LUTs of the port 4
crossbar ingress with 11.26 ns of routing, its cells spread from column 41
to 101; the other leading paths were the CRC select's remains (8 LUTs, the
CRC input register turned into a synchronous reset on LSR), the shapers'
queue push and the access checks of ports 4 and 7.

## Round 5: paths cut to six LUT levels

The paths of the survey were cut per unit, each with a bench check that
compares every new register with the logic it replaces in every cycle and
was seen to fail on a bad version (the commit messages give the counts):

| Commit | Unit | Change |
|---|---|---|
| 1069dac | editor | FIFO space flag picked from three compares of the present count |
| 523bc86 | access check | slot effects of answers, timeouts and withdrawals registered and applied a cycle later; destination flags read from the flag registers |
| 7e78cbe | shaper | queue record written a cycle after the push; pre-decision classes, guard decrement and flag read in registers |
| a48a06f | crossbar | admission, page and empty flags written with their counters; one-hot offer round robin and scheduler state; hold bound as a flag |

Out of context the units rose from 136 to 150 MHz (shaper, tag), 157 to
162 and 144 to 175 MHz (access check), 160 to 172 and 150 to 173 MHz
(crossbar ingress and egress). A server frame's destination request now
follows its source answer after four cycles instead of two, and the worst
header-to-verdict time at line rate in the access bench went from 187 to 193
cycles; the editor takes one more cycle per frame (44.1 against 43.0 for the
smallest tag insert). `make tb-ci` passed on these changes, 37 of 37.

Routed from commit 714d4f3:

| Variant | Seed | core_clk MHz | Endpoints above 10.67 ns | Result |
|---|---|---|---|---|
| tag    | 3 | 96.35 | 98 | every clock met |
| tunnel | 1 | 94.41 | 54 | every clock met |
| tunnel | 3 | - | - | strict legalisation without end, stopped after 46 minutes |
| tunnel | 4 | - | - | strict legalisation without end, stopped after 46 minutes |

Tag seeds 1, 2 and 4 and tunnel seed 2 were stopped in routing to free
cores for round 6. In both runs that met, every other clock met, no hold
violation was reported and the 56 crossing pairs were within bound. The
endpoints left above the period lie in the access checks and editor of
ports 4 and 7 and the crossbar ingress of port 4.

## Depth of the mapped core

A depth count over the synthesized core (LUT 1, carry chain 2, from a
flip-flop, block RAM output or input port) showed why a unit at six levels
alone was at seven to nine in the core. abc9 mapped the flattened core as
one module, and its area recovery let every path grow to the depth of the
deepest path anywhere in the core. Tunnel core, endpoints by depth:

| Netlist | 6 | 7 | 8 | 9 | 10 | LUT4 | Flip-flops |
|---|---|---|---|---|---|---|---|
| be0e4e3, flattened | 3,355 | 1,531 | 818 | 354 | 19 | 33,119 | 25,100 |
| 714d4f3, flattened | 3,342 | 1,081 | 15 | 0 | 0 | 33,684 | 25,788 |
| d6b863d (second cuts of access check, shaper and editor), flattened | 3,162 | 1,116 | 44 | 8 | 0 | 34,023 | 26,372 |
| same, hierarchy kept through mapping | 1,169 | 0 | 0 | 0 | 0 | 34,640 | 26,484 |

The third row shows the effect: with the access check, shaper and editor cut
further, the crossbar ingress's `pend_end`, unchanged, mapped at nine.
Commit d9210ac keeps the hierarchy (`read_slang --keep-hierarchy`,
`synth_ecp5 -noflatten`) and flattens after mapping, which costs 617 LUT4
and leaves no endpoint above six levels.

Two other synthesis settings were tried on the same netlist and not kept. A
delay target for abc9 (`abc9.D` of 3,000 and 4,200 ps) has no effect below
the best delay, 4,713 ps, which ABC then maps to anyway. Returning the
synchronous resets that synthesis found in data logic to the D inputs
(`dffunmap -srst-only` on every flip-flop whose reset is not a unit reset
copy) cost 3,690 LUT4, 4.4% of the device.

## Placement stalls

With more registers, the zones of ports 7 and 4 over the SRAM controller
reached 69% of their free LUT sites (round 5) and 72% (round 6), and the
static placer's strict legalisation ran without end on tunnel seeds 3 and 4
of round 5 and tag seed 1 of round 6. Counting LUT sites does not see the
slices blocked by flip-flops of other control sets. A further plan, a box of
its own for each crossbar ingress (`FLOW_FLOORPLAN=ports+ingress`, boxes 42%
to 54% full), stalled on all four seeds it was tried on (714d4f3, tag and
tunnel seeds 1 and 2) and is not used. Commit c847337 widens the zones of
ports 7 and 4 by eleven columns into those of ports 3 and 2, which brings
them to 53%, and lowers the zone limit from 75% to 65%.

## Round 6: per-unit mapping, with and without the wider zones

Both variants of d9210ac (every cut above, the second cuts of the access
check, shaper and editor, per-unit mapping) were placed and routed with the
old zones, and the tunnel variant of c847337 (the same netlist, the wider
zones) on all four seeds, beside the release run for part of the time. The
packed design holds 69,541 (tag) and 69,899 (tunnel) logic cells of 83,640,
against 67,242 and 67,682 in round 4.

| Netlist and zones | Variant | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| d9210ac, old zones | tunnel | stopped in routing | stopped in routing | **106.63** | stopped in routing |
| d9210ac, old zones | tag | stalled in strict legalisation | stopped in routing | stopped in routing | stopped in routing |
| c847337, wider zones | tunnel | **101.61** | 92.03 | **98.77** | **105.30** |

core_clk in MHz against 93.75; bold marks a run in which every clock met,
with no hold violation and 56 crossing pairs within bound. The runs marked
stopped were ended in routing to give the release run the cores; tag seed
1 with the old zones had been in strict legalisation for 15 minutes when it
was stopped, against one to eight minutes in every run that placed. Tunnel
seed 2 missed with 13 endpoints above the period, 12 of them in the access
check of port 4. Post-placement estimates rose from 50 to 67 MHz (rounds 3
and 4) to 65 to 76 MHz with per-unit mapping.

Routing took 3,600 to 5,800 seconds per seed with 16 to 20 runs and
simulations sharing 15 cores, against about 1,900 seconds in round 4; the
router needed 650,000 to 800,000 iterations against about 400,000.

The placement of c847337 is the one the release run makes: the release
routes the same merged netlists (equal but for source paths in attributes)
with the same seeds, and its router progress lines match these runs line
for line (runs/2026-12-23-release-c847337.md).

## Not run or not checked

A second round of crossbar cuts (no crossbar endpoint above six levels in
its own synthesis, 131 to 145 MHz out of context) was finished after the
release run had started; it is not in these netlists or on main. Rounds 5
and 6 have no full set of four seeds per variant, because runs were stopped
to free cores. The depth counts come from a script kept out of the
repository. The 128-tenant packing figure of known issue 2 predates the
per-unit mapping.
