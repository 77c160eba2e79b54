# Registers cleared asynchronously and read outside their reset

## Fault

A receive reset (SOFT_RESET bit n or the supervisor hold of port n) rises
at a `host_clk` edge. In `mac_rx_fifo`, `u_rx_at_core` and `u_core_hold`
asserted at once and cleared `rx_valid`, `rx_entry` and the skid pair
through their asynchronous reset, between `core_clk` edges. `rx_guard` is
not in that reset and samples the two outputs on every edge, hearing of the
reset only through `port_down` two cycles later. A clear that reaches the
19 flip-flops across an edge lets the guard take an END with FCS_BAD,
RX_ERROR or TOO_LONG cleared, or an IDLE stamp as a START. A simulator
clears the registers on one event, so no testbench showed it.

Reading the check's report found the same form in three more places:
`tx_ready` toward the editor under a transmit reset, the TX FIFO's
`entry`, `entry_valid` and `frame_ready` toward `rgmii_tx` under a core
reset, and `rgmii_tx`'s own `discard`.

## Fix

Commit 1d34673 clears those registers on their reader's clock edge from a
copy of the hold taken one edge after it asserts (`hold_q` in both FIFOs,
`fifo_hold` now a `tx_clk` register). `drop_rest` reads that copy and is set
only when the frame goes on past the edge, which mends the known miss in
which a last entry taken as `core_hold` asserted marked the next frame for
dropping.

`scripts/cdc_check.py` gained the rule of clocks and resets section 3.6.
For each reset request it asserts every synchronizer behind it, finds the
registers then cleared asynchronously, and requires every reader of the same
clock to be held by the request or to match a listed reason.

## Second fix

The first checker run on 1d34673 still listed the two older faults of the
shell as known misses, now under both rules: the counter read, whose logic
took `rx_down` and the handshakes' `src_done` between `host_clk` edges, and
the RX FIFO admission, whose `cut`, `frame_event` and `end_refused` took the
write hold and `wr_full` between `rx_clk` edges. Commit d4bb20c makes the
counter read decide from copies taken on the `host_clk` edge (the counter
word is kept only when the copies one edge later show no reset), and gives
every FIFO a `wr_ready` and full flag that change on the write clock's edge.
The longest counter read in `tb_mac` went from 6 to 7 host cycles against
the bound of 10.

## Runs

`python3 scripts/cdc_check.py` on the whole design, both variants, with the
new checker. The tree before the fix was the checkout of 82259c2 with the
checker of 1d34673 copied in.

| RTL | Variant | Crossings listed | Errors | Known misses |
|---|---|---|---|---|
| 82259c2 (before) | tag | 852 | 256 | 128 |
| 82259c2 (before) | tunnel | 862 | 256 | 128 |
| 1d34673 | tag | 836 | 0 | 128 |
| 1d34673 | tunnel | 846 | 0 | 128 |
| d4bb20c | tag | 828 | 0 | 0 |
| d4bb20c | tunnel | 838 | 0 | 0 |

Lines from the run on 82259c2, one per kind (each repeated for every port
and every request that clears the register):

```
ERROR unlisted crossing asynchronous clear -> core_clk: u_core.g_port[0].u_guard.entry <- u_shell.g_mac[0].u_mac.u_rx_fifo.rx_entry (cleared on a reset requested by u_shell.u_clock_reset.rx_request[0], read outside that reset)
ERROR unlisted crossing asynchronous clear -> core_clk: u_core.g_port[0].u_editor.fifo_read_ptr <- u_shell.g_mac[0].u_mac.u_tx_fifo.tx_ready (cleared on a reset requested by u_shell.u_clock_reset.tx_request, read outside that reset)
ERROR unlisted crossing asynchronous clear -> tx_clk: u_shell.g_mac[0].u_mac.u_tx.state <- u_shell.g_mac[0].u_mac.u_tx_fifo.frame_ready (cleared on a reset requested by u_shell.u_clock_reset.core_request, read outside that reset)
```

