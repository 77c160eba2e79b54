# Shell placement at full size with the register stub

## Runs

`make flow-shell-place` places the full shell of both variants (its two
netlists are equal) with the register stub of `flow/make_stub.py` in place
of the core, in the regions of `flow/floorplan.py`, with the static placer
and seed 1. Tools were yosys 0.69 and nextpnr-0.11.1. The runs are listed
in the order they were made.

| Run | Shell | Router | Result |
|---|---|---|---|
| A | an earlier shell with a local copy of `sram_phy.sv` whose read capture was clocked by `sram_clk` | router1 | every clock met, 26 minutes |
| B | the shell of commit 2dc9ef7, the real read capture clocked by `sram_rd_clk` | router1 | stopped: after 32,000 iterations and 12 minutes, 83,600 of 105,864 arcs were still unrouted and each thousand took over two minutes |
| C | the same netlist and placement as B | router2 | every clock met, 7.3 minutes of placement and 3.8 of routing |
| D | commit 3a455ce, each port with its own copy of `core_rst` | router2 | every clock met and every crossing within its bound, 5.5 minutes of placement and 3.7 of routing |

Run D was made again from an empty build folder on a replaced machine, with
the same figures (run 5 of runs/2026-12-21-first-pnr.md).

Run C is run B's command with `--router router2`, outside make. Its saved
placement is byte for byte the one run B wrote before routing, so the
static placer gave the same result twice, and the flow now routes with
router2. The variant runs of `runs/2026-12-21-first-pnr.md` are locked to
this placement.

![Shell placement](2026-12-21-shell-placement.png)

The picture shows run C: shell tiles in orange and stub tiles in blue.

## Result of run C

The placement saved 36,087 shell cells (34,900 named in the shell and the
constant drivers, I/O and clock cells around them). With the stub the
design used 20,712 TRELLIS_COMB, 17,093 TRELLIS_FF, 402 TRELLIS_RAMW and 24
DP16KD. nextpnr exited normally with no hold violation. PLL_SYS was placed
at `X2/Y94/EHXPLL_LL` (lower left) and PLL_SRAM at `X124/Y94/EHXPLL_LR`
(lower right).

| Clock | Target MHz | Fmax MHz |
|---|---|---|
| rgmii_rxc[0..7] | 125.00 | 153.59 to 184.67 |
| tx_clk | 125.00 | 158.18 |
| sram_clk | 125.00 | 131.58 |
| sram_rd_clk | 125.00 | 311.92 |
| core_clk (stub) | 93.75 | 109.59 |
| host_clk | 50.00 | 65.34 |
| ref_global (power-on counter) | 25.00 | 305.72 |

The worst paths, from `python3 flow/report.py paths`:

```
u_shell.host_clk (posedge -> posedge): 15.31 ns, 3.24 logic, 12.06 routing
    from u_shell.u_qspi.bus_wdata_TRELLIS_FF_Q_4.Q
    to   u_shell.u_reg_file.commit_tenant_TRELLIS_FF_Q_6.CE
core_clk (posedge -> posedge): 9.12 ns, 0.86 logic, 8.26 routing
    from u_shell.u_clock_reset.u_core_rst.rst_out_TRELLIS_FF_Q.Q
    to   u_shell.g_mac[0].u_mac.u_tx_fifo.u_core_hold.rst_out_TRELLIS_FF_Q.LSR
u_shell.sram_clk (posedge -> posedge): 7.60 ns, 1.43 logic, 6.17 routing
    from u_shell.u_sram_ctrl.probe_TRELLIS_FF_Q_15.Q
    to   u_shell.u_sram_ctrl.u_overflow.key_equal_TRELLIS_FF_Q_3.M
```

The SRAM clock keeps 0.6 ns of its 8.0 ns, on the probe key's fan-out into
the compare of the 16 overflow ways. Run A had reached 168.46 MHz there
with the read capture in `sram_clk`.

## Clock crossings

`scripts/cdc_check.py --timing` on run C's log found two pairs over their
bound of one destination period:

```
core_clk -> rgmii_rxc[0]   8.68 ns  bound 8.00 ns  OVER
core_clk -> tx_clk         8.72 ns  bound 8.00 ns  OVER
```

Both worst paths are the asynchronous assertion of `core_rst` into port 0's
RX and TX FIFO synchronisers, 8.0 ns of route from the clock and reset unit
at (79,68) to the left edge. The check also failed because no
`--sram-rd-phase` was given. Each port now registers its own copy of
`core_rst` (doc/clocks_resets.rst section 3.2).

## Result of run D

Run D is `make FLOW_OUT=build/flow/c2 flow-shell-place` on the shell of
commit 3a455ce. nextpnr exited normally with no hold violation, and
`scripts/cdc_check.py --timing` with `--sram-rd-phase 37` found every one of
the 58 clock pairs within its bound (largest: `host_clk` to `rgmii_rxc[3]`
and the reference into the receive domains, all under 6 ns).

| Clock | Target MHz | Fmax MHz |
|---|---|---|
| rgmii_rxc[0..7] | 125.00 | 142.98 to 176.62 |
| tx_clk | 125.00 | 153.19 |
| sram_clk | 125.00 | 137.70 |
| sram_rd_clk | 125.00 | 311.92 |
| core_clk (stub) | 93.75 | 162.50 |
| host_clk | 50.00 | 66.25 |
| ref_global (power-on counter) | 25.00 | 333.78 |

```
u_shell.host_clk (posedge -> posedge): 15.09 ns, 2.22 logic, 12.87 routing
    from u_shell.u_qspi.bus_read_TRELLIS_FF_Q.Q
    to   u_shell.u_reg_file.port_up_LUT4_B_Z_LUT4_D_Z_LUT4_D_Z_LUT4_Z_1_C_LUT4_Z_1_B_TRELLIS_FF_Q.CE
u_shell.sram_clk (posedge -> posedge): 7.26 ns, 1.42 logic, 5.84 routing
    from u_shell.u_sram_ctrl.fetched_port_TRELLIS_FF_Q.Q
    to   u_shell.u_sram_ctrl.port[1].u_request.rd_bin_TRELLIS_FF_Q_1.CE
```

## Not checked

These are figures of the shell with a stub, not of either variant; the
variants' figures are in `runs/2026-12-21-first-pnr.md`. Run A's log was
overwritten by run B.
