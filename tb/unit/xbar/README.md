# Crossbar unit testbench

`xbar_tb.sv` is a self-checking Verilator testbench of the `xbar` unit
(ingress buffers, crossbar and egress queues, section 4.8 of the
specification). It drives the eight guarded streams with line-rate pacing,
plays the shaper by answering every admission bit with a descriptor after a
random delay, and reads the eight egress streams with sinks that run at full
speed, at line rate or not at all. It prints one line per case and closes
with `N passed, M failed`.

## 1. Running

`make test` lints the RTL with Verilator `-Wall`, Icarus Verilog `-g2012`
and yosys `read_slang`, then builds and runs the testbench. `make sim
SEED=n` runs it with another seed. Build output goes to `build/xbar/unit`.
A single case runs with `+only=NAME`, and `+debug` prints the copies
expected, delivered and dropped for every pair of ports.

The run passes when every failing case is listed in `known-misses.txt`
with its reason and every listed case fails. `verdict.sh` makes that
judgement and writes the listed misses to `build/ci/known-misses-xbar.txt`,
which `make ci` prints. A listed case that passes fails the run, so the list
is corrected as soon as a miss is fixed.

## 2. Checks

For every pair of ingress and egress port the testbench keeps the frames
announced by forwarding descriptors in order. Each frame that leaves must be
the next one of its pair or a later one, with its bytes, length and egress
header intact. The header's ingress role and insert flag must be those of
the frame's own descriptor, which the testbench fills from the port roles at
the frame's START, and the insert flag is the descriptor's bit for the
egress the copy leaves on. A frame whose descriptor did not forward it, or
which the buffer must not forward (empty, cut short or longer than 13
pages), fails the case when it leaves. Frames passed over are lost copies,
and at the end of a case the lost copies of each pair must equal the cap
drops and hold drops seen on the unit's internal drop pulses for that pair.
The three drop counters read through `stat_addr` must match the same
tallies, and every ingress buffer must have all 64 pages free again.

The cases with dropped frames also count the free pages at the ports. With
every descriptor held back, each port sends 53 frames of 64 bytes, one page
each. A buffer with all 64 pages free admits exactly 52 of them and refuses
the 53rd, because a frame needs 13 free pages at its START, so a single lost
page shows as one admission fewer. The reserve cases probe one port the same
way while pages are held, and a buffer with F free pages must admit exactly
F - 12 frames before its first refusal.

The reserve cases take their verdicts from the ports: the admission bits,
the copies of each frame that leave, and port 1's CAP_DROPS_IN, which must
equal its forwarded copies that never left. The drop tallies per pair are
checked beside them.

Several flags of the RTL are kept in registers, written together with the
counters or pointers they describe, in place of a compare on the decision
path. In every cycle outside reset the testbench compares each of them with
the compare it replaces, and a difference fails the case that is running.
The flags and their compares are listed below.

| Register                  | Compared with                                        |
|---------------------------|------------------------------------------------------|
| ingress `admit`           | `free_count >= 13`                                   |
| ingress `pend_empty`      | head pointer equal to `pend_tail`                    |
| ingress `pend_after`      | `pend_head + 1`                                      |
| ingress `page_filled`     | `open_words` a nonzero multiple of 32, while a frame is open |
| ingress `last_page`       | `open_pages == 13`, while a frame is open            |
| egress `waiting[n]`       | `wr_ptr[n] != rd_ptr[n]`                             |
| egress `hold_due`         | `hold_timer == HOLD_CYCLES - 1`, in DECIDE           |
| egress `used_any`         | `used != 0`                                          |
| egress `ahead`            | `fetch_wr - fetch_rd + inflight + arriving`          |
| egress `push_taken`       | the encoded round robin over the offers, starting one above the port taken last |
| egress `offer_above`      | the ports above the port taken last                  |

The run prints the number of comparisons and differences on the line
before the totals. It adds a failing case `ahead_registers` when any
comparison differed or none was made.

## 3. Cases

The cases are listed below in the order they run. The first eleven are the
cases of section 4.8.8 of the specification.

