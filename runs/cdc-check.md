# Clock-crossing check and I/O probe

## Runs

`scripts/cdc_check.py` elaborates `tie_top` with `read_slang`, runs `proc`,
`flatten` and `memory -nomap` in yosys, and checks the flat netlist. It was
run on its bad inputs with `python3 scripts/cdc_check.py --cases
tests/cases/cdc`, and on the whole design, both variants, with
`python3 scripts/cdc_check.py --files LIST`. `flow/files.f` did not yet list
the SRAM controller (`sram_arbiter`, `overflow_ways`, `sram_phy`,
`sram_ctrl`) and still named `shaper_mult.sv`, which had been renamed
`shaper_multiplier.sv`, so LIST was `flow/files.f` with those two changes.
The SRAM controller was being written during these runs. Tools were Yosys
0.69 and nextpnr-ecp5 0.11.

With the committed `flow/files.f` the check fails as it should:

```
cdc_check: ERROR yosys failed (.../tie_top_1.log): error: 'rtl/core/shaper_mult.sv': No such file or directory | ERROR: Bad command
```

## Bad inputs

Every case in `tests/cases/cdc/cases.txt` gave its expected exit status and
message, 19 passed and 0 failed. The first run of the check on a bad input
was `raw_crossing.sv`, a flip-flop in one clock sampling a flip-flop in
another, and the check failed on it with exit status 1:

```
cdc_check: ERROR unlisted crossing a_clk -> b_clk: raw_crossing.q <- a_reg
cdc_check: 0 crossings listed (none), 1 errors
```

The cases and the errors they produced are listed below.

| Case | Error reported |
|---|---|
| `raw_crossing.sv` | unlisted crossing a_clk -> b_clk |
| `bus_into_sync.sv` | a multi-bit synchroniser |
| `logic_before_sync.sv` | logic in front of the synchroniser, for each of the two sources |
| `reset_release.sv` | asynchronous ALOAD from another domain |
| `sync_fanout.sv` | first synchroniser stage u_sync.stage drives logic |
| `gated_clock.sv` | clock comes from a register, not from a pin or a PLL |
| `latch.sv` | a latch, which has no clock edge to check against |
| `opaque_cell.sv` | cell of type mystery is not understood |
| `dual_clock_ram.sv` | RAM read in b_clk of contents written in a_clk |
| `bad_netlist.json` | netlist could not be parsed |
| missing netlist | netlist is missing |
| yosys not on the path | yosys not found |
| `timing_over.log` | routed delay 11.02 ns is not below 10.67 ns |
| `timing_unknown_clock.log` | clock spare_clk is not a known domain |
| `timing_sram_phase.log` | sram_rd_clk to sram_clk needs --sram-rd-phase |
| `timing_unparsed.log` | unparsed timing line |
| `timing_empty.log` | no cross-domain delays |

`good_crossing.sv` (a toggle through `sync_bits`, resets through
`reset_sync`) and `timing_good.log` pass. The good case first failed,
because its data input pin was sampled by a flip-flop without a
synchroniser, which the check rightly reported. The case now makes its data
from a register.

The check was also seen to catch a fault in the real design. In a copy of
`core_bridge.sv` the request toggle bypassed `u_request_sync`, and the check
reported ten unlisted crossings from `request_toggle` into `core_clk`
registers (`creg_valid`, `request_seen`, `waiting` and others).

## Whole design

Every crossing found is one line of the output, and each is judged by its
method. The counts of the last run are listed below. An earlier run of the
tag variant, made while the SRAM controller still took its reset into
`core_clk` through a `reset_sync`, counted one more reset and one less
two-flop crossing. The variants differ only in the
configuration copy of the local and peer MAC, which the tag core does not
read, so those registers are removed.

| Method | Tag | Tunnel |
|---|---|---|
| two-flop | 52 | 52 |
| reset | 164 | 164 |
| gray pointer | 72 | 72 |
| RAM read | 32 | 32 |
| held data | 58 | 60 |
| independent bits | 18 | 18 |
| logic in front, listed with reason | 4 | 4 |
| DELAYF control | 120 | 120 |
| phase | 1 | 1 |
| total | 521 | 523 |

Both variants fail with the same four errors, all in the SRAM controller:

