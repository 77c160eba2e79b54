# Area of the register file and the MAC counters

## Cause

The register path (QSPI slave and register file) mapped to 2,956 LUT4 with
`-nowidelut`, and about 1,790 of them served the per-tenant flags
ACTIVE_GEN, ABORTED and UNSYNCED (3 x 128 bits). That figure comes from a
copy with the three flags held at zero, which maps to 1,169 LUT4. Every flag
bit had its own set and clear terms decoded from up to three tenant numbers,
the flags were read back through a 12-way multiplexer, and the commit check
and SET_ACTIVE each picked one bit out of 128.

Each MAC kept its seven counters as 32-bit registers with their own carry
chains and a capture multiplexer per clock domain, for 224 CCU2C and 1,028
flip-flops per port.

## Fix

ABORTED and UNSYNCED are now four 32-bit words each, written by a
read-modify-write of one word a cycle. The read port of each flag is addressed
by the tenant of a host write, by the register address of a host read, or
otherwise by the pending set, so the same multiplexer serves the readback, the
commit check and the update. A host clear or sync is written in its bus cycle.
A set from the SRAM side (a lost table write or commit, or the end of the
drain) is written at once when the bus is idle and otherwise waits in a slot
of its own until the port is free. The commit check also looks at the slots,
and a clear removes an older waiting set of its tenant, so the result of every
sequence of events is the same as before. A slot is never asked to hold two
sets, because a table write or a commit can be lost only once, and a drain
ends only once per commit. ACTIVE_GEN stays in flip-flops, because LOAD_ACTIVE
sends all 128 bits at once. Its word multiplexer also gives the generation of
the tenant that asks to commit, which is kept when the commit is accepted and
used for SET_ACTIVE, so the 128-to-1 multiplexer is gone. No flip of that
tenant can come between the acceptance and SET_ACTIVE, because only one commit
is busy at a time.

The MAC counters of each domain now share one 32-bit adder and a 4 x 32 LUT
RAM (eight TRELLIS_DPR16X4). An event marks its counters due, and a due
counter is read, registered with its increment and written back in the next
cycle, one update every second cycle. A word reads as zero until it is first
written after a reset, so a domain reset still clears its counters although
the RAM is not cleared. The capture for a host read uses the same read port
and takes priority over an update in that cycle. LOST_CLOCK stays a register
in `host_clk`. `rgmii_mac.sv` is unchanged. A first version added the RAM
word to the increment in the cycle it was read, and `tx_clk` fell to
125.98 MHz (FAIL at 167 MHz) on the path from the due bits through the RAM
and the carry chain. Registering the word and the increment gave 172.47 MHz
with a pick every cycle, which needed a mask of the counter being written in
front of the pick. One pick every second cycle needs no mask and gave
182.95 MHz, and that version is kept.

## Size

Each unit was synthesized alone with the command below, once from the
committed sources and once from the changed ones, and packed with
`nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context
--pack-only`. Tools were Yosys 0.69 and nextpnr-0.11.

```
yosys -p "read_slang rtl/common/sync_bits.sv rtl/shell/qspi_slave.sv rtl/shell/reg_file.sv \
  tb/unit/shell/ooc_regbus.sv --top ooc_regbus; synth_ecp5 -top ooc_regbus -nowidelut; stat"
yosys -p "read_slang tb/unit/mac/ooc_io_cells.sv rtl/common/tie_pkg.sv rtl/common/sync_bits.sv \
  rtl/common/reset_sync.sv rtl/common/async_fifo.sv rtl/common/handshake.sv rtl/shell/delay_stepper.sv \
  rtl/shell/rgmii_rx.sv rtl/shell/rgmii_tx.sv rtl/shell/mac_rx_fifo.sv rtl/shell/mac_tx_fifo.sv \
  rtl/shell/mac_counters.sv rtl/shell/rgmii_mac.sv --top rgmii_mac; synth_ecp5 -top rgmii_mac -nowidelut; stat"
```

The counts are listed below. TRELLIS_COMB is the packed count of LUT4 and
carry halves, and each TRELLIS_RAMW takes the two LUTs of a third slice.

