# Locked shell placement

The shell was placed again once every shell change had landed: the SRAM
controller with its pins in the I/O cells and its status synchronizers
(runs/2026-12-22-sram-controller.md), core_rst and host_rst on global lines
and the constant-zero net reduced (runs/2026-12-22-shell-reset.md), SRAM
reads captured at phase 29, and synthesis without wide-LUT muxes. The
command was the flow's own:

    make build/flow/shell/place/placement.json

It synthesizes the shell of both variants, checks that the two netlists are
equal, places the shell with its register stub on seed 1 (static placer,
router2) and saves the placement that every variant run locks. Each run took
about ten minutes on one core.

## Runs

| Run | Commit  | Result |
|-----|---------|--------|
| I   | 40fa9ec and the phase change | rx_clk of ports 0 to 3 (116.59 to 123.64 MHz) and tx_clk (113.48 MHz) missed; one host_clk to rx_clk[2] crossing 8.10 ns against its 8 ns bound |
| J   | the MAC counters' read index registered | every clock met, no hold violation, every crossing within its bound |
| K   | 6e19bc3 and its branch: the 36 SRAM output enables in the data pins' I/O cells | every clock met, no hold violation, every crossing within its bound, no sram_clk register to pad path |

Run I failed in the MAC counters. Every failing path ran from a due flag
through the pick and read-index selects into the counter LUT RAM, its
written gate and the counter word register, with 1.12 ns of logic and 7.46
to 7.70 ns of routing:

```
Info:   clk-to-q  0.40  0.40 Source u_shell.g_mac[0].u_mac.u_counters.rx_pick_LUT4_Z_B_TRELLIS_FF_Q_1.Q
Info:    routing  1.49  3.42 Net u_shell.g_mac[0].u_mac.u_counters.rx_pick[1] (10,33) -> (7,45)
Info:    routing  1.09  4.69 Net u_shell.g_mac[0].u_mac.u_counters.rx_read_index[1] (7,45) -> (9,55)
Info:    routing  2.10  8.58 Net u_shell.g_mac[0].u_mac.u_counters.rx_word[6] (10,44) -> (12,47)
Info: 1.12 ns logic, 7.46 ns routing
```

The crossing that missed its bound entered the same select from the
host-side handshake register. The index of a pick and of a host read is
now registered, so the RAM address comes from a flip-flop. Picks still come
at most every second cycle, and a host read captures one cycle later, long
before its acknowledge returns to host_clk. The MAC bench (63 and 17 passed)
and its planted faults (5 of 5) were run on the change, and `make tb-ci`
passed (23 of 23).

## Results of runs J and K

The clocks of runs J and K are listed below. core_clk here times only the register
stub.

| Clock        | Target MHz | Run J MHz | Run K MHz |
|--------------|------------|-----------|-----------|
| rgmii_rxc[0] | 125.00     | 157.60    | 151.33    |
| rgmii_rxc[1] | 125.00     | 158.96    | 151.95    |
| rgmii_rxc[2] | 125.00     | 150.06    | 173.82    |
| rgmii_rxc[3] | 125.00     | 176.09    | 170.44    |
| rgmii_rxc[4] | 125.00     | 163.96    | 139.10    |
| rgmii_rxc[5] | 125.00     | 168.61    | 176.27    |
| rgmii_rxc[6] | 125.00     | 168.80    | 161.92    |
| rgmii_rxc[7] | 125.00     | 169.15    | 162.84    |
| tx_clk       | 125.00     | 150.65    | 138.83    |
| sram_clk     | 125.00     | 168.83    | 144.74    |
| host_clk     | 50.00      | 70.25     | 67.62     |
| reference    | 25.00      | 365.63    | 346.26    |
| core_clk     | 93.75      | 116.95    | 133.83    |

In run J no hold violation was reported, `scripts/cdc_check.py` found all 57 clock
pairs within their bounds, and the SRAM bus driver reached its pads in
3.03 ns against the 3.8 ns limit of the SRAM budget. `route_globals.py`
put tx_clk, sram_clk, core_clk and the reference on globals 12, 11, 10 and
9 with every load routed. The shell and stub use 16,529 logic cells,
15,484 flip-flops and 30 DP16KD. The placement is shown in
runs/2026-12-22-shell-placement.png (shell cells by unit, stub cells grey).

Run K was made by the same command after the 36 SRAM output enables moved
into the data pins' I/O cells (runs/2026-12-22-sram-output-enable.md). It
was placed again in a later session from the same commit, with the same
figures. No hold violation
was reported, `scripts/cdc_check.py` found all 56 clock pairs within their
bounds (the SRAM clock to pad pair is gone), and the new check found no
sram_clk register to pad path. The pack log has 36 IOLOGIC lines for the
enable registers. The shell and stub use 16,499 logic cells, 15,483
flip-flops, 30 DP16KD and 124 IOLOGIC. runs/2026-12-22-shell-placement.png
now shows run K.

Run J's placement is the one the variants of runs/2026-12-22-variants.md
locked. Run K's placement replaces it as the locked shell of every variant
run that follows.
It is made again from the committed files by the command above, and the
variant runs check it cell by cell (`scripts/compare_placement.py`).
