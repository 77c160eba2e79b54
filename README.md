# prehnite-tie

An eight-port gigabit tenant-isolation engine for a rack appliance, on an
ECP5 LFE5U-85F, speed grade 8, CABGA756. Each RGMII port faces servers
carrying up to 128 tenants, or an uplink. Every frame is parsed, checked
against its tenant's access table in external SRAM, policed by the tenant's
token bucket, tagged or encapsulated per egress copy with a regenerated FCS,
and switched through a weighted round-robin crossbar. The host writes the
tables over QSPI, and an update takes effect atomically per tenant.

Two variants close from one SystemVerilog source over one locked shell:

* tag (`VARIANT=0`) checks MAC addresses and inserts an 8-byte tenant tag,
* tunnel (`VARIANT=1`) checks IPv4 addresses and ports and inserts a
  24-byte outer header.

## Documents

| Document | Contents |
|---|---|
| doc/specification.rst | formats, forwarding, update protocol, shaping, registers, derivations |
| doc/interface.rst | behaviour at the ports and registers, outcomes of requests that meet |
| doc/pinout.rst | pin and bank plan |
| doc/design_review.rst | faults found in the plan, their fixes and the tests that cover them |
| doc/clocks_resets.rst | clock and reset plan, clock crossings |
| doc/floorplan.rst | shell regions and core zones, with the placement picture |
| doc/interface_budgets.rst | timing budgets of the external interfaces |
| doc/verification.rst | testbench, cases and coverage |
| doc/proposals/ | a crossbar structure that was specified, reviewed and built, and not adopted |
| runs/ | records of the runs that decided something |

## Build and test

The tools are those of this machine: yosys with read_slang, nextpnr-ecp5
0.11 with ecppack and the Trellis database, Verilator 5, Icarus Verilog 13
and Python 3.11. `build/` holds every output.

| Command | What it does |
|---|---|
| `make ci` | the test command CI runs: lint, document check, unit tests, reference-model tests, pin check, clock-crossing check, top-level testbench of both variants, synthesis and packing of both variants, planted faults |
| `make model` | Murphi models of the table-update protocol (needs the rumur package) |
| `make release` | full-size runs: locked shell, both variants placed and routed on four seeds, placement comparison, routed clock crossings, interface budgets, bitstreams, full-length simulations, smoke case on the synthesized netlists |
| `make area` | cells of one synthesis per variant at 64 and at 128 tenants shared out to units and sub-blocks, with each unit's growth |
| `make flow-growth` | packing of both variants against the 75% bar (`make flow-pack64` packs the 64-tenant core for comparison) |
| `make flow-shell-record` | the shell record made again from a checkout of the commit that last changed the shell (flow/README.rst section 8) |
| `make flow-io-budget` | every interface budget against the routed delays of both variants' committed seed (doc/interface_budgets.rst section 1.1) |
| `make flow-diag DIAG=tunnel/seed-1` | long connections and router2 congestion of a placed seed (flow/README.rst section 6) |

## Status

The core carries 128 tenants per port in both variants (`CORE_TENANTS` =
128), with lazy re-basing of the buckets after a reset, and every frame is
judged and edited under the port roles and enables that its port held at
its START (specification section 4.4.2). This is the build that CI and
every top-level case run.

**The shell of 7e5f23f is recorded, and both variants do not yet close on
it; the last layout that finished is release 1.4 (the shell of d4dea26,
flow f75a501, committed seed of fd1387d), which carries the faults that the
mends remove.** The shell of 7e5f23f carries every reset mend of the shell
(known issue 20): no data word is loaded under `rd_valid`, the counter
captures have no reset and acknowledge on the capture edge, a frame cut by
a hold sets no discard (a964782), the TX FIFO's ready count is never
cleared, the transmit side following it through its hold while the core
side waits for that hold to end (d151a7f), and the counter read's
acknowledge toggle and its synchronizer have no reset, so a domain reset can
no longer read as the acknowledge of an unanswered read (7e5f23f). The
routes whose lateness these mends limit, each MAC's receive and transmit
reset to its host synchronizer and `core_rst_near` to the transmit side's
hold, are held to bounds of 56.00 and 67.33 ns on every routed layout by
`flow/reset_budget.py` (doc/clocks_resets.rst section 3.8), and
`flow-seeds` fails a seed whose races are over their bound or unchecked.
Shell seed 1 met every clock (`core_clk` 110.58 MHz) with every crossing
and reset race in bound (runs/2026-12-26-shell-seeds-acknowledge.md).
`make -k release` of 3c91061 from a clean checkout (23:05 on 26 December to
03:18, runs/2026-12-26-release-1.6.md) passed every simulation and model;
every seed placed, and the four-hour time-out stopped all eight (known issue
1). Tunnel seed 1 had routed completely and met every clock in nextpnr's
report (`core_clk` 101.41 MHz), but the new post-route script of the reset
races then ran on the clock nets until the time-out, so it kept no result;
ac3223f and f283b0d mend that script, which now takes 1.1 s on a full
routed netlist. Tag seeds 4 and 3 were stopped with 12,371 and
12,645 arcs left. Release 1.4's committed tag seed, run beside it on the
same machine, finished in 173 minutes with its recorded figures, so the
time-outs come from the new shell's layout, which routes slower than that
of d4dea26, and not from the machine.

The shell of 16b0838 before it was not closed: in the release run of
8550e14 (runs/2026-12-26-release-1.5.md) every seed of both variants placed
and was stopped in routing by the four-hour time-out (known issue 1).

