#!/usr/bin/env bash
# ===========================================================================
# faults.sh : planted MAC faults that the testbench must catch
# ===========================================================================
set -uo pipefail
root="$(cd "$(dirname "$0")/../../.." && pwd)"
build="${BUILD:-$root/build/mac}/faults"

# name :: file under rtl/shell :: sed expression :: check expected to fail
faults=(
  "gap one byte short :: rgmii_tx.sv :: s/localparam int GAP_BYTES = 12;/localparam int GAP_BYTES = 11;/ :: minimum gap is 12"
  "wrong FCS residue :: rgmii_rx.sv :: s/32'hDEBB_20E3/32'hDEBB_20E2/ :: frames, bytes and status"
  "admission ignores free space :: rgmii_rx.sv :: s/(wr_used <= ADMIT_USED)/(wr_used <= IDLE_USED)/ :: fourth frame refused"
  "loss detected late :: lost_clock.sv :: s/parameter int LOSS_CYCLES = 32,/parameter int LOSS_CYCLES = 48,/ :: hold within 32 host cycles"
  "underrun not discarded :: rgmii_tx.sv :: s/      discard <= 1'b1;/      discard <= 1'b0;/ :: frame after an underrun is whole"
  "start after the hold :: rgmii_tx.sv :: s/ !fifo_hold &&// :: no frame starts after the transmit side takes the core reset"
  "core side free inside the hold :: mac_tx_fifo.sv :: s/ | tx_at_core | fifo_hold)/ | tx_at_core)/ :: first cycle after the release is sent whole"
)

sources=(tie_pkg.sv sync_bits.sv reset_sync.sv async_fifo.sv handshake.sv)
units=(delay_stepper.sv rgmii_rx.sv rgmii_tx.sv mac_rx_fifo.sv mac_tx_fifo.sv mac_counters.sv
       rgmii_mac.sv lost_clock.sv)

mkdir -p "$build"
missed=0
for fault in "${faults[@]}"; do
  name="${fault%% :: *}"
  rest="${fault#* :: }"
  file="${rest%% :: *}"
  rest="${rest#* :: }"
  expression="${rest%% :: *}"
  check="${rest#* :: }"
  dir="$build/$(echo "$name" | tr ' ' '_')"
  rm -rf "$dir"
  mkdir -p "$dir"

  sed "$expression" "$root/rtl/shell/$file" > "$dir/$file"
  if cmp -s "$dir/$file" "$root/rtl/shell/$file"; then
    echo "FAIL  $name: the fault did not apply"
    missed=$((missed + 1))
    continue
  fi

  list=("$root/tb/prims/ecp5_prims.sv")
  for source in "${sources[@]}"; do list+=("$root/rtl/common/$source"); done
  for unit in "${units[@]}"; do
    if [ "$unit" = "$file" ]; then list+=("$dir/$file"); else list+=("$root/rtl/shell/$unit"); fi
  done

  counters="$root/rtl/shell/mac_counters.sv"
  if [ "$file" = "mac_counters.sv" ]; then counters="$dir/$file"; fi
  if ! bash "$root/tb/unit/mac/late_sync.sh" "$counters" "$dir/mac_counters_late_sync.sv" \
       2> "$dir/late_sync.out"; then
    echo "FAIL  $name: no late-synchroniser copy of mac_counters"
    missed=$((missed + 1))
    continue
  fi
  list+=("$dir/mac_counters_late_sync.sv")

  fifo="$root/rtl/shell/mac_tx_fifo.sv"
  mac="$root/rtl/shell/rgmii_mac.sv"
  if [ "$file" = "mac_tx_fifo.sv" ]; then fifo="$dir/$file"; fi
  if [ "$file" = "rgmii_mac.sv" ]; then mac="$dir/$file"; fi
  if ! bash "$root/tb/unit/mac/late_hold.sh" "$fifo" "$mac" "$dir" 2> "$dir/late_hold.out"; then
    echo "FAIL  $name: no late-hold copies of mac_tx_fifo and rgmii_mac"
    missed=$((missed + 1))
    continue
  fi
  list+=("$dir/mac_tx_fifo_late_hold.sv" "$dir/rgmii_mac_late_hold.sv")

  if ! iverilog -g2012 -o "$dir/tb.vvp" -s tb_mac "${list[@]}" "$root/tb/unit/mac/tb_mac.sv" \
       2> "$dir/compile.out"; then
    echo "FAIL  $name: does not build"
    missed=$((missed + 1))
    continue
  fi
  timeout 1200 vvp -n "$dir/tb.vvp" > "$dir/sim.out" 2>&1
  if ! grep -q " passed, " "$dir/sim.out"; then
    echo "FAIL  $name: no summary from the testbench"
    missed=$((missed + 1))
  elif grep -q " passed, 0 failed" "$dir/sim.out"; then
    echo "FAIL  $name: not caught"
    missed=$((missed + 1))
  elif ! grep "^FAIL" "$dir/sim.out" | grep -q "$check"; then
    echo "FAIL  $name: caught, but not by '$check': $(grep -m1 '^FAIL' "$dir/sim.out")"
    missed=$((missed + 1))
  else
    echo "pass  $name: caught, $(grep '^FAIL' "$dir/sim.out" | grep -m1 "$check")"
  fi
done
echo "$(( ${#faults[@]} - missed )) passed, $missed failed"
exit $(( missed > 0 ))
