# Both variants placed and routed at full size on the locked shell

## Runs

Each variant is synthesized whole, merged with the shell netlist, packed and
placed and routed by `make FLOW_OUT=<dir> <dir>/<variant>/seed-<n>/routed.json`
with seeds 1 to 4 side by side, the heap placer, router2 and every shell
cell locked to the saved shell placement by `flow/lock_shell.py`. No run
used `--timing-allow-fail` or `--lpf-allow-unconstrained`. Tools were yosys
0.69 and nextpnr-0.11.1. The runs are listed in the order they were made.

| Run | Folder | RTL and flow | Shell placement | Result |
|---|---|---|---|---|
| 1 | build/flow/fullsize | commit 00dc118 | run C of runs/2026-12-21-shell-placement.md | stopped in `lock_shell.py`: 128 editor TX outputs came from the read port of a distributed RAM |
| 2 | build/flow/fullsize | commit 3e50f64, editor output registered | run C | stopped in `lock_shell.py`: the constant-zero driver was paired with a shell flip-flop whose saved LUT holds a shell RAM |
| 3 | build/flow/fullsize | run 2 with the first `lock_shell.py` fix | run C | placed on all 8 seeds; router2 stopped at once on 6 seeds, the other 2 were stopped; one shell flip-flop moved on every seed |
| 4 | build/flow/c2 | commit df5a059 (tunnel) and the region fix after it (tag) | run D, each port with its own copy of `core_rst` | see below |

## Run 3

Placement took 10 to 15 minutes of heap placement and 20 to 26 minutes of
annealing per seed. The placer's estimate for `core_clk` after placement was
far below its target on every seed, while every shell clock kept the figure
of the shell placement:

| Variant | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Target |
|---|---|---|---|---|---|
| tag | 42.00 MHz | 43.34 MHz | 42.56 MHz | 44.65 MHz | 93.75 MHz |
| tunnel | 45.98 MHz | 53.58 MHz | 44.66 MHz | 52.85 MHz | 93.75 MHz |

The slack histogram of tunnel seed 1 after placement had about 3,000
endpoints below -1 ns and a few hundred below -3.5 ns, the worst near
-11 ns. No critical path is printed before routing, so the paths behind it
are not known from this run.

Routing stopped at the first iteration on tag seeds 1 to 4 and tunnel seeds
1 and 4, each on one shell net:

```
ERROR: Failed to route arc 0.0 of net 'u_shell.g_mac[3].u_mac.u_counters.tx_word[26]', from X8/Y63/F1_SLICE to X8/Y63/DI6_SLICE.
ERROR: Failed to route arc 0.0 of net 'u_shell.u_reg_file.aborted_new[9]', from X94/Y62/F0_SLICE to X95/Y62/DI1_SLICE.
```

The cause is the packer's pairing of LUTs with flip-flops. A LUT that drives
the DI of several flip-flops is paired with one of them, and which one
depends on the whole netlist. The variants paired these LUTs with other
flip-flops than the stub run had, so a locked shell flip-flop was left with
DI from a LUT in another slice, which no route can reach. The same happened
to the two constant drivers, and `scripts/compare_placement.py` found on
every seed one shell flip-flop moved together with the unlocked constant
driver it had been paired with (tag: `g_mac[3].u_alive_reset.chain` from
X9/Y69 to X15/Y62; tunnel: `g_mac[2].u_counters.u_tx_down.chain`). The
comparison was seen to fail here on a real changed placement. Tunnel seeds
2 and 3 were stopped in routing, since they had the same pairing.

`lock_shell.py` now gives every such shell flip-flop its data through M and
locks each constant driver (flow/README.rst section 3).

## Run 4

The tunnel variant was placed on seeds 1 to 4 with the `lock_shell.py` of
commit df5a059, which moved the data of 4 shell flip-flops to M. The
placer's estimate for `core_clk` was 46.76, 47.84, 46.72 and 45.29 MHz.
Routing passed the first iterations on every seed, with 65,000 to 83,000
overused wires after the second or third.

The tag variant moved 67 shell flip-flops to M, and seeds 1 and 4 stopped
at the start of routing:

```
ERROR: attempting to reserve sink input path wire 'X7/Y56/M4_SLICE' for nets 'u_shell.g_mac[3].u_mac.u_counters.rx_word[26]' and 'u_core.g_port[2].u_editor.u_crc.byte_terms_LUT4_C_Z_LUT4_Z_10_D[4]'
```

A flip-flop moved to M after packing keeps its old port in the data the
placer checks slices with, so a core cell using the same M wire was placed
in its slice. `lock_shell.py` now keeps core cells out of the slices of
moved flip-flops (47 slices in the tag variant), and the tag variant was
placed again on seeds 1 to 4 with it.

When this record was first committed, the routing of both variants was
still running.
