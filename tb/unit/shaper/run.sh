#!/usr/bin/env bash
# ===========================================================================
# run.sh : shaper unit testbench, both variants
# ===========================================================================
set -euo pipefail
root="$(cd "$(dirname "$0")/../../.." && pwd)"
build="${BUILD:-$root/build/shaper}"
sources=(
  "$root/rtl/common/tie_pkg.sv"
  "$root/rtl/core/shaper_mult.sv"
  "$root/rtl/core/shaper_counters.sv"
  "$root/rtl/core/shaper.sv"
  "$root/tb/unit/shaper/tb_shaper.sv"
)

# Cases run UNIT_JOBS at a time. The longest took 11 s on a loaded machine,
# so a case still running after 120 s has hung and is stopped as a failure.
# UNIT_FAIL_FAST=1 ends the bench at its first failing case.
jobs="${UNIT_JOBS:-4}"
fail_fast=()
[[ "${UNIT_FAIL_FAST:-0}" == 1 ]] && fail_fast=(--fail-fast)

status=0
for variant in 0 1; do
  dir="$build/sim_$variant"
  rm -rf "$dir"
  mkdir -p "$dir"
  python3 "$root/tb/unit/shaper/shaper_cases.py" gen --variant "$variant" --out "$dir"
  iverilog -g2012 -o "$dir/tb" -P "tb_shaper.VARIANT=$variant" "${sources[@]}" \
    2> >(grep -v "sorry: constant selects" >&2)
  echo "variant $variant"
  python3 "$root/tb/unit/shaper/shaper_cases.py" run --variant "$variant" --dir "$dir" \
    --jobs "$jobs" --limit 120 "${fail_fast[@]}" || status=1
  [[ $status -ne 0 && ${#fail_fast[@]} -ne 0 ]] && exit 1
done

echo "core register decode"
iverilog -g2012 -o "$build/tb_core_regs" "${sources[@]:0:4}" "$root/rtl/core/core_regs.sv" \
  "$root/tb/unit/shaper/tb_core_regs.sv" 2> >(grep -v "sorry: constant selects" >&2)
timeout 60 vvp -n "$build/tb_core_regs" > "$build/core_regs.log" 2>&1 \
  || echo "core register decode stopped with exit $?" >> "$build/core_regs.log"
grep -v '\$finish' "$build/core_regs.log" > "$build/core_regs.out" || true
cat "$build/core_regs.out"
grep -q " 0 failed" "$build/core_regs.out" || status=1
[[ $status -ne 0 && ${#fail_fast[@]} -ne 0 ]] && exit 1

echo "directed cases at 128 tenants"
bash "$root/tb/unit/shaper/run_tenants.sh" || status=1
exit $status
