# Area per unit and sub-block

The whole design of each variant was synthesized once, shell and core
together, with yosys 0.69 (`read_slang`, `synth_ecp5 -noflatten`), from the
RTL of commit 4fbb67e. `read_slang` flattens the core into the top level and
keeps the shell's modules, so cell names carry the instance path. The cells
were then attributed by `scripts/area_report.py`:

    make area

A flip-flop or RAM belongs to the register or memory it holds. A LUT or
carry cell belongs to the registers, RAMs and unit outputs that its output
reaches through other logic, shared equally where it reaches several.
Sub-blocks are named by patterns on the register names of each unit, listed
in the script. Positions count LUT sites as LUT4 + 2 CCU2C + 6 DPR16X4,
because a distributed RAM takes two slices and the write port of a third.
nextpnr's packed COMB count of the same design is higher (75,869 against
69,783 positions for the tunnel variant, runs/2026-12-21-first-pnr.md),
because the packer adds feed-through LUTs for flip-flops that share no slice
with their logic. The script fails on a netlist without the top module
(tests/cases/area/no_top.json, checked by `make area`).

## Units

The units of the plan are listed below for the tunnel variant, with the tag
variant's positions beside them.

| Unit                                  | Copies | Estimate per copy | Tunnel per copy | Tunnel total | Tag total | FF     | DP16KD |
|---------------------------------------|--------|-------------------|-----------------|--------------|-----------|--------|--------|
| Crossbar                              | 1      | 7,400             | 21,421          | 21,421       | 21,408    | 9,101  | 136    |
| Shaper, guard and counters            | 8      | 600               | 1,433           | 11,467       | 11,416    | 6,736  | 16     |
| Editor                                | 8      | 900               | 1,094           | 8,753        | 6,262     | 3,056  | 0      |
| Access check                          | 8      | 700               | 768             | 6,141        | 6,322     | 1,336  | 0      |
| Parser                                | 8      | 1,200             | 132             | 1,059        | 961       | 1,176  | 8      |
| Receive guard                         | 8      |                   | 61              | 487          | 480       | 296    | 0      |
| Core registers and glue               | 1      |                   | 2,713           | 2,713        | 2,667     | 2,037  | 0      |
| MAC with FIFOs and counters           | 8      | 2,000             | 1,066           | 8,528        | 8,515     | 7,289  | 24     |
| SRAM controller and lookup arbiter    | 1      | 2,500             | 5,619           | 5,619        | 5,621     | 5,076  | 0      |
| QSPI, registers, clocks, resets, supervisor | 1 | 2,000           | 2,873           | 2,873        | 3,070     | 2,525  | 0      |
| Cells named at the top level          | 1      |                   | 721             | 721          | 1,009     | 657    | 0      |
| Total                                 |        | 55,100            |                 | 69,783       | 67,740    | 39,281 | 184    |

The editor's whole-design figure is above its out-of-context one (861
positions, runs/area-core-units.md), because the flattened design shares
the CRC terms differently. The core registers' read select (`host_rdata`,
1,126 positions) is most of their glue.

## Crossbar

The crossbar's sub-blocks are listed below (tunnel variant; the tag
variant differs by less than 10 positions in each).

| Sub-block                              | Positions | LUT4  | CCU2C | DPR16X4 | FF    | DP16KD |
|----------------------------------------|-----------|-------|-------|---------|-------|--------|
| Ingress buffer (pages, pending slots)  | 5,861     | 2,667 | 445   | 384     | 1,616 | 32     |
| Virtual output queues and offers       | 4,912     | 3,383 | 596   | 56      | 2,319 | 8      |
| Scheduling (round robins, deficits, grants) | 4,042 | 3,573 | 114  | 40      | 1,144 | 0      |
| Egress queue                           | 2,386     | 1,373 | 315   | 64      | 1,840 | 96     |
| Transfer select                        | 2,170     | 1,905 | 132   | 0       | 993   | 0      |
| Drop counters                          | 750       | 336   | 135   | 24      | 317   | 0      |
| Hold bound                             | 379       | 228   | 75    | 0       | 112   | 0      |
| Other                                  | 920       | 787   | 67    | 0       | 760   | 0      |

Per port, the ingress side takes about 1,340 positions and the egress side
about 1,170. The ingress buffer's distributed RAMs (pending slots, free
list, page links, reference counts) take 384 DPR16X4, 2,304 positions on
their own. The virtual output queues and the scheduling are what the
structure needs between every pair of ports: eight offers and eight
requests per egress port, the copy select behind each offer, and the
length and page select behind each grant.

## Shaper

The shaper's sub-blocks are listed below (tunnel variant, eight copies).

| Sub-block                 | Positions | LUT4  | CCU2C | DPR16X4 | FF    | DP16KD |
|---------------------------|-----------|-------|-------|---------|-------|--------|
| Bucket arithmetic         | 3,699     | 2,799 | 450   | 0       | 2,216 | 0      |
| Guard and cut-off flags   | 1,937     | 1,509 | 166   | 16      | 1,184 | 0      |
| Frame queue               | 1,757     | 989   | 384   | 0       | 1,615 | 0      |
| Counters                  | 1,714     | 786   | 272   | 64      | 720   | 8      |
| State RAM write data      | 1,330     | 1,330 | 0     | 0       | 0     | 8      |
| Sweep                     | 442       | 234   | 104   | 0       | 232   | 0      |
| Job sequencer             | 341       | 333   | 4     | 0       | 176   | 0      |
| Host access and other     | 247       | 231   | 8     | 0       | 593   | 0      |

The bucket arithmetic holds the token multiplier (`token_product`, 1,220
positions over eight copies) and the captured bucket fields.

## Where to work

Against the plan's 55,100 LUTs, the crossbar is 14,000 positions over its
estimate, the shapers 6,700, the SRAM controller 3,100 and the editors
1,600. The access checks are near their estimate and the parsers and MACs
below theirs. The 75% bar on the 128-tenant build (62,700 packed cells) needs
about 13,000 cells out of the tunnel variant's 75,869 plus room for the
growth of about 2,270, so the crossbar, the shaper and the SRAM controller
are worked on first, and the editor and the core registers' read select
after them.

## Packing bar of the 128-tenant build

`make flow-growth` packs the tunnel variant built with
`TIE_CORE_TENANTS=128` on the shell and fails when its logic cells exceed
75% of the device. The check was run on the pack report of the last
full-size tunnel build (64 tenants, runs/2026-12-21-first-pnr.md) and
failed as it must:

    utilisation: FAIL, logic cells 75869 of 83640 (90.7%) above the 75% bar
