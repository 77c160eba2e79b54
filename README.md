# prehnite-tie

An eight-port gigabit tenant-isolation engine for a rack appliance, on an
ECP5 LFE5U-85F, speed grade 8, CABGA756. Each RGMII port faces servers
carrying up to 64 tenants, or an uplink. Every frame is parsed, checked
against its tenant's access table in external SRAM, policed by the tenant's
token bucket, tagged or encapsulated per egress copy with a regenerated FCS,
and switched through a weighted round-robin crossbar. The host writes the
tables over QSPI, and an update takes effect atomically per tenant.

Two variants close from one SystemVerilog source over one locked shell:

* tag (`VARIANT=0`) checks MAC addresses and inserts an 8-byte tenant tag,
* tunnel (`VARIANT=1`) checks IPv4 addresses and ports and inserts a
  24-byte outer header.

## Documents

| Document | Contents |
|---|---|
| doc/specification.rst | formats, forwarding, update protocol, shaping, registers, derivations |
| doc/interface.rst | behaviour at the ports and registers, outcomes of requests that meet |
| doc/pinout.rst | pin and bank plan |
| doc/design_review.rst | faults found in the plan, their fixes and the tests that cover them |
| doc/clocks_resets.rst | clock and reset plan, clock crossings |
| doc/interface_budgets.rst | timing budgets of the external interfaces |
| doc/verification.rst | testbench, cases and coverage |
| runs/ | records of the runs that decided something |

## Build and test

The tools are those of this machine: yosys with read_slang, nextpnr-ecp5
0.11 with ecppack and the Trellis database, Verilator 5, Icarus Verilog 13
and Python 3.11. `build/` holds every output.

| Command | What it does |
|---|---|
| `make ci` | the test command CI runs: lint, unit tests, reference-model tests, pin check, top-level testbench of both variants, synthesis and packing of both variants, planted faults |
| `make model` | Murphi models of the table-update protocol (needs the rumur package) |
| `make release` | full-size runs: locked shell, both variants placed and routed on four seeds, placement comparison, bitstreams, full-length simulations |

## Status

Figures below come from the runs named with them, on commit e83bcd1 or its
parents; the `make ci` results are from a clean clone of e83bcd1. `make ci`
runs every check of the first table; the known misses are listed after it.

### Met

| Item | Evidence |
|---|---|
| Formats, forwarding, update protocol, shaping, registers and derivations fixed before the units | doc/specification.rst |
| Pin and bank plan from the Trellis database, receive clocks on their own banks' clock pins | doc/pinout.rst, `make pin-check` (11 bad inputs rejected) |
| Both variants elaborate from one source and lint clean | `make lint` |
| Update protocol model-checked before the SRAM controller was written | `make model`: 7,281,301 states, no error; six planted protocol faults each give a counterexample |
| Reference model tested from the specification by an engineer other than its author | `make model-test`: 264 passed |
| Unit benches of every unit pass; each unit's faults.sh planted faults that its bench caught, run by the unit's author | `make unit` |
| Shell netlist identical for both variants; both variants synthesize and pack for the device | `make synth-ci` |
| Full-size shell placed alone with a register stub, every clock met | runs/2026-12-21-shell-placement.md |
| Top-level bench on the pins against the reference model, both variants, 23 CI cases | `make tb-ci`: 23 passed, 0 failed |
| Line coverage of rtl/ over the CI cases: 94.0% (target 90%), in a run before the last SRAM and core changes | `make tb-coverage`, doc/verification.rst |
| No unknown control output after reset in a four-state Icarus run, before the last SRAM and core changes | `make tb-icarus-x` |
| Every clock crossing listed and checked in the netlist | `make cdc`, runs/cdc-check.md |
| Planted faults in copies of the design and constraints, each caught | `make faults`: 4 passed, 0 failed |

### Known issues

Each item is open, with its reason. Figures name the run that made them.

1. **No full-size place and route yet.** Neither variant has been placed and
   routed on the locked shell, so timing closure of the whole device, hold,
   the four seeds, routed clock-crossing delays, the placement comparison on
   the real design and the bitstreams are all open. Both variants now fit and
   pack, but full: tag 75,720 and tunnel 77,930 of 83,640 logic cells (90.5%
   and 93.2%), 184 of 208 DP16KD (`make ci` on e83bcd1). The first synthesis
   had packed to 107% and 109% (runs/2026-12-21-first-synthesis.md).
2. **Sizes above the estimates.** Per copy, measured out of context on the
   units alone: crossbar about 20,000 LUT4 before its rework (estimate 7,400)
   and 136 DP16KD (128), shaper 1,497 packed LUT cells after rework (600) and
   2 DP16KD (1), editor up to 1,450 (900), access check about 1,500 (700),
   SRAM controller 5,859 (2,500, of which 2,289 for the 16 overflow ways),
   QSPI and register file 2,156 (2,000 for the whole host unit). Nothing was
   padded or cut to match (runs/ooc-*.md, runs/area-shell.md).
3. **Crossbar out-of-context timing.** The crossbar reached 110.5 MHz against
   its 125 MHz target before its rework (runs/ooc-xbar.md). Every other unit
   meets its target out of context.
4. **CI time.** `make ci` took 22 minutes in a clean clone of e83bcd1 against
   its twenty-minute aim, mostly the core synthesis of each variant and the
   23 top-level cases.
5. **STALLED cannot be produced from the pins.** Lost-clock detection (0.64 us)
   always ends a frame as PORT_DOWN before the stall timeout (2.73 us). The
   top-level bench forces the RX FIFO output low to test it.
6. **Host-side sampling at an SRAM-domain reset.** `sram_rst_at_host`,
   `cmd_busy` and `lookups_ready` change between host clock edges when the SRAM
   reset asserts, and the register file samples them directly. The risk of
   metastability is found by reasoning and not covered by a test.
7. **SRAM write-data setup.** With the write data in fabric registers, the
   budget has -0.6 ns of setup margin at the SRAM with the assumed output
   delay, and holds only if the routed clock-to-pad delay is at most 4.4 ns
   (doc/spec/sram.rst section 7.3). No routed run has shown it.
8. **Ports 6 and 7.** Their receive clocks reach the clock network through
   general routing, which the shell lock does not fix, so the delay can differ
   between variants (doc/interface_budgets.rst).
9. **Later growth to 128 tenants.** The shaper at 128 tenants takes 14% more
   LUTs and 4 DP16KD, not the expected under a tenth and one RAM, and a runt
   flood then nearly fills its verdict queue (runs/ooc-shaper-editor.md).
10. **Untested corners.** `mdio_master.sv` has 40.5% line coverage; `cfg_enable`
    is not used in the core, so copies to a disabled port are not discarded;
    the crossbar's drop counters are cleared by a core reset, unlike the
    shaper's; a flood from one port to all seven others above about 43% of line
    rate fills its own ingress buffer (by arithmetic, not simulated); a lost
    table write and a lost commit in one cycle reach ABORTED one cycle apart.
11. **Table capacity.** With two ways per bucket and 16 overflow ways the
    rated capacity is 8,192 entries (specification section 3.13); a set of
    keys chosen to collide exhausts the overflow ways at any load.
12. **Assumed interface figures.** The RGMII, SRAM, QSPI and MDIO budgets rest
    on assumed board and device figures, marked in doc/interface_budgets.rst.
13. **Checks not rerun after the last changes.** Line coverage, the four-state
    Icarus run, the out-of-context timing of the reworked crossbar, shaper and
    access check, and `tb/unit/sram/faults.sh` after the SRAM read-latency fix
    were not rerun on e83bcd1.
