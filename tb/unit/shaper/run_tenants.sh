#!/usr/bin/env bash
# ===========================================================================
# run_tenants.sh : directed shaper cases at 128 tenants
# ===========================================================================
set -uo pipefail
root="$(cd "$(dirname "$0")/../../.." && pwd)"
build="${BUILD:-$root/build/shaper}/tenants"
sources=(
  "$root/rtl/common/tie_pkg.sv"
  "$root/rtl/core/shaper_mult.sv"
  "$root/rtl/core/shaper_counters.sv"
  "${SHAPER:-$root/rtl/core/shaper.sv}"
  "$root/tb/unit/shaper/tb_shaper_tenants.sv"
)
cases=(sweep_lag sweep_held rebase_port_down rebase_core_reset upper_half reset_in_count)

# The longest case took 26 s on a loaded machine, so 240 s means a hang.
jobs="${UNIT_JOBS:-4}"
status=0
for variant in 0 1; do
  dir="$build/sim_$variant"
  rm -rf "$dir"
  mkdir -p "$dir"
  if ! iverilog -g2012 -o "$dir/tb" -P "tb_shaper_tenants.VARIANT=$variant" "${sources[@]}" \
       2> >(grep -v "sorry: constant selects" >&2); then
    echo "variant $variant: the bench does not build"
    status=1
    continue
  fi
  printf '%s\n' "${cases[@]}" | ( cd "$dir" && xargs -P "$jobs" -I{} sh -c \
    'timeout 240 vvp -n tb +case={} > {}.log 2>&1 || echo "FAIL stopped with exit $?" >> {}.log' )
  for name in "${cases[@]}"; do
    line=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$dir/$name.log" | tail -1)
    echo "variant $variant $name: ${line:-no result}"
    grep '^FAIL' "$dir/$name.log"
    if [[ -z "$line" || "$line" != *" 0 failed" ]]; then status=1; fi
  done
  if [[ $status -ne 0 && "${UNIT_FAIL_FAST:-0}" == 1 ]]; then exit 1; fi
done

iverilog -g2012 -o "$build/tb_core_regs_tenants" "${sources[@]:0:4}" "$root/rtl/core/core_regs.sv" \
  "$root/tb/unit/shaper/tb_core_regs_tenants.sv" 2> >(grep -v "sorry: constant selects" >&2) \
  || status=1
timeout 60 vvp -n "$build/tb_core_regs_tenants" > "$build/core_regs_tenants.log" 2>&1 \
  || echo "FAIL stopped with exit $?" >> "$build/core_regs_tenants.log"
line=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$build/core_regs_tenants.log" | tail -1)
echo "core register decode of tenants 64 to 127: ${line:-no result}"
grep '^FAIL' "$build/core_regs_tenants.log"
if [[ -z "$line" || "$line" != *" 0 failed" ]]; then status=1; fi
exit $status
