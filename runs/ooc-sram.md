# Out-of-context timing of the SRAM controller

## Runs

`sram_ctrl` with its arbiter, overflow ways and pin registers was
synthesized alone with Yosys 0.69 (`synth_ecp5`) by `tb/unit/sram/ooc.sh`,
and placed and routed with nextpnr-0.11.1 as
`nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --placer
static --seed 1`, with the clocks of `tb/unit/sram/ooc_clocks.py` a third
above their own: `sram_clk` and `sram_rd_clk` at 167 MHz, `core_clk` at
125 MHz and `host_clk` at 67 MHz. Seeds 2 and 3 were not run.

Out of context nextpnr refuses I/O cells without a pad and the tri-state
buffer of the data bus, so the run reads `tb/unit/sram/ooc_io_cells.sv`,
which replaces IDDRX1F and ODDRX1F by fabric flip-flops, and converts the
tri-state buffer to logic (`tribuf -formal`) before synthesis. Paths into and
inside the I/O cells, and the pin budget of section 7.3 of the
specification, are not covered by these figures.

## Results

Every clock meets its target in the committed build, on seed 1 only. Each
build below changed the worst path of the one before it. Figures are MHz
after routing, seed 1.

| Build | sram_clk | core_clk | host_clk | sram_rd_clk | Worst sram_clk path |
|---|---|---|---|---|---|
| 1 first version | 78.94 FAIL | 252.46 | 322.68 | 351.62 | overflow refresh: slot, way mux, mirror mux, bit enable (12.67 ns) |
| 2 refresh in three stages, compare split | 89.31 FAIL | 260.48 | 291.89 | 376.51 | FIFO fill, credit, arbiter, request mux, 3b adder (11.2 ns) |
| 3 eligibility registered, fetch stage | 100.00 FAIL | 261.03 | 383.29 | 426.62 | arbiter rotation, pop, FIFO load enable (10.0 ns) |
| 4 masked-priority arbiter, pop after grant | 120.93 FAIL | 287.52 | 360.10 | 358.42 | overflow match, first-match mux, answer (8.27 ns) |
| 5 overflow answer two stages later | 123.47 FAIL | 228.68 | 376.22 | 429.92 | descriptor ring read, overflow compare (8.10 ns) |
| 6 descriptor read ahead | 124.97 FAIL | 258.13 | 341.65 | 375.66 | hold-off count, issue decision, pin enables (8.00 ns) |
| 7 decision terms registered | 121.05 FAIL | 256.28 | 356.38 | 349.16 | mirror lookup at issue, ring write (8.26 ns) |
| 8 mirror lookups in two steps | 135.61 FAIL | 276.93 | 300.48 | 320.72 | drain decision, write word select (7.37 ns) |
| 9 later burst cycles from the state | 142.90 FAIL | 271.30 | 310.27 | 305.25 | drain decision, overflow slot enables, 71-way fanout (7.00 ns) |
| 10 overflow write registered | 162.84 FAIL | 266.95 | 312.21 | 348.43 | request mux, 3b adder (6.14 ns) |
| 11 3b adder moved to the issue path | 156.27 FAIL | 285.80 | 289.18 | 361.79 | refresh mirror lookup in one step (6.40 ns) |
| 12 refresh lookup in two steps | 162.84 FAIL | 280.35 | 294.99 | 341.76 | overflow field compare and match in one cycle (6.14 ns) |
| 13 overflow compare in two cycles, as committed | 180.93 | 275.63 | 303.40 | 375.09 | overflow key compare (5.53 ns) |

The committed build uses 5,688 TRELLIS_COMB, 5,110 TRELLIS_FF and 274
TRELLIS_RAMW cells and no block RAM. Some lines of its report:

```
Info: Max frequency for clock 'sram_rd_clk': 375.09 MHz (PASS at 167.00 MHz)
Info: Max frequency for clock    'core_clk': 275.63 MHz (PASS at 125.00 MHz)
Info: Max frequency for clock    'host_clk': 303.40 MHz (PASS at 67.00 MHz)
Info: Max frequency for clock    'sram_clk': 180.93 MHz (PASS at 167.00 MHz)
```

The crossings between clocks, which nextpnr reports but does not constrain,
were routed as follows in the committed build.

```
Info: Max delay posedge core_clk    -> posedge sram_clk   : 1.12 ns
Info: Max delay posedge host_clk    -> posedge sram_clk   : 5.04 ns
Info: Max delay posedge sram_clk    -> posedge core_clk   : 1.40 ns
Info: Max delay posedge sram_clk    -> posedge host_clk   : 0.95 ns
Info: Max delay posedge sram_clk    -> posedge sram_rd_clk: 1.22 ns
Info: Max delay negedge sram_rd_clk -> posedge sram_clk   : 1.15 ns
```

The longest is the command word from `host_clk` (5.04 ns), which the
handshake holds for at least two `sram_clk` cycles (16 ns) before it is
used. The `sram_rd_clk` to `sram_clk` retime (1.15 ns) has 5.53 ns in the
budget of section 7.3 of the specification.
The path from `sram_clk` to `sram_rd_clk` exists only through the stand-in
I/O cells and the converted tri-state buffer.

## Cause and fix

Most of the misses came from long decision chains in front of wide register
banks: the arbiter in front of the request multiplexer, the issue decision in
front of the pin registers, the drain decision in front of the overflow
slot enables. Each fix registered one term of the chain, and the sequencer
was kept back to back at three cycles a probe throughout. The 128-entry
mirror is read in two steps, a group of sixteen and then one bit.

The remaining worst path is the 37-bit key compare of the overflow ways,
fed from one register to sixteen comparators. Its margin is 0.46 ns at
167 MHz, so a seed sweep may well show misses there.

## Not checked

Seeds 2 and 3 were not run. The SRAM pin budget and the I/O cell paths are
not in these figures.
