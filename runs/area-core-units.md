# Shaper, access check and editor, area

The three per-port units of the core were reworked for area with their
behaviour kept. "Before" is commit b092da5. "After" is the working tree that
this record goes in with. Cell counts come from yosys 0.69 with `read_slang`
and `synth_ecp5 -nowidelut`, flattened, which is how the whole-design figure
of 55,672 LUT4 was taken. Fmax and COMB come from the flow's own synthesis
(`synth_ecp5` without options) placed and routed out of context:

    yosys -p "read_slang <files> --top <unit> -G VARIANT=<v>; synth_ecp5 -top <unit> -nowidelut; stat"
    yosys -p "read_slang <files> --top <unit> -G VARIANT=<v>; synth_ecp5 -top <unit> -json <unit>.json"
    nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --freq 125 \
        --json <unit>.json --placer static --threads 1 --seed <n> --report report.json

The before figures were remade with these commands and agree with
runs/ooc-shaper-editor.md where that record has them. Positions counts LUT
sites as LUT4 + 2 CCU2C + 6 TRELLIS_DPR16X4, since a distributed RAM takes
two slices and its write slice.

## Result

| Unit   | Variant | Run    | LUT4  | CCU2C | DPR16X4 | FF    | DP16KD | Positions | COMB  | Fmax seed 1 | Fmax seed 2 |
|--------|---------|--------|-------|-------|---------|-------|--------|-----------|-------|-------------|-------------|
| shaper | tag     | before | 1,352 | 227   | 17      | 1,028 | 2      | 1,908     | 2,120 | 162.81 MHz  | 148.79 MHz  |
| shaper | tag     | after  | 1,148 | 174   | 10      | 909   | 2      | 1,556     | 1,746 | 143.31 MHz  | 138.24 MHz  |
| shaper | tunnel  | before | 1,353 | 227   | 17      | 1,028 | 2      | 1,909     | 2,089 | 165.21 MHz  | 161.29 MHz  |
| shaper | tunnel  | after  | 1,149 | 174   | 10      | 909   | 2      | 1,557     | 1,729 | 145.41 MHz  | 143.16 MHz  |
| access | tag     | before | 1,008 | 52    | 32      | 477   | 0      | 1,304     | 1,459 | 144.91 MHz  | 143.60 MHz  |
| access | tag     | after  | 515   | 52    | 51      | 259   | 0      | 925       | 1,187 | 155.50 MHz  | 154.80 MHz  |
| access | tunnel  | before | 1,008 | 52    | 34      | 472   | 0      | 1,316     | 1,549 | 152.98 MHz  | 152.58 MHz  |
| access | tunnel  | after  | 477   | 52    | 48      | 254   | 0      | 869       | 1,113 | 154.25 MHz  | 147.82 MHz  |
| editor | tag     | before | 870   | 60    | 5       | 454   | 0      | 1,020     | 1,248 | 142.45 MHz  | 145.03 MHz  |
| editor | tag     | after  | 647   | 32    | 5       | 375   | 0      | 741       | 936   | 145.77 MHz  | 152.14 MHz  |
| editor | tunnel  | before | 983   | 60    | 5       | 463   | 0      | 1,133     | 1,444 | 133.96 MHz  | 137.04 MHz  |
| editor | tunnel  | after  | 757   | 37    | 5       | 385   | 0      | 861       | 1,216 | 137.82 MHz  | 132.08 MHz  |

For the tunnel variant the three units of one port fall from 4,358 to 3,287
positions, so eight ports save about 8,600 positions, a tenth of the device.
Every run meets 125 MHz on both seeds. The worst paths after the change are
listed below. None is the CRC state loop.

    shaper tunnel  ram.0.0.DOB10 -> host_rdata        4.26 ns clock-to-output, 6.88 ns
    access tunnel  slot_resolved[4] -> dest_age       2.31 ns logic, 4.18 ns routing
    editor tunnel  insert_index -> u_crc.word_terms   2.07 ns logic, 5.50 ns routing

## Shaper, cause and fix

The shaper's state already lived in block RAM, so the LUTs went into the
logic around it. Removing the host port alone took 225 LUT4 out of the
shaper's own 897: the read result was a chain of 36-bit priority selects.
The 64 cut-off flags were flip-flops with a 64-to-1 select for the verdict,
another for the host and a write decode. Each decision copied its results
into a second register set before the write-back, and the bucket test used
three 33-bit carry chains.

The changes are listed below.

