# Release run of f75a501 on the shell of d4dea26

## Shell

d4dea26 mends two faults of the locked shell. At a core reset the TX
FIFO's frame-ready synchronizer was cleared at once while the started
count and `frame_ready` were cleared from `fifo_hold` one `tx_clk` edge
later, so `frame_ready` compared a cleared count with a live one and an
idle port sent seven 0x55, the SFD and one byte time with TX_ER, counted
in TX_UNDERRUNS. A MAC counter read took its word at the same `host_clk`
edge as the copies of the domain reset that decided it, so a reset that
cleared the captured word just before that edge and reached the
synchronizer just after it ended the read with no error bit and a cleared
word. The synchronizer is now reset from `fifo_hold`, no frame starts
while `fifo_hold` is high, `wr_used` subtracts two registers cleared on
one edge, and the counter word is taken one edge after the done pulse and
decided from a sample of the reset one edge later.

Checks that fail on the RTL before d4dea26 (c17685f) and pass on it:

| Check | Before | After |
|---|---|---|
| `core_reset_idle`, `core_reset_busy` (tb-ci, both variants) | 4 failed: every idle port sends a TX_ER frame, TX_UNDERRUNS 0 then 1 | 4 passed |
| MAC bench, counter read with the synchronizer reset 2 ns late (225 reads a side) | 2 failed: reset 0.1 to 2.0 ns before the done edge ends with error 0, value 0 | passed, 202 with the error bit, 23 with the whole value, longest 8 host cycles |
| MAC bench, core reset swept across the frame-ready crossing (160 runs) | idle-port frame in 159 of 160 runs | passed; a planted fault without the start gate is caught |
| `make cdc`, third rule (a reader held through a clocked copy) | 48 readers per variant, `frame_ready` among them | 0 errors: 1,588 (tag) and 1,614 (tunnel) crossings |

`make flow-shell-record FLOW_RECORD_COMMIT=d4dea26` took 8 min 31 s with
shell seed 2. The shell netlist grew from 26,798 to 27,448 cells and the
placement from 30,199 to 31,009 shell cells. The release run placed the
shell again, equal to the record:

| Clock | Target | Fmax |
|---|---|---|
| core_clk | 93.76 | 123.99 |
| rgmii_rxc[0..7] | 125.00 | 153.30 to 186.43 |
| tx_clk | 125.00 | 155.93 |
| sram_clk | 125.00 | 141.66 |
| host_clk | 50.00 | 60.77 |

56 crossing pairs, 0 errors; 44 interface budget rows, every margin
positive.

## First attempt: every seed stopped in lock_shell

`make -k release` of b27003c, started at 01:45, stopped all eight seeds
after 0.6 minutes:

```
lock_shell: ERROR: shell cell $gbuf$rgmii_rxc[5]$TRELLIS_IO_IN was put at X123/Y46/RDCC1 before placement, saved at X123/Y46/RDCC6
lock_shell: ERROR: shell cell $gbuf$rgmii_rxc[7]$TRELLIS_IO_IN was put at X123/Y46/RDCC4 before placement, saved at X123/Y46/RDCC1
lock_shell: ERROR: shell cell $gbuf$u_shell.sram_rd_clk was put at X123/Y46/RDCC6 before placement, saved at X123/Y46/RDCC9
```

nextpnr's packer binds each global's DCCA to the nearest free DCC in the
order of the globals' fanout, and three globals that share the DCC tile
X123/Y46 were ordered otherwise with the core than with the stub. The run
was stopped. f75a501 moves such a DCCA to its saved slot before placement
(failing if that slot is taken), and gives the block RAM plan the rows of
the new shell: its overflow-way RAMs lie in row 70 on the right, which
left port 7 two sites short, so port 7's ingress buffer and queue index
take row 82 beside the middle and port 4's ingress buffer moves left of
the middle column. Tag and tunnel seed 1 on the stopped run's build then
locked 31,009 shell cells with the three buffers moved, planned all 176
core block RAMs and passed the zone check (fill 38.4% to 52.6%) before
`FLOORPLAN_EXIT` ended them. The buffer move's error path has not been
seen to fail.

