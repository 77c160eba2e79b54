#!/usr/bin/env bash
# ===========================================================================
# ooc.sh : out-of-context timing of sram_ctrl
# ===========================================================================
set -euo pipefail
root="$(cd "$(dirname "$0")/../../.." && pwd)"
build="${BUILD:-$root/build/sram}/ooc"
seed="${1:-1}"
mkdir -p "$build"
cd "$root"

rtl="rtl/common/tie_pkg.sv rtl/common/sync_bits.sv rtl/common/reset_sync.sv
     rtl/common/handshake.sv rtl/common/async_fifo.sv rtl/shell/sram_arbiter.sv
     rtl/shell/overflow_ways.sv rtl/shell/sram_phy.sv rtl/shell/sram_ctrl.sv"

# The data bus tri-state is turned into logic, since there is no pad.
# SYNTHESIS is undefined so that the stand-in BB replaces the black box, and
# the enable registers lose syn_useioff, which needs a pad.
yosys -q -l "$build/synth.log" -p "read_slang -U SYNTHESIS tb/unit/sram/ooc_io_cells.sv $(echo $rtl) \
  --top sram_ctrl; proc; flatten; tribuf -formal; setattr -unset syn_useioff; \
  synth_ecp5 -top sram_ctrl -json $build/sram_ctrl.json; tee -o $build/stat.txt stat"

nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --placer static \
  --seed "$seed" --pre-pack tb/unit/sram/ooc_clocks.py --json "$build/sram_ctrl.json" \
  --report "$build/report_$seed.json" -l "$build/pnr_$seed.log" > /dev/null 2>&1 || true

grep -E "Max frequency|Max delay" "$build/pnr_$seed.log" | tail -10
! grep -q "FAIL at" "$build/pnr_$seed.log"
