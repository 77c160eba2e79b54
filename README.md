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
| `make ci` | the test command CI runs: lint, document check, unit tests, reference-model tests, pin check, clock-crossing check, top-level testbench of both variants, synthesis and packing of both variants, planted faults |
| `make model` | Murphi models of the table-update protocol (needs the rumur package) |
| `make release` | full-size runs: locked shell, both variants placed and routed on four seeds, placement comparison, routed clock crossings, bitstreams, full-length simulations |
| `make flow-diag DIAG=tunnel/seed-1` | long connections and router2 congestion of a placed seed (flow/README.rst section 6) |

## Status

Figures below come from the runs named with them. The RTL is that of commit
3a455ce; later commits changed the flow scripts, tests and documents only.
`make ci` passed in a clean clone of c486f20 in 7 minutes 14 seconds on this machine
while place-and-route runs used most of its cores (c10ca4e had taken 23
minutes on the previous machine). `make ci` runs every check of the first
table; the known misses are listed after it.

### Met

| Item | Evidence |
|---|---|
| Formats, forwarding, update protocol, shaping, registers and derivations fixed before the units | doc/specification.rst |
| Pin and bank plan from the Trellis database, receive clocks on their own banks' clock pins | doc/pinout.rst, `make pin-check` (11 bad inputs rejected) |
| Both variants elaborate from one source and lint clean | `make lint` |
| Every document renders with no docutils warning | `make doc-check` (a malformed table is rejected) |
| Update protocol model-checked before the SRAM controller was written | `make model`: 7,281,301 states, no error; six planted protocol faults each give a counterexample |
| Reference model tested from the specification by an engineer other than its author | `make model-test`: 264 passed |
| Unit benches of every unit pass, with planted faults caught by each unit's bench (two crossbar faults are not, see known issues) | `make unit`; tb/unit/*/faults.sh: SRAM 10 of 10, crossbar 14 of 16 (runs/ooc-xbar.md) |
| Shell netlist identical for both variants; both variants synthesize and pack for the device | `make synth-ci`: tag 73,882 and tunnel 75,869 of 83,640 logic cells, 184 of 208 DP16KD |
| No core LUT, carry sum or distributed RAM read alone drives a locked shell flip-flop | `flow/boundary_check.py` in every merge; scripts/test_flow_checks.sh |
| Full-size shell placed alone with a register stub, every clock met, every routed clock crossing within its bound | runs/2026-12-21-shell-placement.md, run D |
| Tunnel variant placed and routed at full size on the locked shell, no allow-fail option: every shell clock met, no hold violation, every routed crossing within its bound, shell placement unchanged, bitstream packs; `core_clk` missed (known issue 1) | runs/2026-12-21-first-pnr.md, run 8 (tunnel seed 4) |
| Top-level bench on the pins against the reference model, both variants, 23 CI cases | `make tb-ci`: 23 passed, 0 failed |
| Line coverage of rtl/ over the CI cases: 93.8% (target 90%) | `make tb-coverage`, doc/verification.rst section 8.1 |
| No unknown control output after reset in a four-state Icarus run | `make tb-icarus-x`: both variants passed |
| Every clock crossing listed and checked in the netlist | `make cdc`: 532 crossings, runs/cdc-check.md |
| Planted faults in copies of the design and constraints, each caught | `make faults`: 4 passed, 0 failed |
| `make ci` within its twenty-minute aim | 7 minutes 14 seconds in a clean clone of c486f20 on this machine; 22 and 23 minutes in clean clones on the previous machine |
| Crossbar out of context at 125 MHz with the static placer | runs/ooc-xbar.md run 17: 130.23 and 131.04 MHz |

### Known issues

Each item is open, with its reason. Figures name the run that made them.

1. **Timing and routing of the variants on the locked shell.** The tunnel
   variant was placed and routed at full size on the locked shell by
   `make FLOW_ROUTER=router1 build/flow/tunnel/seed-4/routed.json`: every
   shell clock met, no hold violation, all 58 routed clock crossings within
   their bounds, the shell placement unchanged, but `core_clk` reached
   54.95 MHz against 93.75 MHz (runs/2026-12-21-first-pnr.md, run 8; a
   second route by hand gave 56.94 MHz). Routing took two and a half hours
   with router1; router2 diverged on all six seeds it was given (runs 5 and
   6). The tag variant and the other tunnel seeds had not finished routing
   when this was written. The worst paths cross the device inside one
   editor: the design holds a cell in 97.9% of the slices, so units cannot
   stay together (item 2). Timing closure, the four seeds of each variant,
   the routed tag variant and the release targets' bitstream and comparison
   on a routed seed (run by hand on tunnel seed 4) are open.
