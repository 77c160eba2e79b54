# Growth to 128 tenants: area per unit and packing

Both variants were built at 64 and at 128 tenants from commit 1677510 (the
128-tenant shaper, the per-frame port setting and the models merged), the
64-tenant build with `-D TIE_CORE_TENANTS=64`. `make area` synthesized each
of the four builds once with the whole design (`synth_ecp5 -noflatten`,
27 minutes in all) and shared the cells out to the plan's units. Its cell
count is LUT positions (a LUT4 each, two per CCU2C, six per DPR16X4), not
packed logic cells.

## 1. Area per unit

The requirements estimate that the growth adds under a tenth to the shapers,
counters and access checks. Both variants meet it, as listed below (cells per
copy, tag / tunnel).

| Unit | Copies | Cells at 64 | Cells at 128 | Growth | DP16KD at 64 | DP16KD at 128 |
|---|---|---|---|---|---|---|
| Shaper, guard and counters | 8 | 1,513 / 1,518 | 1,637 / 1,645 | 8.2% / 8.3% | 2 | 4 |
| Access check | 8 | 857 / 823 | 864 / 831 | 0.8% / 1.0% | 0 | 0 |
| Crossbar | 1 | 21,293 / 21,315 | 21,291 / 21,268 | 0.0% / -0.2% | 136 | 136 |
| Editor | 8 | 719 / 809 | 718 / 814 | -0.2% / 0.7% | 0 | 0 |
| Whole design | | 65,257 / 65,706 | 66,223 / 66,776 | 1.5% / 1.6% | 190 | 206 |

The shaper's growth is its state and counter tables, each split by width
over two DP16KD, the tenant index bit on its paths and the fresh-bit RAM of
the lazy re-basing (runs/2026-12-23-shaper-128.md). The shell's units differ
by up to 5.8% between the builds of one variant, because the whole-design
synthesis does not keep the shell apart; the flow's shell netlist is the
same for every build and equals the record of release 1.0.

## 2. Packing

The place-and-route runs of commit 1677510 (runs/2026-12-23-closure-128.md) packed both variants
on the locked shell. The figures are listed below, against release 1.0.

| Variant | Release 1.0 logic cells | 128 tenants logic cells | DP16KD | Against the 75% bar |
|---|---|---|---|---|
| tag | 69,541 (83.1%) | 71,505 (85.5%) | 206 of 208 | missed |
| tunnel | 69,899 (83.6%) | 71,802 (85.8%) | 206 of 208 | missed |

The growth is 1,964 (tag) and 1,903 (tunnel) logic cells against the plan's
estimate of about 2,300. The 75% bar of the 128-tenant build stays missed
(README known issues), and nothing was cut to reach it. The fills of the
zones of ports 4 and 7, counted by slices and tiles, rose from 53.7% to 55.0%
in release 1.0 to 57.1% to 57.6%, under the limit of 65%.

## 3. Not run or not checked

`make flow-growth` was not run on this commit as a target of its own; the
packing figures come from the place-and-route runs' logs. The area of the
RTL after 1677510 (the counter fix of the reset cases) was not made again.
