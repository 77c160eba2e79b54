# Review cases on the landed and the merged design

## Run

The top-level cases for design review rows R15, R18 and R19 and for the
disabled port were run on the RTL of commit 4fbb67e, which charges a
multicast frame once, caps the space of each egress port in an ingress
buffer at 32 pages with no bound on the total, and does not yet remove
disabled ports from the egress mask. The simulators were built by
`run_case.py` from that RTL with the bench of commit 98de68a, and
`r19_two_congested` again after its counters were read 60 us after the last
frame instead of 260 us, which saved 200 us of simulated time and changed no
other figure.

```
python3 tb/top/run_case.py r15_multicast_flood r18_smallest_burst r19_two_congested disabled_port --jobs 3
```

The whole CI set was run once with the bench of commit c190300, before
`disabled_port` joined it and before the new cases' frames were planned from
the first possible START (29 runs, `python3 tb/top/run_case.py ci --jobs
3`). It passed 25 and failed 4 in 10 min 37 s on a machine loaded with other
place-and-route work. Each of the 23 older runs passed, and the four
failures were R15 and R19 in both variants, as below.

## Results

The results of the review cases are listed below. A protected flow is
counted by the bench from the records (verification document, section 1.5).

| Case | Variant | Checker passed / failed | Protected flow or port | Result | Wall (s) | Simulated (us) |
|---|---|---|---|---|---|---|
| `r15_multicast_flood` | tag | 266 / 36 | Z: 30 sent, 26 forwarded, 17 of 30 delivered | FAIL | 37 | 809 |
| `r15_multicast_flood` | tunnel | 317 / 27 | Z: 34 sent, 25 forwarded, 17 of 34 delivered | FAIL | 53 | 1,094 |
| `r18_smallest_burst` | tag | 272 / 0 | 84 of 84 and 48 of 48 copies | PASS | 30 | 610 |
| `r18_smallest_burst` | tunnel | 320 / 0 | 84 of 84 and 48 of 48 copies | PASS | 39 | 892 |
| `r19_two_congested` | tag | 595 / 0 | Y: 9 sent, 4 forwarded, 4 delivered | FAIL | 69 | 1,260 |
| `r19_two_congested` | tunnel | 643 / 0 | Y: 9 sent, 4 forwarded, 4 delivered | FAIL | 79 | 1,537 |
| `disabled_port` | tag | 287 / 36 | ports 3 and 7 sent 18 and 12 frames, tenant 3 0 of 6 | FAIL | 39 | 989 |
| `disabled_port` | tunnel | 336 / 36 | as tag | FAIL | 51 | 1,280 |

## R15

Tenant X's 1,522-byte broadcasts at half of line rate conform, because the
frame is charged once, and each one costs port 0's ingress reader seven
transfers. Port 0's buffer fills within about 90 us of traffic (the first
refusal came 87 us after the first frame in the tag variant and 117 us in
the tunnel variant). Z then loses frames in two ways: refused at admission
as BUFFER_FULL, and copies dropped at the 32-page cap of egress 2, which X's
copies to port 2 share. In the tag variant Z had 4 frames refused and 9
copies dropped, and X had one frame refused and 9 copies dropped (18
discards from port 0 to egress 2). In the tunnel variant Z had 9 refused and
8 dropped, and X lost 13 copies (21 discards).

```
FAIL port 0 frame 10: observed BUFFER_FULL tenant 2 gen 0 egress 0x00, model NONE tenant 2 gen 0 egress 0x04
FAIL egress 2: 18 discards from strict port 0
protected: tenant 2 on port 0, 30 sent, 26 forwarded to 0x04, 17 of 30 copies delivered, FAILED
```

The fix is the per-copy charge of architecture section 13. The reference
model still charges a frame once, so after that fix the checker will report
X's policed frames as a mismatch until the model charges per copy.

## R19

Port 1, with a quantum of 64 bytes, held its 64-byte frames for egress 0
and 3 while both queues were full, up to 32 pages for each. Its last eight
such frames were refused as BUFFER_FULL, and then frames 64, 65, 67, 69 and
71 of port 1, five of tenant Y's nine, failed the 13-page admission over
97 us. The crossbar discarded nothing, so the checker passed: the
loss is seen only by the protected-flow count, which is why that count was
added.

```
protected: tenant 1 on port 1, 9 sent, 4 forwarded to 0x04, 4 of 9 copies delivered, FAILED
```

## R18

Both tenants forwarded every frame and delivered every copy. This design
charges a 64-byte broadcast its uplink copy once (92 bytes tag, 108
tunnel), which the burst holds, so the case passes here without testing
the rule that matters after the per-copy change: a frame conforms when the
bucket holds its largest copy, and the tokens may then go below zero.

## Disabled port

The MAC already discards a frame that starts on a disabled port: no frame
into port 3 or 7 reached the core, and every MAC, port and tenant counter of
those ports read zero. The transmit side is not yet in this RTL. Copies
were still sent to the disabled ports, and tenant 3, whose burst is one
64-byte frame to a server port, was charged the disabled uplink's insertion
and policed. The reference model on this branch judges every frame into a
disabled port as received, so the checker failed those 36 frames.