## Seeds

| Variant | Seed | Ended | core_clk (93.76) | rgmii_rxc | tx_clk | sram_clk | host_clk | Hold | Crossings | Shell sites |
|---|---|---|---|---|---|---|---|---|---|---|
| tag | 1 | stopped in placement after 90.0 minutes, bound 90.0 |  |  |  |  |  |  |  | not placed |
| tag | 2 | finished after 112.7 minutes | 109.91 | 169.38 to 208.64 | 159.59 | 171.91 | 83.46 | 0 | 56 pairs, 0 errors | 0 differences |
| tag | 3 | finished after 182.1 minutes | 96.03 | 169.20 to 197.86 | 159.49 | 168.46 | 81.27 | 0 | 56 pairs, 0 errors | 0 differences |
| tag | 4 | finished after 188.7 minutes | 109.35 | 169.66 to 210.00 | 159.59 | 175.22 | 84.63 | 0 | 56 pairs, 0 errors | 0 differences |
| tunnel | 1 | finished after 158.1 minutes | 105.03 | 163.67 to 203.05 | 159.80 | 177.87 | 81.56 | 0 | 56 pairs, 0 errors | equal to the record; not compared, no tag placement |
| tunnel | 2 | finished after 217.3 minutes | 109.34 | 169.38 to 198.61 | 160.13 | 168.01 | 81.77 | 0 | 56 pairs, 0 errors | 0 differences |
| tunnel | 3 | stopped by hand in routing after 215.8 minutes, 4,717 arcs left |  |  |  |  |  |  |  | 0 differences |
| tunnel | 4 | finished after 150.7 minutes | 105.33 | 171.56 to 206.14 | 159.97 | 177.71 | 82.68 | 0 | 56 pairs, 0 errors | 0 differences |

All frequencies in MHz. `make -k release` of f75a501 from a clean checkout
started at 02:06 on 26 December on one machine of 15 cores, eight seed runs
side by side, the simulations beside them; the seeds started at 02:14.
Tools: Yosys 0.69, nextpnr-ecp5 0.11. Tag seed 1, then the committed
seed, entered strict legalisation at 02:26 and stayed there until its
bound; the other seven left it. Tunnel seed 3 was stopped by hand at
05:49, 24 minutes before its time-out, with 4,717 arcs left and gaining
about 200 a minute, so that this record could land. The run ended at
05:51 with status 2: the stages of the committed seed 1 failed, and
`flow-seeds` failed on it.

fd1387d commits seed 4, which met every clock in both variants. The
committed-seed stages were run on the release build with that order while
the last seeds routed, and `make -k flow-release FLOW_SEEDS="4 1 3 2"` at
05:52 remade nothing else and exited with 0:

```
shell placement: pass, clock crossings pass
tag:
  seed 4    pass worst core_clk 109.35 of 93.76 MHz, hold violations 0, clock crossings pass
  seed 1    miss, no timing summary: stopped in placement after 90.0 minutes, bound 90.0
  seed 3    pass worst core_clk 96.03 of 93.76 MHz, hold violations 0, clock crossings pass
  seed 2    pass worst core_clk 109.91 of 93.76 MHz, hold violations 0, clock crossings pass
tunnel:
  seed 4    pass worst core_clk 105.33 of 93.76 MHz, hold violations 0, clock crossings pass
  seed 1    pass worst core_clk 105.03 of 93.76 MHz, hold violations 0, clock crossings pass
  seed 3    miss, no timing summary: ended with status -15 in routing after 215.8 minutes
  seed 2    pass worst core_clk 109.34 of 93.76 MHz, hold violations 0, clock crossings pass
io_budget: 87 rows checked, every margin positive
```

