# Out-of-context timing and unit tests of the receive guard, parser and access check

## Runs

The receive guard, the parser and the access check were each synthesized and
placed and routed alone, and once together as one port (wrapper
`tb/unit/parser/ooc_port.sv`), with `tb/unit/parser/ooc.sh UNIT VARIANT MHZ
SEED`. The script runs `synth_ecp5` and then `nextpnr-ecp5 --85k --package
CABGA756 --speed 8 --out-of-context --placer static --freq MHZ`. All three
units run in `core_clk` (93.75 MHz) and were timed at 125 MHz. Tools were
Yosys 0.69 and nextpnr-ecp5 0.11.

The results after routing are listed below. LUTs are TRELLIS_COMB cells after
packing, which include carry cells and the LUTs used as distributed RAM.

| Unit | Variant | LUTs | FF | DP16KD | Fmax seed 1 | Fmax seed 2 |
|---|---|---|---|---|---|---|
| rx_guard | both | 118 | 56 | 0 | 286.9 MHz | 294.1 MHz |
| parser | tag | 152 | 265 | 1 | 167.5 MHz | 166.0 MHz |
| parser | tunnel | 298 | 243 | 1 | 151.7 MHz | 145.8 MHz |
| access_check | tag | 1,459 | 477 | 0 | 144.9 MHz | 143.6 MHz |
| access_check | tunnel | 1,549 | 472 | 0 | 153.0 MHz | 152.6 MHz |
| one port | tag | 1,932 | 798 | 1 | 153.6 MHz | |
| one port | tunnel | 1,683 | 770 | 1 | 152.9 MHz | |

Every run passes 125 MHz. The rx_guard seed 2 run was made at 167 MHz. Seed 3
gave 147.5 MHz for the tunnel parser and 148.7 MHz for the tunnel access
check. The parser's worst path is the next-instruction loop, as planned:

```
Info:   clk-to-q  4.26  4.26 Source u_rom.rom.0.0.DOB1
Info:      setup  0.17  6.86 Source u_rom.rom.0.0.ADB7
Info: 5.10 ns logic, 1.76 ns routing
Info: Max frequency for clock 'clk': 145.75 MHz (PASS at 125.00 MHz)
```

The block RAM's clock-to-output time of 4.26 ns is most of the loop, and the
select of the next pair adds three LUT levels. Using the DP16KD output
register would add a cycle to the loop, so the margin of 17% is kept as is.

## Access check timing

The first access check missed 125 MHz. Its worst path ran from the source
answer's time stamp of the slot at the destination stage, through an 8:1
multiplexer and a 12-bit subtraction for `DST_BOUND`, into the write enables
of every slot. A second path ran from the oldest awaited request through the
slot index of the answer into the egress mask and the slot writes. Both were
shortened by keeping registered copies. The age of the destination stage's
source answer is now a register reloaded when the stage moves on, and the
sequence number, kind, slot and role of the oldest awaited request are copied
into registers when that request changes.

| Access check (tag, seed 1) | Fmax after routing | Routing share of the worst path |
|---|---|---|
| Time stamps subtracted in the stage logic | 118.2 MHz (fail) | 5.93 of 8.46 ns |
| Per-slot age counters | 125.2 MHz | 5.38 of 7.99 ns |
| Registered copy of the oldest request | 156.5 MHz | 4.37 of 6.39 ns |
| Final: one age register, variant key width | 144.9 MHz | |

The final design also gained the group-address rule and the key width of the
variant, which accounts for the drop from the third row.

## Size

The access check is about twice its estimate of 700 LUTs and the parser a
quarter of its 1,200 LUTs and one RAM. One port of both together maps to 1,683
LUTs in the tunnel variant against 1,900 estimated. Most of the access check
is the per-slot state of the eight frame slots, each written from up to six
places, and the read multiplexers for the three stages. The parser is small
because its program holds only fixed predicates and its fields are captured
by a few 16-bit registers.

## Unit tests

`tb/unit/parser/run.sh` and `tb/unit/access/run.sh` ran under Icarus Verilog
13 and, with `SIM=verilator`, under Verilator 5.046, with the same results.

| Bench | Checks | Result |
|---|---|---|
| rx_guard, directed and 3,000 random entries | 23 | 23 passed, 0 failed |
| parser, tag, 282 frames | 282 | 282 passed, 0 failed |
| parser, tunnel, 1,500 frames | 1,500 | 1,500 passed, 0 failed |
| access_check, tag, 12 scenarios | 731 | 731 passed, 0 failed |
| access_check, tunnel, 12 scenarios | 731 | 731 passed, 0 failed |

The parser's expected records come from `tb/unit/parser/parser_cases.py`,
which classifies the frame bytes directly. Its classes, tenants and keys were
also compared once with `tiemodel.parse` on 5,271 frames of three seeds, with
no difference. At one 64-byte frame every 63 cycles and one probe per 32
cycles for the port, the access check judged 320 frames with none late and at
most 183 cycles from header to verdict.

Each check was seen to fail on a bad input. `tb/unit/parser/faults.sh`
plants eight faults in copies of the guard, the parser and the tag microcode,
and `tb/unit/access/faults.sh` plants eight in the access check. All sixteen
are caught ("faults: 8 passed, 0 failed" from each). Three access check faults
first escaped the bench: the kind of an answer not compared, a server's
destination lookup made on the active generation, and a destination bound
restarted when the stage moved on. The bench gained answers that match the
oldest request in one field only, a commit between the two lookups of a frame,
and a second frame whose source answer arrives while the first waits, and then
caught all three. A fourth fault, loading a destination request whose bound
had already passed, only delayed a verdict that was late anyway, and it was
replaced in the list by removing the bound check at the destination stage. `scripts/gen_microcode.py --check` was seen to fail on a
copy of the tag image with one word changed.

## Not checked

Timing was not checked inside the placed core, where the guard's registers
and the lookup port sit at a distance from the parser and the access check.
Hold time is not reported out of context. The SRAM-domain reset was modelled
in the bench as lost answers and a refusing `lk_req_ready`, not with the
shell's SRAM controller.
