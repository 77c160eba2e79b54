#!/usr/bin/env bash
# ===========================================================================
# faults.sh : planted shaper faults that the testbench must catch
# ===========================================================================
set -uo pipefail
root="$(cd "$(dirname "$0")/../../.." && pwd)"
build="${BUILD:-$root/build/shaper}/faults"
variant="${VARIANT:-0}"

# name :: sed expression on shaper.sv :: scenario expected to fail
faults=(
  "sweep to latest stamp :: s/    sweep_time    = latest_stamp;/    sweep_time    = latest_stamp; if (0)/ :: sweep against a pending frame"
  "no background sweep :: s/      sweep_due <= 1'b1;/      sweep_due <= 1'b0;/ :: idle longer than the wrap"
  "FCS ahead of STALLED :: s/    else if (head.stalled)/    else if (head.stalled \&\& !head.bad)/ :: reason precedence"
  "cut-off one late :: s/(threshold <= 8'd1) : (guard_sum\[23:16\] <= 8'd1)/(threshold == 8'd0) : (guard_sum[23:16] == 8'd0)/ :: guard and cut-off"
  "uplink charge without insert :: s/    head_charge_insert <= 12'(head.length) + 12'(INS) + 12'd20;/    head_charge_insert <= 12'(head.length) + 12'd20;/ :: policing at several rates"
  "port down keeps buckets :: s/      if (port_down)\$/      if (1'b0)/ :: re-basing after port down"
  "whole charge decides :: s/- {6'd0, job_charge};/- {4'd0, job_total};/ :: smallest burst sends broadcasts"
  "one copy taken :: s/- {3'd0, job_total};/- {5'd0, job_charge};/ :: multicast charge"
)

mkdir -p "$build"
missed=0
for fault in "${faults[@]}"; do
  name="${fault%% :: *}"
  rest="${fault#* :: }"
  expression="${rest%% :: *}"
  scenario="${rest#* :: }"
  dir="$build/$(echo "$name" | tr ' ' '_')"
  rm -rf "$dir"
  mkdir -p "$dir"
  sed "$expression" "$root/rtl/core/shaper.sv" > "$dir/shaper.sv"
  if cmp -s "$dir/shaper.sv" "$root/rtl/core/shaper.sv"; then
    echo "FAIL  $name: the fault did not apply"
    missed=$((missed + 1))
    continue
  fi
  python3 "$root/tb/unit/shaper/shaper_cases.py" gen --variant "$variant" --out "$dir"
  iverilog -g2012 -o "$dir/tb" -P "tb_shaper.VARIANT=$variant" "$root/rtl/common/tie_pkg.sv" \
    "$root/rtl/core/shaper_mult.sv" "$root/rtl/core/shaper_counters.sv" "$dir/shaper.sv" \
    "$root/tb/unit/shaper/tb_shaper.sv" 2> /dev/null
  number=$(grep -n -x "$scenario" "$dir/names.txt" | cut -d: -f1)
  number=$((number - 1))
  ( cd "$dir" && timeout 1200 vvp -n tb "+scenario=scenario_$number.txt" \
      "+log=log_$number.txt" > /dev/null 2>&1 )
  # keep only the scenario under test
  printf '%s\n' "$scenario" > "$dir/names.only"
  for file in scenario log; do
    cp "$dir/${file}_$number.txt" "$dir/${file}_0.txt" 2> /dev/null
  done
  mv "$dir/names.only" "$dir/names.txt"
  if python3 "$root/tb/unit/shaper/shaper_cases.py" check --variant "$variant" --dir "$dir" \
       > "$dir/check.out"; then
    echo "FAIL  $name: not caught"
    missed=$((missed + 1))
  else
    echo "pass  $name: caught, $(grep -m1 FAIL "$dir/check.out")"
  fi
done
echo "$(( ${#faults[@]} - missed )) passed, $missed failed"
exit $(( missed > 0 ))