```
cdc_check: ERROR unlisted crossing sram_clk -> core_clk: u_shell.u_sram_ctrl.u_accept_at_core.stage <- u_shell.u_sram_ctrl.holdoff_count (logic in front of the synchroniser)
cdc_check: ERROR unlisted crossing sram_clk -> core_clk: u_shell.u_sram_ctrl.u_accept_at_core.stage <- u_shell.u_sram_ctrl.loaded (logic in front of the synchroniser)
cdc_check: ERROR unlisted crossing sram_clk -> host_clk: u_shell.u_sram_ctrl.u_ready_at_host.stage <- u_shell.u_sram_ctrl.holdoff_count (logic in front of the synchroniser)
cdc_check: ERROR unlisted crossing sram_clk -> host_clk: u_shell.u_sram_ctrl.u_ready_at_host.stage <- u_shell.u_sram_ctrl.loaded (logic in front of the synchroniser)
```

`accepting` is `loaded && (holdoff_count == 0)`, decoded from a down counter
and sent unregistered into two synchronisers. When the counter steps from 2
to 1 its bits can pass through 0 for a moment, and the synchroniser in
`core_clk` or `host_clk` can take that glitch, so `lk_req_ready` or STATUS
bit 13 can rise for one cycle during the hold-off. The fix is a register on
`accepting` in `sram_clk` in front of both synchronisers. That was tried in a
copy under `build/` and is not applied, because the unit belongs to the SRAM
controller.

| Build | Errors | Crossings listed |
|---|---|---|
| SRAM controller as written, tunnel | 4 | 523 |
| copy with `accepting` registered, tunnel | 0 | 525 |

The crossing list in the script also holds the `port_down` synchroniser of
`core_sync`, whose input is the `host_clk` reset request ORed with the
power-on and lock-loss reset. Each input of the OR changes only between
resets, so it is listed with that reason and not as a fault.

## Probe of the I/O and crossing delays

The full design has not been placed and routed yet, so a probe was. It holds
`clock_reset` and the eight `rgmii_mac` units on their own pins from
`constraints/tie_top.lpf`, with each port's receive entries looped into its
transmit FIFO. It was synthesized with `synth_ecp5` and placed and routed
with `nextpnr-ecp5 --85k --package CABGA756 --speed 8 --placer static --seed
1` and a post-route script that printed the routed delay of every net sink.
The probe is not kept. Every clock passed:

```
Info: Max frequency for clock                   'core_clk': 162.05 MHz (PASS at 93.76 MHz)
Info: Max frequency for clock                     'tx_clk': 188.68 MHz (PASS at 125.00 MHz)
Info: Max frequency for clock 'rgmii_rxc[6]$TRELLIS_IO_IN': 182.48 MHz (PASS at 125.00 MHz)
```

`python3 scripts/cdc_check.py --timing` passed the probe's log with 49 clock
pairs and 0 errors. The largest delay of each kind of pair is listed below.

| Pair | Largest delay | Bound |
|---|---|---|
| host_clk to rx_clk | 4.15 ns | 8.00 ns |
| core_clk to rx_clk | 3.20 ns | 8.00 ns |
| rx_clk to core_clk | 1.84 ns | 10.67 ns |
| core_clk to tx_clk | 1.20 ns | 8.00 ns |
| tx_clk to core_clk | 1.57 ns | 10.67 ns |
| host_clk to core_clk | 1.93 ns | 10.67 ns |
| core_clk to host_clk | 2.15 ns | 20.00 ns |
| ref_clk to rx_clk, reset | 4.59 ns | 8.00 ns |

The host_clk to rx_clk figures run into the DELAYF controls, which nextpnr
times as inputs of the receive I/O cell. The routed pad-to-DCCA delay of the
receive clocks was 0.25 ns on ports 0 to 5, 0.82 ns on port 6 (GR_PCLK2_0)
and 0.60 ns on port 7 (GR_PCLK2_1). From the DCCA on, nextpnr gives the
primary network zero delay. Each receive data pin had 0.05 ns to its I/O
cell and 0.10 ns to the IDDRX1F, and each transmit pin 0.10 ns from its
ODDRX1F. The longest route from a `host_clk` register to a pin was 5.55 ns.
These figures are used in `doc/interface_budgets.rst`.

## Not checked

The placed and routed full design has not been run through
`cdc_check.py --timing`, so no crossing of the SRAM controller has a routed
figure, and the sram_rd_clk to sram_clk transfer has none. The probe's
placement of the MAC is not the locked shell's. The check is structural and
does not prove that held data is sampled only after its toggle, or that a
pointer is gray coded. Hold time and the insertion delay of the primary clock
network are not reported by nextpnr-ecp5.

## Reset outputs read as data

