# SRAM output enables in the I/O cells

The 36 output enables of the SRAM data pins shared one fabric register,
`pin_drive`. Its route to the pads took 3.60 to 3.78 ns on seven routed
seeds and 4.12 ns on tag seed 1, against the 3.8 ns limit of the SRAM budget
(`runs/2026-12-22-variants.md`). The fix gives every data pin its own enable
register in its I/O cell, clocked by `sram_clk` at the edge `pin_drive` used.

## Cause

Two things kept the register out of the I/O cells. yosys merges 36 equal
flip-flops into one, and nextpnr-ecp5 0.11 puts an inverter LUT between an
inferred tristate's enable and the pad's `T` input (`ecp5/pack.cc`, the
`$_TBUF_` conversion), so even a kept register per pin has a LUT after it.
nextpnr packs a flip-flop with `syn_useioff` as the tristate register only
when it drives `T` directly.

## Fix

`sram_phy.sv` now has, on each data pin, an `always_ff` block with
`(* syn_useioff, keep *)` that holds the tristate control itself (high
releases the bus) and drives `T` of a BB buffer. The attribute on the
variable instead of the block left one merged register. BB is declared as a
black box for synthesis only, since the flow's `cells_bb.v` lacks it, and
`synth_ecp5` maps it to TRELLIS_IO. The first packing then failed with

    ERROR: IOLOGIC 'u_phy.data_pin[9].u_pad$IOL' has conflicting LSR signals 'rst' and 'u_phy.data_pin[9].u_oddr.RST$const'

so the ODDRX1F and IDDRX1F of each data pin now take `sram_rst` as well.
`sram_ctrl.sv` passes the enable of the next cycle
(`write_valid2 || write_valid3`) and drops `pin_drive`.

## Probe and shell packing

The probe was `sram_phy` alone with an LFSR on its inputs, on the 59 SRAM
pins and `clk_ref` of `constraints/tie_top.lpf` at 125 MHz, synthesized with
`read_slang` and `synth_ecp5 -nowidelut` (yosys 0.69) and placed and routed
in full by nextpnr-ecp5 0.11 (`--placer static`, seed 1,
`--lpf-allow-unconstrained` for its one probe output). It cannot run out of
context, because that mode has no pads. The 141 flip-flops of synthesis
became 105 after packing, and the log has one line per pin:

    Info: IOLOGIC component u_phy.release_bus_TRELLIS_FF_Q_9 connected to PIO Bel X126/Y83/PIOD
    Info:              IOLOGIC:      36/    224    16%
    Info:             SIOLOGIC:      23/    141    16%

Its only register to pad path is the probe output. The whole shell was then
synthesized (`make build/flow/shell-tag/shell.json`, both variants equal)
and packed with the register stub
(`nextpnr-ecp5 --pack-only` on `build/flow/stub/merged/merged.json`). The
pack log has 36 `IOLOGIC component u_shell.u_sram_ctrl.u_phy.release_bus_...`
lines among 59 SRAM I/O cells, and no error.

The figures before and after are listed below.

| Figure | Before | After |
|---|---|---|
| fabric enable registers on the data pins | 1 | 0 |
| enable registers in the data pins' IOLOGIC | 0 | 36 |
| IOLOGIC of the stub-packed shell | 124 | 124 |
| bus driver, register to pad | 3.60 to 4.12 ns routed | 2.97 to 3.40 ns, DB |
| read then write turnaround, P = 29 | 6.73 ns | 7.70 ns |
| write then read turnaround, P = 29 | 2.09 ns | 4.69 ns |

The IOLOGIC count does not change, because each data pin already used one
for its ODDRX1F and IDDRX1F and the enable register joins it. The new `t_oe`
is the IOLOGIC TSREG clock to output (0.763 ns), the 0.10 ns output route
and the LVCMOS33 tristate buffer (2.113 to 2.542 ns) of the Trellis database.

## Check

The 3.8 ns limit has no figure left to check. `flow/report.py timing
--no-pin-path '\bsram_clk$'` replaces it in `FLOW_PIN_LIMITS`. It fails when
a `sram_clk -> <async>` line is present, when the log has no cross-domain
delays and when the report has no such clock. `scripts/test_flow_checks.sh`
shows the first, third and fourth case failing and a log without the line
passing.

## Tests

The results are listed below.

| Command | Result |
|---|---|
| `make lint` | both variants clean |
| `tb/unit/sram/run.sh` | 13 passed, 0 failed |
| `tb/unit/sram/faults.sh` | 12 passed, 0 failed; output enable never released caught (8 passed, 5 failed), with its fault moved to the enable line of `sram_phy.sv` |
| `python3 tb/top/run_case.py sram_reset mid_update smoke --jobs 3` | 6 passed, 0 failed |
| `make cdc` | 0 errors on both variants, 495 and 497 crossings listed |
| `scripts/test_flow_checks.sh` | all passed |
| `tb/unit/sram/ooc.sh 1` | routed: sram_clk 176.68 MHz (167), core_clk 127.55 MHz (125), host_clk 301.84 MHz (67); first exit 1, then 0 with the check below |
| `tb/unit/sram/ooc.sh 2` | routed: sram_clk 171.56 MHz, core_clk 157.28 MHz, host_clk 370.37 MHz; exit 0 |

The unit bench first failed 3 of 13 cases and `mid_update` failed on both
variants, because their board models took the FPGA's drive from the phy's
`drive` input, which is now the enable of the next cycle. Both models now
read the 36 enable registers. `make cdc` first failed on the BB cells, which
`scripts/cdc_check.py` did not know. It now reads a BB output as its pin.
The out-of-context run failed in packing on the `syn_useioff` registers,
which need a pin-constrained PIO, so `ooc.sh` replaces BB by a fabric
stand-in and drops the attribute. Its exit 1 comes from the `FAIL at` lines
of the placement estimate (core_clk 103.34 MHz, sram_clk 162.89 MHz), which
its check also matched. That check also ignored nextpnr's exit status. It
now passes the routed report, the log and the exit status to
`flow/report.py timing`, as the flow's `make ooc` does; given the same
report with an exit status of 1 it failed, and given a missing report it
failed. Whether the script before this change exited 1 on the same design
was not checked.

## Not run

The shell was not placed and no variant was routed, so the new check has not
yet run on a real placement. The tag variant was not packed with its core.