| Case                   | What must hold                                                  |
|------------------------|-----------------------------------------------------------------|
| `unicast_line_rate`    | all ports at line rate, one egress each, no loss                |
| `unicast_mixed`        | random unicast with drops by descriptor                         |
| `multicast_full_rate`  | random masks and broadcast on all ports, overload               |
| `head_of_line_mixed`   | seven 8.6 KB bursts to egress 0 and tenant Y at 900 Mb/s to egress 2, no copy of Y lost |
| `head_of_line_small`   | the same with 64-byte frames for Y                              |
| `head_of_line_held`    | egress 0 stopped, port 1 at its cap, Y sends largest frames at 900 Mb/s, none refused or lost |
| `review_r3`            | tenant A at 0.6 of line rate and six 1,522-byte bursts to one uplink, no loss (review row R3) |
| `dwrr_shares`          | quanta 500, 1,000, 1,500 and 2,000 give shares within 0.03 of 0.1, 0.2, 0.3 and 0.4 |
| `held_and_released`    | a full egress queue stopped for 9,000 cycles, no loss           |
| `hold_bound`           | a stopped egress drops one copy per bound, no loss to another egress of the same ingress port |
| `egress_throughput`    | cycles per smallest transfer                                    |
| `drop_reason_mask`     | every second frame dropped with a reason other than NONE and a nonzero egress mask, none forwarded, no loss or refusal of the others, all pages free |
| `egress_queue_exact`   | copies from seven ports fill a stopped egress queue to 6,144 words plus 0 to 7, then drain, every byte checked, no loss |
| `oversize_frames`      | frames of 1,665 to 2,047 bytes with reason NONE or OVERSIZE and a mask never forwarded, 1,663 and 1,664 bytes forwarded, all pages free |
| `cut_short_frames`     | frames cut short by the next START at page, word and 13-page boundaries, and empty frames, never forwarded, all pages free |
| `r19_two_congested`    | ports 2 to 4 congest egress 0 and ports 5 to 7 egress 3, port 1 has the smallest quantum and keeps copies waiting for both, tenant Y on port 1 sends 1,522-byte frames at 900 Mb/s to the idle egress 2, no frame of Y refused or lost (review row R19) |
| `refused_back_to_back` | runs of refused frames whose descriptors are taken while the next frames are refused, every descriptor matched to its own frame |
| `reserve_congested`    | port 1's cap full with copies for the flooded egress 0, the flooded egress 3 takes the 13-page reserve, copies of tenant Y to egress 2 dropped at the cap until egress 3 accepts its copies, no frame refused, 19 and then 32 pages free |
| `reserve_two_frames`   | port 1's cap full, frame A in the reserve for the busy egress 2 and B's descriptor late, so C is refused with 12 pages free while B and D are admitted, B dropped at the cap, A and the frames after it delivered |
| `reader_cycles_per_copy` | port 0 sends 64, 72, 88 and 89-byte frames to the seven other ports, at most 23.81, 23.81, 23.81 and 24.09 cycles per copy |
| `roles_changed_in_flight` | random port roles every 40 cycles, descriptors 100 to 600 cycles late, egress 6 and 7 stopped until every descriptor is in, every copy with its own frame's role and insert flag, no loss |

In `drop_reason_mask`, `oversize_frames` and `cut_short_frames` the frames
that are forwarded go to one egress each, so no egress is overloaded and any
refusal means that pages were lost. The dropped frames use every reason code
from 1 to 15, BUFFER_FULL on admitted frames included. The cut points lie at
0, 2 and 4 bytes, on both sides of page boundaries and of 1,664 bytes, and
at random even offsets up to 2,000 bytes.

`egress_queue_exact` stops egress 5 and sends 24 to 28 copies whose queue
words (one header word and `ceil(L/4)` frame words) add up to the queue's
6,144 words plus an offset from 0 to 7, then releases the sink at full
speed. Words read ahead towards the stopped sink are counted free, so the
queue takes as many more words as the egress reads ahead. At the offset equal
to that read-ahead the queue reaches exactly zero free words, and at the
next offset the last copy finds one word less than it needs and must wait.
The offsets cover a read-ahead of up to six words. The committed RTL reads
three words ahead, and a copy of the testbench that printed the egress
queue's internal free count showed it reach 0 at offset 3 and the last copy
wait with 244 free words for 245 at offset 4.

`refused_back_to_back` sends, on every port, a 1,522-byte broadcast, a
dropped 1,522-byte frame and eight 64-byte frames, 150 times. The broadcast
keeps the reader busy, so the dropped frame waits to be freed and the small
frames behind it are refused. Their descriptor delays are swept from 0 to 23
cycles, so the descriptor of a refused frame is often taken in the cycle in
which the next frame is refused. Random traffic meets that cycle only on
some seeds. The case requires at least one refusal.

`r19_two_congested` gives port 1 a quantum of 100 bytes against 1,536 for
the others. Port 1 first sends ten 1,024-byte frames, alternately to
egress 0 and 3, and then 200 frames of tenant Y with one more 1,024-byte
frame to egress 0 or 3 after every tenth, with gaps that hold Y at 0.9 of
line rate. The case also requires that port 1 keeps at least one copy
waiting for each congested egress while Y sends, counted as copies announced
and neither delivered nor dropped, and that egress 0 and egress 3 each see
refusals or cap drops.

