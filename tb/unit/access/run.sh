#!/usr/bin/env bash
# ===========================================================================
# run.sh : access check testbench, both variants
# ===========================================================================
# SIM=verilator runs the bench under Verilator instead of Icarus.
set -uo pipefail
root="$(cd "$(dirname "$0")/../../.." && pwd)"
build="${BUILD:-$root/build/parse}/unit_access"
sim="${SIM:-icarus}"
sources=(
  "$root/rtl/common/tie_pkg.sv"
  "$root/rtl/core/parser_pkg.sv"
  "$root/rtl/core/access_check.sv"
  "$root/tb/unit/access/tb_access_check.sv"
)
mkdir -p "$build"
status=0

# A variant ran in under 4 s on a loaded machine, so 60 s means a hang.
# UNIT_FAIL_FAST=1 ends the bench at the first failing variant.
for variant in 0 1; do
  bench="$build/tb_access_$variant"
  rm -f "$bench"
  if [[ $sim == verilator ]]; then
    verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -GVARIANT="$variant" \
      --top-module tb_access_check -Mdir "$bench.dir" -o "$bench" "${sources[@]}" \
      > "$bench.build.log" 2>&1 || status=1
    timeout 60 "$bench" > "$build/access_$variant.log" 2>&1 \
      || echo "FAIL bench stopped with exit $?" >> "$build/access_$variant.log"
  else
    iverilog -g2012 -P "tb_access_check.VARIANT=$variant" -o "$bench" "${sources[@]}" || status=1
    timeout 60 vvp -n "$bench" > "$build/access_$variant.log" 2>&1 \
      || echo "FAIL bench stopped with exit $?" >> "$build/access_$variant.log"
  fi
  line=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$build/access_$variant.log" | tail -1)
  echo "access_check_$variant: ${line:-no result}"
  grep '^FAIL bench stopped' "$build/access_$variant.log"
  if [[ -z "$line" || "$line" != *" 0 failed" ]]; then status=1; fi
  if [[ $status -ne 0 && "${UNIT_FAIL_FAST:-0}" == 1 ]]; then exit 1; fi
done
bash "$root/tb/unit/access/run_tenants.sh" || status=1
exit $status
