# Crossbar unit testbench, new cases on the committed crossbar

## 1. Cause

Two of the sixteen faults planted in the crossbar were not caught by its unit
testbench (runs/ooc-xbar.md). `reason_ignored` forwards a frame whose
descriptor carries a drop reason, but the testbench gave every dropped frame
an empty mask. `words_short` lets a copy be requested with one queue word
less than it needs, but no case filled an egress queue that exactly. Frames
longer than 13 pages and frames cut short by the next START were never sent,
and review row R19 had no unit case.

## 2. Fix

Six cases were added to `tb/unit/xbar/xbar_tb.sv`: `drop_reason_mask`,
`egress_queue_exact`, `oversize_frames`, `cut_short_frames`,
`r19_two_congested` and `refused_back_to_back` (tb/unit/xbar/README.md,
section 3). The last one makes a refused frame meet the taking of an
earlier refused frame's descriptor in the same cycle, which
`skip_miscount` needs and which `multicast_full_rate` gives only on some
seeds. The cases with
dropped frames end with a page probe at the ports, which holds every
descriptor back and requires exactly 52 admitted 64-byte frames and one
refusal on each port. The new cases are written against the unit's ports and
section 4.8 of the specification. The existing accounting still reads the
unit's internal drop pulses and free page counts.

`r19_two_congested` fails on the committed crossbar and is listed in
`tb/unit/xbar/known-misses.txt`. `make test` and `faults.sh` judge each run
with `verdict.sh`, which passes only when the failing cases are exactly the
listed ones. `faults.sh` now runs at most three copies at a time, fails when
a fault cannot be planted or built, and plants three more faults in the
cut-short and oversize paths.

## 3. Runs

All runs used Verilator 5.046 on the RTL of commit 4fbb67e. `make -C
tb/unit/xbar test` (lint, build, seed 1) ran in 29 s, of which the
simulation took 11 to 13 s. Seeds 2 to 7 were run with the same binary, and
`tb/unit/xbar/faults.sh` took 13 minutes on three cores. `refused_back_to_back`
was added after those runs. It was run alone on seeds 1 to 7 (3,590 to
3,704 frames refused, all passed) and `faults.sh` was run again with it.

    PASS cut_short_frames
      port 1 copies waiting for egress 0: 3 to 5, for egress 3: 2 to 4
    ERROR r19_two_congested: tenant Y had 133 frames refused and lost 0 copies
    FAIL r19_two_congested (1 errors)
    15 passed, 1 failed
    known miss: xbar unit case r19_two_congested fails: the cap is per egress port, ...
    xbar faults: 19 of 19 caught

The figures before and after the change are compared below.

| Figure                                  | Before            | After                     |
|-----------------------------------------|-------------------|---------------------------|
| Cases                                   | 11                | 17                        |
| Seeds 1 to 7                            | 11 passed each    | 16 passed, `r19_two_congested` failed each |
| Tenant Y frames refused in `r19_two_congested` | no case    | 133, 142, 142, 139, 137, 131, 129 of 200 |
| Planted faults caught                   | 14 of 16          | 19 of 19                  |
| `reason_ignored`                        | not caught        | drop_reason_mask, oversize_frames, cut_short_frames |
| `words_short`                           | not caught        | egress_queue_exact        |
| `egress_throughput`, seed 1             | 27.2 cycles       | 27.2 cycles               |
| `dwrr_shares`, seed 1                   | 0.099, 0.200, 0.301, 0.401 | unchanged        |

The old cases run first with the same random sequence as before, so their
figures did not move. The R19 failure is larger than the review's estimate
of about 100 us of refusals, because port 1 keeps sending a 1,024-byte frame
to egress 0 or 3 after every tenth frame of Y, so its waiting copies never
drain.

## 4. Checks of the checks

