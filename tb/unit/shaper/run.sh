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

status=0
for variant in 0 1; do
  dir="$build/sim_$variant"
  rm -rf "$dir"
  mkdir -p "$dir"
  python3 "$root/tb/unit/shaper/shaper_cases.py" gen --variant "$variant" --out "$dir"
  iverilog -g2012 -o "$dir/tb" -P "tb_shaper.VARIANT=$variant" "${sources[@]}" \
    2> >(grep -v "sorry: constant selects" >&2)
  count=$(wc -l < "$dir/names.txt")
  for ((number = 0; number < count; number++)); do
    ( cd "$dir" && timeout 1200 vvp -n tb "+scenario=scenario_$number.txt" \
        "+log=log_$number.txt" > "sim_$number.out" 2>&1 ) || true
  done
  echo "variant $variant"
  python3 "$root/tb/unit/shaper/shaper_cases.py" check --variant "$variant" --dir "$dir" \
    || status=1
done
echo "core register decode"
iverilog -g2012 -o "$build/tb_core_regs" "${sources[@]:0:4}" "$root/rtl/core/core_regs.sv" \
  "$root/tb/unit/shaper/tb_core_regs.sv" 2> >(grep -v "sorry: constant selects" >&2)
vvp -n "$build/tb_core_regs" | grep -v '\$finish' | tee "$build/core_regs.out"
grep -q " 0 failed" "$build/core_regs.out" || status=1
echo "directed cases at 128 tenants"
bash "$root/tb/unit/shaper/run_tenants.sh" || status=1
exit $status
