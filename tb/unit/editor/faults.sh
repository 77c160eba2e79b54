#!/usr/bin/env bash
# ===========================================================================
# faults.sh : planted editor faults that the testbench must catch
# ===========================================================================
set -uo pipefail
root="$(cd "$(dirname "$0")/../../.." && pwd)"
build="${BUILD:-$root/build/shaper}/editor_faults"

# name :: sed expression on editor.sv
faults=(
  "wrong residue :: s/32'hDEBB20E3/32'hDEBB20E2/"
  "tenant byte bit 7 set :: s/{EDIT_VERSION, 1'b0, frame_tenant}/{EDIT_VERSION, 1'b1, frame_tenant}/"
  "FCS not complemented :: s/: ~new_crc;/: new_crc;/"
  "output FIFO margin too small :: s/5'(FIFO_DEPTH - 2);/5'(FIFO_DEPTH);/;s/5'(FIFO_DEPTH - 3);/5'(FIFO_DEPTH - 1);/;s/5'(FIFO_DEPTH - 4);/5'(FIFO_DEPTH - 2);/"
  "strip keeps one word :: s/< 11'(INSERT_WORDS));/< 11'(INSERT_WORDS - 1));/"
  "insert flag ignored :: s/else if (!header.uplink_in \&\& !header.insert)/else if (!header.uplink_in)/"
  "port down sends :: s/    if (port_down)\$/    if (1'b0)/"
)

mkdir -p "$build"
missed=0
for fault in "${faults[@]}"; do
  name="${fault%% :: *}"
  expression="${fault#* :: }"
  dir="$build/$(echo "$name" | tr ' ' '_')"
  rm -rf "$dir"
  mkdir -p "$dir"
  sed "$expression" "$root/rtl/core/editor.sv" > "$dir/editor.sv"
  if cmp -s "$dir/editor.sv" "$root/rtl/core/editor.sv"; then
    echo "FAIL  $name: the fault did not apply"
    missed=$((missed + 1))
    continue
  fi
  if BUILD="$dir" EDITOR="$dir/editor.sv" "$root/tb/unit/editor/run.sh" > "$dir/run.out" 2>&1; then
    echo "FAIL  $name: not caught"
    missed=$((missed + 1))
  else
    echo "pass  $name: caught, $(grep -c '^FAIL' "$dir/run.out") cases failed"
  fi
done
echo "$(( ${#faults[@]} - missed )) passed, $missed failed"
exit $(( missed > 0 ))
