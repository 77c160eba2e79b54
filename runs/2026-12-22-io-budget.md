# Interface budgets against routed delays

Until this change only two budget rows had a routed figure: the receive
clock entry (`flow/clock_entry.py`, `flow/rx_window.py`) and the SRAM's
absence of a register to pad path. The other rows used the probe routes of
`runs/cdc-check.md` (0.15 ns into a receive I/O cell, 0.10 ns out, 5.55 ns
for the longest `host_clk` register to pin) or were open, like the QSPI input
skew. The hook `flow/io_delays.py` now writes the routed delays of every pin
into `io_delays.json` of the shell placement and of each variant run, and
`flow/io_budget.py` evaluates every row of `doc/interface_budgets.rst` from
them. It replaces `rx_window.py` and `clock_entry.py`.

## Shell placement

`make flow-shell-place` was run in this branch's own build folder from an
empty build: stages 1 to 8, shell placement seed 1, static placer, router2,
one thread, nextpnr-ecp5 0.11 and yosys 0.69. Placement and routing took
about six minutes, and the same target then ran the check into
`io_budget.txt`. The run passed as before, and its `placement.json` is byte for byte
the shell K placement of the main build (`cmp`), so adding the hook moved
nothing:

    timing: pass
    nextpnr exit status: 0
    cdc_check: 56 clock pairs, 0 errors
    io_delays: 182 pins written to build/flow/shell/place/io_delays.json
    io_budget: 44 rows checked, every margin positive

## Both variants

The variant runs of seed 1 on shell K (`runs/2026-12-22-variants-shell-k.md`,
core_clk 80.12 MHz tag and 74.09 MHz tunnel, nextpnr exit status 1 for that
miss) were routed before the hook existed and were not run again. Their
`routed.json` was loaded into nextpnr, which restores placement and routing
from the file and runs only the script:

    IO_DELAYS_OUT=build/reload/tag/io_delays.json nextpnr-ecp5 --85k --package CABGA756 --speed 8 \
        --json <main build>/flow/tag/seed-1/routed.json --lpf constraints/tie_top.lpf --run flow/io_delays.py
    python3 flow/io_budget.py --sram-rd-phase 29 --run tag=build/reload/tag/io_delays.json \
        --run tunnel=build/reload/tunnel/io_delays.json

The reloaded RXC entries of both variants equal the `clock_entry.json` that
the original runs wrote (0.250 ns on ports 0 to 5, 0.575 ns on ports 6 and
7). The check passed with `87 rows checked, every margin positive`.

The figures before and after are listed below. The smallest margin of each
row over the three runs is given.

| Figure | Before (probe or estimate) | Routed, shell and seed 1 of both variants |
|---|---|---|
| RXC entry, ports 6 and 7 | 0.82, 0.60 ns | 0.575 ns, all runs |
| receive data, pad to IDDRX1F | 0.15 ns | 0.150 ns on all 40 pins |
| DELAYF setting, ports 6 and 7, G = 2.0 ns | 105, 96 | 95, 95 |
| transmit route difference | 0 ns | 0 ns, every pin 0.10 ns |
| SRAM read capture setup, hold (P = 29) | 1.80, 1.66 ns | 1.91, 1.57 ns |
| QSPI input skew against SCLK | not measured | -0.51 to +1.12 ns, margin 3.60 ns |
| QSPI register to pad | 5.6 ns, margin 1.0 ns | at most 3.59 ns, margin 3.02 ns |
| MDIO read margin | 118 ns | 122.8 ns |

The QSPI enable reaches each pad through an inverting LUT, which the check
counts at its largest DB delay (0.18 ns). The SRAM hold rows move because a
data pin's input route is 0.05 ns against the probe's 0.15 ns.

## Bad inputs

The check was first seen to fail on `tests/cases/flow/io_budget/mdio_far.json`,
the shell run's file with the MDIO input route set to 130 ns:

    read, PHY output to the master sample        shell       133.948  -2.219 ns   FAIL
    io_budget: FAIL on 1 of 44 rows: shell read, PHY output to the master sample

`scripts/test_flow_checks.sh` runs 13 cases of the check, all passed: the
good shell file, two runs whose port 6 entries differ by 0.15 ns (pass) and
by 1.49 ns (fail, also with `--only receive`), the MDIO case, a hook failure,
a missing pin, an unrouted net, a receive pin captured in a fabric register,
an unknown pin, a missing file, no run, and a database whose IDDRX1F setup
differs from the table. With `flow/io_budget.py` replaced by a script that
always prints a pass, the runner reported 11 failures, one for each bad
case.

## Not checked

No variant run has been made with the hook inside it. The variant stamps
name `io_delays.py`, so every seed routes again at the next `make`, and
`make flow-io-budget` was not run as a make target. The reload was compared
with the original run only on the receive clock entries. Seeds 2 to 4 were
not checked. nextpnr gives one delay per arc and none to the global clock
lines, so hold rows use the same routes as setup rows and the clock network
stays the assumed `G`. Every assumed figure, `G` and the DELAYF step remain
as listed in `doc/interface_budgets.rst` section 8.
