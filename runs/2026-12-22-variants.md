# Both variants routed on the locked shell, four seeds each

Both variants were placed and routed at full size on the locked shell of
runs/2026-12-22-locked-shell.md (run J) by the flow's own targets, with no
allow-fail or allow-unconstrained option:

    make FLOW_ROUTER=router1 build/flow/<variant>/seed-<n>/routed.json

The RTL is that of commit 3fd069d (the tuned crossbar of runs/ooc-xbar.md
run 22 merged), synthesized without wide-LUT muxes; later commits changed
tests, documents and the reference model's judgement only. Each seed ran as
its own nextpnr process on one core, eight side by side, with the static
placer. Tools were yosys 0.69 and nextpnr-0.11.1. The figures of each seed
come from `scripts/seed_summary.py build/flow/<variant>/seed-<n>`.

## Packing

Both variants pack as listed below. The 128-tenant tunnel build was packed
on the same shell by `make flow-growth`.

| Build                 | Logic cells      | Flip-flops | DP16KD    | Slices holding a cell (seed 1) |
|-----------------------|------------------|------------|-----------|--------------------------------|
| tag                   | 66,609 (79.6%)   | 38,381     | 190 of 208 | 38,504 of 41,820 (92.1%)      |
| tunnel                | 66,999 (80.1%)   | 38,285     | 190 of 208 | 38,541 (92.2%)                |
| tunnel, 128 tenants   | 67,672 (80.9%)   | 38,469     | 206 of 208 | not placed                    |

The first full-size run packed the tunnel variant to 75,869 logic cells and
held a cell in 97.9% of the slices (runs/2026-12-21-first-pnr.md). The 75%
bar on the 128-tenant build is missed by 5.9 points (README known issue 2).

## Seeds

Every seed met every shell clock with no hold violation, and
`scripts/cdc_check.py` found all 57 clock pairs within their bounds on the
routed delays. `core_clk` failed on every seed. The clocks of each seed are
listed below in MHz (receive clocks as the lowest of the eight).

| Variant | Seed | core_clk (93.75) | rx_clk, lowest (125) | tx_clk (125) | sram_clk (125) | host_clk (50) | Hold | Crossings | Slices | Minutes |
|---------|------|------------------|----------------------|--------------|----------------|---------------|------|-----------|--------|---------|
| tag     | 1    | 62.18            | 182.75               | 165.07       | 190.48         | 78.52         | 0    | 57 of 57  | 38,504 | 48      |
| tag     | 2    | 77.41            | 185.46               | 169.46       | 189.14         | 79.05         | 0    | 57 of 57  | 38,491 | 99      |
| tag     | 3    | 68.34         | 181.52               | 167.48       | 179.18       | 79.74      | 0 | 57 of 57    | 38,550  | 146   |
| tag     | 4    | 64.93            | 187.69               | 168.41       | 189.79         | 78.96         | 0    | 57 of 57  | 38,537 | 52      |
| tunnel  | 1    | 67.05            | 182.38               | 166.06       | 187.09         | 78.04         | 0    | 57 of 57  | 38,541 | 85      |
| tunnel  | 2    | 69.38            | 181.23               | 168.52       | 188.43         | 78.69         | 0    | 57 of 57  | 38,528 | 46      |
| tunnel  | 3    | 73.83            | 183.28               | 166.09       | 178.32         | 82.28         | 0    | 57 of 57  | 38,595 | 118     |
| tunnel  | 4    | 59.03            | 182.58               | 162.84       | 188.86         | 77.32         | 0    | 57 of 57  | 38,603 | 68      |

Minutes run from the seed's input stamp to its routed netlist, placement
included. Seeds 1 and 2 were first started with router2 and stopped (below);
their minutes count the router1 run only.

The worst `core_clk` path of six seeds lies inside the access check of
port 5, and that of tag seed 3 and tunnel seed 3 inside that of port 7. Routing is 83% to 88%
of each path:

    tag 1     16.08 ns (1.84 logic, 14.25 routing)  u_core.g_port[5].u_access
    tag 2     12.92 ns (2.23 logic, 10.68 routing)  u_core.g_port[5].u_access
    tag 3     14.63 ns (1.84 logic, 12.80 routing)  u_core.g_port[7].u_access
    tag 4     15.40 ns (1.84 logic, 13.57 routing)  u_core.g_port[5].u_access
    tunnel 1  14.91 ns (2.02 logic, 12.90 routing)  u_core.g_port[5].u_access
    tunnel 2  14.41 ns (2.02 logic, 12.40 routing)  u_core.g_port[5].u_access
    tunnel 3  13.54 ns (1.84 logic, 11.71 routing)  u_core.g_port[7].u_access
    tunnel 4  16.94 ns (2.02 logic, 14.93 routing)  u_core.g_port[5].u_access

In tag seed 4 it starts at a slot flag at (77,77) and crosses to (108,91)
and back to (92,90): the unit is spread over 30 columns, because nothing
keeps a port's units together. A core floorplan is the next step.

## Shell comparison, receive window, bitstreams

`make flow-compare-seeds` compared each seed's two routed variants with the
shell placement: every pair placed all 30,183 shell cells alike, in the
placement and in the routed netlist. In every seed of both variants
`flow/lock_shell.py` gave 11 shell flip-flops their data through M and kept
core cells out of 22 slices.

`make flow-rx-window` read the routed receive-clock entry of the committed
seed (seed 1) of both variants. Ports 6 and 7 reach their clock buffers in
0.575 ns in both variants and every port samples inside the RGMII window
with one delay setting, with the assumed PHY figures of
doc/interface_budgets.rst. `make build/flow/tag/tie_top.bit
build/flow/tunnel/tie_top.bit` packed the bitstreams of seed 1.

`flow/route_globals.py` routed every clock and reset line that nextpnr left
open in each seed, core_clk with 20,778 to 21,033 sink wires on global 10.

## SRAM bus driver

The route from the SRAM bus driver to the 36 tristate controls must stay
below 3.8 ns (doc/spec/sram.rst section 7.3.2). It took 3.60 to 3.78 ns in
seven seeds, and 4.12 ns in tag seed 1, which fails the flow's check there.
With 4.12 ns the turnaround rows of the SRAM budget keep 1.77 ns by
arithmetic, but the limit is not eased: the 36 output enables share one
fabric register, which the core's routing moves around. One enable register
per pin, packed into its I/O cell, is the fix, and it changes the shell.

## router2

router2 was given seeds 1 and 2 of both variants first. Its overuse fell to
a minimum and rose again on three of them, and the four runs were stopped
after 7 to 14 iterations, about 17 minutes, when router1 was seen to route
the design in under two hours:

| Seed     | Lowest overuse (iteration) | At the stop (iteration) |
|----------|----------------------------|-------------------------|
| tag 1    | 11,654 (7)                 | 11,654 (7)              |
| tag 2    | 15,644 (9)                 | 16,320 (10)             |
| tunnel 1 | 15,000 (8)                 | 16,781 (11)             |
| tunnel 2 | 10,160 (11)                | 11,836 (14)             |

Tag seed 1 was still falling when it was stopped, so router2's divergence at
80% is shown on three seeds only.

## Not run or not met

`core_clk` is missed on every seed. The 75% packing bar of the 128-tenant
build is missed. The SRAM bus-driver limit is missed on tag seed 1. The
full-length Verilator run, the smoke test on the synthesized netlist and
the release target as a whole were not run; they belong to the release.