**Release 1.4 is the shell of d4dea26 with the flow of f75a501 and the
committed seed of fd1387d.** d4dea26 mends two faults of the locked shell:
an idle port sent a frame with TX_ER at every core reset, because the TX
FIFO's frame-ready synchronizer was cleared one `tx_clk` edge before the
count it is compared with, and a MAC counter read could end without the
error bit and with a cleared word, because the word was taken at the edge
of the copies that decided the read (doc/clocks_resets.rst sections 3.5
to 3.7). The top-level cases `core_reset_idle` and `core_reset_busy`, two
MAC bench cases and a third rule of `make cdc` each fail before the mend
and pass after it. The shell was placed again with shell seed 2 and
recorded (2b374ab), and `make -k release` of f75a501 from a clean checkout,
started at 02:06 on 26 December (runs/2026-12-26-release-1.4.md), met every
clock with no hold violation and 56 crossing pairs in bound on tag seeds
2, 3 and 4 (`core_clk` 109.91, 96.03 and 109.35 MHz against 93.76) and
tunnel seeds 1, 2 and 4 (105.03, 109.34 and 105.33 MHz); every simulation and model passed, the
full-length rate tables equal the committed ones, and the shell placement
met every clock. Tag seed 1, then the committed seed, stayed in the static
placer's strict legalisation until its bound (known issue 1), so fd1387d
commits seed 4, and the committed-seed stages on the release build with
that seed order placed 31,009 shell cells alike in both variants, checked
87 interface rows with every margin positive and packed both bitstreams.
`make -k flow-release FLOW_SEEDS="4 1 3 2"` on the release build then exited with 0 and `flow-seeds` passed. Tunnel seed 3 was stopped by hand in routing after 215.8 minutes with 4,717 arcs left, so that the record could land. `make release` of fd1387d itself was not run from a
clean checkout. Later reading of the shell found the same causes in four
more places, mended in a964782 and placed with the shell of 16b0838. The shell before d4dea26, that of 6c09dd2, closed in the
release run of f2a957b (runs/2026-12-25-release-1.3.md).

**Release 1.1 is commit 9169995** (128 tenants). `make -k release` ran once
from a clean checkout of it, from 15:04 to 19:07, and exited with 0
(runs/2026-12-24-release-1.1.md). Both variants met every clock, with no
hold violation and every routed crossing within its bound, on the
committed seed 3 (`core_clk` 96.09 MHz tag and 95.22 MHz tunnel against
93.76) and on seeds 1, 2 and 4 of tag and 1 and 4 of tunnel, on the shell of release 1.0 with the placement
comparison passing on every seed. Tunnel seed 2 missed `core_clk` at 92.90 MHz. Every simulation, model and
interface budget of the release passed, and both bitstreams were packed.
The seeds ran on one machine of 15 cores, eight side by side, and the
committed tag seed finished 6.4 minutes inside the four-hour time-out, so
the margin asked for on a machine that routes half as fast is not met
(known issue 1).

**Release 1.0 is commit 3a75dc5** (64 tenants). `make -k release` ran once
from a clean checkout of it, from 09:12 to 11:55, and exited with 0
(runs/2026-12-23-release-1.0.md). Both variants met every clock, with no
hold violation and every routed crossing within its bound, on the committed
seed 3 and on seeds 1, 2 and 4 of tag and 1 and 4 of tunnel, on the unchanged shell
with the placement comparison passing on every seed. Every simulation,
model and interface budget of the release passed. A second run of it on a
slower machine lost tag seed 1 to the time-out (known issue 1).

The shell is that of 7e5f23f, held to a committed record of its netlist
and of every shell cell's site (`flow/shell_record.txt`), which every flow
run checks. `make ci` runs every check of the first table that names it;
the known issues follow the table.

### Met