| Stage | Result |
|---|---|
| `flow-compare` (seed 4) | 31,009 shell cells placed alike in both variants, 0 differences |
| `flow-compare-seeds` | seeds 2, 3 and 4: 31,009 shell cells alike in both variants; seed 1 not compared, no tag placement |
| `flow-io-budget` (seed 4) | 87 rows, every margin positive; RGMII receive sample window -0.632 to 0.740 ns after RXC |
| bitstreams | `tie_top.bit` of both variants packed from seed 4 |
| placement pictures | runs/2026-12-26-release-1.4-tag.png and runs/2026-12-26-release-1.4-tunnel.png (seed 4) |

On that build, tag seed 1 with the carry chains' LUTs also left to the
placer, and with the zones of ports 4 and 7 widened to x 40, each left
strict legalisation within 16 minutes of its start (trials outside the
flow, stopped at their 75-minute limit in routing).

## Simulations and model

| Target | Result |
|---|---|
| `tb-full` | `attack` passed in both variants (2,930 s tag, 2,862 s tunnel), 762 of 762 honest tenants held, 1,024 rows held, the attacker within its rate and burst on every port; rate tables equal byte for byte to runs/2026-12-23-full-length-128-rates-tag.txt and -tunnel.txt |
| `tb-coverage` | 50 passed, line coverage of rtl/ 95.7% (3,172 of 3,315 lines, target 90%) |
| `tb-icarus-x` | four-state run passed in both variants |
| `tb-netlist` | smoke case on the synthesized netlists passed in both variants |
| `model` | safety 7,281,301 states, liveness 1,147,616 states, no error; every planted protocol fault gave its counterexample |

## Shell faults found after d4dea26

Cases worked through the shell of d4dea26 with unequal reset routes (Icarus,
delays on named nets) found the same causes in four more places, listed
as README known issue 20. a964782 mends them:

| Case | d4dea26 | a964782 |
|---|---|---|
| TX prefetch loads its word under `rd_valid`, which a core reset clears 0.4 ns later at some bits (sweep of 4,001 reset times) | 7 torn frames without TX_ER | 0 |
| RX skid register, same (7,981 reset times) | 71 entries out of order | 0 |
| counter read, reset late at the synchronizer | bad reads from 21 ns | none up to 60 ns; from 60.2 ns the previous read's word returns without the error bit |
| counter read, receive clock stopped after the acknowledge | previous read's word, no error bit (80 of 1,201) | 0 |
| core reset of 1, 2, 3 core cycles (1,601 reset times each) | 38, 17, 0 failed | 0, 0, 0 |
| longest read, extreme toggle routes | 11 host cycles | 10 (bound 10) |

An idle-port frame at a core reset remains in both when the core side's
clear of the ready count reaches the transmit synchronizer about two
`tx_clk` cycles before the transmit side takes its hold (2 of 33 reset
phases at 16.5 ns, none at 16.0 ns).

The shell of a964782 was placed with all four shell seeds
(`flow-shell-record` and the same stage in its tree):

| Shell seed | tx_clk (125) | rgmii_rxc worst | core_clk | Block RAM plan |
|---|---|---|---|---|
| 2 | 103.79 | 145.50 | 120.66 | port 3 one site short in row 70 |
| 1 | 101.52 | 107.23 (port 4) | 108.78 | fits |
| 3 | 112.97 | 123.70 (port 4) | 118.58 | port 2 short in row 82 |
| 4 | 113.57 | pass | 124.27 | port 2 short in row 82 |

The worst `tx_clk` path of seed 2 runs from MAC 4's `tx_read_index` to its
counter RAM at row 20 and back to `tx_capture`, 8.88 ns of routing; the
captures that lost their reset no longer share slices with the counter's
other registers. adde097 reverts a964782, so main keeps the shell of
d4dea26 until that shell is placed again.

## Not done

`make release` of fd1387d itself was not run from a clean checkout; the
committed-seed stages rest on the seed order entering no stage's stamp.
The DCC move's error path (a saved slot held by another cell) has not been
seen to fail. No ECO of the locked shell was made; the shell was placed
again, so there is no ECO script or patch. The trials of the two zone
rules on tag seed 1 stopped at their 75-minute limit in routing, before
any timing figure.