| Unit | Build | LUT4 | CCU2C | DPR16X4 | FF | DP16KD | TRELLIS_COMB | RAMW |
|---|---|---|---|---|---|---|---|---|
| qspi_slave + reg_file | before | 2,956 | 10 | 0 | 1,456 | 0 | 2,990 | 0 |
| qspi_slave + reg_file | after | 2,122 | 10 | 0 | 1,481 | 0 | 2,156 | 0 |
| rgmii_mac, one port | before | 724 | 224 | 0 | 1,028 | 3 | 1,278 | 0 |
| rgmii_mac, one port | after | 690 | 139 | 16 | 944 | 3 | 1,146 | 16 |

The register path loses 834 TRELLIS_COMB. A port loses 132 TRELLIS_COMB and
uses 32 LUTs as RAM write ports in exchange, so eight ports save about 800
LUT sites net. Together the shell shrinks by about 1,900 TRELLIS_COMB, by
arithmetic from these unit runs. The whole design was not synthesized again.

## Timing

The units were placed and routed out of context, the register path with
`make -C tb/unit/shell ooc-ooc_regbus` and the MAC with
`make -C tb/unit/mac ooc` (seed 1, static placer, clocks a third above their
own). The committed sources were run again with the same commands from a
copy, so both columns come from the same tools. `make ooc UNIT=reg_file
CLK=67` passed too, at 106.03 MHz after the change. The same flow target stops
for `rgmii_mac` in packing, because a DELAYF must connect to a top-level pin,
so the MAC keeps its own target with fabric stand-ins for the I/O cells.

| Unit | Clock | Target | Before | After |
|---|---|---|---|---|
| qspi_slave + reg_file | host_clk | 67 MHz | 114.85 | 96.02 |
| rgmii_mac | rx_clk | 167 MHz | 206.57 | 207.17 |
| rgmii_mac | tx_clk | 167 MHz | 194.82 | 182.95 |
| rgmii_mac | core_clk | 125 MHz | 183.02 | 186.29 |
| rgmii_mac | host_clk | 67 MHz | 206.19 | 227.74 |

```
Info: Max frequency for clock 'host_clk': 96.02 MHz (PASS at 67.00 MHz)
Info: Max frequency for clock     'tx_clk': 182.95 MHz (PASS at 167.00 MHz)
Info: Max frequency for clock 'rx_clk_out': 207.17 MHz (PASS at 167.00 MHz)
```

The register path is slower because the loss terms of the command channel
now also steer the read ports of the flags. Its worst path (10.41 ns against
14.93 ns) runs from a bus strobe through those terms and the new flag words
to a clock enable in the command channel. The worst `tx_clk` path is now the
TX FIFO block RAM output (5.47 ns), not the counters. Only seed 1 was run.

## Tests

`make -C tb/unit/shell lint icarus verilator` passed all five benches
(tb_qspi 52, tb_reg_file 42, tb_core_bridge 17, tb_mdio 10, tb_clock_reset
27 checks), and `make -C tb/unit/mac lint icarus verilator` passed tb_mac
(63) and tb_prims (17). The testbenches were not changed.
`tb/unit/mac/faults.sh` caught all five of its faults. None of them is
anchored in `mac_counters.sv`, so its rewrite removed no anchor line. A
counter fault planted by hand (TX_BYTES adding 1 in place of the length) was
caught by tb_mac (TX_BYTES and TX_UNDERRUNS failed).

The new register file was also run against the committed one in a
throw-away Icarus bench that drove both with the same random host writes and
reads (2 to 14 cycles apart), random SRAM-domain resets and a
command port with random delays, and compared every output each cycle. It
ran 851,357 cycles with 714 table losses, 48 commit losses, 2,825 drain ends
and 801 cycles with a set waiting, and found no difference. With the commit
generation planted to be read at the register address, it reported 8,137
differing cycles. The bench is not part of the repository.

## Open points

Two cycle-level differences remain. A lost table write and a lost commit in
the same cycle reach ABORTED one cycle apart, so a read of ABORTED in the
very next cycle can miss the second. That case did not occur in the random
run (no cycle had both losses). A MAC counter now reaches its new value two
to eight cycles of its own clock later than before (four counters due at once,
one update every second cycle), so a capture in that window returns the value
before the increment. Section 11.5 of the MAC
specification still says that the counters are held in registers and not in
a RAM, and that a capture is taken before or after an increment in that
cycle. Both sentences need updating.

ABORTED and UNSYNCED could also move into LUT RAM. By the counts above that
would save about 60 LUT sites more, and it was not tried. The MAC counters
could use the fourth block RAM of the estimate, but a DP16KD port is at most
18 bits wide in true dual-port mode, so each 32-bit count would take two
words and a guard against torn reads. That was not tried either.