The check used to accept a `reset_sync` output used as data in its own clock,
because that output is a register of the destination domain and the crossing
search sees no crossing there. The SRAM status first reached the register file
that way. The check now forces every reset output to its asserted level and
evaluates what it reaches (doc/clocks_resets.rst section 3.5). These runs were
made on the RTL of 3a75dc5 with the same tools.

Five bad inputs were added. The check before this change, run on them with
`python3 scripts/cdc_check.py --sv ...`, passed three of the four bad ones:

```
== old checker: reset_as_status
cdc_check: 4 crossings listed (3 reset, 1 sync), 0 errors
exit 0
== old checker: reset_copy_as_data
cdc_check: 1 crossings listed (1 reset), 0 errors
exit 0
```

With the change all 24 cases give their expected status and message, and the
check fails on the bad inputs, for example:

```
cdc_check: ERROR unlisted crossing reset assertion -> b_clk: reset_as_status.read_data <- u_a_rst_at_b.chain (reset output used as data)
cdc_check: ERROR unlisted crossing reset assertion -> b_clk: reset_as_status.request <- u_a_rst_at_b.chain (reset output used as data)
cdc_check: 4 crossings listed (3 reset, 1 sync), 2 errors, 0 known misses
```

| Case | Before | After |
|---|---|---|
| `reset_uses.sv`, async, sync and stretched resets and a synchronised status | exit 0 | exit 0 |
| `reset_as_status.sv`, reset output read as a status bit and as a hold | exit 0 | reset output used as data |
| `reset_copy_as_data.sv`, stretched reset read as data | exit 0 | reset output used as data |
| `reset_to_pin.sv`, reset output on a pin | exit 0 | reset output drives a pin |
| `reset_other_domain.sv`, reset output sampled in another clock | unlisted crossing | the same, with reset output used as data |

The check was also run on the tree of the commit before decd564, whose
`sram_ctrl` took `sram_rst` into `host_clk` through a `reset_sync`. It
reported 27 register-file registers read from that output (`bus_rdata`,
`channel`, `tbl_busy`, `commit_pending` and others), for example:

```
cdc_check: ERROR unlisted crossing reset assertion -> host_clk: u_shell.u_reg_file.bus_rdata <- u_shell.u_sram_ctrl.u_sram_rst_at_host.chain (reset output used as data)
```

Its other 1,346 errors were 1,304 loads of `core_rst` read as data in the
core, which then took the reset without the unit copies, 36 crossings from
the SRAM data pins, which the check reads through their buffers only from
f332aa1 on, one from the read capture in `sram_rd_clk` of the pin logic of
that time, and five list entries that name later structures. That tree was
not judged further.

On the current design `make cdc` passed. The counts are listed below.

| | Tag before | Tag after | Tunnel before | Tunnel after |
|---|---|---|---|---|
| crossings listed | 495 | 563 | 497 | 565 |
| of which reset levels with a reason | 0 | 68 | 0 | 68 |
| known misses (registers) | 0 | 56 | 0 | 56 |
| errors | 0 | 0 | 0 | 0 |
| bad-input cases | 19 | 24 | 19 | 24 |

```
cdc_check: reset outputs 219 (17 copies), loads 10429 resets, 657 held while asserted, 0 synchronised, 1597 read as data
cdc_check: 565 crossings listed (120 delay, 72 gray, 53 held, 18 independent, 68 level, 4 logic, 25 ram, 150 reset, 55 sync), 0 errors, 56 known misses
```

The 68 reset levels are the write enables of the 24 `async_fifo` RAMs and the
SRAM answer RAM, the core side of `core_bridge` reading `core_rst`, the
counter reads reading the transmit reset, and the SRAM OE_n register taking
`pin_oe_n`. Each is listed with its reason. The 56 known misses are three
faults of the locked shell, found by reading the RTL that the check pointed
to and not reproduced in simulation: `rx_down` in the counter reads,
`cut` and `end_refused` of `rgmii_rx` reading the RX FIFO hold, and
`drop_rest` of `mac_tx_fifo` reading `core_hold`. Each reason is in the
script and in the clock and reset plan.

The lists were seen to fail on the full tunnel netlist. Without the `rx_down`
entry the check gave 32 errors. Without the `core_bridge` entry it gave 9.
With an extra known miss that matches nothing it failed with:

```
cdc_check: ERROR known miss mac_counters.u_rx_down.chain -> lost_clock.* matches no crossing
```

Not checked: a register that copies a reset on the clock edge
(`unit_reset`, `core_rst_near`) takes the assertion through one stage, and
registers cleared asynchronously whose outputs are read outside their reset
also change between edges. Neither is followed.
