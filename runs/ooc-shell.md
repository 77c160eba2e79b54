# Out-of-context timing and unit tests of the shell host units

## Runs

The register path (QSPI slave feeding the register file, wrapper
`tb/unit/shell/ooc_regbus.sv`), the core register bridge, the configuration
copy with its event handshake (`core_sync`) and the MDIO master were each
synthesized and placed and routed alone with `make -C tb/unit/shell ooc`.
That target runs `synth_ecp5` and then `nextpnr-ecp5 --85k --package
CABGA756 --speed 8 --out-of-context --placer static`, with the clocks set by
`tb/unit/shell/ooc_clocks.py` a third above their own: `host_clk` at 67 MHz
and `core_clk` at 125 MHz. Tools were Yosys 0.69 and nextpnr-0.11.1.

The results after routing are listed below.

| Unit | LUT4 (synth) | FF | host_clk Fmax | core_clk Fmax | Crossing delay |
|---|---|---|---|---|---|
| qspi_slave + reg_file | 3,491 | 1,456 | 134.1 MHz | | |
| core_bridge | 100 | 221 | 455.4 MHz | 349.2 MHz | 1.37 ns, 1.13 ns |
| core_sync | 14 | 519 | 420.9 MHz | 568.2 MHz | 0.91 ns, 1.15 ns |
| mdio_master | 113 | 98 | 248.6 MHz | | |

Every unit passes with a wide margin. Some lines of the register path report:

```
Info: Max frequency for clock 'host_clk': 134.12 MHz (PASS at 67.00 MHz)
Info:   clk-to-q  0.40  0.40 Source core_write_TRELLIS_FF_Q.Q
Info:      setup  0.00  7.46 Source core_busy_..._TRELLIS_FF_Q.CE
Info: 	        TRELLIS_COMB:    3525/  83640     4%
```

The worst path runs from a `bus_wdata` bit through seven levels of logic to
a clock enable in the command channel. The crossing delays are the largest
routed delays between the two clocks. Every crossing carries data that is held
stable for at least two destination cycles before the toggle that announces
it is seen, so a delay under one destination period (8 ns at 125 MHz) is
enough.

## Size

The register file is larger than the unit estimate. The estimate gives 2,000
LUTs to the QSPI bus, clocks, resets and the supervisor together, and the
register path alone maps to 3,491 LUT4 (2,973 with `-nowidelut`). Two parts
dominate. They were measured by synthesizing the register file alone with
`-nowidelut` (2,893 LUT4) and again from copies with one part removed.

| Copy | LUT4, -nowidelut | Saved |
|---|---|---|
| register file as built | 2,893 | |
| read multiplexer removed (47 readable registers) | 1,774 | 1,119 |
| ACTIVE_GEN, ABORTED and UNSYNCED held constant (3 x 128 flags) | 1,066 | 1,827 |

The two savings overlap by the readback of the flags.
A first read multiplexer keyed on the full 16-bit address was replaced by a
two-level one keyed on the low nibble, which saved only 35 LUT4. The flags
cost about 14 LUT4 per tenant with their set and clear terms, readback and
commit checks. Keeping them in distributed RAM with one update a cycle is
untried and stays an open improvement. Nothing was padded or cut to meet the
estimate.

## PLL placement

The clock and reset block was placed and routed in a small wrapper that
drives one register from each clock, with `clk_ref` on AD32 and
`SRAM_RD_PHASE` set to 12. Both PLLs went to the BELs named in their `BEL`
attributes, the reference reached PLL_SYS through the DCCA, and CLKOS of
PLL_SRAM took the phase settings below.

```
u_cr.u_ref_dcc  DCCA     X123/Y46/RDCC0
u_cr.u_pll_sys  EHXPLLL  X2/Y94/EHXPLL_LL    CLKOP 6/5, CLKOS2 8/7, CLKOS3 15/14
u_cr.u_pll_sram EHXPLLL  X124/Y94/EHXPLL_LR  CLKOP 6/5, CLKOS 6/6 FPHASE 4
```

The figures are divider and CPHASE. The wrapper is not kept, because the
whole top level repeats this check once it is placed.

## Top level against the pins

`tie_top` was synthesized with stand-ins for `sram_ctrl` and `tie_core`,
which were not yet written, and packed with `nextpnr-ecp5 --pack-only` and
`constraints/tie_top.lpf`. Every one of the 182 top-level pins was taken from
the constraint file, and the pack used 2 EHXPLLL, 13 DCCA, 88 IOLOGIC and 24
DP16KD. The stand-ins are not kept, so these figures say only that the port
list and the pins agree.

## Unit tests

The testbenches in `tb/unit/shell/` were run with `make -C tb/unit/shell
icarus verilator`, in Icarus Verilog 13 and Verilator 5.046. The results are
listed below, identical in both simulators.

| Testbench | Checks | Result |
|---|---|---|
| tb_qspi | 52 | 52 passed, 0 failed |
| tb_reg_file | 42 | 42 passed, 0 failed |
| tb_core_bridge | 17 | 17 passed, 0 failed |
| tb_mdio | 10 | 10 passed, 0 failed |
| tb_clock_reset | 27 | 27 passed, 0 failed |

Each testbench was seen to fail on a design with a planted fault. The faults
were made with `sed` in copies under `build/shell/mutants/` and are listed
below.

| Fault | Testbench | Result |
|---|---|---|
| no LOAD_ACTIVE after an SRAM-domain reset | tb_reg_file | timeout, 28 passed, 1 failed |
| ACTIVE_GEN not flipped at the acknowledge | tb_reg_file | 38 passed, 4 failed |
| commit not refused while UNSYNCED | tb_reg_file | 39 passed, 3 failed |
| core bridge without its timeout | tb_core_bridge | timeout, 9 passed, 1 failed |
| MDC divided by 20 | tb_mdio | 9 passed, 1 failed |
| QSPI read data one nibble late | tb_qspi | 2 passed, 50 failed |
| SRAM reset taken without waiting for quiesce | tb_clock_reset | 26 passed, 1 failed |

The QSPI testbench also checks its own timing check: at 16.7 MHz, above the
limit, the host model sees read data move less than 10 ns before the edge.

## Found and fixed

The register file called a function that reads the bus signals from
continuous assignments (the table, commit, core and MDIO start strobes).
Icarus does not re-evaluate such an assignment when the bus changes, so no
table command was ever started in simulation, while Verilator and Yosys built
the intended logic. The strobes are now written out in the assignments.

The reset synchronizers missed the reset edge at time zero in Icarus, because
the reset request was already high when the processes started, which left
every domain reset unknown until the PLLs locked. The requests now rise one
reference cycle after configuration.

## Not run

The clock and reset block was not timed alone, because it is PLLs, reset
synchronizers and a few host registers. The whole shell was not placed in
context, the SRAM controller was not yet available, and no timing of the
QSPI or MDIO pins against the board was made beyond the budgets in the
specification (section 12), whose pad and board figures are assumed.
