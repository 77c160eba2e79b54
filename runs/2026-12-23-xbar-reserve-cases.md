# Crossbar unit testbench, reserve and reader cases

## 1. Cause

Section 4.8.6 of the specification names two cases outside the page budget
of an ingress buffer. A congested egress port that holds less than 13 pages
can take the 13-page reserve above the cap, and copies for a third egress
port are then dropped until its copy is accepted. A copy that still holds
the reserve when the frame after the next one starts makes that frame
refused. Neither had a testbench case (review row R19, README known issue
8). The reader's cycles per copy in the table of section 4.8.3 had been
measured only in a copy of the testbench outside the repository
(runs/ooc-xbar.md), so no committed test held the 89-byte copy to its 24.09
allowed cycles (review row R17).

## 2. Fix

Three cases were added to `tb/unit/xbar/xbar_tb.sv`, written from sections
4.8.3 and 4.8.6 of the specification and described in section 3 of
`tb/unit/xbar/README.md`. They are listed below.

| Case                     | Situation and what must hold |
|--------------------------|------------------------------|
| `reserve_congested`      | Port 1's cap full with copies for the flooded egress 0. The flooded egress 3 takes the reserve with 12 and then 1 page, and a third copy for it is dropped. Ten frames of tenant Y to egress 2 are admitted and dropped at the cap, 19 pages free. Once egress 3 accepts its copies, ten more are delivered, 32 pages free. |
| `reserve_two_frames`     | Port 1's cap full. Frame A (13 pages) takes the reserve for egress 2, which is busy with bursts from ports 5 to 7. B (7 pages) has its descriptor 300 cycles after its END, so C starts with 12 pages free and is refused. B and D are admitted, B is dropped at the cap, and A and six later frames are delivered. |
| `reader_cycles_per_copy` | Port 0 sends 64, 72, 88 and 89-byte frames to the seven other ports. Copies leaving the egress ports over 60,000 cycles give at most 23.81, 23.81, 23.81 and 24.09 cycles per copy. |

The reserve cases take their verdicts from the admission bits, the copies of
each frame that leave, and port 1's CAP_DROPS_IN read through `stat_addr`.
Free pages are counted at the port by holding port 1's descriptors back and
sending 64-byte frames, of which a buffer with F free pages admits F - 12.
To keep port 1's copies for egress 0 queued, the flooding ports have a
quantum of 65,535 bytes against port 1's 100, and both cases fail if one of
those copies leaves while the flood runs. A port that floods is kept two
frames ahead by the testbench until its flag is cleared.

Four faults were added to `tb/unit/xbar/faults.sh`: `reserve_any_egress`
(any egress port may use the reserve), `reserve_narrow` (cap and reserve
together 44 pages), `admit_one_low` (a frame admitted with 12 free pages when
no page moved in the cycle before) and `reader_gap` (a copy starts only from
an idle reader, one cycle after the copy before). The RTL was not changed.

## 3. Runs

All runs used Verilator 5.046 on the RTL of commit 3a75dc5. `make
unit-xbar` (lint, build and seed 1) took 75 s, and the binary was run again
on seeds 2 to 7. `JOBS=3 bash tb/unit/xbar/faults.sh` took 17 minutes and
was run twice, before and after the CAP_DROPS_IN check was added to the
reserve cases, with the same cases failing for every fault. Lines
from seed 1 are shown below.

      reserve held by egress 3: port 1 admitted 7 probe frames and refused 1
      reserve free: port 1 admitted 20 probe frames and refused 1
      port 1: CAP_DROPS_IN 12, forwarded copies that never left 12
    PASS reserve_congested
      B's descriptor 285 cycles after C started, A delivered 33305 cycles after C started
      port 1: CAP_DROPS_IN 3, forwarded copies that never left 3
    PASS reserve_two_frames
      89-byte copies: 23 words, 23.41 cycles per copy, 24.09 allowed
    PASS reader_cycles_per_copy
    20 passed, 0 failed

The results before and after the change are compared below.

| Figure                                   | Before (17 cases)   | After (20 cases)          |
|------------------------------------------|---------------------|---------------------------|
| Seeds 1 to 7                             | 17 passed each      | 20 passed each            |
| Reserve taken by a congested egress port | no case             | `reserve_congested` passes, 7 and 20 probe frames admitted |
| Reserve held two frames later            | no case             | `reserve_two_frames` passes, C refused, B dropped |
| Reader, 64 / 72 / 88 / 89-byte copies    | no case (16.34, 18.36, 22.39, 23.40 in a copy of the testbench, runs/ooc-xbar.md) | 16.33 to 16.34, 18.35, 22.38 to 22.39, 23.40 to 23.41 |
| Planted faults caught                    | 19 of 19            | 23 of 23                  |

The cases that ran before produced the same figures as before the change on
seed 1 (306 frames refused in `refused_back_to_back`, 28.1 cycles in
`egress_throughput`), because a flood draws random numbers only when a case
turns it on.

## 4. Checks of the checks

Each new case was seen to fail on a planted fault, on seed 1 in the
`faults.sh` run. `reader_gap` was caught only by `reader_cycles_per_copy`:

      89-byte copies: 23 words, 24.29 cycles per copy, 24.09 allowed
    ERROR reader_cycles_per_copy: 89-byte copies take 24.29 cycles each, 24.09 allowed

The shorter rows took 17.25, 19.26 and 23.28 cycles with that fault, still
within their 23.81. `reserve_narrow` was caught only by the two reserve
cases. In `reserve_congested` the 64-byte copy that brings egress 3 to 13
pages was dropped (`copies from port 1 dropped at the cap for egress 3 is
2, expected 1`) and the probe admitted 8 frames, and in
`reserve_two_frames` frame A was dropped and C admitted. `admit_one_low`
failed both reserve cases at the port (`port 1 admitted 8 probe frames and
refused 0, expected 7 and 1 for 19 free pages`, `frame C admitted is 1,
expected 0`) besides the internal `admit` comparison. `reserve_any_egress`
placed the fifth copy for egress 0 (`copies from port 1 dropped at the cap
for egress 0 is 0, expected 1`). The full list is in section 5 of
`tb/unit/xbar/README.md`.

## 5. Not checked

In `reserve_two_frames` frame A waits at its egress port, which is busy with
bursts, and not behind seven largest transfers at the reader, the cause that
section 4.8.6 gives. Setting that up needs the reader's round robin over
the egress ports in a chosen order, which the ports do not give. The
reader case measures copies as they leave the egress ports, not the words
leaving the ingress buffer, so the copies in flight at each end of the
window, at most one per egress port, move the figure by up to 0.07 cycles
for the 89-byte row. The
probe counts and page figures assume 64 pages of 128 bytes and an admission
threshold of 13 pages. The accounting shared with the other cases still
reads the unit's internal drop pulses and free page counts.

`make ci` was run once on the tree of this record, in 9 minutes 29 s of wall
time, and passed with the crossbar unit testbench at 20 passed, 0 failed and
its known-miss list empty. Its only known misses were the two MDIO lines of
README known issue 14.