| Item | Evidence |
|---|---|
| Formats, forwarding, update protocol, shaping, registers and derivations fixed before the units | doc/specification.rst |
| Pin and bank plan from the Trellis database, receive clocks on their own banks' clock pins | doc/pinout.rst, `make pin-check` (11 bad inputs rejected) |
| Both variants elaborate from one source and lint clean | `make lint` |
| Every document renders with no docutils warning | `make doc-check` (a malformed table is rejected) |
| Update protocol model-checked before the SRAM controller was written | release 1.1 (runs/2026-12-24-release-1.1.md), the release run of aa80dde and release 1.0, `model`: 7,281,301 states (safety) and 1,147,616 (liveness), no error; six planted protocol faults each give a counterexample |
| Reference model tested from the specification by an engineer other than its author | `make model-test`: 625 passed on 7f03f5e, among them the tests of tenants 0 to 127 on every frame path, tenant bytes 128 to 255 as NO_TENANT, TENANT_RANGE at every host procedure, re-basing equal to an eager fill, PORT_CONFIG writes during traffic and the rated table capacity at 128 tenants; two model faults that they found were fixed (a tenant of 128 or more reaching COMMIT through `reconcile`, a port's enable going back inside the window) |
| Unit benches of every unit pass at 128 tenants, and each unit's planted faults are caught | `make unit` on 7f03f5e, with the shaper cases of lazy re-basing, the longest stamp lag across an idle gap (sweep_lag, sweep_held), counters and cut-off map of tenants 64 to 127, a reset inside a counter update, and tenant bytes 0 to 255 through guard, parser and access check; tb/unit/*/faults.sh: crossbar 26 of 26, access check 11 of 11 (tag) and 10 of 11 (tunnel, the flood-key fault is of the tag variant), parser 10 of 10, editor 7 of 7 (runs/2026-12-23-port-setting.md), shaper 8 of 8 (runs/2026-12-23-shaper-128.md), SRAM 14 of 14, MAC 5 of 5; on 3c91061 `make unit-mac` passes 116 and 17 checks with the counter read against a synchronizer reset 2, 20, 40, 56 and 80 ns late, each read after a read of the byte counter (the handshake of d58ba59 fails 2, at 80 ns), a core reset swept across the frame-ready crossing and a core reset reaching the transmit hold 0 to 80 ns late (12 core cycles) and 0 to 64 ns late (6 core cycles, the shortest of the device); on f039189 tb/unit/mac/faults.sh catches 7 of 7, the start gate of the transmitter and the core side's wait for `fifo_hold` among them |
| One port setting per frame: each frame judged and edited under the roles and enables that its port held at its START, copies already judged delivered under their own setting | specification 4.4.2, doc/interface.rst; unit cases in the parser, access check, crossbar and editor benches; top-level cases role_change and enable_change, both variants, each seen to fail on a planted fault (`setting_not_held.patch`, `enable_ignored.patch`) |
| Growth to 128 tenants adds under a tenth to the shapers, counters and access checks | `make area` on 1677510 (runs/2026-12-23-growth-128.md): shaper, guard and counters 8.2% (tag) and 8.3% (tunnel), access check 0.8% and 1.0%; DP16KD 2 to 4 per shaper, 206 of 208 in all |
| Changed units out of context at 125 MHz on two seeds | shaper at 128 tenants 152.67 and 147.62 MHz with the host dispatch over two cycles (54032a9, runs/2026-12-24-routing-trials.md), 157.95 and 152.35 MHz after the counter fix of 2a95b6b, 152.07 and 146.69 MHz before it (runs/2026-12-23-shaper-128.md); crossbar 132.15 and 133.94, parser 164.02 and 164.31, access check 178.64 and 173.97, editor 189.14 and 192.98 MHz (runs/2026-12-23-port-setting.md) |
| Shell recorded and checked: every flow run fails when the shell netlist or any shell cell's site differs from the record | `flow/shell_record.py`, `flow/shell_record.txt` (generated by `make flow-shell-record` from 7e5f23f in 8 minutes, every shell clock met in that placement, runs/2026-12-26-shell-seeds-acknowledge.md); the record of d4dea26 before it, 27,448 netlist cells and 31,009 placed shell cells (runs/2026-12-26-release-1.4.md); the record of release 1.0 (3a75dc5) was remade equal line for line, and the release 1.0 shell placement and all eight seed placements matched it; `scripts/test_shell_record.sh` shows a moved shell cell failing the seed and a changed shell flip-flop failing the netlist check (flow/README.rst section 8) |
| Shell netlist identical for both variants; both variants synthesize and pack | `make synth-ci` in CI, where a count over the device fails the pack stage and CI (`scripts/test_flow_checks.sh`, 211 of 208 DP16KD in `tests/cases/flow/pack_fit`); release 1.1 (128 tenants): tag 71,332 and tunnel 71,746 of 83,640 logic cells (85.3% and 85.8%), 206 of 208 DP16KD (runs/2026-12-24-release-1.1.md); release 1.0: 69,541 and 69,899 (83.1% and 83.6%), 190 of 208 |
| Shell final and locked, every shell clock met with the stub, every crossing within bound, no SRAM register to pad path in the fabric | shell of 7e5f23f (seed 1) in its record run: core_clk 110.58, rgmii_rxc 147.21 to 184.98, tx_clk 137.25, sram_clk 141.34, host_clk 64.13 MHz, 56 pairs 0 errors, 24 reset races within their bounds (runs/2026-12-26-shell-seeds-acknowledge.md); shell of d4dea26 (seed 2), in its record run and again in the release run of f75a501: core_clk 123.99, rgmii_rxc 153.30 to 186.43, tx_clk 155.93, sram_clk 141.66, host_clk 60.77 MHz, 56 pairs 0 errors, 44 interface budget rows positive (runs/2026-12-26-release-1.4.md); the shell of 6c09dd2 before it, runs/2026-12-25-cleared-registers.md: core_clk 116.65, tx_clk 131.41, host_clk 65.36 MHz |
| Both variants placed and routed at full size on the locked shell by `make release`, no allow-fail option: every clock met on the committed seed and on at least one other of each variant, no hold violation, every routed crossing within its bound, no shell cell moved | not met on the current shell, that of 7e5f23f: in the release run of 3c91061 every seed was stopped by the four-hour time-out, tunnel seed 1 after it had routed and met every clock in nextpnr's report (runs/2026-12-26-release-1.6.md, known issue 1); nor on the shell of 16b0838 before it (release run of 8550e14, runs/2026-12-26-release-1.5.md). Met on the earlier shells: release 1.4, on the shell of d4dea26, release run of f75a501 (runs/2026-12-26-release-1.4.md): committed seed 4 (fd1387d) `core_clk` 109.35 MHz tag and 105.33 MHz tunnel against 93.76, tag seeds 2 and 3 109.91 and 96.03, tunnel seeds 1 and 2 105.03 and 109.34, no hold violation, 56 crossing pairs with 0 errors on each, 31,009 shell cells alike; tag seed 1 stopped in placement at its 90-minute bound (known issue 1); `flow-seeds` passed with the seed order of fd1387d on that build; the run's own exit status was 2, because seed 1 was committed then; tunnel seed 3 was stopped by hand in routing after 215.8 minutes with 4,717 arcs left. On the shell of 6c09dd2, release run of f2a957b (runs/2026-12-25-release-1.3.md): committed seed 1 (54e53aa) `core_clk` 106.78 MHz tag and 101.17 MHz tunnel against 93.76, tag seed 2 98.95, tunnel seeds 2 and 4 95.21 and 99.46, no hold violation, 56 crossing pairs with 0 errors on each, shell cells alike; `flow-seeds` passed with the seed order of 54e53aa on that build; the run's own exit status was 2, because seed 3 was committed then and tunnel seed 3 stopped in placement (known issue 1). Release 1.1 at 128 tenants (runs/2026-12-24-release-1.1.md): core_clk on seeds 3, 1, 2 and 4, tag 96.09, 97.96, 97.11 and 98.64 MHz, tunnel 95.22, 95.18, 92.90 (missed) and 96.35 MHz against 93.76, no hold violation, 56 crossing pairs with 0 errors on every seed; `flow-seeds` passed; shell comparison PASS on all four seeds; release 1.0 (runs/2026-12-23-release-1.0.md): core_clk on seeds 3, 1, 2 and 4, tag 101.65, 97.78, 99.63 and 95.17 MHz, tunnel 98.77, 101.61, 92.03 (missed) and 105.30 MHz against 93.75; `flow-seeds` passed; shell comparison PASS on all four seeds, 30,152 shell cells alike; the rounds before it in runs/2026-12-23-closure-rounds.md, earlier release runs of f324abd (runs/2026-12-23-release-f324abd.md) and c847337 (runs/2026-12-23-release-c847337.md) |
| Every external interface budget checked against the routed delays of both variants, from `flow/io_delays.py` inside each run | release 1.4, on the shell of d4dea26: 87 rows of seed 4 of both variants in the release run of f75a501 and 44 rows of the shell placement, every margin positive, RGMII receive sample window -0.632 to 0.740 ns after RXC (runs/2026-12-26-release-1.4.md); on the shell of 6c09dd2: 87 rows of seed 1 of both variants in the release run of f2a957b and 44 rows of the shell placement, every margin positive (runs/2026-12-25-release-1.3.md). Release 1.1 (128 tenants): 87 rows of the committed seed of both variants and 44 rows of the shell placement, every margin positive, smallest 0.266 ns, every receive port inside the RGMII window with 0.682 ns or more; release 1.0: 87 rows of the committed seed of both variants and 44 rows of the shell placement, every margin positive, smallest 0.266 ns (RGMII transmit clock against data); assumed figures marked in doc/interface_budgets.rst |
| Bitstreams of both variants packed from `make release` | release 1.4, on the shell of d4dea26, `tie_top.bit` of both variants from seed 4 on the build of the release run of f75a501, with the seed order of fd1387d; on the shell of 6c09dd2, from seed 1 on the build of the release run of f2a957b, with the seed order of 54e53aa; release 1.1 and release 1.0, on the shell before 1d34673: from seed 3 |
| SRAM address, control, write data and the 36 output enables registered in their I/O cells; every SRAM path of the budget positive at the committed read phase | doc/spec/sram.rst section 7.3 with the assumed figures; runs/2026-12-22-sram-output-enable.md; no sram_clk register to pad path in run K and the seven routed seeds on it |
| core_rst and host_rst on global lines; constant-zero net halved | runs/2026-12-22-shell-reset.md: core_rst 1,502 loads left on general routing of 7,429, constant-zero pins 4,102 of 8,030 |
| Multicast charged per copy, largest copy decides (R15, R17, R18); two congested egress ports leave room for a third (R19); a port disabled before traffic takes and sends nothing | top-level cases r15_multicast_flood, r18_smallest_burst, r19_two_congested, disabled_port, both variants (runs/2026-12-22-review-cases.md) |
| Top-level bench on the pins against the reference model, both variants, 49 CI cases at 128 tenants | `make tb-ci` in the clean-clone CI run of 549e7ad: 49 passed, 0 failed, among them core_reset_idle and core_reset_busy, which check every port's transmit pins and TX_UNDERRUNS at a core reset and fail in both variants on the shell before d4dea26; in that of 7f03f5e 45 passed, 0 failed, one known miss then listed (the last MDC high of a frame, which the PHY model held to 240 ns); the model now checks that high against the 220 ns of specification section 12.6, and `mdio` passed in both variants on the RTL of 63cd687 with no known miss listed, each MDC timing figure seen to fail on a planted fault; every case that names tenants uses tenants from both halves, tenant 127 among them; new cases tenant_range (G3), rebase (G1), role_change and enable_change, and mid_update with tenants 64 and 127, each seen to fail on a planted fault (tests/cases/tb_top/faults.txt) |
| Each domain's reset in mid-traffic with a transfer in its first cycle after, checked by the bench: every receive port, transmit, core and SRAM alone, host through a PLL_SYS lock loss; MDIO and the receive-delay stepper at the pins | top-level cases domain_resets, mdio, rx_delay, both variants; each check seen to fail on a planted fault (doc/verification.rst section 7) |
| Full-length runs in Verilator at 128 tenants, both variants: smallest frames on all eight ports for 20.08 ms, 128 tenants on every port, the server ports converging on uplink 7 with honest committed rates at 96.25% of the limit after insertion, tenant 20 attacking on every port with a flood, runts, oversize and stalled frames, a quarter of the honest tenants (254) offering 1.5 times their rate | release 1.1 (runs/2026-12-24-release-1.1.md), and before it `make tb-full` in a clean clone of 3b53419 and in the release runs of aa80dde, b3aa355 and c7a2ea3, with rate tables equal line for line: `attack` passed in both variants, 61.1 ms simulated; 762 of 762 paced honest tenants held (lowest delivered over committed 1.0043), the 254 over their rate each between committed rate and committed rate plus burst (lowest 1.0217 tag, 1.0244 tunnel), 1,024 of 1,024 rows held, checker 404,665 and 395,045 items with no failure, the attacker within its rate and burst; rate tables runs/2026-12-23-full-length-128-rates-tag.txt and -tunnel.txt, scenario and bounds in runs/2026-12-23-full-length-128.md |
| Full-length runs in Verilator, release 1.0, both variants: smallest frames on all eight ports for 10.5 ms, 64 tenants on every port, the server ports converging on uplink 7 with honest committed rates at 96.66% of the limit, tenant 20 attacking on every port with a flood, runts, oversize and stalled frames; every other tenant's committed rate held and the attacker within its rate and burst | release 1.0: `attack` passed in both variants, 504 of 504 honest tenants held, lowest delivered over committed 1.0037, runs/2026-12-23-release-1.0-rates-tag.txt and -tunnel.txt; the same with `--seed 2` beside the release; the scenario in runs/2026-12-22-full-length.md |
| Line coverage of rtl/ over the CI cases: 95.7% at 128 tenants (target 90%) | release 1.1, `tb-coverage`: 3,156 of 3,299 lines, 46 passed, 0 failed; release 1.0: 95.5% |
| No unknown control output after reset in a four-state Icarus run | release 1.1 and release 1.0, `tb-icarus-x`: both variants passed |
| Smoke test passes on the synthesized netlist of both variants | release 1.1 (128 tenants) and release 1.0, `tb-netlist`: 2 passed, 0 failed, 148 and 196 checker items as in the RTL smoke runs; the 16 receive-delay settings per variant that the netlist cannot name are reported unchecked; the bench and wrapper in runs/2026-12-22-netlist-smoke.md |
| Every clock crossing listed and checked in the netlist, every reset output and every register cleared asynchronously followed to its readers in its own clock, and every reader held only through a clocked copy of a hold checked against the registers that the hold clears at once | `make cdc` on the RTL of 7e5f23f: 1,606 (tag) and 1,632 (tunnel) crossings, 0 errors, no known miss, 33 cases passed (a bad input of each rule rejected); the third rule reports 48 readers per variant on c17685f, `frame_ready` of every TX FIFO among them, and the old check passed that RTL (doc/clocks_resets.rst section 3.7); the checks' limits are known issue 13 |
| The MAC reset races held on every routed layout: each receive and transmit reset to its host synchronizer within 56.00 ns of its earliest counter register, `core_rst_near` to the transmit hold within 67.33 ns | `flow/reset_budget.py` on the arcs that `flow/reset_routes.py` writes after routing, read by `flow-seeds` (doc/clocks_resets.rst section 3.8); the shell placement of 7e5f23f: 24 races, largest lateness 4.47 and 6.46 ns; eight bad arcs files and a seed summary fail in `scripts/test_flow_checks.sh`. by hand with nextpnr on the reloaded routed netlist of release 1.4's committed tag seed (f283b0d): the 16 counter-read races pass, largest lateness 4.61 ns, and the transmit-hold race stops with an error, because that shell's core-side hold lacks the mend of d151a7f. Not yet run inside a variant run: the one seed that routed in the release run of 3c91061 was stopped inside the script before ac3223f and f283b0d mended it (known issue 1) |
| Planted faults in copies of the design and constraints, each caught | `make faults` in the clean-clone CI run of 7f03f5e: 12 passed, 0 failed (rows F005 to F012 drawn by the script in the changed shaper, access check, editor and crossbar code). The unit benches now stop at their first failing case under the fault check, and `.ci/run` of 0e05894 and of 01d60d7 caught all 12 rows again, F002 on its line rewritten by the two-cycle host dispatch (runs/2026-12-24-ci-time.md, runs/2026-12-24-routing-trials.md) |
| `make ci` passes in a clean clone with an empty HOME, within twenty minutes | `.ci/run` in a clean clone of 80aad5c with an empty HOME: every check ran and passed in 8 minutes 59 seconds with no other run beside it; `.ci/run` in a clean clone of c0b2095 with an empty HOME: every check ran and passed in 8 minutes 16 seconds beside three place-and-route runs; `.ci/run` in a clean clone of f23b570 with an empty HOME: every check ran and passed in 13 minutes 43 seconds beside the eight seed runs of the release run of 3c91061 (the clone of ce22bb8 before it failed only where the MAC bench's 60-second limit stopped it, now 300 seconds); `.ci/run` in a clean clone of 8ff9d37 with an empty HOME: every check ran and passed in 7 minutes 20 seconds with no other run beside it; `.ci/run` in a clean clone of 8550e14 with an empty HOME: every check ran and passed in 13 minutes 53 seconds beside the start of the release run of the same commit (synthesis and full-length simulations); `.ci/run` in a clean clone of dfe4ff8 with an empty HOME: every check ran and passed in 10 minutes 28 seconds beside the eight seed runs and the full-length simulations of the release run of 52f2662; in a clean clone of 5375ae9: every check ran and passed in 7 minutes 14 seconds on the 15 cores of this machine with no other run beside it; 10 minutes 52 seconds for 9169995 beside the start of the release 1.1 run (runs/2026-12-24-release-1.1.md); in a clean clone of 01d60d7: every check ran and passed in 7 minutes 57 seconds on the 15 cores of this machine beside two place-and-route runs, and 8 minutes 20 seconds for 9781b6a beside three; 16 minutes 40 seconds for 0e05894 on 8 of the cores beside nine or ten (runs/2026-12-24-ci-time.md, known issue 19) |
| Crossbar out of context at 125 MHz | runs/ooc-xbar.md run 22: 129.60 and 131.96 MHz |
| Core floorplan: each port's guard, parser, access check, shaper and editor in a zone beside its side of the device, checked before placement | doc/floorplan.rst, `flow/core_floorplan.py` (FLOW_FLOORPLAN=ports, the default), runs/2026-12-22-core-floorplan.md; placements of release 1.1 runs/2026-12-24-release-1.1-tag.png and -tunnel.png, release 1.0 runs/2026-12-23-release-1.0-tag.png and -tunnel.png; the zones of ports 7 and 4 widened and the zone limit lowered to 65% after placement stalls (runs/2026-12-23-closure-rounds.md); every core block RAM bound to its port's row before placement (`FLOW_RAMS=rows`, doc/floorplan.rst section 2.1, port 4 of the tag variant with its shaper next to its parser, checked on five bad inputs by `tests/cases/flow/ram_plan_check.py`) |
| Core paths cut to six LUT levels or fewer after mapping, each unit mapped on its own | runs/2026-12-23-closure-rounds.md: endpoint depth histogram of the tunnel core, no endpoint above six levels (1,169 at six) against up to nine when the core was mapped as one module; every register that replaced logic compared with that logic in every cycle by its unit bench, each check seen to fail on a bad version |
| Each core unit's reset copy kept apart by synthesis, its LSR loads on a global line | runs/2026-12-22-unit-resets.md: 49 copies and 4,171 LSR loads in every packed netlist |
| Review table names a test or run for every row, and says where coverage is missing | doc/design_review.rst, section 6 records the audit; rows G1 to G4 of the growth (section 7) name their cases and runs |
| Core zones checked before placement by the slices and flip-flop tiles that each zone needs; a placement past its bound stopped; a seed stopped by its bound or time-out reported as a miss with its cause | runs/2026-12-23-zone-fill.md (stalls at 71.8% and 73.3%, every seed placed at 55.0% and below, limit 65%; the 128-tenant zones at 57.1% to 57.6%); `flow/stage_watch.py` (90 minutes); flow/README.rst section 3.2; `scripts/test_flow_checks.sh` shows each check failing on a bad input |
| Area of every unit and sub-block from one synthesis per variant, at 64 and 128 tenants | `make area`, runs/2026-12-23-growth-128.md, runs/2026-12-22-area-breakdown.md |

### Known issues

Each item is open, with its reason. Figures name the run that made them.

1. **Placement that can stall on a seed; routing time without margin;
   seeds that miss.** In the release run of 3c91061 on the shell of
   7e5f23f (runs/2026-12-26-release-1.6.md) every seed placed and the
   four-hour time-out stopped all eight. Tunnel seed 1 had routed
   completely after 193 minutes of router1 and met every clock in
   nextpnr's report (`core_clk` 101.41 MHz, 56 crossing pairs within bound
   and 44 interface rows positive on its log and delays), but it kept no
   result, because the new post-route script `flow/reset_routes.py` walked
   the clock nets load by load until the time-out (mended in ac3223f and
   f283b0d, and run by hand on a reloaded full routed netlist in 1.1 s, but
   not yet inside a variant run). Tag seeds 4 and 3 were stopped with
   12,371 and 12,645 arcs left, the others with 31,949 to 112,603. The
   committed tag seed of release 1.4 (fd1387d), run beside it on the same
   machine, finished in 173.0 minutes with its recorded figures; at equal
   router1 iterations the new shell's tag seed 4 kept as many arcs unrouted
   up to 400,000 iterations, a third more at 800,000 and twice as many at
   900,000, while router2's overuse at iteration 6 was nearly equal (43,942
   against 43,224), so that figure does not predict it. The cause is not
   found: the zone of port 4 carried more of router2's overuse on the new
   shell (11,849 against 9,499) and the editors and access checks more by
   unit, and the shell's block RAMs leave the right half 86 free sites for
   88 core block RAMs, so one group must cross the middle column on every
   shell seed tried. The run of 8550e14 on the shell of 16b0838 before it
   (runs/2026-12-26-release-1.5.md) was stopped the same way on all eight
   seeds, with 95,741 to 160,188 arcs left; its router1 iterations ran at
   about half this run's pace, in an earlier session. In the release run of 52f2662
   (runs/2026-12-25-release-1.2.md) all four tag seeds were stopped by the
   90-minute placement bound in the static placer's strict legalisation,
   at port zone fills of 44.6% to 57.7%, below the 65% limit. The packer
   makes a cluster of every LUT with the flip-flop its output alone feeds,
   and the legaliser places clusters first and never moves them again, so
   in the zones of ports 4 and 7, which have the fewest free slices, a
   distributed RAM found no tile with slices A to C free, although every
   zone held all its clusters in a count before placement. With every
   distributed RAM left to the placer (f2a957b) all four tag seeds
   legalised in trials and in the release run of f2a957b
   (runs/2026-12-25-release-1.3.md), but tunnel seed 3 then stayed in
   strict legalisation until its bound; the zone check counts room, not
   the order of legalisation, and catches neither. Leaving the carry
   chains' LUTs free as well, or widening the zones of ports 4 and 7 to
   x 40, ended that legalisation on tunnel seed 3 and on tag seeds 1, 2
   and 4 in trials (runs/2026-12-25-distributed-ram.md); neither is in the
   flow, because a placement change needs a release run of its own. In
   the release run of f75a501 on the shell of d4dea26
   (runs/2026-12-26-release-1.4.md) tag seed 1, then the committed seed,
   stayed in strict legalisation from about 8 minutes after its start
   until its bound, while the other seven left it; on that run's build
   either rule took the same seed out of strict legalisation within 16
   minutes of its start in trials, as both had done for the stalled seeds
   of the two release runs before. The
   seeds of that run that routed took 112.7 to 217.3 minutes. In the
   release run of f2a957b the seeds that routed took 182.6 to 196.7 minutes of
   the four-hour time-out, eight side by side on 15 cores, and tag seeds
   3 and 4 were stopped by hand after 217.4 minutes with 41,548 and 5,856
   arcs left; the committed seed moved from 3 to 1 (54e53aa). Release 1.1
   (runs/2026-12-24-release-1.1.md) meets the sign-off rule in both
   variants, but its seeds ran 99 to 234 minutes of the four-hour
   time-out on one machine of 15 cores with eight seeds side by side, the
   committed tag seed 3 233.6 minutes and tunnel seed 1 224.7, so the
   margin asked for on a machine that routes half as fast is not met: on
   such a machine those seeds would be lost to the time-out, as
   the second run of release 1.0 lost tag seed 1
   (runs/2026-12-23-release-1.0.md, section "Second machine"). Tunnel seed
   2 misses `core_clk` at 92.90 MHz against 93.76. The reports point at
   the zone of port 4: it spans 75 columns between the crossbar and block RAM rows
   near the middle and the MACs and SRAM controller at the right end, holds
   44% of router2's overuse heat at iteration 6 on the tunnel seeds of
   release 1.1 (16,138 to 18,472), and on every seed that `make flow-diag`
   was run on one of its units lay split across it. The slowest tunnel seed, 1, starts routing with an eighth
   more overuse than seed 3 (43,120 against 38,014). Three attempts were
   made: (a) the zone check by slices and flip-flop tiles with a 65% limit
   and the zones of ports 7 and 4 widened (release 1.0), which ended the
   placement stalls; (b) every core block RAM on a planned site in its
   port's row (b3aa355), which cut the placed wire by a tenth but put port
   4's shaper block RAMs among the SRAM controller's, split that shaper
   (about 650 connections of 40 tiles or more) and halved the tag seeds'
   routing pace; (c) port 4's shaper block RAMs next to its parser
   (c7a2ea3), which restored the tag pace and met every clock on all four
   tag seeds, but in the tunnel variant moved the split into port 4's
   access check, editor and parser (overuse 44,656), missed `core_clk` on
   seed 3 at 92.39 MHz and lost seeds 1, 2 and 4 to the time-out. Release
   1.1 therefore gives each variant the order it closed with (9169995):
   the tunnel variant's port 4 shaper stays split, and its worst `core_clk`
   path runs across that split. Not yet tried: planned sites or a zone of
   its own for port 4's shaper and access check, fewer cells in the zones
   of ports 4 and 7 (the shaper's token multiplier in a MULT18X18D, known
   issue 3), and zones that follow the chain of each port's units. router2
   still diverges at 128 tenants (known issue 4). A seed stopped by its
   placement bound or by the time-out is reported as a miss with its cause
   (flow/README.rst section 3.2). The static placer's strict legalisation
   can run without end when a core zone is too full (at 71.8% and 73.3% in
   runs/2026-12-23-zone-fill.md), so the zone check counts slices and
   flip-flop tiles and stops a run above 65%, and a placement still running
   after 90 minutes is stopped. In release 1.0 tunnel seed 2 missed
   `core_clk` at 92.03 MHz against 93.75.
