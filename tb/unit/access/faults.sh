#!/usr/bin/env bash
# ===========================================================================
# faults.sh : planted access check faults the testbench must catch
# ===========================================================================
set -uo pipefail
root="$(cd "$(dirname "$0")/../../.." && pwd)"
build="${BUILD:-$root/build/parse}/faults_access"
variant="${VARIANT:-0}"

# name :: sed expression on access_check.sv
faults=(
  "answer kind not compared :: s/answer.kind == head_kind/1'b1/"
  "ingress port kept in the mask :: s/hdr.port_enable \& ~(8'd1 << PORT) \&/hdr.port_enable \&/"
  "server destination on the active generation :: s/lk_req.use_active <= dest_uplink;/lk_req.use_active <= 1'b1;/"
  "no response timeout :: s/!rsp_match \&\& head_due;/1'b0;/"
  "no flood key :: s/VARIANT == VARIANT_TAG \&\& dest_flood/1'b0/"
  "destination bound only in the register :: s/(dest_expired || blocked)/blocked/"
  "queue-full frames lost :: s/slot_late_after\[tail_slot - 1'b1\] + 1'b1/slot_late_after[tail_slot - 1'b1]/"
  "bound restarted at the next frame :: s/? now : slot_stamp\[dest_next_slot\];/? now : now;/"
  "disabled ports kept in the mask :: s/assign push_allow = hdr.port_enable \&/assign push_allow = 8'hFF \&/"
  "allowed ports of the newest slot :: s/dest_allow_mem\[rsp_slot\]/dest_allow_mem[tail_slot - 1'b1]/"
  "roles of the verdict not the frame's :: s/verdict.egress_uplink <= head_roles_mem\[head_slot\];/verdict.egress_uplink <= hdr.port_uplink;/"
)

mkdir -p "$build"
missed=0
for fault in "${faults[@]}"; do
  name="${fault%% :: *}"
  expression="${fault#* :: }"
  dir="$build/$(echo "$name" | tr ' ' '_')"
  rm -rf "$dir"
  mkdir -p "$dir"
  sed "$expression" "$root/rtl/core/access_check.sv" > "$dir/access_check.sv"
  if cmp -s "$dir/access_check.sv" "$root/rtl/core/access_check.sv"; then
    echo "FAIL  $name: the fault did not apply"
    missed=$((missed + 1))
    continue
  fi
  iverilog -g2012 -P "tb_access_check.VARIANT=$variant" -o "$dir/tb" "$root/rtl/common/tie_pkg.sv" \
    "$root/rtl/core/parser_pkg.sv" "$dir/access_check.sv" "$root/tb/unit/access/tb_access_check.sv" \
    2> /dev/null
  timeout 900 vvp -n "$dir/tb" > "$dir/bench.log" 2>&1
  line=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$dir/bench.log" | tail -1)
  if [[ -n "$line" && "$line" != *" 0 failed" ]]; then
    echo "caught  $name ($line)"
  else
    echo "FAIL  $name: not caught (${line:-no result})"
    missed=$((missed + 1))
  fi
done
echo "faults: $((${#faults[@]} - missed)) passed, $missed failed"
[[ $missed -eq 0 ]]
