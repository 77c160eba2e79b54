# Shell placement at full size with the register stub

## Run

`make flow-shell-place` was run on the working tree of 2026-12-21 with the
regions of `flow/floorplan.py`, seed 1 and the static placer. The shell is
the full shell of both variants (its two netlists were equal), with the same
local copy of `sram_phy.sv` as in `runs/2026-12-21-first-synthesis.md`,
whose read capture is clocked by `sram_clk` so that the design packs. The
core is the register stub made by `flow/make_stub.py` (971 input and 758
output bits). Tools were yosys 0.69 and nextpnr-0.11.1. The run took 26
minutes, of which 7 in placement and 7 in routing.

![Shell placement](2026-12-21-shell-placement.png)

The picture shows shell tiles in orange and stub tiles in blue.

## Result

The placement saved 38,600 shell cells, and every clock met its target, as
listed below.

| Clock | Target MHz | Fmax MHz |
|---|---|---|
| rgmii_rxc[0..7] | 125.00 | 175.22 to 204.88 |
| tx_clk | 125.00 | 176.18 |
| sram_clk | 125.00 | 168.46 |
| core_clk | 93.75 | 157.33 |
| host_clk | 50.00 | 125.00 |
| ref_global (power-on counter) | 25.00 | 263.30 |

nextpnr reported no hold violation and exited normally. PLL_SYS was placed
at `X2/Y94/EHXPLL_LL` (lower left) and PLL_SRAM at `X124/Y94/EHXPLL_LR`
(lower right). The largest routed
delays between clocks were 6.05 ns (reference to `rgmii_rxc[0]`), 5.84 ns
(`core_clk` to `rgmii_rxc[0]`) and 1.12 ns (`sram_rd_clk` falling edge to
`sram_clk`). The shell used 22,740 TRELLIS_COMB, 17,706 TRELLIS_FF, 274
TRELLIS_RAMW and 24 DP16KD, with the stub included.

```
Info: Max frequency for clock           '$glbnet$u_shell.sram_clk': 168.46 MHz (PASS at 125.00 MHz)
Info: SA placement time 416.26s
Info: Router1 time 416.79s
Info: Program finished normally.
```

## Not checked

The shell units reach 167 MHz or more on every 125 MHz clock here, but these
are figures of the shell with a stub, not of either variant. The read
capture timing of the intended `sram_phy` was not measured. No variant has
been placed on this shell, because neither fits the device.
