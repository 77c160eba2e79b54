#!/usr/bin/env bash
# ===========================================================================
# ooc.sh : out-of-context place and route of the port units
# ===========================================================================
# usage: ooc.sh UNIT VARIANT MHZ SEED, UNIT one of rx_guard parser access_check ooc_port
set -uo pipefail
root="$(cd "$(dirname "$0")/../../.." && pwd)"
unit="$1"; variant="$2"; mhz="$3"; seed="$4"
out="${BUILD:-$root/build/parse}/ooc/${unit}_v${variant}"
mkdir -p "$out"
cd "$root"

sources="rtl/common/tie_pkg.sv rtl/core/parser_pkg.sv rtl/core/parser_rom.sv rtl/core/parser.sv"
sources="$sources rtl/core/rx_guard.sv rtl/core/access_check.sv tb/unit/parser/ooc_port.sv"

yosys -q -l "$out/synth.log" -p "read_slang $sources --top $unit -G VARIANT=$variant; \
  synth_ecp5 -top $unit -json $out/$unit.json; tee -q -o $out/stat.txt stat" > /dev/null \
  || { echo "$unit: synthesis failed"; exit 1; }

nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --placer static \
  --freq "$mhz" --seed "$seed" --threads 1 --json "$out/$unit.json" \
  --report "$out/report_s$seed.json" -l "$out/pnr_s$seed.log" > /dev/null 2>&1
status=$?
grep -E "Max frequency" "$out/pnr_s$seed.log" | tail -1
grep -E "TRELLIS_COMB|TRELLIS_FF|TRELLIS_RAMW|DP16KD" "$out/pnr_s$seed.log" | head -4
exit $status