* The cut-off flags sit in distributed RAM, four tenants to a word, read at
  the verdict tenant and at the job tenant. A live bit per word reads a
  never-written word as zero, so a core reset still clears every flag at
  once. A map read shifts eight words into the result, so a host command
  still completes in 16 to 22 cycles against the 40 allowed.
* Every host result is written straight into `host_rdata`. A unit 0 read
  fetches one state word and picks the field. The counter read data is
  valid while the read state holds its address, without a register of its
  own.
* Token accrual is a multiply-add. The low half of the tokens enters the
  multiplier as its initial high half, saturation is tested on the high
  half against tokens_high - burst, which is ready before the product, and
  the charge acts on the high half only. The guard saturates and takes its
  violation on bits 24:16.
* Configuration jobs change the captured fields in place, and the
  write-back takes the lowest word pending. Words 0 and 1 are written while
  the multiplier runs, so a frame job takes 14 cycles instead of 15. The
  state words were reordered so that rate and last arrive first.
* The two staging entries are flip-flops.

The multiplier and the counters were left as they were. A radix-4
multiplier would save about 100 LUT4 but add four cycles to every bucket
job. Replacing it by one MULT18X18D gives 1,009 LUT4 for the tunnel shaper
(synthesis only), but the requirements count no multipliers.

The frame queue stays at 256. The access check holds a verdict for at most
RSP_TIMEOUT + DST_BOUND + RSP_TIMEOUT = 2,304 cycles, in which 147 frames of
one byte (21 byte times, 15.75 cycles) can end, so 147 entries and the
engine's backlog are needed. State and queue share one DP16KD of 512 words,
so any depth from 129 to 256 costs the same RAM and the same 8-bit pointers.

With `-G TENANTS=128` the tunnel shaper synthesizes to 1,197 LUT4, 185 CCU2C,
12 DPR16X4 and 4 DP16KD, against 1,588, 232, 17 and 4 before. That is 5% more
positions than at 64 tenants, where it was 13%. The shaper testbench at 128
tenants (tunnel) gives 88 passed, 0 failed. Its runt flood reaches a queue
depth of 47, where the old shaper reaches 193 on the same scenario.

## Shaper with per-copy charging

The shaper now charges a multicast frame once per copy and decides on its
largest copy (specification sections 4.5, 6.1 and 9.6), and it was reworked
for area and reset in the same series. "Before" is commit 4fbb67e, the
"after" of the table above. "After" is the working tree that this section
goes in with. The commands are those at the top of this record, both
seeds, tunnel and tag.

| Variant | Run    | LUT4  | CCU2C | DPR16X4 | FF  | DP16KD | Positions | COMB  | Fmax seed 1 | Fmax seed 2 |
|---------|--------|-------|-------|---------|-----|--------|-----------|-------|-------------|-------------|
| tunnel  | before | 1,149 | 174   | 10      | 909 | 2      | 1,557     | 1,729 | 145.41 MHz  | 143.16 MHz  |
| tunnel  | after  | 1,153 | 180   | 10      | 944 | 2      | 1,573     | 1,711 | 148.50 MHz  | 157.48 MHz  |
| tag     | before | 1,148 | 174   | 10      | 909 | 2      | 1,556     | 1,746 | 143.31 MHz  | 138.24 MHz  |
| tag     | after  | 1,147 | 180   | 10      | 944 | 2      | 1,567     | 1,729 | 141.76 MHz  | 154.70 MHz  |

Per-copy charging alone took the tunnel shaper from 1,557 to 1,640
positions. The charge of every copy is summed one egress port a cycle while
the multiplier runs (a 14-bit accumulator and two 8-bit shift registers),
the tokens became 33-bit signed, and the decision gained a second
subtraction, because the largest copy is compared and the sum is taken. Two
changes then took it back to 1,573:

* Port counters go through the tenant counters' register and 36-bit adder
  instead of their own 32-bit incrementer, and a host read is latched in the
  same register, which removed the output select. A port count takes four
  cycles instead of one, and the longest host access in the testbench went
  from 16 to 22 cycles against the 40 allowed.
* The sweep time is the head's stamp or the latest stamp. A frame waiting in
  the two-entry stage for its admission bit holds the sweep back for those
  few cycles instead of feeding a third stamp into the select.