`reserve_congested` and `reserve_two_frames` work the two cases that section
4.8.6 of the specification leaves outside the page budget. In both, ports 2
to 4 flood egress 0 with a quantum of 65,535 bytes against port 1's 100, so
port 1's copies for egress 0 stay queued while the flood runs. Port 1 sends
five 1,024-byte frames to egress 0. The first four hold the 32 pages of the
cap and the fifth must be dropped at the cap. Both cases fail if a copy from
port 1 to egress 0 leaves before the flood ends, because the cap would then
not be full.

In `reserve_congested` ports 5 to 7 also flood egress 3. Port 1 sends a
1,522-byte frame (12 pages) and two 64-byte frames to egress 3. The first two
must be placed, which brings egress 3 to 13 pages and the buffer to 45, and
the third must be dropped, because egress 3 would then hold 14. Ten frames of
tenant Y to egress 2 at 900 Mb/s must all be admitted and all be dropped at
the cap, and a probe must find 19 free pages. The flood of egress 3 then
stops. Once the reserved copies have left, ten more frames of Y must all be
delivered and a probe must find 32 free pages.

In `reserve_two_frames` ports 5 to 7 send twelve 1,522-byte frames each to
egress 2, which drains at line rate. Port 1 sends frame A (1,546 bytes, 13
pages), B (800 bytes, 7 pages), C and D (1,546 bytes) to egress 2 back to
back, with B's descriptor 300 cycles after its END. A takes the reserve and
waits behind the bursts, so when C starts A and B hold 20 pages beyond the
cap, 12 are free, and C must be refused. B and D must be admitted. B's copy
must be dropped at the cap, which also shows that A still held the reserve
when B's descriptor came, 285 cycles after C started. A must be delivered,
and six largest frames sent at line rate once egress 2 is idle must all be
delivered. A waits at its egress port here, not behind seven transfers at
the reader as in section 4.8.6. To wait there until C starts, A would have
to lose the reader's round robin to several largest transfers, which depends
on the order in which the reader last granted the egress ports, so it was
not attempted.

`reader_cycles_per_copy` repeats the measurement of the table in section
4.8.3 of the specification. Port 0 sends frames of one stored length to the
seven other ports at line rate, far more copies than its reader moves, and
every sink takes words at full speed. After 6,000 cycles of warm-up, the
copies from port 0 that end at the egress ports within 60,000 cycles give the
cycles per copy. Each egress port receives one copy in seven and needs 47
cycles of its 16-bit stream for an 89-byte copy, so the egress side does not
set the rate. The case fails when a length takes more cycles per copy than
the specification allows, when port 0 runs out of frames inside the window,
and when a length takes fewer cycles than its words, which no reader can do.

## 4. Results

The results below come from the RTL as written in this tree, with
Verilator 5.046 (runs/2026-12-23-xbar-reserve-cases.md).

| Run                                   | Result                                |
|---------------------------------------|---------------------------------------|
| seeds 1 to 7                          | 20 passed, 0 failed for each seed     |
| `egress_throughput`, seed 1           | 28.1 cycles per smallest transfer     |
| `dwrr_shares`, seed 1                 | 0.099, 0.201, 0.299, 0.400            |
| `r19_two_congested`, seeds 1 to 7     | 1 to 3 copies waiting for each congested egress, no frame of Y refused |
| `refused_back_to_back`, seeds 1 to 7  | 306 to 402 frames refused             |
| `reserve_congested`, seeds 1 to 7     | 7 probe frames admitted with the reserve held, 20 after, as required |
| `reserve_two_frames`, seeds 1 to 7    | C refused, A delivered 33,287 to 33,328 cycles after C started |
| `reader_cycles_per_copy`, seeds 1 to 7 | 16.33 to 16.34, 18.35, 22.38 to 22.39 and 23.40 to 23.41 cycles per copy |

`known-misses.txt` lists no case. The reader figures agree with the
measurement in a copy of the testbench that the specification's table
quotes (16.34, 18.36, 22.39 and 23.40). On the crossbar before the cap was shared
by all egress ports, `r19_two_congested` failed on every seed, with 129 to
142 of tenant Y's 200 frames refused, because port 1 held copies for
egress 0 and egress 3 in up to all 64 of its pages.

## 5. Planted faults

`faults.sh` plants each fault below in its own copy of the RTL, one text
substitution each, and runs the whole testbench on it with seed 1, at most
three copies at a time (`JOBS`). A fault is caught when `verdict.sh` rejects
the run. A fault follows its line when the line is rewritten, with the same
operator and meaning. `short_transfer`, `cap_off_by_one`, `fetch_wrong_port`
and `place_stale_port` now change the rewritten lines that form the copy's
last word, test the shared cap, take the copy's length and select the
offered copy. `place_stale_port` selects the copy by the port chosen in the
same cycle (`offer_hot`), `early_hold` sets the hold flag at half the bound
(`HOLD_CYCLES / 2 - 1` where the flag is formed a cycle ahead), and
`source_skewed` takes the port copy of the next egress (`port_seen`). The
results are listed below.

