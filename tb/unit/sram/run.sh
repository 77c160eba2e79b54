#!/usr/bin/env bash
# ===========================================================================
# run.sh : SRAM controller testbench under Verilator
# ===========================================================================
# The bench needs fork and queue support that Icarus lacks, so it runs under
# Verilator. Icarus and Yosys still elaborate the RTL as a syntax check.
set -uo pipefail
root="$(cd "$(dirname "$0")/../../.." && pwd)"
build="${BUILD:-$root/build/sram}/unit_sram"
rtl=(
  "$root/rtl/common/tie_pkg.sv"
  "$root/rtl/common/sync_bits.sv"
  "$root/rtl/common/reset_sync.sv"
  "$root/rtl/common/handshake.sv"
  "$root/rtl/common/async_fifo.sv"
  "$root/rtl/shell/sram_arbiter.sv"
  "$root/rtl/shell/overflow_ways.sv"
  "$root/rtl/shell/sram_phy.sv"
  "$root/rtl/shell/sram_ctrl.sv"
)
if [[ -n "${RTL_OVERRIDE:-}" ]]; then
  # a planted fault replaces one RTL file by its copy
  for i in "${!rtl[@]}"; do
    [[ "$(basename "${rtl[$i]}")" == "$(basename "$RTL_OVERRIDE")" ]] && rtl[$i]="$RTL_OVERRIDE"
  done
fi
bench=(
  "$root/tb/unit/shell/prims.vlt"
  "$root/tb/prims/ecp5_prims.sv"
  "${rtl[@]}"
  "$root/tb/models/sram_model.sv"
  "$root/tb/unit/sram/tb_sram_ctrl.sv"
)
mkdir -p "$build"
status=0

# ---- other tools read the RTL ------------------------------------------------
if [[ -z "${RTL_OVERRIDE:-}" ]]; then
  iverilog -g2012 -o "$build/rtl.vvp" "$root/tb/prims/ecp5_prims.sv" "${rtl[@]}" \
    > "$build/icarus.log" 2>&1 || { echo "sram rtl: icarus failed"; status=1; }
  yosys -q -l "$build/yosys.log" -p "read_slang -v /usr/local/share/yosys/ecp5/cells_bb.v \
    ${rtl[*]} --top sram_ctrl; hierarchy -check -top sram_ctrl" > /dev/null 2>&1 \
    || { echo "sram rtl: yosys failed"; status=1; }
fi

# ---- testbench -------------------------------------------------------------------
rm -rf "$build/obj"
verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module tb_sram_ctrl \
  -Mdir "$build/obj" -o tb_sram_ctrl "${bench[@]}" > "$build/build.log" 2>&1 || status=1
if [[ -x "$build/obj/tb_sram_ctrl" ]]; then
  # 3 s on a loaded machine
  timeout 60 "$build/obj/tb_sram_ctrl" "$@" > "$build/sram.log" 2>&1 \
    || echo "sram: bench stopped with exit $?" >> "$build/sram.log"
else
  echo "sram: bench did not build" > "$build/sram.log"
fi
line=$(grep -E '^tb_sram_ctrl: [0-9]+ passed, [0-9]+ failed$' "$build/sram.log" | tail -1)
echo "${line:-tb_sram_ctrl: no result}"
if [[ -z "$line" || "$line" != *" 0 failed" ]]; then status=1; fi
exit $status