2. **75% packing bar of the 128-tenant build not met.** The check of `make
   flow-growth` on the pack reports of release 1.1 fails for both variants:
   71,332 (tag) and 71,746 (tunnel) logic cells, 85.3% and 85.8% against
   75%, with 206 of 208 DP16KD (runs/2026-12-24-release-1.1.md; aa80dde
   packed to 71,497 and 71,794, runs/2026-12-24-release-aa80dde.md). Before the path cuts
   and per-unit mapping of release 1.0 the tunnel build at 128 tenants packed
   to 67,672 (80.9%). Three attempts were made: the
   unit reworks with synthesis without wide-LUT muxes (90.7% to 80.9% for
   the 64-tenant tunnel variant), the crossbar tuned in its landed
   structure (to 80.1%, runs/ooc-xbar.md runs 20 to 22), and a shared-memory
   crossbar that was specified, reviewed, built and not adopted because it
   saved only 12% of the crossbar's cells and missed 125 MHz
   (runs/2026-12-22-xbar-shared-memory.md). The first release run reached
   80.1% (tunnel) and 79.6% (tag) against the plan's 66%, and release 1.0,
   with the path cuts and per-unit mapping that closed `core_clk`, 83.6% and
   83.1%.
3. **Sizes above the estimates.** Crossbar 23,080 logic cells and 136 DP16KD
   (7,400 LUTs, 128 RAMs; runs/ooc-xbar.md run 22), shaper 1,711 logic cells
   and 2 DP16KD per copy (600 and 1; 1,895 logic cells and 4 DP16KD at 128
   tenants out of context, runs/2026-12-23-shaper-128.md), SRAM
   controller 3,514 and 6 DP16KD (2,500 and 4;
   runs/2026-12-22-sram-controller.md), access check 988 (700) and editor
   958 (900) in the tunnel variant (runs/area-core-units.md). The shaper's
   token multiplier takes about 150 positions per copy; a MULT18X18D would
   save most of them, but the requirements' budget counts no multipliers.
   Nothing was padded or cut to match.
