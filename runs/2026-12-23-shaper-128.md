# Shaper at 128 tenants, lazy re-basing and per-frame port roles

## 1. Cause

After a receive or core reset the shaper of release 1.0 filled every bucket
of its port in a walk of nine cycles per tenant before it decided a frame.
At 128 tenants the walk takes 1,152 cycles, against the 567 cycles that the
access check's slots and verdict register cover, so a port rejoining at line
rate of smallest frames would lose frames as LOOKUP_LATE (review row G1).
The shaper also charged copies by the port roles it read when the frame was
decided, which can differ from the roles the frame was judged under.

## 2. Fix

The walk is gone. Each shaper keeps a fresh bit per tenant in distributed
RAM, four tenants to a word, with a live bit per word as for the cut-off
flags. When a re-basing record reaches the queue head the live bits are
cleared, which marks every tenant of the port stale in one cycle, and the
engine goes on at once. The first bucket job on a stale tenant (frame
decision, violation, sweep visit, RATE, BURST or GUARD write, cut-off clear)
takes both buckets as full and `last` as its own stamp, then proceeds and
sets the fresh bit. The fresh word is read a cycle ahead, and the stale bit
only sets job registers in E_READ1, so the bucket's read-modify-write loop
has the same depth as before. A frame decided without a bucket job leaves its
tenant stale, and reads of TOKENS, GUARD_TOKENS and LAST of a stale tenant
return the values stored before the reset.

Copy charges now use `verdict.egress_uplink`. The descriptor carries
`uplink_in` from the queue record and `insert`, the forwarded egress mask
AND `verdict.egress_uplink` for a frame from a server port (zero from an
uplink). The queue record's role still comes from `cfg_uplink` at RX_END.

Above 512 words the state RAM (768 x 34) and the counter RAM (1,024 x 36)
are written as two arrays split by width, so that each half maps to one
DP16KD in 1024 x 18 mode and no select follows the read. The yosys log of
the 128-tenant build shows the four memories, each as one block:

    mapping memory shaper.u_counters.split_mem.tenant_low via $__DP16KD_
    mapping memory shaper.u_counters.split_mem.tenant_high via $__DP16KD_
    mapping memory shaper.split_ram.ram_low via $__DP16KD_
    mapping memory shaper.split_ram.ram_high via $__DP16KD_

The release 1.0 RTL built at 128 tenants was also mapped by yosys to four
1024 x 18 blocks, so the explicit split changes no figure today. It keeps
the mapping from depending on the mapper's choice.

## 3. Out-of-context timing

The shaper was synthesized alone with `make ooc UNIT=shaper CLK=125
PARAMS="-G VARIANT=1 -G TENANTS=<n>" SEED=<s>` (SEED added to the ooc rule
for this run) on the RTL of commit cc064a7. The release 1.0 shaper
(3a75dc5, whose RTL is unchanged at f56d674 but for the package) was built
from its own package with the same script and nextpnr options on seed 1. The
results are listed below.

| Build                   | Tenants | LUT4  | CCU2C | FF    | TRELLIS_COMB | DP16KD | Fmax seed 1 | Fmax seed 2 |
|-------------------------|---------|-------|-------|-------|--------------|--------|-------------|-------------|
| release 1.0 (3a75dc5)   | 64      | 1,210 | 186   | 1,007 | 1,756        | 2      | 137.48 MHz  | not run     |
| release 1.0 (3a75dc5)   | 128     | 1,241 | 196   | 1,029 | 1,827        | 4      | 157.85 MHz  | not run     |
| cc064a7                 | 64      | 1,223 | 184   | 1,037 | 1,767        | 2      | 146.76 MHz  | 144.20 MHz  |
| cc064a7                 | 128     | 1,309 | 192   | 1,074 | 1,895        | 4      | 152.07 MHz  | 146.69 MHz  |

Every run passed at 125 MHz with no hold violation. The 128-tenant build
adds 128 logic cells (7%) and 2 DP16KD over the same RTL at 64 tenants, and
139 cells (8%) over the release 1.0 shaper at 64 tenants. The fresh map and
its control cost 68 cells over the release 1.0 RTL built at 128 tenants. The
worst path on both seeds runs from a DP16KD read port through the three LUT
levels of the host read select into `host_rdata`:

    Info:   clk-to-q  4.26  4.26 Source split_ram.ram_high.0.0.DOB13
    Info:      setup  0.00  6.58 Source host_rdata_TRELLIS_FF_Q_14.DI     (seed 1)
    Info:   clk-to-q  4.26  4.26 Source split_ram.ram_low.0.0.DOB12
    Info:      setup  0.00  6.82 Source host_rdata_TRELLIS_FF_Q_12.DI     (seed 2)

Seed 2 gives 146.69 MHz, 56% above the core clock of 93.75 MHz and above the
aim of 125 MHz.

## 4. Testbench and planted faults

`bash tb/unit/shaper/run.sh` runs 21 scenarios per variant at TENANTS = 128
and passes 215 checks in each variant and 16 in the register decode (two
minutes, run last on commit 50f592e with the choose_frame line realigned). The new scenarios are port roles from the verdict, stale tenants
after a port down and after a core reset (one round per job kind on tenants
1, 63, 64, 90, 100, 113, 120 and 127), and smallest frames at line rate
right after each reset. In the last two the longest wait of a verdict for
its decision was 31 cycles against a limit of 63 cycles (one smallest frame).
A stale round passes only when the testbench logs its job finding the tenant
stale. That check failed in the first runs, when the sweep reached a round's
tenant before its job, so each round's job now comes within about 50 cycles
of the base stamp. The wait limit check was seen failing on a log with one
wait raised to 64 cycles.

`bash tb/unit/shaper/faults.sh` catches all eight of its faults (variant 0),
and
`scripts/plant_bugs.py run --only` catches rows F002, F003 and the new rows
F005 to F007 with `make unit-shaper`. Row F005 hangs the engine. It first
ran past the 30-minute limit of the fault runner, because every later wait
of the hung scenario ran to its end, and the testbench now ends a scenario at
its first expired wait. Mutants of the stale fill, kept outside the
repository (no fill, `last` kept, words not widened, tokens or guard not
filled, live bits never cleared, charges or insert from `cfg_uplink`), were
each failed by the new scenarios.

## 5. Not run

The shaper was not built inside tie_core, whose per-frame snapshot is made
on another branch, so `make lint` and the top-level cases were not run. The
shaper alone passes `verilator --lint-only -Wall` with the Makefile's
waivers at 64 and 128 tenants in both variants. No unit case yet holds a
decision at the longest stamp lag across an idle gap at 128 tenants (review
row G2).

## 6. After the counter fix

The shaper of 2a95b6b (the counter update finished after a reset, runs/2026-12-23-reset-counts.md)
was timed again alone, `make ooc UNIT=shaper CLK=125 PARAMS="-G VARIANT=1"
SEED=<s>`, at 128 tenants: 1,885 logic cells and 4 DP16KD, 157.95 MHz on
seed 1 and 152.35 MHz on seed 2 against 125, no hold violation.