| Fault                | Cases that failed                                         |
|----------------------|-----------------------------------------------------------|
| `short_transfer`     | all 21                                                    |
| `deficit_kept`       | dwrr_shares, held_and_released                            |
| `early_hold`         | head_of_line_held, hold_bound, ahead_registers            |
| `cap_unreported`     | multicast_full_rate, head_of_line_mixed, head_of_line_small, head_of_line_held, dwrr_shares, hold_bound, egress_throughput, r19_two_congested, refused_back_to_back, reserve_congested, reserve_two_frames, reader_cycles_per_copy |
| `cap_off_by_one`     | head_of_line_held, r19_two_congested, reserve_congested, reserve_two_frames |
| `page_leak`          | all 21                                                    |
| `order_swap`         | all 21                                                    |
| `carry_lost`         | multicast_full_rate, dwrr_shares, egress_throughput, r19_two_congested, refused_back_to_back, reserve_congested, reader_cycles_per_copy |
| `fetch_wrong_port`   | unicast_mixed, multicast_full_rate, refused_back_to_back  |
| `reason_ignored`     | drop_reason_mask, oversize_frames, cut_short_frames, refused_back_to_back, reserve_congested |
| `skip_miscount`      | refused_back_to_back                                      |
| `place_stale_port`   | all 21, ahead_registers                                   |
| `ending_late`        | all 21                                                    |
| `bank_misaligned`    | all 21 but roles_changed_in_flight                        |
| `words_short`        | egress_queue_exact                                        |
| `source_skewed`      | all 21                                                    |
| `cut_pages`          | cut_short_frames                                          |
| `oversize_pages`     | oversize_frames                                           |
| `oversize_forwarded` | oversize_frames                                           |
| `reserve_any_egress` | head_of_line_held, hold_bound, r19_two_congested, reserve_congested, reserve_two_frames |
| `reserve_narrow`     | reserve_congested, reserve_two_frames                     |
| `admit_one_low`      | multicast_full_rate, drop_reason_mask, oversize_frames, cut_short_frames, refused_back_to_back, reserve_congested, reserve_two_frames, ahead_registers |
| `reader_gap`         | reader_cycles_per_copy                                    |
| `insert_of_egress_0` | multicast_full_rate, review_r3, roles_changed_in_flight   |
| `role_not_kept`      | roles_changed_in_flight                                   |
| `header_flags_swapped` | multicast_full_rate, review_r3, roles_changed_in_flight   |

The faults in the table were last run on the RTL with the flags of section
2, where `early_hold` also shows as a difference of `hold_due` and
`place_stale_port`, which overfills an egress queue, as one of `used_any`.
`faults.sh` copies `unit_reset.sv` with the unit, which it needs to build.

The three faults in the last rows of the table came with the per-copy
settings. `insert_of_egress_0` gives every egress the insert bit of egress
0, `role_not_kept` takes a job's ingress role from the descriptor at the
port instead of the queued one, and `header_flags_swapped` swaps the role
and insert flag in the egress header. `role_not_kept` needs several
descriptors waiting under different roles, which only
`roles_changed_in_flight` has since its descriptors come late. The table
was last run on commit 9c8790b's RTL and testbench with 21 cases (26 of 26
caught).

`reason_ignored` forwards a frame whose descriptor carries a drop reason, and
`drop_reason_mask` fails on the dropped frames that leave. `words_short`
stores one queue word too few with each copy, so at offset 4 of
`egress_queue_exact` the last copy is written into one word less than it
needs and overwrites a word of a frame still in the queue (bytes 8 to 11 of
frame 99 with seed 1). `skip_miscount` miscounts the refused frames when a
frame is refused in the cycle in which the descriptor of an earlier refused
frame is taken. The three faults in the last rows free one page too few for
a cut-short frame or for an oversize one, or forward a frame that overflowed
its 13th page in its last word. The page probe catches the first two, and
the forwarded frames catch the third.

The four faults in the last rows were added with the reserve cases and the
reader case, and each new case is seen to fail on them (seed 1).
`reserve_any_egress` lets any egress port use the reserve, so port 1's fifth
copy for egress 0 is placed. `reserve_narrow` lowers the limit of cap and
reserve to 44 pages, so the 64-byte copy that brings egress 3 to 13 pages in
`reserve_congested`, and frame A in `reserve_two_frames`, are dropped.
Only the two reserve cases catch it. `admit_one_low` admits a frame with 12
free pages when no page moved in the cycle before, so the probe with the
reserve held admits 8 frames, and frame C is admitted. `reader_gap` starts a
copy only from an idle reader, one cycle after the last word of the copy
before, and `reader_cycles_per_copy` alone fails it with 24.29 cycles per
89-byte copy against 24.09 (17.25, 19.26 and 23.28 for the shorter rows, all
within their limits).
