# Out-of-context timing of the MAC and the receive clock supervisor

## Runs

`rgmii_mac` and `lost_clock` were each synthesized and placed and routed
alone with `make -C tb/unit/mac ooc`. That target runs `synth_ecp5` and then
`nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --placer
static --seed 1`, with the clocks of `tb/unit/mac/ooc_clocks.py` a third above
their own: `rx_clk` and `tx_clk` at 167 MHz, `core_clk` at 125 MHz and
`host_clk` at 67 MHz. Seeds 2 and 3 were run by hand with the same commands.
Tools were Yosys 0.69 and nextpnr-0.11.1.

Out of context nextpnr refuses the I/O cells, because they have no pad:

```
ERROR: DELAYF 'g_rx_pin[4].u_delay' must be connected directly to top level input or output
```

The run therefore reads `tb/unit/mac/ooc_io_cells.sv`, which replaces
IDDRX1F, ODDRX1F and DELAYF by fabric flip-flops and a gate. Paths inside the
I/O cells and the RGMII pin budget are not covered by these figures.

## Results

The receive clock misses its target. The figures after routing are listed
below, seed 1 first.

| Build | rx_clk | tx_clk | core_clk | host_clk |
|---|---|---|---|---|
| first version, cut decided from `wr_ready` | 119.45 FAIL | 194.06 | 128.37 | 238.15 |
| as committed, seed 1 | 157.46 FAIL | 190.88 | 153.09 | 253.23 |
| as committed, seed 2 | 148.24 FAIL | 194.02 | 153.44 | 219.30 |
| as committed, seed 3 | 142.94 FAIL | 195.39 | 143.02 | 237.47 |
| proposed FIFO change, seed 1 | 206.57 | 194.82 | 183.02 | 206.19 |
| proposed FIFO change, seed 2 | 205.72 | 186.57 | 180.73 | 225.73 |
| proposed FIFO change, seed 3 | 189.72 | 188.96 | 186.88 | 233.10 |

`lost_clock` for eight ports reaches 289.27 MHz on `host_clk` against 67 MHz.

Some lines of the committed run report:

```
Info: Max frequency for clock   'core_clk': 153.09 MHz (PASS at 125.00 MHz)
Info: Max frequency for clock     'tx_clk': 190.88 MHz (PASS at 167.00 MHz)
Info: Max frequency for clock   'host_clk': 253.23 MHz (PASS at 67.00 MHz)
ERROR: Max frequency for clock 'rx_clk_out': 157.46 MHz (FAIL at 167.00 MHz)
Info:                               ../../../rtl/common/async_fifo.sv:60.25-60.46
```

## Cause and fix

In the first version the receive framing decided whether to cut a frame from
the FIFO's `wr_ready` in the same cycle, which put the write pointer
arithmetic in front of the entry selection (8.37 ns). The cut now takes
effect one cycle later. This is safe because a FIFO reset refuses writes for
at least three cycles and an admitted frame writes an entry at least every
second cycle, so the refused entry is always followed by another refused one.

The remaining worst path, 6.35 ns, lies inside `rtl/common/async_fifo.sv`.
The synchronized read pointer is decoded from gray code, subtracted from the
write pointer, compared with the depth and then gates the block RAM write
enable and the pointer increment, all in one cycle. The same path limits
`core_clk` at the TX FIFO write side (6.53 ns). A change to the shared FIFO
was tried in a copy under `build/mac`. It registers the decoded read pointer
and a full flag computed from the current fill and the write of this cycle.
`wr_ready` then comes from two flip-flops, and `wr_used` lags the reads by one
more cycle, which only makes it conservative. With that copy every clock
passes on three seeds, as the table shows, and the unit testbench still
passes 63 of 63 checks. The shared FIFO is not part of this unit, so the
change is not applied here and the receive target stays a listed miss until
it is.

The worst path of `tx_clk` (5.24 ns) is the block RAM clock-to-output
(4.26 ns) into the one-entry prefetch register, which exists to keep that
delay off the transmit state machine.

## Size

The committed `rgmii_mac` maps to 748 LUT4, 224 CCU2C, 157 PFUMX, 10 L6MUX21,
1,003 flip-flops and 3 DP16KD, packed into 1,302 TRELLIS_COMB. The estimate is
2,000 LUTs and 4 RAMs. The counters are held in registers (256 flip-flops)
instead of the fourth RAM, because a RAM would need a read-modify-write port
in each of three clocks. `lost_clock` for eight ports maps to 228 LUT4, 64
CCU2C and 168 flip-flops.

## Crossings

The largest routed delay between each pair of clocks is listed below.

| From | To | Delay |
|---|---|---|
| core_clk | rx_clk | 1.20 ns |
| rx_clk | core_clk | 1.42 ns |
| core_clk | tx_clk | 1.17 ns |
| tx_clk | core_clk | 1.17 ns |
| host_clk | rx_clk | 2.47 ns |
| host_clk | tx_clk | 2.11 ns |
| rx_clk | host_clk | 2.17 ns |
| tx_clk | host_clk | 2.13 ns |

The path from `host_clk` to the falling edge of `rx_clk` (1.96 ns) runs
through the DELAYF stand-in and does not exist in the real design.

## Not checked

Hold time is not reported by nextpnr-ecp5 in these runs. The I/O cells, the
RGMII receive window and the forwarded transmit clock were not timed. The
figures do not include routing from the locked shell regions into the core.

## Counter read index registered

After the MAC counters' read index was registered before their LUT RAM
(runs/2026-12-22-locked-shell.md), `make -C tb/unit/mac ooc` was run again
on the RTL of commit 3fd069d, once as committed (seed 1) and once with
`--seed 2` given on the command line. Every clock met its target a third
above its own frequency, as listed below (MHz).

| Clock      | Target | Seed 1 | Seed 2 |
|------------|--------|--------|--------|
| rx_clk     | 167    | 203.54 | 208.64 |
| tx_clk     | 167    | 193.84 | 193.72 |
| core_clk   | 125    | 182.82 | 187.55 |
| host_clk   | 67     | 219.78 | 240.33 |

lost_clock alone reached 289.27 and 275.63 MHz on host_clk. The MAC bench
(63 and 17 passed) and its planted faults (5 of 5) were run on the change.
