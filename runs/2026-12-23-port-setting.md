# One port setting per frame, out-of-context timing

Each port now takes a snapshot of its enables and roles at the START that
leaves its guard (`frame_setting` in `tie_core`). The parser carries it in
the header record, the access check keeps it per slot, and every copy
carries its ingress role and insert flag through the crossbar into the
editor, which reads no setting of its own. The units changed were placed
and routed alone at 125 MHz, a third above `core_clk`, with the flow's rule:

    make ooc UNIT=<unit> CLK=125 PARAMS="-G VARIANT=1"      # xbar without PARAMS

`make ooc` runs nextpnr-ecp5 0.11.1 with its default seed (no `--seed`). The
second seed is the same command on the same `unit.json` with `--seed 2`.
"Before" is f56d674, the record change that this work starts from, and the
crossbar has no `VARIANT` parameter. Every run below reported no hold
violation.

## 1. Result

Every changed unit meets 125 MHz on both seeds at the final commit. The
figures are listed below. LUT4, FF, DPR16X4 and DP16KD are yosys' counts,
COMB is nextpnr's TRELLIS_COMB count.

| Unit         | Commit  | Fmax default | Fmax seed 2 | LUT4   | FF    | DPR16X4 | DP16KD | COMB   |
|--------------|---------|--------------|-------------|--------|-------|---------|--------|--------|
| xbar         | f56d674 | 131.27 MHz   | 129.62 MHz  | 13,047 | 9,740 | 608     | 136    | 23,291 |
| xbar         | 55412d2 | 120.67 MHz   | 132.91 MHz  | 13,165 | 9,907 | 616     | 136    | 23,457 |
| xbar         | c8ce263 | 132.15 MHz   | 133.94 MHz  | 13,199 | 9,987 | 616     | 136    | 23,507 |
| parser       | f56d674 | 160.67 MHz   | 159.52 MHz  | 138    | 243   | 0       | 1      | 150    |
| parser       | 55412d2 | 164.02 MHz   | 164.31 MHz  | 148    | 275   | 0       | 1      | 160    |
| access_check | f56d674 | 177.62 MHz   | 176.09 MHz  | 501    | 332   | 47      | 0      | 925    |
| access_check | 55412d2 | 171.59 MHz   | 173.94 MHz  | 500    | 350   | 53      | 0      | 960    |
| access_check | 8029907 | 178.64 MHz   | 173.97 MHz  | 504    | 337   | 51      | 0      | 952    |
| editor       | f56d674 | 185.12 MHz   | 197.16 MHz  | 727    | 409   | 5       | 0      | 869    |
| editor       | 55412d2 | 189.14 MHz   | 192.98 MHz  | 733    | 409   | 5       | 0      | 875    |

The parser and editor did not change after 55412d2. The crossbar's queue
memories stay at one DP16KD each with the 36-bit VOQ word.

## 2. Crossbar, cause and fix

With the per-copy fields in place the default seed failed at 120.67 MHz.
The worst path ran from the head slot's length through `pages_of` into the
carry chain of `reserve_limit`:

    Info:   clk-to-q  0.40  0.40 Source g_ingress[6].u_ingress.head_end_TRELLIS_FF_Q_2.Q
    Info:      setup  0.00  8.29 Source g_ingress[6].u_ingress.reserve_limit_TRELLIS_FF_Q_5.DI
    Info: 2.30 ns logic, 5.98 ns routing

This logic was not changed. It was already nine levels deep before the
change (LUT 1, carry chain 2), and the wider netlist only placed it worse.
Commit c8ce263 forms the page count from the same slot read as `head_end`
(`head_pages`), so the three limits follow a register and one subtraction.
The worst paths of the final runs are inside one ingress buffer:

    Info:   clk-to-q  0.40  0.40 Source g_ingress[7].u_ingress.xfer_word_TRELLIS_FF_Q_4.Q
    Info:      setup  0.00  7.57 Source g_ingress[7].u_ingress.free_count_TRELLIS_FF_Q_6.DI
    Info: 2.09 ns logic, 5.48 ns routing

Six crossbar endpoints are still at nine levels, against eight before. They
are now the scheduler state of egress 1, whose logic this change did not
alter, so abc's mapping of the flattened unit has moved the deepest cone
rather than removed it.

## 3. Access check, cause and fix

A depth count over the synthesized unit gave 21 endpoints at seven levels at
55412d2, all in the copy of the oldest awaited request. Before the change
the deepest was six (49 endpoints). The seventh level came from the way abc
mapped `wait_pop`, not from the settings. It stayed when the allowed ports
were carried with the request and when they were read from the slot.
Commit 8029907 writes `wait_pop` as `rsp_match || (wait_count != 0 &&
head_due)`, the same function without the `!rsp_match` of `wait_timeout`,
and reads the allowed ports from the answer's slot. The deepest endpoints
are then at six (two in tunnel, one in tag).

## 4. Not checked

The timing of the whole core was not run, because the shaper does not yet
fill the new descriptor fields and `tie_core` does not build with it.
`frame_setting` and the wider parser input register are therefore
unchecked in place. The depth count is a script outside the repository. It
treats a distributed RAM read as one level and the whole carry chain as two.