The cells were attributed to sub-blocks in two ways, listed below in
positions for the tunnel variant. The multiplier and the counters were
synthesized as their own modules (`read_slang --keep-hierarchy`,
`synth_ecp5 -noflatten`), which is exact for them. The rest comes from the
flattened netlist by the name of the net that each cell drives, and abc
names a cell after one of several nets, so those rows can move by a few
dozen positions between builds.

| Sub-block                               | Before | After | Method              |
|-----------------------------------------|--------|-------|---------------------|
| Multiplier                              | 175    | 175   | own module          |
| Counters                                | 239    | 201   | own module          |
| Bucket arithmetic with the multiplier   | 277    | 425   | driven-net name     |
| Guard, cut-off flags                    | 296    | 333   | driven-net name     |
| Counters                                | 292    | 184   | driven-net name     |
| Frame queue, stage, state RAM port      | 485    | 435   | driven-net name     |
| Host access                             | 95     | 90    | driven-net name     |
| Engine control                          | 112    | 106   | driven-net name     |

Removing the host read data alone (an ablation, not kept) saves 105
positions, so the host access costs at least that. The largest single items
left are the state RAM's write-data select (149 positions, a 34-bit choice
among the queue record and four state words), the multiplier's radix-16
step (151), the guard shifter (58) and the host read select.

Nothing larger was changed, for the reasons below.

* A radix-4 multiplier would save about 100 positions but add four cycles to
  every bucket job. At 128 tenants a sweep job is due every 48 cycles, and a
  flood of 12-byte runts from a known tenant brings two frame jobs in that
  time, which already use about 47 of the 48 cycles. The 128-tenant runt
  flood reaches a queue depth of 47 of 256 in the testbench.
* One MULT18X18D instead of the serial multiplier gave 1,009 LUT4 against
  1,149 in the earlier rework (synthesis only). The requirements' unit
  totals use no multipliers, so it was not taken.
* The port counters cannot move into block RAM without a third DP16KD at 64
  tenants, because the tenant counters fill one DP16KD and the state words
  and the 256-entry queue fill the other.

Registers that need no reset lost it: the stamps of the stream tracker,
every job, frame, request and host-read register, the sweep position and
timer, the write-pending mask and the counters' pending fields. They are
loaded before they are used. The engine state, the queue and stage
pointers, the re-basing index and count, the cut-off live bits and every
valid bit keep the reset. The cells that read `rst` fell from 118 to 97
and the flip-flops with a reset from 81 to 69. The sweep position and timer
have initial values for simulation only, because any tenant and any phase
give the same decisions.

With `-G TENANTS=128` the tunnel shaper synthesizes to 1,198 LUT4, 187
CCU2C, 12 DPR16X4, 966 FF and 4 DP16KD, 1,644 positions, against 1,639
before. That is 4.5% above the 64-tenant build. Placed and routed out of
context on seed 1 it takes 1,774 logic cells and reaches 136.15 MHz (one
seed only). The shaper testbench at 128 tenants (tunnel, `-P
tb_shaper.TENANTS=128` with `check --tenants 128`) gives 129 passed, 0
failed.

The shaper testbench gives 129 passed, 0 failed in each variant, with five
new cases: a multicast charge read back through TOKENS, the largest copy
deciding (a one-frame burst pays a broadcast, one byte less refuses it),
tokens six copies below zero recovering at the rate, a smallest-burst
tenant sending 40 broadcasts of which none is policed, and 300 frames with
random egress masks against small bursts (157 forwarded, 143 policed in the
tag variant). All but the fourth fail on the shaper before this change, and
the fourth passes there because that shaper charged a single copy. `tb/unit/shaper/faults.sh` gives 8 of 8
caught, with two new faults (conformance on the whole charge, and one copy
taken), each caught by one of the new cases. The fault "no background
sweep" followed its line, whose indent changed. The planted faults F002 and
F003 of tests/planted_faults.csv, both in the shaper, are still caught by
`make unit-shaper`. On the final tree `make tb-ci` gives 23 passed, 0
failed, and `make tb-icarus-x` passes in both variants.

## Access check, cause and fix

Every slot field was a flip-flop array with several writers and up to four
read pointers, and each read was an 8-to-1 select. The fields now sit in
distributed RAM with one writer each and one memory per reader: the
record's fields, the source answer's fields, the destination answer's fields
and the late count. Only the flags that several events write are
flip-flops (resolved, late, source found, wants a source lookup), and the
reason is rebuilt at the head from how the slot was resolved. The ingress
role travels with the request and the awaited-request FIFO. In the tunnel
variant only the address of the source key is kept, because its type, class
and port are zero in every header record. The pipeline, the timers and the
bounds were not touched, and the unit gives the same outputs cycle for
cycle (see the comparison below).