```
FAIL port 3 frame 0: lost outside any reset
disabled: port 3, 0 of 24 frames received, 18 frames sent, FAILED
protected: tenant 3 on port 0, 6 sent, 0 forwarded to 0x02, 0 of 6 copies delivered, FAILED
```

## On the changes not yet merged

The same cases were run on two trees assembled outside the repository from
this bench and the commits that are not yet on main: per-copy charging in
the shaper and the reference model (fb43d04, e1285e6) with the bounded
crossbar (5ed2b63), and the disabled-port specification, RTL and model mask
(e6029b6, 29321f1). The bench was that of this record. The results are
listed below.

| Case | Tree | Checker | Protected flow or port | Result |
|---|---|---|---|---|
| `r15_multicast_flood` | per-copy, bounded crossbar | 208 / 0 tag, 268 / 0 tunnel | Z: 30 of 30 and 34 of 34 delivered | PASS |
| `r18_smallest_burst` | per-copy, bounded crossbar | 272 / 0 tag, 320 / 0 tunnel | every copy delivered | PASS |
| `r19_two_congested` | per-copy, bounded crossbar | 582 / 0 tag, 630 / 0 tunnel | Y: 9 of 9 delivered | PASS |
| `disabled_port` | disabled port | 263 / 36 tag, 312 / 36 tunnel | ports 3 and 7 sent nothing, tenant 3 6 of 6 | FAIL |

The bench was also run on main at a44f066, where per-copy charging had
merged and the crossbar change had not. `r15_multicast_flood` passed (208 /
0 and 268 / 0, Z lost nothing), `r18_smallest_burst` passed (272 / 0 and
320 / 0), and `r19_two_congested` failed as on 4fbb67e (Y: 4 of 9
delivered in both variants).

The first run of `r18_smallest_burst` on the per-copy tree failed: tenant
2's second frame was policed, by the model as well as the design, because
its first frame had started 19 byte times after its planned time and the
second on time, 580 byte times apart against a refill of 587. The planner
now counts from the first possible START (commit 98de68a), and the case
passed. With a frame charged once the burst had hidden the fault.

The 36 failures left in `disabled_port` are the checker's "lost outside any
reset" for every frame into ports 3 and 7. The reference model does not yet
accept a frame that a disabled port discards, and every other check of the
case passed.

## After the merge

Main at 3fd069d, with per-copy charging, the bounded crossbar and the
disabled port, was merged into this branch (6295bfc), and the whole CI set
was run with `python3 tb/top/run_case.py ci --jobs 3`. It passed 29 and
failed 2 of 31 runs in 12 min 55 s, with the load of other place-and-route
work on the machine. Every older case passed. The review cases are listed
below against their first run.

| Case | Variant | 4fbb67e | 3fd069d | Protected flow or port on 3fd069d | Wall (s) |
|---|---|---|---|---|---|
| `r15_multicast_flood` | tag | FAIL, Z 17 of 30 | PASS, 208 / 0 | Z: 30 of 30 delivered | 40 |
| `r15_multicast_flood` | tunnel | FAIL, Z 17 of 34 | PASS, 268 / 0 | Z: 34 of 34 delivered | 53 |
| `r18_smallest_burst` | tag | PASS | PASS, 272 / 0 | 84 of 84 and 48 of 48 | 32 |
| `r18_smallest_burst` | tunnel | PASS | PASS, 320 / 0 | 84 of 84 and 48 of 48 | 43 |
| `r19_two_congested` | tag | FAIL, Y 4 of 9 | PASS, 582 / 0 | Y: 9 of 9 delivered | 67 |
| `r19_two_congested` | tunnel | FAIL, Y 4 of 9 | PASS, 630 / 0 | Y: 9 of 9 delivered | 83 |
| `disabled_port` | tag | FAIL | FAIL, 263 / 36 | ports 3 and 7 sent nothing, tenant 3 6 of 6 | 57 |
| `disabled_port` | tunnel | FAIL | FAIL, 312 / 36 | as tag | 63 |

With per-copy charging the reference model predicts X's policed frames in
`r15_multicast_flood`, and the checker agrees with the design on every
frame. The remaining failure of `disabled_port` is the 36 "lost outside any
reset" reports of the frames into ports 3 and 7: the model still judges a
frame into a disabled port as received. The design's own behaviour on both
sides matched the specification in this run.

The CI set now takes about 13 minutes of the twenty-minute aim on three
jobs under load. `make ci` as a whole was not run on the merged tree.

## Checks seen to fail

The protected-flow count failed on R15 and R19 above, and on the R18 tag
results with the first good transmit record of port 1 removed (47 of 48
copies, FAILED). With a transmit file deleted it failed with "cannot read
the results". The disabled-port check failed on the RTL above.

## Not checked

No enable change during traffic was run, because the reference model takes
port configuration from the operations before traffic only. The 40 us
transmit bound after a disable and the rejoin after an enable are therefore
not covered at the top level. Coverage, the four-state run and `make ci`
as a whole were not run with the new cases.
