#!/usr/bin/env bash
# ===========================================================================
# run.sh : editor unit testbench, both variants
# ===========================================================================
set -euo pipefail
root="$(cd "$(dirname "$0")/../../.." && pwd)"
build="${BUILD:-$root/build/shaper}/editor"
sources=(
  "$root/rtl/common/tie_pkg.sv"
  "$root/rtl/core/crc_engine.sv"
  "${EDITOR:-$root/rtl/core/editor.sv}"
  "$root/tb/unit/editor/tb_editor.sv"
)

# A variant ran in under 5 s on a loaded machine, so one still running
# after 60 s has hung. UNIT_FAIL_FAST=1 ends the bench at the first failing
# variant.
mkdir -p "$build"
status=0
for variant in 0 1; do
  python3 "$root/tb/unit/editor/gen_vectors.py" --variant "$variant" \
    --out "$build/vectors_$variant.txt" --names "$build/names_$variant.txt"
  iverilog -g2012 -o "$build/tb_$variant" -P "tb_editor.VARIANT=$variant" \
    -P "tb_editor.VECTORS=\"$build/vectors_$variant.txt\"" "${sources[@]}" \
    2> >(grep -v "sorry: constant selects" >&2)
  echo "variant $variant"
  timeout 60 vvp -n "$build/tb_$variant" > "$build/sim_$variant.out" \
    || echo "FAIL  vvp stopped with exit $?" >> "$build/sim_$variant.out"
  # name each case from the generator's list
  awk -v names="$build/names_$variant.txt" '
    BEGIN { while ((getline line < names) > 0) name[count++] = line }
    /^(pass|FAIL) case / { print $1 "  " name[$3]; next }
    /\$finish/ { next }
    { print }' "$build/sim_$variant.out"
  grep -q " 0 failed" "$build/sim_$variant.out" || status=1
  if [[ $status -ne 0 && "${UNIT_FAIL_FAST:-0}" == 1 ]]; then exit 1; fi
done
exit $status