4. **router2 diverges.** At 80% of the logic cells router2 still fails to
   converge (overuse falls to about 10,000 wires by iteration 11 and then
   rises, runs/2026-12-22-variants.md), and at 128 tenants it fell to 23,515
   overused wires by iteration 7 on tag seed 3 of aa80dde and then rose
   (runs/2026-12-24-routing-trials.md), so the variants route with router1,
   which took 50 to 66 minutes per seed in release 1.0, and 124 minutes
   for tag seed 1 (known issue 1).
5. **Earlier bitstreams.** Before `flow/route_globals.py`, nextpnr left
   `core_clk`, `tx_clk` and the PLL reference unrouted with no message, so
   the bitstream of the first full-size run (runs/2026-12-21-first-pnr.md,
   run 8) would not have worked (runs/2026-12-22-shell-reset.md).
6. **STALLED cannot be produced from the pins.** Lost-clock detection (0.64 us)
   always ends a frame as PORT_DOWN before the stall timeout (2.73 us). The
   top-level bench forces the RX FIFO output low to test it, in the
   `errors` case and for the attacker's stalled frames of the full-length
   run (one in every 128 of its frames).
7. **Ports 6 and 7.** Their receive clocks reach the clock network through
   general routing, which each variant routes again. `make flow-io-budget`
   checks every interface budget, these ports included, against the routed
   delays of both variants: in release 1.0 and in release 1.1 ports 6 and
   7 reach their clock buffers in 0.575 ns in both variants, and every port
   samples inside the RGMII window with one delay setting per port, 0.68 ns
   from its edges (runs/2026-12-23-release-1.0.md,
   runs/2026-12-24-release-1.1.md).
   The check rests on the assumed PHY figures and must be run again on every
   routed pair.
