#!/usr/bin/env bash
# ===========================================================================
# faults.sh : planted SRAM controller faults the testbench must catch
# ===========================================================================
set -uo pipefail
root="$(cd "$(dirname "$0")/../../.." && pwd)"
build="${BUILD:-$root/build/sram}/faults_sram"

# name :: file :: sed expression
faults=(
  "register command with probes in flight :: sram_ctrl.sv :: s/assign apply_register = (state == S_DRAIN) \&\& (probes_in_flight == '0);/assign apply_register = (state == S_DRAIN);/"
  "no hold-off after LOAD_ACTIVE :: sram_ctrl.sv :: s/holdoff_count <= (\$clog2(HOLDOFF+1))'(HOLDOFF);/holdoff_count <= '0;/"
  "lookups before LOAD_ACTIVE :: sram_ctrl.sv :: s/accepting        <= loaded \&\& (holdoff_count/accepting        <= (holdoff_count/"
  "mirror not loaded :: sram_ctrl.sv :: s/mirror        <= command_data\[SHELL_TENANTS-1:0\];/mirror        <= '0;/"
  "output enable never released :: sram_phy.sv :: s/else          release_bus\[i\] <= !drive;/else          release_bus[i] <= !drive \&\& release_bus[i];/"
  "overflow ways ignored :: sram_ctrl.sv :: s/end else if (overflow_hit) begin/end else if (1'b0) begin/"
  "source generation from the request :: sram_ctrl.sv :: s/result.gen          = p.kind ? p.gen : group\[way\[WAY_TENANT_LO +: 4\]\];/result.gen          = p.gen;/"
  "read data one cycle late :: sram_ctrl.sv :: s/parameter int READ_STAGES = 7/parameter int READ_STAGES = 8/"
  "quiesce inside a burst :: sram_ctrl.sv :: s/quiesced <= quiesce_seen \&\& (state == S_IDLE) \&\& (write_settle == '0) \&\&/quiesced <= quiesce_seen \&\&/"
  "overflow bucket tag ignored :: overflow_ways.sv :: s/key_equal\[k\] \&\& tag_equal\[k\] \&\&/key_equal[k] \&\&/"
  "overflow row 1 not compared :: overflow_ways.sv :: s/hit           <= |{earlier_match, row_match};/hit           <= |earlier_match;/"
  "answer pointers kept through an SRAM-domain reset :: sram_ctrl.sv :: s/.rst_in(core_rst | sram_rst_at_answers)/.rst_in(core_rst)/"
  "fixed priority instead of round robin :: sram_arbiter.sv :: s/after_last\[n\] <= (n > int'(grant_port));/after_last[n] <= 1'b1;/"
  "last port granted out of turn :: sram_arbiter.sv :: s/after_last\[n\] <= (n > int'(grant_port));/after_last[n] <= (n > int'(grant_port)) || (n == PORTS - 1);/"
)

mkdir -p "$build"
missed=0
for fault in "${faults[@]}"; do
  name="${fault%% :: *}"
  rest="${fault#* :: }"
  file="${rest%% :: *}"
  expression="${rest#* :: }"
  dir="$build/$(echo "$name" | tr ' ' '_')"
  rm -rf "$dir"
  mkdir -p "$dir"
  sed "$expression" "$root/rtl/shell/$file" > "$dir/$file"
  if cmp -s "$root/rtl/shell/$file" "$dir/$file"; then
    echo "fault not planted: $name"
    missed=$((missed + 1))
    continue
  fi
  if RTL_OVERRIDE="$dir/$file" BUILD="$dir" bash "$root/tb/unit/sram/run.sh" > "$dir/run.log" 2>&1; then
    echo "missed: $name"
    missed=$((missed + 1))
  else
    echo "caught: $name ($(tail -1 "$dir/run.log"))"
  fi
done

total=${#faults[@]}
echo "sram faults: $((total - missed)) passed, $missed failed"
[[ $missed -eq 0 ]]
