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

## Read and write alignment at the SRAM pins

The ODDRX1F model in `tb/prims/ecp5_prims.sv` took its low half from a
register loaded at the falling edge of SCLK, so at that edge it showed the
previous cycle's D1 for one delta. The forwarded SRAM clock rises at that
edge. The top-level testbench connects the SRAM model to the pins without
delay, so the model saw the previous address there and reported control
hold errors. The unit testbench was not affected, because its delayed board
nets filter a pulse of zero width. The model now takes the low half from the
register loaded at the rising edge, which is how the cell behaves with
D0 = D1. DELAYF now carries each input edge in its own process with the value
taken at the edge, and passes its input straight through at zero steps.

Comparing the SRAM model with a pipelined SRAM without turnaround cycles
showed a second fault. The model drove read data after the second edge
following the address, so its reads came one cycle later than the part's,
whose read data is sampled at the second edge, the same edge at which write
data is taken. The controller was aligned to the model, so on the board every
probe would have taken the word of the following cycle. The model now drives
read data after the first edge, `READ_STAGES` goes from 8 to 7, and a write
burst is followed by one idle cycle. That idle cycle is needed because the
last write word stays on the pins for half a cycle after the SRAM edge at
which a read issued in the next cycle would start to drive.

The top-level testbench still has no board delays. The read data window then
starts 4.25 ns earlier than in the unit testbench, and `SRAM_RD_PHASE` = 37
samples the word while it is still changing. The runs below with board
delays used a copy of `tb/top/tb_top.sv` with the delays of the unit
testbench (3.0 ns out, 1.25 ns back) between the pins and the SRAM model.

| Run | Before | After |
|---|---|---|
| `tb/unit/sram/run.sh` | 13 passed, 0 failed | 13 passed, 0 failed |
| same, corrected SRAM model with `READ_STAGES` = 8 | not run | 5 passed, 8 failed |
| same, corrected SRAM model without the idle cycle after a write | not run | 12 passed, 1 failed (`sram_pins`, bus driven from both ends in 40 half cycles) |
| read-phase sweep, `+phase=0` to `47` | not rerun | 0 to 7 and 24 to 47 pass, 8 to 23 give 5 passed, 8 failed |
| smoke, top-level testbench as committed, no board delays | not run | tag 117 passed, 27 failed, tunnel 165 passed, 27 failed, every lookup misses, no SRAM pin error |
| smoke, with board delays | not run | tag 148 passed, 0 failed, tunnel 196 passed, 0 failed, no SRAM pin error |
| mid_update, with board delays | not run | tag 849 passed, 0 failed, tunnel 883 passed, 0 failed, no SRAM pin error |
| `make -C tb/unit/mac icarus` | not run | 63 passed and 17 passed, 0 failed |
| `make -C tb/unit/shell icarus` | not run | 52, 42, 17, 10 and 27 passed, 0 failed |

The two runs with a planted fault show that the unit testbench catches a read
capture one cycle late and a write burst without its idle cycle. The
top-level runs used the RTL of the core as it stood in the work tree.

The top-level testbench must get the board delays before its SRAM cases can
pass at the committed phase. `tb/unit/sram/faults.sh` still plants
`READ_STAGES = 9` by replacing `READ_STAGES = 8`, which no longer matches.

The out-of-context run of `tb/unit/sram/ooc.sh` was repeated after this
change on seed 1 only. It used 5,668 TRELLIS_COMB, 5,144 TRELLIS_FF and 274
TRELLIS_RAMW cells, and every clock still meets its target.

```
Info: Max frequency for clock 'sram_rd_clk': 362.84 MHz (PASS at 167.00 MHz)
Info: Max frequency for clock    'core_clk': 271.52 MHz (PASS at 125.00 MHz)
Info: Max frequency for clock    'host_clk': 228.26 MHz (PASS at 67.00 MHz)
Info: Max frequency for clock    'sram_clk': 184.81 MHz (PASS at 167.00 MHz)
```

The write data setup at the SRAM depends on the routed clock-to-pad delay of
the data registers (section 7.3 of the specification), which no run has
shown yet.

## Overflow ways and answers in block RAM, I/O-cell data registers

The controller was rebuilt with the overflow ways in four DP16KD blocks, the
eight answer FIFOs in one shared DP16KD pair, the write data and read
capture in ODDRX1F and IDDRX1F cells on `sram_clk` and the host status
through synchronisers (`runs/2026-12-22-sram-controller.md`, which also
lists the builds that missed on the way). `tb/unit/sram/ooc.sh` was run on
seeds 1 and 2 side by side, in separate build folders. It used 3,514
TRELLIS_COMB, 3,534 TRELLIS_FF, 153 TRELLIS_RAMW and 6 DP16KD, and every
clock met its target on both seeds.

| Seed | sram_clk | core_clk | host_clk | Worst core_clk path |
|---|---|---|---|---|
| 1 | 188.15 | 132.75 | 310.46 | answer round robin to the answer RAM address (7.53 ns) |
| 2 | 187.51 | 144.28 | 307.03 | the same (6.93 ns) |

The routed crossings of seed 1 were 1.16 ns (`core_clk` to `sram_clk`),
3.52 ns (`host_clk` to `sram_clk`, the held command word), 1.71 ns
(`sram_clk` to `core_clk`) and 0.93 ns (`sram_clk` to `host_clk`). There is
no `sram_rd_clk` to `sram_clk` path any more, since read data is captured in
`sram_clk`. The stand-in I/O cells of this run say nothing about the pin
budget, which section 7.3 of the specification derives.