`verdict.sh` was seen to fail on a log cut before its summary line and on a
list that named a passing case. The new faults `cut_pages` and
`oversize_pages` were caught by the page probe (for example `page probe on
ingress 7 admitted 2 frames and refused 51`), and `oversize_forwarded` by
frames that left although their descriptor did not forward them. A copy of
the testbench outside the repository printed the egress queue's internal
free count in `egress_queue_exact`. It reached 0 at offset 3, and at
offset 4 the last copy waited with 244 free words for 245 while its hold
timer reached about 4,100 of 8,192 cycles before the sink was released.

To show that `r19_two_congested` can pass, the testbench was also built with
`-GCAP=19`, so that copies waiting for two egress ports hold at most 38 of
port 1's pages. The case passed on seeds 1, 2 and 3, with 1 to 3 copies
waiting for each congested egress. This is a check of the case, not a
proposed fix.

## 5. Not checked

The page probe and the exact-fill offsets assume 64 pages, an admission
threshold of 13 pages and a read-ahead of at most six words, as in the
committed RTL. The outstanding-copy count of `r19_two_congested` includes
copies already in an egress queue, so it shows that port 1 has copies
waiting, not how many pages they hold. No case checks a reset in the middle
of a cut-short or oversize frame.

## 6. Second run, on the crossbar with one cap for all egress ports

The crossbar RTL then changed to one cap for all egress ports with a
reserve of 13 pages, and to a reader that starts the next copy while the
current one moves (section 4.8 of the specification, runs/ooc-xbar.md). The
same testbench was run on it at merge commit f401dde. `r19_two_congested`
passed, so `verdict.sh` rejected the run until the case was taken off
`known-misses.txt`:

    port 1 copies waiting for egress 0: 1 to 3, for egress 3: 1 to 3
    PASS r19_two_congested
    xbar: r19_two_congested passes but is listed in known-misses.txt

Four fault lines had been rewritten. Each fault was moved to the new line
with its operator and meaning kept, and none was retired. The moves are
listed below.

| Fault              | Old line                                 | New line                                       |
|--------------------|------------------------------------------|------------------------------------------------|
| `short_transfer`   | `xfer_final <= words_of(...) - 9'd1`     | `accept_final <= words_of(...) - 9'd1`         |
| `cap_off_by_one`   | `fits[m] = voq_pages[m] <= fit_limit`    | `below_cap = held_pages <= fit_limit`          |
| `fetch_wrong_port` | `request_copy_seen[accept_port]` to `[pick_port]` | `copy_from[16:6]` to `request_copy[pick_port][16:6]` |
| `place_stale_port` | `push_copy[pick_port]` to `[offer_pick]` | one-hot select by `push_taken[n]` to `offer_pick == n` |

The results on the two crossbars are compared below.

| Figure                                  | Per-egress cap (4fbb67e) | Shared cap (f401dde)     |
|-----------------------------------------|--------------------------|--------------------------|
| Seeds 1 to 7                            | 16 passed, 1 failed each | 17 passed each           |
| Tenant Y frames refused, seeds 1 to 7   | 129 to 142 of 200        | 0                        |
| Copies of port 1 waiting per congested egress | 2 to 5             | 1 to 3                   |
| `refused_back_to_back`, frames refused  | 3,590 to 3,704           | 299 to 398               |
| `egress_throughput`, seed 1             | 27.2 cycles              | 28.2 cycles              |
| `dwrr_shares`, seed 1                   | 0.099, 0.200, 0.301, 0.401 | 0.099, 0.201, 0.299, 0.400 |
| Planted faults caught                   | 19 of 19                 | 19 of 19                 |
| `skip_miscount` caught by               | multicast_full_rate, refused_back_to_back | refused_back_to_back only |

`egress_queue_exact` still reached exactly zero free words at offset 3 and
left the last copy one word short at offset 4, in the copy of the testbench
that prints the internal free count. `faults.sh` took 13 minutes on three
cores and the simulation of seed 1 took 18 s. Before `refused_back_to_back`
was added, `skip_miscount` on this crossbar was caught on seed 2 only of
seeds 1 to 4, which is why that case was written.
