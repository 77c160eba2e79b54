# Smoke case on the synthesized netlists

## Runs

The `smoke` case of the top-level testbench was run on the flow's merged
netlist of each variant (`build/flow/<variant>/merged/merged.json`, shell
and core joined as nextpnr receives them) with `make tb-netlist`, which
doc/verification.rst section 10 describes. Tools were yosys 0.69 and
Verilator 5.046, on two cores of a machine shared with other runs. The runs
are listed below.

| Run | Tree | Command | Result |
|---|---|---|---|
| S | e6fbed4, whose RTL every run below shares | `make -j2` of both merged netlists | 5 min 31 s in an empty build directory |
| A | working tree before 6f7e125, first DP16KD model | `make tb-netlist` | both variants passed, 21 min 15 s |
| B | content of 6f7e125 | `make tb-netlist` | both variants passed, 19 min 1 s |
| F | copy of 6f7e125 with a planted fault | `make -j2 tb-netlist TB_NETLIST_VARIANTS=tag` | failed as it must, 19 min 39 s with synthesis |
| D | fcbeebc, RTL | `run_case.py smoke:tag --plusarg +desc_known=0` | failed as it must |
| C | fcbeebc | `make tb-netlist` | both variants passed, 18 min 52 s |
| R | fcbeebc, RTL | `make tb-smoke TB_JOBS=2` | both variants passed, 2 min 0 s |
| T | fcbeebc, RTL | `make tb-ci TB_JOBS=2` | 31 passed, 0 failed, 14 min 29 s |
| I | fcbeebc, tag netlist | `iverilog -g2012` with the testbench | 69 errors in `tb_top.sv` after 15 min 36 s |

## What the netlist needed

Verilator first stopped on the 36 SRAM data pads. synth_ecp5 maps the BB
buffers of `sram_phy` to TRELLIS_IO, and the yosys model of that cell
compares its enable with Z:

```
%Error-UNSUPPORTED: .../tie_top_netlist.v:1097308:6: Unsupported: tristate in top-level IO: 'T'
```

The netlist is now written with these cells renamed to BB, whose bench
model drives the pad the same way, after yosys checks that every
TRELLIS_IO is bidirectional. The yosys cell library declares DP16KD only as
an empty black box, so `tb/prims/dp16kd.sv` was written for the modes this
design uses (9 and 18 bits reading before write, 36 bits pseudo dual port,
asynchronous output reset) and stops the run on any other. Run A used a
first version that also modelled the other write and reset modes. Those
branches were never exercised, so they were removed, and runs B and C use
the reduced model.

Two probes of `tb_top` have no net in the netlist. The crossbar's
`desc_ready` is a LUT output, so the wrapper forms it from the descriptor
queue's head and tail pointers. Descriptor bits 10:0 and 28 (length and
gen) are not kept after the shaper:

```
netlist_top: build/topbench/netlist/tag/tie_top.sv written, descriptor bits without a net: 0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 28
```

The bench records gen as unknown in a netlist run and fails any run in
which the reason, tenant or egress mask cannot be observed (run D).

## Results

Run C, with the RTL run R of the same commit, gave the figures below.

| Case | Testbench checks | Checker | Simulated | Build | Run |
|---|---|---|---|---|---|
| smoke tag, netlist | 135, 0 failures | 148 passed, 0 failed | 846 us | 912 s | 159 s |
| smoke tunnel, netlist | 183, 0 failures | 196 passed, 0 failed | 1,123 us | 920 s | 194 s |
| smoke tag, RTL | 135, 0 failures | 148 passed, 0 failed | 846 us | up to date | 37 s |
| smoke tunnel, RTL | 183, 0 failures | 196 passed, 0 failed | 1,123 us | 67 s | 52 s |

The receive records (12 frames a variant), transmit records (12 frames a
variant), host logs
and discard files of the netlist runs are identical to those of the RTL
runs apart from gen, which is 0 in every RTL record. Verilator simulates the
netlists at 5.3 and 5.8 us a second.

## Planted fault

Run F synthesized the tag variant from a copy of 6f7e125 in which the
editor's received-FCS check compares with `!=` for `==`:

```
if (check_done) check_good <= (check_crc != (payload_half ? odd_residue(RESIDUE) : RESIDUE));
```

Every edited frame left with a forced bad FCS, and the run failed:

```
case smoke_tag: FAIL (145 s, 846 us simulated)
  checker: FAIL egress 7: unexpected frame at record 2 (1530 bytes)
  checker: 141 passed, 12 failed
0 passed, 1 failed
make: *** [tb/top/top.mk:72: tb-netlist] Error 1
```

The generator of the probe wrapper rejects `tests/cases/netlist/undriven_probe.json`
(`net rx_valid has 1 of 8 bits without a driver`) at the start of every
`make tb-netlist`.

## Not checked

* Only the `smoke` case runs on the netlists. A case with a stall cannot,
  because the stall is forced on the wrapper's copy of `rx_valid`.
* The simulation has no delays, so it shows the netlist's logic, not its
  timing.
* The DP16KD model was checked only through the netlist runs, not by a
  bench of its own.
* The planted fault was run in the tag variant only.
* `make ci` was not run, because it uses four jobs. On the changed
  testbench of fcbeebc, `make tb-ci TB_JOBS=2` passed all 31 RTL cases in
  14 min 29 s, and `make doc-check` passed on the documents.
* Icarus could not be compared, because it does not compile `tb_top`.