The 128 known misses on 1d34673 are the two older faults of the shell,
each reported under both rules: the counter read (`rx_down` as a level,
`src_done` cleared by a receive or transmit reset) and the RX FIFO
admission (`u_wr_hold` as a level, `wr_full` cleared by a core reset).
The `drop_rest` miss is gone. On d4bb20c none is left, and the list of
known misses is empty.

## Cases

`python3 scripts/cdc_check.py --cases tests/cases/cdc`: 28 passed, 0 failed.
The four new cases, run with the checker of 82259c2 and of 1d34673:

| Case | Checker of 82259c2 | Checker of 1d34673 |
|---|---|---|
| `cleared_read_outside.sv` | exit 0, 0 errors | exit 1, `taken <- out_valid` cleared by `port_rst` |
| `cleared_read_mended.sv` | exit 0 | exit 0 |
| `port_down_from_tx.sv` | exit 0, 0 errors | exit 1, `u_port_down_sync.stage <- u_clock_reset.tx_request` |
| `delay_swapped.sv` | exit 0, 0 errors | exit 1, `u_delay.MOVE <- u_stepper.direction` |

`port_down_from_tx` wires a transmit request into the receive reset that
feeds `port_down`, which the old entry (any register of `clock_reset`)
accepted. `delay_swapped` swaps MOVE and DIRECTION, which the old entry (any
`delay_stepper` register into any DELAYF pin) accepted.

## Shell placement

The shell changes, so its record is made again from the changing commit
with `make flow-shell-record FLOW_RECORD_COMMIT=<commit>`, which places the
shell with that commit's flow. Each placement below is of the same stub
design and differs only in the shell RTL or the seed.

| Shell of | Seed | core_clk | rgmii_rxc, lowest | tx_clk | sram_clk | host_clk | Result |
|---|---|---|---|---|---|---|---|
| 1d34673 | 1 | 106.21 | 138.56 | 139.70 | 145.94 | 72.50 | every clock met |
| d4bb20c | 1 | 127.68 | 124.77 (port 4) | 131.42 | 140.33 | 70.03 | rgmii_rxc[4] missed |
| d4bb20c | 3 | 131.63 | 126.69 | 122.32 | 147.43 | 67.26 | tx_clk missed |
| d4bb20c | 2 | 116.65 | 133.96 | 131.41 | 152.79 | 65.36 | every clock met |

Figures are MHz against 93.76 (core_clk), 125 and 50. The miss of seed 1
is one path of MAC 4's counter read:

```
clk-to-q  0.40  0.40 Source u_shell.g_mac[4].u_mac.u_counters.rx_read_index_TRELLIS_FF_Q.Q
routing   2.68  3.08 Net u_shell.g_mac[4].u_mac.u_counters.rx_read_index[0] (119,53) -> (118,27)
routing   2.27  5.53 Net u_shell.g_mac[4].u_mac.u_counters.rx_table.0.5_DO[0] (118,27) -> (123,54)
routing   2.31  8.02 Net u_shell.g_mac[4].u_mac.u_counters.rx_word[20] (123,54) -> (120,17)
0.75 ns logic, 7.26 ns routing
```

The four MACs of the right side share one region, and the placer spread
MAC 4 over rows 11 to 55 of it. Seed 2 was kept (`FLOW_SHELL_SEED`,
6c09dd2); its 44 interface budget rows were all positive and its 56
crossing pairs had 0 errors. A region for each MAC was not tried.

## Other checks

On 1d34673 and again on d4bb20c: `make lint` (both variants clean),
`make unit-mac` (17 passed), `make unit-shell`, `make tb-ci` (45 passed,
the `domain_resets` and `sram_reset` cases among them), `make faults`
(12 passed). On d4bb20c also `make unit-sram` (13 passed) and the MAC
bench's planted faults (5 of 5).

## Not checked

The check judges each reader alone and trusts the reason of each listed
entry, which was found by reading the RTL. It does not follow a pin driven
by a cleared register. No simulation shows a clear between edges.