## Editor, cause and fix

The editor had two complete CRC engines, each with its own data terms, a
first-word select inside the state loop and a trailing-byte step. Both
states now take their data terms from one registered data path, because in
any cycle in which both take a word it is the same word. The states are
preset to the initial value at the second header word, so the loop holds
only an XOR of at most ten state bits with the registered term, which is
shorter than before. The check takes a trailing byte as a whole word with a
zero low byte and compares with the residue carried through one zero byte,
so it needs no byte step. A count of words to the last payload word replaces
the 11-bit comparators, the strip test is a table over a 5-bit word index,
and pass and payload words share one select. The cycles per frame are
unchanged (1,225, 1,033 and 817 cycles for 24 smallest frames, tunnel).

One fault was found. The old editor took a length mismatch only by word
count, so a stream one byte shorter or longer than its header, with the same
number of words and a valid residue, was sent with a good FCS. The
specification's editor section sends such a copy bad, and the new editor
does. The crossbar always sends a stream that matches its header, so the
case is not reachable from the core.

## Checks run

Each unit was linted for both variants with Verilator 5.046 (`-Wall` with the
project's waivers), Icarus Verilog 13 (`-g2012`) and yosys `read_slang`, with
no message. The unit testbenches and planted faults give the results below.

| Check                      | Tag                | Tunnel             |
|----------------------------|--------------------|--------------------|
| tb/unit/shaper/run.sh      | 88 passed, 0 failed, decode 16 passed | 88 passed, 0 failed |
| tb/unit/shaper/faults.sh   | 6 of 6 caught      | 6 of 6 caught      |
| tb/unit/access/run.sh      | 731 passed, 0 failed | 731 passed, 0 failed |
| tb/unit/access/faults.sh   | 8 of 8 caught      | 7 of 8 caught      |
| tb/unit/editor/run.sh      | 29 passed, 0 failed | 29 passed, 0 failed |
| tb/unit/editor/faults.sh   | 5 of 5 caught      | (runs both)        |

In the tunnel variant the flood-key fault of the access check changes
nothing, because there are no flood keys, and the old access check misses
it there too. CI runs the faults in the tag variant.

Each new unit was also run against the old one on random stimulus in a
comparison testbench outside the repository. The access check was compared
every cycle over 1,000,000 cycles with two seeds per variant (about 19,000
verdicts each, answers late, lost, stray and refused), and the editor every
cycle over 6,000 frames with two seeds per variant (about 700,000 TX
entries, stalls on both sides, bad and good FCS, streams a whole word off
their header, odd ends with a nonzero low byte). The shaper's timing
changed, so its descriptors, cut-off events and host reads at quiet points
were compared: 4,000 frames per variant, 12,000 frames in the tag variant
and 4,000 frames at 128 tenants. Every comparison ended with no difference.
The comparison found one fault of this work before it landed: a group
source address on a PARSE frame was given UNKNOWN_SOURCE. The access
testbench has no such case.

## Not met or not checked

* With per-copy charging the tunnel shaper takes 1,573 positions and 1,711
  logic cells against the estimate of 600, and two DP16KD against one. The
  items left are listed in the section on per-copy charging. Closing the gap
  needs a change of structure (a hardware multiplier, or fewer state words
  and write formats), not tuning. The whole design was not synthesized or
  packed for this change, only the shaper alone and the top-level
  testbench.
* The estimates are not reached. After the change the tunnel shaper takes
  1,557 positions against 600 and two DP16KD against one, the access check
  869 against 700, and the editor 861 against 900. The per-tenant counters
  alone (64 x 8 x 36 bits) fill one DP16KD, so the shaper cannot fit one,
  and at 128 tenants it needs four where the plan allows one more.
* The top-level testbench was first run on a tree in which the shell was
  being changed, and failed at the SRAM pins with the old core units as
  well. After the shell's SRAM timing was corrected, `make tb-ci` was run on
  the tree this record goes in with, the crossbar rework included: 23
  passed, 0 failed, both variants.
* Hold timing, the locked shell and the routes into the core were not
  checked, because these are out-of-context runs of single units.
* The flow's `synth_ecp5` without options maps more LUT4 than
  `-nowidelut` here: 1,113 against 907 COMB for the tunnel access check
  (156.7 MHz), and 1,729 against 1,655 for the tunnel shaper (127.7 MHz,
  seed 1). The flow was not changed.

# Resets and size, second pass

This pass took the reset off the data registers of the port units and the
core register decode, and looked again at the access check and the editor,
the two units furthest above their estimates. "Before" is commit 4fbb67e and
"after" is commit fb79b5a. The disabled-port change of commit 29321f1 sits
between them and adds one mask term to each unit. Sizes and Fmax come from
the commands at the top of this record (flow synthesis, nextpnr 0.11 out of
context at 125 MHz, static placer, seeds 1 and 2).

## Reset loads

core_rst drives 7,328 cell inputs in the tunnel core as synthesized alone
(`synth_ecp5`, every input pin on the `core_rst` net counted from the JSON
netlist), on general routing. Most registers of the port units held data
behind a valid bit and were still cleared by it, and a reset in the same
branch as the data also put `rst` into their enable logic. Each unit now
resets only its state and valid bits, at the end of its clocked block, so
the data registers carry neither a reset nor `rst` in their enable. The
access check's time base runs free from a power-up value, because only
differences of its stamps are used. The loads per copy are listed below, as
input pins on `rst` with the flip-flops whose LSR is `rst` in parentheses.

| Unit         | Tag before | Tag after | Tunnel before | Tunnel after |
|--------------|------------|-----------|---------------|--------------|
| rx_guard     | 39 (35)    | 5 (2)     | 39 (35)       | 5 (2)        |
| parser       | 13 (12)    | 3 (3)     | 15 (14)       | 3 (3)        |
| access_check | 197 (142)  | 56 (56)   | 198 (145)     | 56 (56)      |
| editor       | 47 (23)    | 37 (23)   | 42 (23)       | 34 (23)      |
| core_regs    | 8 (1)      | 3 (1)     | 8 (1)         | 3 (1)        |

One port's four units fall from 294 to 98 loads in the tunnel variant. The
whole tunnel core falls from 7,328 to 5,826 loads, and from 5,860 to 4,780
flip-flops with `core_rst` on LSR. The rest is in the shaper and the
crossbar, which this pass did not touch. The remaining loads of the editor
are its state, the FIFO pointers, the CRC valid bits and the gating of
`eg_ready` and `tx_valid`, which must refuse transfers in reset.

## Size and timing

| Unit   | Variant | Run    | LUT4  | CCU2C | DPR16X4 | FF  | COMB  | Fmax seed 1 | Fmax seed 2 |
|--------|---------|--------|-------|-------|---------|-----|-------|-------------|-------------|
| access | tag     | before | 739   | 52    | 51      | 259 | 1,187 | 155.50 MHz  | 154.80 MHz  |
| access | tag     | after  | 632   | 34    | 51      | 259 | 1,032 | 167.06 MHz  | 152.51 MHz  |
| access | tunnel  | before | 683   | 52    | 48      | 254 | 1,113 | 154.25 MHz  | 147.82 MHz  |
| access | tunnel  | after  | 606   | 34    | 48      | 254 | 988   | 151.13 MHz  | 158.63 MHz  |
| editor | tag     | before | 738   | 32    | 5       | 390 | 866   | 144.43 MHz  | 143.25 MHz  |
| editor | tag     | after  | 773   | 32    | 5       | 337 | 901   | 153.80 MHz  | 150.65 MHz  |
| editor | tunnel  | before | 1,048 | 37    | 5       | 400 | 1,190 | 139.35 MHz  | 129.65 MHz  |
| editor | tunnel  | after  | 816   | 37    | 5       | 352 | 958   | 141.56 MHz  | 154.54 MHz  |

LUT4 counts are from flow synthesis, which keeps wide LUTs, so they differ
from the `-nowidelut` figures of the first pass. COMB is the packed
TRELLIS_COMB count. The tunnel access check falls by 125 cells and the
tunnel editor by 232, 357 per port and about 2,860 over eight ports. The
tag editor grows by 35 cells. The worst paths after the change are listed
below.

    access tunnel  dest_start -> dest_start CE     2.05 ns logic, 4.57 ns routing
    editor tunnel  fifo_count -> u_crc.word_terms  2.38 ns logic, 4.68 ns routing

The other units whose resets changed were timed the same way after the
change. rx_guard packs to 137 cells (283.61 and 282.65 MHz), the tag parser
to 154 (165.02 and 163.99 MHz), the tunnel parser to 254 (149.75 and 153.82
MHz) and core_regs to 240 (246.67 and 275.71 MHz). runs/ooc-parser.md gives
118, 152 and 298 cells before, so rx_guard grew by 19 cells when its reset
went. tie_core changed only by the `cfg_enable` connections and was not
timed alone.

## Access check, cause and fix

Three ages were counters that reloaded from a subtraction: the age of the
destination stage's source answer, the age of the request in the register
and the age of the oldest awaited request. Each needed an adder for the
reload, an incrementer and a three-way select. Each age is now the stamp of
its start, and the age is the difference from the free-running time base.
The arithmetic is modulo 4,096 as before, so every bound fires in the same
cycle. The reload from the slot's stamp, which made the first access check
miss timing (runs/ooc-parser.md), stays in front of a register, so the
subtraction starts from `dest_start`. Four adders went, 18 CCU2C.

## Editor, cause and fix

The select of the inserted word (ten words in the tunnel variant, from the
two MAC addresses and the frame's fields) fed both the CRC data terms and
the TX entry select, and synthesis merged it into both. The next inserted
word now waits in a register loaded at the second header word and at each
inserted word, so both cones see one register. The select is indexed by a
counter that runs one word ahead, so no adder sits in front of it. Word 0
needs no frame field, and later words are selected long after the fields
are taken. The check result was held in two registers of 32 bits and the
new FCS in two more. Both CRC results hold until the next copy starts, so
one register each was dropped (64 flip-flops).

## Checks run

| Check                                   | Tag                  | Tunnel               |
|-----------------------------------------|----------------------|----------------------|
| tb/unit/parser/run.sh (with rx_guard)   | 282 passed, 0 failed | 1,500 passed, 0 failed |
| tb/unit/access/run.sh                   | 766 passed, 0 failed | 766 passed, 0 failed |
| tb/unit/access/faults.sh                | 9 of 9 caught        | 8 of 9 caught        |
| tb/unit/editor/run.sh (both variants)   | 32 passed, 0 failed  |                      |
| tb/unit/editor/faults.sh                | 6 of 6 caught        |                      |
| `make lint`, `make tb-icarus-x`         | clean, passed        | clean, passed        |

The rx_guard bench gives 23 passed, 0 failed. On the tree of commit fb79b5a
`make tb-ci` gives 23 passed, 0 failed, `make cdc` lists 531 (tag) and 533
(tunnel) crossings with no error, and `make synth-ci-known` packs both
variants: 72,879 logic cells for the tag variant and 73,207 for the tunnel
variant, against 73,882 and 75,869 in the README's figures before this
pass. Two faults moved with their
lines and kept their operators: the access check's bound restart now
replaces the slot stamp with `now + 1'b1`, and the editor's uncomplemented
FCS now drops the inversion of `new_crc`. In the tunnel variant the
flood-key fault still changes nothing, as recorded above.

Each new unit was run against its version at commit 29321f1 every cycle on
random stimulus in a comparison testbench outside the repository, with the
same inputs to both. The access check was compared over 1,000,000 cycles
with two seeds per variant (between 18,000 and 26,000 requests and about
33,000 verdicts each, with late, lost and stray answers, refused requests,
core resets and changes of `cfg_enable` and `cfg_uplink`). The editor was
compared over 400,000 cycles with two seeds per variant (about 3,700 frames
each, stalls on both sides, streams off their header, bad FCS, error flags,
core resets and changes of role, enable and `port_down`). No comparison
found a difference. The comparison does see a changed unit: an access check
whose oldest request is timed from the wrong stamp gave 141,494
differences. The bound-restart fault gave none in the comparison, which
does not hold a destination request long enough, and is caught by the unit
bench.

## Not met or not checked

* The estimates are not reached: the tunnel access check packs to 988 cells
  against 700, and the tunnel editor to 958 against 900.
* Flow synthesis keeps wide LUTs. Synthesized with `-nowidelut` and run
  out of context the same way, the tunnel access check packs to 813 cells
  (149.72 and 155.69 MHz) and the tunnel editor to 866 (136.46 and 129.25
  MHz), against 988 and 958. The flow was not changed here, and the whole
  design was not built with that option.
* The tag editor grew by 35 cells and rx_guard by 19. Both follow from
  synthesis of the same logic without the reset, and other forms of
  rx_guard tried here took more.
* Hold timing, the locked shell and the routes into the core were not
  checked, because these are out-of-context runs of single units.
