# Shaper and editor, out-of-context timing

Each unit was synthesized alone with `synth_ecp5` (yosys 0.69, `read_slang`)
and placed and routed with nextpnr-ecp5 0.11 out of context at 125 MHz, a
third above `core_clk`:

    yosys -p "read_slang <files> --top <unit> -G VARIANT=<v>; synth_ecp5 -top <unit> -json <unit>.json"
    nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --freq 125 \
        --json <unit>.json --placer static --threads 1 --seed 1 --report report.json

The shaper's files are `tie_pkg.sv`, `shaper_mult.sv`, `shaper_counters.sv`
and `shaper.sv`, the editor's `tie_pkg.sv`, `crc_engine.sv` and `editor.sv`.
All figures below come from these runs on the working tree that this record
goes in with. Seed 2 was run once more on the tunnel netlists.

## Result

| Unit   | Variant | Fmax seed 1 | Fmax seed 2 | COMB  | FF    | RAMW | DP16KD |
|--------|---------|-------------|-------------|-------|-------|------|--------|
| shaper | tag     | 162.81 MHz  |             | 2,120 | 1,028 | 17   | 2      |
| shaper | tunnel  | 165.21 MHz  | 161.29 MHz  | 2,089 | 1,028 | 17   | 2      |
| editor | tag     | 142.45 MHz  |             | 1,248 | 454   | 5    | 0      |
| editor | tunnel  | 133.96 MHz  | 137.04 MHz  | 1,444 | 463   | 5    | 0      |

Both units meet 125 MHz in both variants. The editor's worst path (tunnel)
runs from the insert counter through the inserted-word select into the
registered data terms of the new-FCS engine:

    Info:   clk-to-q  0.40  0.40 Source insert_index_TRELLIS_FF_Q_4.Q
    Info:      setup  0.00  7.47 Source u_new_crc.word_terms_TRELLIS_FF_Q_19.DI
    Info: 2.01 ns logic, 5.45 ns routing

The worst path is not the CRC state loop, because the loop's data terms are
registered a stage ahead and the loop is an XOR of at most ten state bits
with one registered term. COMB is nextpnr's TRELLIS_COMB count, which holds
every LUT4 including the halves of carry cells.

## Shaper, cause and fix

The first complete shaper closed at 130.6 MHz (tunnel), but after the
descriptor handshake was added the tag variant fell to 124.3 MHz. The worst
path ran from a cut-off flag through the 64-to-1 flag select, the reason
precedence and the job choice into the engine state register. Moving the
choice out of the state register, so that every frame spends one cycle in
the first read state, only moved the worst path to the queue count and then
to the head record. A later path ran from the counter block RAM, whose
clock-to-output delay is 4.1 ns, through the 36-bit increment into the
write data:

    Info:   clk-to-q  4.10  4.10 Source u_counters.tenant_mem.0.0.DOA5
    Info:      setup  0.13  7.61 Source u_counters.tenant_mem.0.0.DIB16

Three registers fixed it. The counter read data is registered before the
adder, the head record's own reasons and charges are registered a cycle after
the head is fetched, and the verdict tenant's cut-off flag is registered a
cycle after the verdict arrives. A frame is chosen only once both have
settled, which costs one cycle on the fast path and none on a bucket job.

| Shaper step                                  | Tag        | Tunnel     |
|----------------------------------------------|------------|------------|
| first complete version                       |            | 130.60 MHz |
| descriptor handshake, one cut-off write port | 124.30 MHz | 127.32 MHz |
| frame choice out of the state register       | 130.62 MHz | 127.57 MHz |
| registered queue-not-empty flag              | 132.08 MHz | 131.49 MHz |
| registered counter read                      | 133.89 MHz | 122.25 MHz |
| head reasons and cut-off flag a cycle ahead  | 162.81 MHz | 165.21 MHz |

## Shaper with per-copy charging

The shaper that charges every copy of a multicast frame was run again with
the commands above on both seeds (working tree of the record
runs/area-core-units.md, section "Shaper with per-copy charging").

| Variant | Fmax seed 1 | Fmax seed 2 | COMB  | FF  | RAMW | DP16KD |
|---------|-------------|-------------|-------|-----|------|--------|
| tag     | 141.76 MHz  | 154.70 MHz  | 1,729 | 944 | 10   | 2      |
| tunnel  | 148.50 MHz  | 157.48 MHz  | 1,711 | 944 | 10   | 2      |

Every run meets 125 MHz. The worst path on seed 1 runs from the state RAM's
output through the host read select into `host_rdata`:

    Info:   clk-to-q  4.10  4.10 Source ram.0.0.DOA16
    Info:      setup  0.00  6.73 Source host_rdata_TRELLIS_FF_Q.M
    Info: 4.76 ns logic, 1.97 ns routing

The sum of the copy charges is built one egress port a cycle while the
multiplier runs, and the decision compares the largest copy and subtracts
the sum in the same cycle from registered operands, so neither is on the
worst path.

## Unit testbenches

`tb/unit/shaper/run.sh` gives 88 passed, 0 failed for each variant, and the
core register decode gives 16 passed, 0 failed. `tb/unit/editor/run.sh` gives
29 passed, 0 failed for each variant. The shaper testbench was also run with
128 tenants on the tunnel variant (88 passed, 0 failed).

Each testbench was seen to fail on planted faults. `tb/unit/shaper/faults.sh`
plants six (sweep to the latest stamp instead of the oldest pending START, no
background sweep, FCS ahead of STALLED, cut-off one violation late, uplink
charge without the insert, no re-basing after port down) and catches all six.
`tb/unit/editor/faults.sh` plants five (wrong residue, tenant byte bit 7 set,
FCS not complemented, output FIFO margin too small, one tag word kept on
strip) and catches all five.

## Not met or not checked

* Both units are far above their estimates. The shaper uses about 2,100
  LUTs against 600 and two DP16KD against one, and the editor 1,250 to 1,450
  LUTs against 900. Nothing was cut to match.
* Synthesis of the tunnel shaper with 128 tenants (`-G TENANTS=128`, no
  place and route) gives 1,617 LUT4, 232 CCU2C and four DP16KD against
  1,423 LUT4, 227 CCU2C and two DP16KD with 64. That is 14% more LUT4 and
  two more block RAMs, where the requirements allow under a tenth more and
  the resource budget one more RAM.
* Hold timing, the locked-shell placement and the routes into the core were
  not checked, because these are out-of-context runs of single units.
* At 128 tenants the sweep visits a bucket every 48 cycles, and a flood of
  12-byte runts from one known tenant, with the port holding every SRAM
  probe, then nearly saturates the shaper's engine. The run with 128 tenants
  reached a queue depth of 193 of 256 in the runt flood case, with the
  testbench refusing a quarter of the descriptors, against 25 with 64
  tenants. A longer flood at 128 tenants would overflow the queue, so that
  change needs a faster bucket job (for example reusing the last job's
  state for the same tenant instead of reading it again).
