# SRAM controller: size, I/O cells, host status and resets

## Cause

The first full-size run packed the SRAM controller and lookup arbiter to
6,067 logic cells against an estimate of 2,500. Out of context it packed to
5,668 TRELLIS_COMB, and its 16 overflow ways alone mapped to 2,044 LUT4:
sixteen 71-bit registers compared in parallel, a 16-way read-back
multiplexer and a refresh engine that recomputed each way's active
generation after every command. The lookup FIFOs took the other large share,
256 TRELLIS_DPR16X4 that pack to 1,024 logic cells plus their write-port
slices.

The write data left from fabric registers, because the I/O cell of a data
pin was clocked by `sram_rd_clk` for the read capture, and the budget of
section 7.3 had -0.6 ns of write setup. The status that the register file
samples in `host_clk` (`sram_rst_at_host`, `cmd_busy`, `cmd_done`,
`lookups_ready`, `quiesce_ack`) came from registers whose asynchronous reset
was `sram_rst`, so each could change between `host_clk` edges.

## Fix

**Overflow ways.** They are now 256 sets of four slots in four DP16KD
blocks. Set `s` serves the buckets whose low eight bits are `s`, and each
slot keeps the upper nine bucket bits as a tag. The two rows of the set are
read at a fixed time after the probe's issue and pass one after the other
through one compare that takes the way's generation from the mirror, so the
refresh is gone and a register command stops probes for 15 cycles instead
of 42. Capacity is kept: at the rated 8,192 entries the chance that some set
needs more than four slots is 1.1e-6, against 3.0e-5 for the 16 ways
(`scripts/overflow_capacity.py`, section 3.13 of the specification). The
host model places by set, and the model tests follow the four-slot limit.

**I/O cells.** Every address, control and data pin has its registers in its
I/O cell on `sram_clk`: ODDRX1F for address, control and write data, IDDRX1F
for the read capture. The phase that places the capture moved to the SRAM
clock pin, an ODDRX1F on `sram_rd_clk`, so no I/O cell needs two clocks and
read data crosses no clock. The bus driver stays a fabric register and rises
one cycle before the first write word. With the Trellis figures the budget
closes on every path, 0.46 ns least (read setup) at the committed
`SRAM_RD_PHASE` = 37 and 1.66 ns least at 29.

**Host status.** The command channel is written out in `sram_ctrl`. Each
status into `host_clk` is a two-flop synchroniser reset only by `host_rst`,
and the toggles in `sram_clk` are reset only with the host, because an
acknowledge toggle cleared by `sram_rst` would look like an acknowledge.

**Answer FIFOs.** Answers are written one at a time in `sram_clk`, so the
eight answer FIFOs now share one DP16KD, with four entries and a pair of
gray pointers for each port and a round robin in `core_clk` that reads one
answer a cycle. Either reset clears every pointer, as in `async_fifo`.

**Resets.** Address and write word registers, probe descriptors, the
compare pipeline and the overflow RAMs lost their reset. Sequencer state,
valid bits, pin controls and pointers keep it.

## What nextpnr packs into an I/O cell

