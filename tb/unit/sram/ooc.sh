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

rm -f "$build/report_$seed.json" "$build/status_$seed"
nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --placer static \
  --seed "$seed" --pre-pack tb/unit/sram/ooc_clocks.py --json "$build/sram_ctrl.json" \
  --report "$build/report_$seed.json" -l "$build/pnr_$seed.log" > /dev/null 2>&1 \
  && status=0 || status=$?
echo "$status" > "$build/status_$seed"

# The verdict comes from the routed report and the exit status only: the
# placer's estimate earlier in the log may print FAIL lines of its own. A
# crash, a missing report or a missing clock fails here.
python3 flow/report.py timing "$build/report_$seed.json" "$build/pnr_$seed.log" \
  --status "$build/status_$seed"
