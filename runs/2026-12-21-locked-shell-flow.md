# Locked-shell flow brought up on a test design

## Runs

The flow in `flow/` was brought up on a small test design kept in the build
folder: a shell with eight RGMII ports (IDDRX1F and ODDRX1F cells, gray-code
FIFOs from `rtl/common`), both PLLs with the BEL attributes of the real clock
unit, the SRAM pins and a QSPI shift register, and a core of eight CRC loops
and block RAMs whose widths depend on `VARIANT`. Its boundary is the one in
the specification, section 2.2. The real RTL was not complete at the time.
The release target was run with seeds 1 and 2 on two cores:

```
make -f <file including flow/flow.mk> FLOW_FILES=<test list> FLOW_SEEDS="1 2" -j2 flow-release
```

Tools were Yosys 0.69 with read_slang and nextpnr-0.11.1.

## Faults found and fixed

**Static placer with locked cells.** The first variant run used
`--placer static` with the shell locked and stopped on `Assertion failure:
slot == nullptr (ecp5/arch.h:585)` during refinement. The static placer binds
carry-chain macros itself and does not expect them placed. The variant runs
now use the heap placer. The shell placement, which has no locked cell, keeps
the static placer.

**Cells bound twice.** With the heap placer the run stopped on `Cell
'rgmii_txd[26]$tr_io$IOL' cannot be bound to bel 'X126/Y14/IOLOGICA' since it
is already bound`. The packer gives I/O logic cells a BEL attribute, which
the placer binds itself, so the lock script now only checks those cells.

**Cells added by the packer.** Carry-chain feed cells are named
`$nextpnr_CCU2C_<n>` in packing order, which depends on the core. The first
attempt named them by their nets and found 4 duplicate signatures among 53.
They are now named by the net that joins them to a known neighbour
(`flow/cell_keys.py`), and every key was unique in every run.

**Core LUT paired with a shell flip-flop.** With the core's lookup outputs
taken straight from LUTs, the comparison reported 26 shell cells moved:

```
compare_placement: var_place_heap.json: shell cell u_shell.dq_oe_TRELLIS_FF_Q at X105/Y62/SLICEA.FF0, was X100/Y63/SLICED.FF0
compare_placement: FAIL, 26 differences from shellrun/placement.json
```

The packer places a LUT and a flip-flop that is its only load as one cluster,
and the placer moved the locked shell flip-flop with its core LUT.
`flow/boundary_check.py` (after the join) and `flow/lock_shell.py` (after
packing) now report such pairs, and both were seen to fail on this design
(15 pairs each). The rule for the RTL is that the core drives a shell input
either from a register or from a LUT with more than one load.

**Shell LUT paired with a stub flip-flop.** The shell placement with all
stub inputs registered never finished strict legalisation (stopped after 40
minutes). A shell LUT feeding a stub flip-flop alone made one cluster with
two regions. A flip-flop now takes the region of the LUT it is paired with,
and every nextpnr run is bounded by `timeout` (4 hours by default).

**Constant driver paired with a shell flip-flop.** One shell flip-flop still
moved in the tunnel run:

```
compare_placement: build/flow/try/tunnel/seed-1/placement.json: shell cell u_shell.g_mac[0].u_rx_fifo.u_wr_rst_at_rd.chain_TRELLIS_FF_Q at X10/Y75/SLICEA.FF0, was X11/Y75/SLICEA.FF1
compare_placement: FAIL, 1 differences from build/flow/try/shell/place/placement.json
```

Its D input is a constant, and the packer pairs the ground driver with one
flip-flop fed from it. The ground driver is not a shell cell, so it moved and
took the flip-flop along. The lock script now locks the constant driver into
the LUT beside that flip-flop's saved place.

**Shell netlist changed with the variant.** On the real RTL the first
shell check failed:

```
shell-tag/shell.json shell-tunnel/shell.json differ: byte 18542712, line 571689
flow: the shell netlist differs between the variants
```

The only difference was the LUT mapping of the overflow-way priority encoder
in `sram_ctrl`, with equal function. The shell synthesis elaborated the whole
design and then made the core a black box, and elaborating each variant's
core changed the order in which yosys creates names, and with it the mapping.
The shell synthesis now reads no core source. The core's ports are listed
from each variant, must be equal, and are given to the shell as a black-box
declaration (`flow/core_ports.tcl`, `flow/make_interface.py`). After the
change the two shell netlists were byte for byte equal, and the check was
seen to fail on `tests/cases/flow/shell_sees_variant`, where the variant
reaches the shell.

**Sources edited during a run.** A later shell check failed again, with
4,170 cells of `sram_ctrl` different. Its sources had been edited at
12:31:37, between the tag synthesis (started before, finished 12:34:14) and
the tunnel synthesis. The flow now copies the sources into the build folder
when it checks the file list, and every stage reads the copy.

## Result

The final run passed every check, listed below.

| Check | Result |
|---|---|
| shell netlist equal for both variants | pass |
| boundary check, both variants | pass |
| shell placement timing, seed 1 | pass, worst tx_clk 162.65 MHz at 125 MHz |
| tag, seeds 1 and 2 | pass, worst 163.96 and 121.92 MHz (core_clk at 93.75 MHz) |
| tunnel, seeds 1 and 2 | pass, worst 162.65 and 124.29 MHz |
| placement comparison, 4,276 shell cells | pass, 0 differences in both variants and in the routed netlists |

The comparison, the boundary check and the shell check are also run on
prepared bad inputs by `scripts/test_compare_placement.sh` and
`scripts/test_flow_checks.sh`.

## Not checked

These figures are for the test design only and say nothing of the real
design's timing. Seeds 3 and 4 were not run on it. Hold is judged from
nextpnr's own hold check, which reported no violation.
