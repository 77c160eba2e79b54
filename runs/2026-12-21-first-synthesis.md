# First synthesis and packing of the whole design

## Runs

`make flow-ci` (stages 1 to 6 of `flow/README.rst`) was run on the working
tree of 2026-12-21 with yosys 0.69 (read_slang) and nextpnr-0.11.1 on two
cores. It synthesizes the shell once per variant with the core as a black
box, checks that the two shell netlists are equal, synthesizes the core of
each variant, joins shell and core and packs the result with
`nextpnr-ecp5 --pack-only` against `constraints/tie_top.lpf`.

The first run stopped in packing, in both variants:

```
ERROR: IOLOGIC 'sram_dq[9]$tr_io$IOL' has conflicting clocks 'u_shell.sram_clk' and 'u_shell.sram_rd_clk'
ERROR: Packing design failed.
```

`sram_phy` drives each data pin from an ODDRX1F clocked by `sram_clk` and
captures it in an IDDRX1F clocked by `sram_rd_clk`. Both sit in the one
IOLOGIC of the pin, which has a single clock. To measure the rest of the
design, the run was repeated with a copy of `sram_phy.sv` in the build folder
whose IDDRX1F takes `sram_clk`. That copy is not part of the repository, and
the read timing it gives is not the intended one. Every figure below comes
from that second run.

## Result

The shell netlists of the two variants were equal and no core LUT alone fed
a shell flip-flop. Both variants packed, but neither fits the device. The
packed counts are listed below.

| Resource | Tag | Tunnel | Device |
|---|---|---|---|
| TRELLIS_COMB (LUT4 and carry halves) | 89,723 (107%) | 91,079 (109%) | 83,640 |
| TRELLIS_FF | 42,218 (50%) | 42,066 (50%) | 83,640 |
| TRELLIS_RAMW | 1,306 | 1,282 | 10,455 |
| DP16KD | 184 (88%) | 184 (88%) | 208 |

nextpnr reported before packing:

```
Info:     Total LUT4s:     86444/83640   103%
Info:         logic LUTs:  65206/83640    77%
Info:         carry LUTs:  13546/83640    16%
Info:           RAM LUTs:   5128/10455    49%
```

`--pack-only` finishes normally even when a resource is over-used, so
`flow/report.py` now fails the packing stage when any count exceeds the
device. `make flow-ci` fails on the design as it stands.

The shell synthesis gave the counts below for each part of the shell, with
LUTs counted as LUT4 plus two per CCU2C and four per distributed RAM.

| Part | LUTs | Flip-flops | DP16KD | Estimate (LUTs) |
|---|---|---|---|---|
| one `rgmii_mac` | 1,305 | 1,022 | 3 | 2,000 |
| `sram_ctrl` | 5,859 | 5,093 | 0 | 2,500 |
| `reg_file`, `qspi_slave`, clocks, resets, supervisor, MDIO, bridges | 4,410 | 2,572 | 0 | 2,000 |
| whole shell | 20,726 | 15,846 | 24 | 20,500 |

The core gave the counts below after synthesis.

| Variant | LUT4 | CCU2C | DPR16X4 | DP16KD | Flip-flops |
|---|---|---|---|---|---|
| tag | 48,024 | 4,808 | 1,032 | 160 | 26,302 |
| tunnel | 49,472 | 4,824 | 1,008 | 160 | 26,150 |

The core takes about 69,000 of the device's 83,640 LUTs against an estimate
of 34,600. The unit records give the split: the crossbar is about 26,000
COMB against 7,400 (`runs/ooc-xbar.md`), each shaper about 2,100 against
600, each editor 1,250 to 1,450 against 900 and each port's guard, parser
and access check 1,700 to 1,900 against 1,900 (`runs/ooc-shaper-editor.md`,
`runs/ooc-parser.md`). The requirement of about 55,000 LUTs is not met.

## Run times

| Step | Time |
|---|---|
| core ports, each variant | under 30 s |
| shell synthesis, each variant | 182 to 255 s |
| core synthesis, each variant | 620 to 783 s |
| join and boundary check | about 1 min |
| packing, each variant | about 2 min |
| `make -j2 flow-ci`, from nothing | 15 to 18 min |

The core synthesis alone uses most of the twenty minutes that CI aims at.

## Not done

The full-size place and route could not be run, because the design does
not fit. The read capture of `sram_phy` and the size of the core are open,
and both belong to their units.