Read in `ecp5/pack.cc` of nextpnr, then tried on a two-pin design on SRAM
pins, placed and routed in full with nextpnr-0.11 (`--lpf-allow-unconstrained`
for the probe's other pins only):

| Tried | Result |
|---|---|
| ODDRX1F and IDDRX1F on one pin, one clock | packed, one IOLOGIC, mode `IDDRX1_ODDRX1` |
| ODDRX1F and IDDRX1F on two clocks | `ERROR: IOLOGIC 'sram_dq[1]$tr_io$IOL' has conflicting clocks` |
| flip-flop with `syn_useioff` on an output | packed (SIOLOGIC on the bottom edge) |
| flip-flop with `syn_useioff` on two tristate controls | `ERROR: Failed to pack flipflop ... with 'syn_useioff' set into IOLOGIC`, yosys had merged the two equal registers into one |

The packer takes a tristate register only when it drives the control of
one pad, which needs one instantiated OFS1P3DX per pin; the cell library the
RTL reads does not declare it. nextpnr ends a register-to-pin path at the
pad buffer's input and gives the clock network zero delay, so the routed
figure the flow can check is the bus driver's route, the `Max delay posedge
<sram_clk> -> <async>` line. `flow/report.py timing --pin-limit` now checks
it against 3.8 ns in the shell placement and in every variant run; its bad
cases in `scripts/test_flow_checks.sh` fail as they should.

## Size

Both builds were synthesized alone with `synth_ecp5` (Yosys 0.69) and packed
out of context with the stand-in I/O cells of `tb/unit/sram/ooc.sh`
(`nextpnr-ecp5 --out-of-context --pack-only`, nextpnr-0.11). "Before" is
commit 4fbb67e.

| Build | LUT4 | CCU2C | DPR16X4 | FF | DP16KD | TRELLIS_COMB | TRELLIS_RAMW |
|---|---|---|---|---|---|---|---|
| sram_ctrl before | 3,891 | 64 | 274 | 5,076 | 0 | 5,668 | 274 |
| sram_ctrl, overflow ways in block RAM | 2,320 | 60 | 273 | 4,245 | 4 | 4,094 | 273 |
| sram_ctrl, answers shared as well (committed) | 2,448 | 60 | 153 | 3,466 | 6 | 3,514 | 153 |
| overflow_ways alone, before | 2,044 | 3 | 0 | 1,454 | 0 | | |
| overflow_ways alone, after | 528 | 0 | 0 | 826 | 4 | | |

The unit loses 2,154 packed logic cells and 121 write-port slices, and uses
six DP16KD against the estimate's four. It is still 1,014 logic cells over
its estimate. The largest part left is the request FIFOs, 136 DPR16X4 that pack
to 544 logic cells. Each port writes its own in `core_clk`, so a shared
block RAM would need a 67-bit 8:1 multiplexer in front of its write port,
and that was not tried. In the whole design (`make synth-ci`, this branch)
the variants pack to 71,553 (tag) and 73,540 (tunnel) TRELLIS_COMB and 190
DP16KD, against 73,882 and 75,869 and 184 in run 5 of
`runs/2026-12-21-first-pnr.md` on commit 0daa86f.

## Timing out of context

`tb/unit/sram/ooc.sh` with the clocks a third above their own (sram_clk
167 MHz, core_clk 125 MHz, host_clk 67 MHz), seeds 1 and 2 side by side in
separate build folders, on the committed RTL:

```
seed 1: Info: Max frequency for clock 'sram_clk': 188.15 MHz (PASS at 167.00 MHz)
seed 1: Info: Max frequency for clock 'core_clk': 132.75 MHz (PASS at 125.00 MHz)
seed 1: Info: Max frequency for clock 'host_clk': 310.46 MHz (PASS at 67.00 MHz)
seed 2: Info: Max frequency for clock 'sram_clk': 187.51 MHz (PASS at 167.00 MHz)
seed 2: Info: Max frequency for clock 'core_clk': 144.28 MHz (PASS at 125.00 MHz)
seed 2: Info: Max frequency for clock 'host_clk': 307.03 MHz (PASS at 67.00 MHz)
```

The worst `core_clk` path of both seeds runs from the answer round robin to
the read address of the answer RAM (7.53 ns on seed 1, 5.73 ns of it
routing), and the worst `sram_clk` path of seed 1 is the probe key into the
overflow key compare. Three builds missed on the way, each fixed as listed.

| Build | Seed | Result | Cause | Fix |
|---|---|---|---|---|
| overflow ways in block RAM | 1 | sram_clk 160.80 MHz | DP16KD clock to output (4.26 ns) and a bypass multiplexer that yosys added to emulate read-old-data | rows read one cycle earlier into a plain register, `no_rw_check` on the RAMs (writes come only with no probe in flight) |
| after that fix | 1, 2 | sram_clk 181.19, 181.00 MHz | | |
| answers in one RAM | 2 | core_clk 116.97, sram_clk 163.00 MHz | every port's gray compare fed the round robin and the RAM address; the overflow match selected a 54-bit way in the same cycle | eligibility registered, a port just served sits out one cycle; matches registered before the selection |

Yosys does not use the output register of the DP16KD, so the block's
clock to output stays inside a cycle wherever a RAM output is registered.

## Tests

| Check | Result |
|---|---|
| `make lint` | both variants clean |
| `tb/unit/sram/run.sh` | 13 passed, 0 failed |
| `tb/unit/sram/faults.sh` | 12 of 12 caught; two new overflow faults (bucket tag ignored, row 1 not compared) replace the refresh fault, whose logic is gone, and one keeps the answer pointers through an SRAM-domain reset |
| read-phase sweep `+phase=0` to `47` | 17 to 45 pass; below 17 the read word is off by a cycle, 46 and 47 give SRAM model hold errors |
| `make -C tb/unit/shell icarus-tb_reg_file verilator-tb_reg_file` | 42 passed, 0 failed in each |
| `make cdc` | 19 bad-input cases pass; 510 and 512 crossings listed, 0 errors |
| `make cdc` on a copy with `lookups_ready` taken raw from `accepting` | fails, "unlisted crossing sram_clk -> host_clk" into the register file |
| `make model-test` | 264 passed |
| `python3 tb/top/run_case.py sram_reset mid_update smoke resets` | 8 passed, 0 failed (both variants) |
| `python3 tb/top/run_case.py ci` (the CI set) | 23 passed, 0 failed |
| `make tb-icarus-x` | 1 passed, 0 failed in each variant |
| `make -j2 -k synth-ci` | both variants pack and fit: tag 71,553 TRELLIS_COMB (85.5%), tunnel 73,540 (87.9%), 190 DP16KD, 124 IOLOGIC; the pack log places 59 SRAM I/O cells, ODDRX1F and IDDRX1F sharing one cell on each data pin |
| `scripts/test_flow_checks.sh` | all passed, three new pin-limit cases |

A first version of the bus driver was one cycle late at the end of a burst;
the phase sweep showed bus contention from phase 17 to 24 until it was
fixed.

## Not checked

No shell placement or full-size route was run, so the bus driver's routed
delay and the placed I/O cells of the data pins are known only from the
two-pin probe and the packing of the whole design. The
committed phase 37 leaves 0.46 ns of read setup; 29 would centre the
capture, and the parameter lives in `tie_shell.sv`. `make ci` as a
whole was not run; its parts listed above were. The run of `tb/unit/sram/faults.sh` for READ_STAGES = 8 ended on
the bench's own watchdog ("timeout, 4 passed, 7 failed"), which the script
counts as caught.
