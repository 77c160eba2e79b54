#!/usr/bin/env bash
# ===========================================================================
# run.sh : receive guard and parser testbenches, both variants
# ===========================================================================
# SIM=verilator runs the same benches under Verilator instead of Icarus.
set -uo pipefail
root="$(cd "$(dirname "$0")/../../.." && pwd)"
build="${BUILD:-$root/build/parse}/unit_parser"
sim="${SIM:-icarus}"
rtl=(
  "$root/rtl/common/tie_pkg.sv"
  "$root/rtl/core/parser_pkg.sv"
  "$root/rtl/core/parser_rom.sv"
  "$root/rtl/core/parser.sv"
  "$root/rtl/core/rx_guard.sv"
)
mkdir -p "$build"
status=0

# compile TOP VARIANT OUTPUT SOURCES..., VARIANT - for a bench without one
compile() {
  local top="$1" variant="$2" output="$3"
  shift 3
  rm -f "$output"
  if [[ $sim == verilator ]]; then
    local option=()
    [[ $variant != - ]] && option=("-GVARIANT=$variant")
    verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style "${option[@]}" \
      --top-module "$top" -Mdir "$output.dir" -o "$output" "$@" > "$output.build.log" 2>&1
  else
    local option=()
    [[ $variant != - ]] && option=(-P "$top.VARIANT=$variant")
    iverilog -g2012 "${option[@]}" -o "$output" "$@"
  fi
}

# every bench ran in under 2 s on a loaded machine
run() {
  local output="$1"
  shift
  if [[ $sim == verilator ]]; then timeout 60 "$output" "$@"; else timeout 60 vvp -n "$output" "$@"; fi
}

# a bench passes only on its own closing line with no failure
judge() {
  local name="$1" log="$2"
  local line
  line=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -1)
  echo "$name: ${line:-no result}"
  if [[ -z "$line" || "$line" != *" 0 failed" ]]; then status=1; fi
}

# the ROM image is read relative to the repository root
cd "$root"

compile tb_rx_guard - "$build/tb_rx_guard" "${rtl[0]}" "${rtl[4]}" \
  "$root/tb/unit/parser/tb_rx_guard.sv" || status=1
run "$build/tb_rx_guard" > "$build/rx_guard.log" 2>&1
judge "rx_guard" "$build/rx_guard.log"

for variant in tag tunnel; do
  number=$([[ $variant == tag ]] && echo 0 || echo 1)
  python3 "$root/tb/unit/parser/parser_cases.py" --variant "$variant" --out "$build/$variant.vec" \
    > /dev/null || status=1
  compile tb_parser "$number" "$build/tb_parser_$variant" "${rtl[@]}" \
    "$root/tb/unit/parser/tb_parser.sv" || status=1
  run "$build/tb_parser_$variant" "+table=$build/$variant.vec" > "$build/parser_$variant.log" 2>&1
  judge "parser_$variant" "$build/parser_$variant.log"
done
exit $status
