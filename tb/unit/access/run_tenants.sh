#!/usr/bin/env bash
# ===========================================================================
# run_tenants.sh : uplink tenant bytes 0 to 255, both variants
# ===========================================================================
set -uo pipefail
root="$(cd "$(dirname "$0")/../../.." && pwd)"
build="${BUILD:-$root/build/parse}/unit_access"
sources=(
  "$root/rtl/common/tie_pkg.sv"
  "$root/rtl/core/parser_pkg.sv"
  "$root/rtl/core/parser_rom.sv"
  "${PARSER:-$root/rtl/core/parser.sv}"
  "$root/rtl/core/rx_guard.sv"
  "$root/rtl/core/access_check.sv"
  "$root/tb/unit/access/tb_access_tenants.sv"
)
mkdir -p "$build"
status=0

# the parser reads its ROM image relative to the repository root
cd "$root"
for variant in 0 1; do
  bench="$build/tb_access_tenants_$variant"
  rm -f "$bench"
  iverilog -g2012 -P "tb_access_tenants.VARIANT=$variant" -o "$bench" "${sources[@]}" \
    2> >(grep -v "sorry: constant selects" >&2) || status=1
  timeout 60 vvp -n "$bench" > "$build/access_tenants_$variant.log" 2>&1 \
    || echo "FAIL vvp stopped with exit $?" >> "$build/access_tenants_$variant.log"
  line=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$build/access_tenants_$variant.log" | tail -1)
  echo "access_tenants_$variant: ${line:-no result}"
  grep '^FAIL' "$build/access_tenants_$variant.log"
  if [[ -z "$line" || "$line" != *" 0 failed" ]]; then status=1; fi
  if [[ $status -ne 0 && "${UNIT_FAIL_FAST:-0}" == 1 ]]; then exit 1; fi
done
exit $status