8. **Untested corners.** Copies that reach the editor of a port that is down
   are discarded without a count (specification 4.4.1). The cases
   role_change and enable_change place no SFD within 3 us before to 5.3 us
   after a PORT_CONFIG write, so the model's window for a frame that may
   follow either setting is exercised only by the model tests, and no frame
   crosses an enable write. The `rebase` case's receive reset restarts the
   port's stamps at 0, so a bucket left stale by it would still fill; only
   the core reset there and the shaper unit cases show a stale bucket. The
   per-port setting register in `tie_core` has no unit bench of its own and
   is covered by the top-level cases. The crossbar's drop
   counters are cleared by a core reset, unlike the shaper's; a lost table
   write and a lost commit in one cycle reach ABORTED one cycle apart. The
   crossbar unit cases `reserve_congested` and `reserve_two_frames` cover
   the two cases outside the page budget of the 13-page reserve (a
   congested egress port taking it, and a copy still holding it two frames
   later), and `reader_cycles_per_copy` holds the reader's cycles per copy
   to the allowed figures (23.41 against 24.09 for the 89-byte copy,
   runs/2026-12-23-xbar-reserve-cases.md). All three pass on the committed
   crossbar. In `reserve_two_frames` the copy waits at a busy egress port.
   A wait behind seven transfers at the reader, the cause that section
   4.8.6 names, is not set up, and the crossbar bench still reads internal
   signals of the unit for its drop accounting and free-page check.