2. **Sizes above the estimates.** Per copy, measured out of context on the
   units alone: crossbar 14,780 LUT4 and 23,728 packed LUT cells after its
   rework (estimate 7,400) and 136 DP16KD (128), shaper 1,557 LUT positions
   (600) and 2 DP16KD (1), editor 861 (900, met), access check 869 (700),
   SRAM controller 5,859 (2,500, of which 2,289 for the 16 overflow ways),
   QSPI and register file 2,156 (2,000 for the whole host unit). Nothing was
   padded or cut to match (runs/ooc-xbar.md, runs/area-core-units.md,
   runs/area-shell.md). The whole design packs to 88.3% (tag) and 90.7%
   (tunnel) of the logic cells and, once placed, holds a cell in 97.0% and
   97.9% of the slices (runs/2026-12-21-first-pnr.md, run 8), which is what
   keeps router2 from converging and units from staying together.
3. **Crossbar timing in context.** Out of context the crossbar meets 125 MHz
   with the static placer, which the variant runs now use, but reached only
   98.82 to 112.25 MHz with the heap placer (runs/ooc-xbar.md runs 12, 16
   and 18). In the full design its egress queues reach block RAMs across
   half the device (runs/2026-12-21-first-pnr.md, "Where routing is short").
4. **STALLED cannot be produced from the pins.** Lost-clock detection (0.64 us)
   always ends a frame as PORT_DOWN before the stall timeout (2.73 us). The
   top-level bench forces the RX FIFO output low to test it.
5. **Host-side sampling at an SRAM-domain reset.** `sram_rst_at_host`,
   `cmd_busy` and `lookups_ready` change between host clock edges when the SRAM
   reset asserts, and the register file samples them directly. The risk of
   metastability is found by reasoning and not covered by a test.
6. **SRAM write-data setup.** With the write data in fabric registers, the
   budget has -0.6 ns of setup margin at the SRAM with the assumed output
   delay, and holds only if the routed clock-to-pad delay is at most 4.4 ns
   (doc/spec/sram.rst section 7.3). The routed tunnel seed 4 reports at
   most 4.30 ns from an `sram_clk` register to an output, measured from the
   register's clock pin, so the clock network's delay is not in it and the
   bound is not yet shown (runs/2026-12-21-first-pnr.md, run 8).
7. **Ports 6 and 7.** Their receive clocks reach the clock network through
   general routing, which the shell lock does not fix, so the delay can differ
   between variants (doc/interface_budgets.rst).
8. **Later growth to 128 tenants.** The shaper at 128 tenants takes 5% more
   positions than at 64 and 4 DP16KD against one more allowed
   (runs/area-core-units.md).
9. **Untested corners.** `mdio_master.sv` has 40.5% line coverage; `cfg_enable`
    is not used in the core, so copies to a disabled port are not discarded;
    the crossbar's drop counters are cleared by a core reset, unlike the
    shaper's; a flood from one port to all seven others above about 43% of line
    rate fills its own ingress buffer (by arithmetic, not simulated); a lost
    table write and a lost commit in one cycle reach ABORTED one cycle apart.
    The crossbar bench catches neither a queue entry one word short nor a
    dropped frame forwarded with a mask, because no case fills an egress
    queue to its last word and every dropped descriptor has an empty mask
    (runs/ooc-xbar.md).
10. **Table capacity.** With two ways per bucket and 16 overflow ways the
    rated capacity is 8,192 entries (specification section 3.13); a set of
    keys chosen to collide exhausts the overflow ways at any load.
11. **Assumed interface figures.** The RGMII, SRAM, QSPI and MDIO budgets rest
    on assumed board and device figures, marked in doc/interface_budgets.rst.
12. **Packer pairing on the locked shell.** The packer pairs LUTs and
    flip-flops differently in each variant from the stub run, so
    `flow/lock_shell.py` moves the data of such shell flip-flops to M (4 in
    the tunnel variant, 67 in the tag variant) and keeps core cells out of
    their 47 slices at most. This changes the shell's routing in those
    slices between variants; the placement itself stays locked.
