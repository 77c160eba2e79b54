# Shell placements of the acknowledge mend

## Change

7e5f23f keeps the acknowledge toggle of the counter read's handshake and its
synchronizer out of every reset (doc/clocks_resets.rst sections 3.5 and
3.8), which changes the locked shell, so the shell was placed again.

## Runs

`make FLOW_OUT=build/shN FLOW_MAKING_RECORD=1 FLOW_SHELL_SEED=N
build/shN/shell/place/placement.json` for N = 1 to 12 on the RTL of
7e5f23f (the working tree before that commit, with the same RTL), side by
side on one machine of 15 cores, started at 22:41 on 26 December; all twelve
ended by 22:50 with synthesis. Fmax in MHz after routing, `core_clk` against
93.76 and every other clock against its own target (125, `host_clk` 50); the
crossing column is the routed check of every clock pair against its bound.
The block RAM columns are the moves that `core_floorplan.ram_moves()` of
7e5f23f finds for the shell's free sites (crossing of the middle column
priced at 3,000), the number of those moves that cross the middle column,
and the moved block RAMs times their row distance plus two columns for a
crossing, summed ("tiles").

| Shell seed | core_clk | tx_clk | host_clk | sram_clk | lowest rgmii_rxc | Crossings | RAM crossings | Tiles |
|---|---|---|---|---|---|---|---|---|
| 1 | 110.58 | 137.25 | 64.13 | 141.34 | 147.21 | 0 errors | 1 | 188 |
| 2 | 116.00 | 148.70 | 59.47 | 132.08 | 158.48 | 0 errors | 1 | 224 |
| 3 | 122.28 | 138.12 | 68.36 | 156.37 | 150.22 | 0 errors | 2 | 178 |
| 4 | 119.16 | 129.89 | 63.76 | 164.37 | 155.28 | ref_global to rgmii_rxc[0] 8.46 ns against 8.00 | 1 | 284 |
| 5 | 119.50 | 146.46 | 69.78 | 150.35 | 131.82 | 0 errors | 1 | 248 |
| 6 | 107.82 | 145.31 | 67.36 | 144.59 | 149.14 | 0 errors | 1 | 224 |
| 7 | 111.97 | 139.92 | 64.49 | 141.60 | 153.23 | ref_global to rgmii_rxc[0] 8.24 ns against 8.00 | 1 | 260 |
| 8 | 120.53 | 146.52 | 66.55 | 130.19 | 146.26 | 0 errors | 1 | 224 |
| 9 | 114.36 | 139.22 | 71.20 | 141.28 | 155.45 | 0 errors | 1 | 224 |
| 10 | 113.40 | 145.84 | 71.35 | 137.40 | 158.45 | 0 errors | 2 | 160 |
| 11 | 119.50 | 141.16 | 72.24 | 155.67 | 144.97 | 0 errors | 1 | 284 |
| 12 | 112.99 | 143.04 | 69.53 | 127.53 | 149.95 | host_clk to sram_clk 8.22 ns against 8.00 | 1 | 224 |

Every shell placement uses 30 DP16KD: three per MAC, in the MAC's region
(columns 2 to 13 for MACs 0 to 3, 104 to 124 and rows 2 to 55 for MACs 4
to 7), and six of the SRAM controller in the bottom region. The twelve
right-hand MAC block RAMs fall in rows 22 and 46 and the controller's six in
rows 70 and 82, so the right half keeps 86 free sites for the 88 block
RAMs of ports 4 to 7, and every seed needs at least one group to cross the
middle column.

## Choice

Shell seed 1. Nine seeds kept every crossing in bound; seven of them need
one block RAM crossing, and seed 1 has the shortest moves of the seven.
Its moves (queue index of port 1 to row 22 left, queue index of port 3 to
row 22 left, ingress buffer of port 4 to row 82 left, ingress buffer of
port 5 to row 70 right, queue index of port 7 to row 82 right) are the table
of release 1.4, the last layout that routed, except that the queue index of
port 3 moves instead of the ingress buffer of port 7. Its `core_clk` is the
fourth lowest of the twelve; every clock has at least 10% margin.

## Record

`make flow-shell-record FLOW_RECORD_COMMIT=7e5f23f FLOW_RECORD_NAME="release
1.6"` placed it again from a checkout of 7e5f23f from 22:55 to 23:03 with the
same figures, 56 crossing pairs with 0 errors, and the 24 reset races of
the stub routing within their bounds (`flow/reset_budget.py`, largest
lateness 3.96 ns against 56.00 for the counter reads and 6.46 ns against
67.33 for the transmit hold). flow/shell_record.txt of 3c91061 holds its
digests.