9. **Table capacity.** With two ways per bucket and 256 overflow sets of
   four slots the rated capacity is 8,192 entries at a refusal chance of
   1.1e-6 (specification section 3.13), which at 128 tenants is 9 stations
   per tenant and server port in the tag variant and 4 in the tunnel
   variant; seven keys chosen to collide in one bucket exhaust its set.
10. **Assumed interface figures.** The RGMII, SRAM, QSPI and MDIO budgets rest
    on assumed board and device figures, marked in doc/interface_budgets.rst
    and held in the `FIGURES` table of `flow/io_budget.py`.
    nextpnr gives global lines no delay, so the clock network's share of the
    SRAM paths and the global insertion of the two reset lines (about 2 ns)
    are assumed, not routed figures.
11. **Packer pairing on the locked shell.** The packer pairs LUTs and
    flip-flops differently in the variants from the stub run, so
    `flow/lock_shell.py` gives 11 shell flip-flops their data through M and
    keeps core cells out of 22 slices in every seed of both variants. This
    changes the shell's routing in those slices; the placement stays locked.
12. **SRAM bus-driver route on shell J.** On shell J the 36 output enables
    shared one fabric register, whose route to the pads took 4.12 ns in tag
    seed 1 against the 3.8 ns limit (runs/2026-12-22-variants.md). Shell K
    gives every data pin its enable register in its I/O cell
    (runs/2026-12-22-sram-output-enable.md); the figure of shell J stays in
    its record.
13. **Limits of the reset checks.** `scripts/cdc_check.py` follows every
    reset synchronizer output into its own clock and accepts a load there
    only as a reset or where its crossing list gives a reason
    (doc/clocks_resets.rst section 3.5). It also asserts each reset
    request's synchronizers, finds the registers that this clears
    asynchronously, and requires every reader in the same clock to be held
    by the request at once or listed with a reason (section 3.6), and a
    reader that the request holds only through a copy taken on the clock
    edge to be listed as well (section 3.7). `make cdc` reports no error and
    no known miss on the RTL of d4dea26.
    What the checks do not cover: each listed reader rests on a reason found
    by reading the RTL; each reader is judged alone, and what it passes on
    before its copy asserts is not followed; a pin driven by a cleared
    register is not followed; a word taken across clocks at the same edge as
    the copies that decide its read has no structural check. The routes
    on which two mends depend are held by a routed check instead
    (`flow/reset_budget.py`, doc/clocks_resets.rst section 3.8), whose
    limits are in known issue 20.
