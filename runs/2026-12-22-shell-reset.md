# Global lines, wide resets and the constant-zero net of the shell

## Runs

The tunnel variant of run 8 in `runs/2026-12-21-first-pnr.md` (seed 4,
`routed.json`) and the shell placement of run D in
`runs/2026-12-21-shell-placement.md` were read without rebuilding them. Small
designs were placed and routed with nextpnr alone to try each routing step,
and the shell was then placed again with its register stub by
`make build/flow/shell/place/placement.json`. Tools were yosys 0.69 and
nextpnr-0.11.1. The runs are listed below.

| Run | Design | Result |
|---|---|---|
| read | run 8 tunnel seed 4 and run D, their logs and netlists | `core_clk`, `tx_clk` and the reference unrouted in both (below) |
| T1 | 64 x 32 flip-flops with an asynchronous reset through a DCCA in the RTL, out of context | nextpnr put the reset on global 0, which no LSR reaches: router1 stopped on an assertion, router2 could not route an arc |
| T2 | T1 with eight more clocks holding lines 0 to 7, on pins | the reset DCCA was skipped and left unrouted, and nextpnr ended normally |
| T3 | T2 with the DCCA added by `reset_globals.py` and `route_globals.py` after routing | the 2,048 LSR loads on global 15 with router1 and with router2, the routes in the configuration |
| T4 | run D's netlist and placement fixed again, routed with router2 and `route_globals.py` | `tx_clk`, `core_clk` and the reference routed on globals 15, 14 and 13, every load reached |
| E | shell placement of commit 63e0111 with the register stub, in `build/flow` | every global routed, `tx_clk` missed (123.53 MHz) |
| F | E with the MAC counter RAMs addressed by the 2-bit index again, from a copy under `/tmp` | `tx_clk` 123.52 and `sram_clk` 101.26 MHz missed |
| G | E with the resets of the counters' pick registers kept, from a copy | every clock met |
| H | commit 545fbaf (G's logic) in `build/flow` | every clock met, every global routed, the same figures as G |

## Clocks left unrouted

nextpnr-ecp5 0.11 gives a global that feeds anything but a slice clock or
a LUT RAM write clock only lines 0 to 7. Block RAM clocks count as fabric,
so the eight receive clocks (two RX FIFO block RAMs each), `core_clk`,
`tx_clk` (TX FIFO block RAMs) and the reference (PLL_SYS input) all need
those eight lines. The receive clocks came first and took them, and
nextpnr skipped the other three with no message. Its router skips every
global net, so the three stayed unrouted:

```
Info:     routing clock net $glbnet$rgmii_rxc[5]$TRELLIS_IO_IN using global 7
Info:     routing clock net $glbnet$u_shell.sram_rd_clk using global 8
Info:     routing clock net $glbnet$u_shell.host_clk using global 9
Info:     routing clock net $glbnet$u_shell.sram_clk using global 10
```

In the routed netlist of run 8 the `ROUTING` attribute of
`$glbnet$core_clk`, `$glbnet$u_shell.tx_clk` and
`u_shell.u_clock_reset.ref_global` is empty, and run D's log lists the same
eleven lines. Their bitstreams would leave the core, the transmit side and
PLL_SYS without a clock. nextpnr times a global with no delay, so the Fmax
figures of those runs are not affected, but "routed completely" in run 8
holds only for the general routing.

`flow/route_globals.py` runs after routing and routes every DCCA load that is
still open, as nextpnr's global router does it, and stops the run otherwise
(`flow/README.rst` section 4.1). On run D's placement (T4) it gave:

```
route_globals: $glbnet$u_shell.tx_clk on global 15, 1750 sinks, 0 unrouted
route_globals: $glbnet$core_clk on global 14, 3472 sinks, 0 unrouted
route_globals: u_shell.u_clock_reset.ref_global on global 13, 9 sinks, 0 unrouted
```

## core_rst

`core_rst` had 7,429 loads on general routing from
`u_clock_reset.u_core_rst` at (86,64). The loads of run 8 by unit and kind
are listed below. Core registers use a synchronous reset, which the packer
puts on LSR.

| Unit | LSR, reset to 0 | LSR, set to 1 | CE | LUT input | Data (M) | Total |
|---|---|---|---|---|---|---|
| crossbar | 3,416 | 40 | 80 | 541 | 0 | 4,077 |
| access check, x8 | 1,144 | 0 | 96 | 272 | 0 | 1,512 |
| shaper, x8 | 680 | 0 | 0 | 336 | 0 | 1,016 |
| editor, x8 | 184 | 0 | 0 | 115 | 0 | 299 |
| guard, x8 | 272 | 0 | 0 | 16 | 0 | 288 |
| parser, x8 | 120 | 0 | 0 | 8 | 0 | 128 |
| core registers and top | 4 | 0 | 0 | 4 | 0 | 8 |
| shell | 18 (async) | 50 (async) | 0 | 24 | 9 | 101 |
| total | 5,838 | 90 | 176 | 1,316 | 9 | 7,429 |

The largest groups of reset registers are `u_access.lk_req` (504),
the crossbar egress `wr_ptr` and `rd_ptr` and ingress `voq_pages` (384
each), `u_xbar.low` (192), `u_access.verdict` (160), `u_shaper.flag_live`,
`u_guard.held_stamp` and `u_guard.entry` (128 each).

`flow/reset_globals.py` now moves every LSR load of `core_rst` and of
`u_shell.host_rst` (2,872 LSR loads of 2,889) behind a DCCA at a bottom BEL
before packing, and `route_globals.py` puts them on lines 15 and 14. An RTL
DCCA was not used, because nextpnr would give it one of lines 0 to 7 or skip
it (T1, T2), and the clock-crossing check traces every DCCA output as a
clock. LUT, CE and data loads stay on general routing.

## Constant zero

`$PACKER_GND_NET` had 8,030 loads in run 8, listed below by construct.

| Construct | Shell | Core | nextpnr | Tie-off without a net |
|---|---|---|---|---|
| LUT RAM address bits above the depth used | 3,954 (MAC counters 1,280, SRAM lookup FIFOs 2,584, probe ring 90) | 2,968 (access check 2,128, crossbar 840) | | none in the slice, so the address is widened |
| carry-chain feed-in, constant carry | | | 648 (shell chains 141, core 507) | none in nextpnr 0.11 |
| flip-flop with constant data (M) | 247 (reset synchronisers' first stage) | 32 (shaper 24, crossbar 8) | | none |
| IDDRX1F and ODDRX1F RST tied low | | | 147 (RGMII 88, SRAM 59) | LSRIMUX/LSROMUX 0 when RST is left open |
| PLL inputs tied low | 24 | | | none |
| ODDRX1F data of TXC and the SRAM clock, an output pin | | | 10 | none |

The shell's share is removed at the source where the cell allows it:
`async_fifo.sv` and `mac_counters.sv` address a LUT RAM shallower than 16
words with the index repeated, and the RGMII I/O cells leave RST open. The
SRAM I/O cells (59) belong to the SRAM controller and are not changed here.

## Results

Run E met every clock but `tx_clk`, whose worst path ran from the counter
pick logic of port 0 through the counter RAM read to the word register,
spread over 31 rows of the left region (8.10 ns, 7.15 ns of it routing).
Without the reset of the counters' pick registers yosys built the word
register and the read mux differently (58 PFUMX and 16 L6MUX21 per MAC
against 44 and 4), and both runs without that reset missed `tx_clk` by
the same 0.1 ns (E and F), while G, which kept the resets and the repeated
index, met every clock. The resets are therefore kept, and H is G's logic
from the committed source.

The constant and reset loads below were counted on the packed tunnel
variant, from the merged netlist of run 8 and from that of commit 2122916
with the same core. That shell differs from commit 545fbaf only in the
resets of the counters' pick registers, which feed no counted net. The
timing is that of the shell placements D and H.

| Figure | Before (run 8, run D) | After (commit 2122916, run H) |
|---|---|---|
| `$PACKER_GND_NET` loads, tunnel variant | 8,030 | 4,102 |
| of them from the shell's own cells | 4,225 | 385 |
| of them in I/O cells | 157 | 69 |
| `core_rst` loads on general routing | 7,429 | 1,502 (LUT 1,316, CE 176, data 9, DCCA 1) |
| `core_rst` loads on global line 14 | 0 | 5,928 (every LSR) |
| `host_rst` loads on general routing | 2,889 | 18 |
| `host_rst` loads on global line 15 | 0 | 2,872 |
| DCCA nets left unrouted | 3 (`core_clk`, `tx_clk`, reference) | 0 |
| DCCA cells, shell placement | 14 | 16 |
| TRELLIS_COMB, shell placement | 20,712 | 20,944 |

The shell grew by 232 LUT4 (tunnel variant packed by `make flow-ci`:
76,101 TRELLIS_COMB against 75,869 in run 8), 208 of them in the MAC
counters. In the shell netlist each MAC's counters map to 256 LUT4, 56
PFUMX and 16 L6MUX21 against 230, 44 and 4, so yosys builds the read of
the 16-word RAM with wider muxes. The other 24 were not traced. In exchange 1,280 constant loads in the side regions
are gone, each of them a route from the one constant driver.

The timing of the shell placements, from `timing.txt` of runs D and H, is
listed below. H exited with status 0, no hold violation was reported, and
`scripts/cdc_check.py --timing` found the 58 clock pairs within their
bounds (largest 6.57 ns, `host_clk` into `rgmii_rxc[0]`).

| Clock | Target MHz | Run D | Run H |
|---|---|---|---|
| rgmii_rxc[0..7] | 125.00 | 142.98 to 176.62 | 144.01 to 168.49 |
| tx_clk | 125.00 | 153.19 | 147.28 |
| sram_clk | 125.00 | 137.70 | 135.70 |
| sram_rd_clk | 125.00 | 311.92 | 324.25 |
| core_clk (stub) | 93.75 | 162.50 | 147.45 |
| host_clk | 50.00 | 66.25 | 72.90 |
| ref_global | 25.00 | 333.78 | 387.15 |

```
route_globals: $reset_global$u_shell.host_rst on global 15, 1942 sink wires, 0 unrouted
route_globals: u_shell.host_rst reaches $reset_dcc$u_shell.host_rst after 3.44 ns of general routing
route_globals: $reset_global$core_rst on global 14, 44 sink wires, 0 unrouted
route_globals: core_rst reaches $reset_dcc$core_rst after 2.47 ns of general routing
route_globals: $glbnet$u_shell.tx_clk on global 13, 1754 sink wires, 0 unrouted
route_globals: $glbnet$core_clk on global 12, 3511 sink wires, 0 unrouted
route_globals: u_shell.u_clock_reset.ref_global on global 11, 9 sink wires, 0 unrouted
```

In the shell placement `core_rst` has only the 68 LSR loads of the SRAM
controller, because the stub has no reset. A sink wire is a slice or cell
input, which serves up to two flip-flops.

## Ports 6 and 7

The pip delays of run 8's routes from the pad to the DCCA, summed with
nextpnr's timing data, are 0.250 ns for ports 0 to 5 and 0.575 ns for
ports 6 and 7, against 0.82 and 0.60 ns in the probe of `runs/cdc-check.md`.
Port 6 therefore moved by 10 DELAYF steps between two runs. `make
flow-rx-window` now checks every variant run (`flow/README.rst` section
4.2), and its bad inputs were seen to fail:

```
rgmii_rxc[6]   tag         0.820    -30 st       134   -0.680  OUTSIDE
rgmii_rxc[6]   tunnel      2.310    +30 st       134    0.810  OUTSIDE
rx_window: FAIL: 2 sample points outside the window
```

## Not checked

No variant was placed and routed in this work, so the global route of
`core_rst` to its 5,860 core LSR loads, the receive-window check on two
routed variants and the constant count after routing are not shown. The
release of `core_rst` and `host_rst` is timed by nextpnr only to the DCCA,
and the insertion of the primary network (about 2 ns, assumed) adds to
it. The route from `core_rst` to its DCCA (2.47 ns) leaves 8.2 ns of the
10.67 ns period before that insertion, and the stub does not show the
longest path of the core side.

The resets of the MAC counters' pick registers were removed and put back
(runs E to G), so no shell register lost its reset in this work. Run F
also missed `sram_clk` (101.26 MHz) in the overflow ways' compare, which
run D met with 0.6 ns to spare, so that path stays sensitive to the
placement. The remaining constant loads of the shell are the first stage
of every reset synchroniser (246, a flip-flop with constant data, which has
no tie-off), the SRAM probe ring (90), the PLL inputs (24) and the SRAM I/O
cells' RST (59).