14. **Full-length run beyond the burst guarantee.** With 128 tenants on
    every port each tenant can burst to every egress port, so the host
    model warns `BURST_LIMIT` on all eight for the full-length run (232,064
    bytes of bursts against an egress queue of 24,576, specification section
    9.5). The run shows every committed rate held
    with paced traffic, not with every tenant's burst arriving at once,
    which no buffer of the device could guarantee for that many tenants.
    At 128 tenants only seed 1 was run. The run reads FWD_FRAMES,
    FWD_BYTES and POLICED of the honest tenants and every counter of the
    attacker; the other counters of the honest tenants and the upper four
    bits of every counter are not read back, while each frame's verdict is
    checked. The lower bound of a tenant over its rate leaves one frame of
    slack, which the verdict-by-verdict check covers. At 64 tenants seeds 1
    and 2 were run (runs/2026-12-22-full-length.md,
    runs/2026-12-23-release-1.0.md).
15. **Register interface findings.** Reading the register file, bridge and
    MDIO master against the specification for doc/interface.rst found: a
    second write to `TBL_CMD`, `CORE_CMD`, `MAC_CMD` or `MDIO_CMD` while the
    first is busy is dropped with no status bit (only `COMMIT` records a
    refusal); `TBL_INDEX` stores and reads back bits 27:26, which the
    specification lists as reading zero; after a write `CORE_RDATA` returns
    the counter value for unit 4 and zero for the others. Each is recorded
    in doc/interface.rst as the device behaves. (A role change during
    traffic that judged a frame under one role and edited it under the
    other was fixed in the core, status above.) The first two lie in the
    shell, whose fix would place the locked shell again; the third is the
    core's answer to a unit-4 write and was left as built. The SRAM
    controller bench's `full_rate_eight_ports` case now checks each port's
    lookup rate against its share while all eight ports are busy, and each
    port's longest wait against `RSP_TIMEOUT` (review row R8). On the RTL of
    3a75dc5 (`tb/unit/sram/run.sh`) it found no fault, with every port
    at 5.208 to 5.212 M lookups a second and no wait above 86 core cycles.
    It still loads every port equally and sends no host command while it
    counts, and its wait bound lies twelve times above the longest wait
    measured.
16. **Shaper engine load at 128 tenants.** The sweep's share of the shaper's
    engine doubles with the tenants. A flood of the shortest uplink frames
    with a valid header takes 94% of the engine with no host command, and
    back-to-back core register commands raise it to 104%, so the queue of
    256 frames fills after about 850 commands (about 1 ms); what the shaper
    does with a full queue is not specified. The engine's cycle counts per
    job, the 0.2 us from SFD to the START leaving the guard and the cycle of
    the descriptor register in the specification's derivations were counted
    from the RTL, not measured (specification sections 4.4.2 and 9.7).
17. **Long receptions.** No stamp arrives while RX_DV is held, so a
    reception longer than about 21,300 bytes on the wire can let a bucket's
    stamp wrap for the other tenants of its port (stated as a limit in the
    specification, section 9.7).
18. **Model and case limits at 128 tenants.** Stations numbered N and
    N + 128 of one tenant and port can share a table bucket, so the rated
    capacity holds only for the configurations of specification section
    3.13. The model treats a frame whose descriptor a core reset dropped
    as lost, while the device counts it in full when the shaper had taken
    its verdict; no case has shown it (runs/2026-12-23-reset-counts.md).
    The site check of the shell record ran inside each seed's own recipe on
    the shell placement and the eight seeds of the release run of aa80dde
    (all 30,152 shell cells on their recorded sites), and in CI on test
    inputs; a moved cell has failed it only on those test inputs.
19. **CI time of the current state not measured on the CI machine.** `.ci/run` of 5375ae9 took
    7 minutes 14 seconds on this machine's 15 cores with nothing beside it,
    and that of 9169995 10 minutes 52 seconds beside the release 1.1 run.
    `.ci/run` of 01d60d7 took
    7 minutes 57 seconds and that of 9781b6a 8 minutes 20 seconds on this
    machine's 15 cores beside two or three place-and-route runs, and `.ci/run` of 0e05894 16 minutes 40 seconds on
    8 of its cores beside nine or ten (runs/2026-12-24-ci-time.md). Before
    the bench and job changes of that record, `make ci` of aa80dde took 33
    minutes and failed there, because a planted shaper fault slowed a
    128-tenant case from seconds to minutes, and CI took 1,341 s for that
    commit. CI reported 407 s for 04518a8, the landing before release 1.1,
    and 1,341 s and 568 s for later landings. `.ci/run` of 549e7ad took 11
    minutes 26 seconds on this machine beside the release run of f75a501;
    the current state has not run on the CI machine.
20. **Limits of the reset mends.** The shell of 7e5f23f mends every fault
    that reading the shells of d4dea26 and 16b0838 found: a torn word loaded
    under `rd_valid`, a counter read ending without the error bit and with a
    cleared word when the domain reset reaches its `host_clk` synchronizer
    late (the MAC bench fails the unit of d4dea26 at routes of 40 and 80 ns),
    the previous word returned when the receive clock stops between
    acknowledge and capture, a frame set to discard by a core reset of one
    or two core cycles, an idle port's TX_ER frame when the core reset
    reaches the transmit side's hold late (every route of 24 ns or more on
    the FIFO of d4dea26), and the previous read's word returned without the
    error bit when a domain reset returned the acknowledge toggle from 1 to
    0 (the MAC bench, with a read of the byte counter before each swept read,
    fails the handshake of d58ba59 at routes of 80 ns).
    What stays open: the bounds of the routed check (56.00 ns for the
    counter reads, 67.33 ns for the transmit hold) rest on allowances that
    no tool here gives, 1 ns per flip-flop passed, 2 ns of insertion skew
    between two primary clock networks and 0.5 ns per LUT on a late path;
    the counter read's bound comes from counting host cycles, because no
    simulation tears a captured word; the transmit hold's bound takes
    `core_rst` to last at least three host cycles, read from `clock_reset`
    and not checked by a test; the MAC bench shows the hold with that
    shortest reset (6 core cycles) at routes up to 64 ns, and a probe of it
    lost the frame after the release with a 3-cycle reset, shorter than the
    device makes, at routes of 72 and 80 ns. The routed figures of the
    shell placement are a few ns (largest lateness 4.47 and 6.46 ns).
