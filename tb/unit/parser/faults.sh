#!/usr/bin/env bash
# ===========================================================================
# faults.sh : planted guard, parser and microcode faults the benches must catch
# ===========================================================================
set -uo pipefail
root="$(cd "$(dirname "$0")/../../.." && pwd)"
build="${BUILD:-$root/build/parse}/faults_parser"

# name :: file :: sed expression :: bench (guard, tag or tunnel)
faults=(
  "stall one cycle late :: rtl/core/rx_guard.sv :: s/QUIET_W'(STALL_TIMEOUT - 1)/QUIET_W'(STALL_TIMEOUT)/ :: guard"
  "START inside a frame dropped :: rtl/core/rx_guard.sv :: s/          held       <= 1'b1;\$/          held       <= 1'b0;/ :: guard"
  "TCP taken as protocol 7 :: rtl/core/parser.sv :: s/entry\[7:0\] == 8'd6/entry[7:0] == 8'd7/ :: tunnel"
  "options skipped by half :: rtl/core/parser.sv :: s/{ihl - 4'd5, 1'b0}/{1'b0, ihl - 4'd5}/ :: tunnel"
  "odd last word taken whole :: rtl/core/parser.sv :: s/(in_end \&\& !in_odd)/in_end/ :: tag"
  "tenant 64 accepted :: rtl/core/parser.sv :: s/tenant_byte < 8'(CORE_TENANTS)/tenant_byte <= 8'(CORE_TENANTS)/ :: tag"
  "VLAN type taken as not IP :: rtl/core/parser.sv :: s/!is_ipv4 \&\& !is_arp \&\& !is_vlan/!is_ipv4 \&\& !is_arp/ :: tunnel"
  "group bit test always true :: rtl/core/microcode_tag.mem :: s/^@000 07601/@000 07001/ :: tag"
  "enables taken after START :: rtl/core/parser.sv :: s/hdr.port_enable  <= frame_enable;/hdr.port_enable  <= port_enable;/ :: tag"
  "role taken after START :: rtl/core/parser.sv :: s/frame_uplink <= uplink;/frame_uplink <= frame_uplink;/ :: tunnel"
)

mkdir -p "$build"
cd "$root"
missed=0
for fault in "${faults[@]}"; do
  name="${fault%% :: *}"
  rest="${fault#* :: }"
  file="${rest%% :: *}"
  rest="${rest#* :: }"
  expression="${rest%% :: *}"
  bench="${rest#* :: }"
  dir="$build/$(echo "$name" | tr ' ' '_')"
  rm -rf "$dir"
  mkdir -p "$dir/rtl/core" "$dir/rtl/common"
  cp rtl/common/tie_pkg.sv "$dir/rtl/common/"
  cp rtl/core/parser_pkg.sv rtl/core/parser_rom.sv rtl/core/parser.sv rtl/core/rx_guard.sv \
     rtl/core/microcode_tag.mem rtl/core/microcode_tunnel.mem "$dir/rtl/core/"
  sed "$expression" "$file" > "$dir/$file"
  if cmp -s "$file" "$dir/$file"; then
    echo "FAIL  $name: the fault did not apply"
    missed=$((missed + 1))
    continue
  fi
  (
    cd "$dir"
    sources="rtl/common/tie_pkg.sv rtl/core/parser_pkg.sv rtl/core/parser_rom.sv rtl/core/parser.sv rtl/core/rx_guard.sv"
    if [[ $bench == guard ]]; then
      iverilog -g2012 -o tb rtl/common/tie_pkg.sv rtl/core/rx_guard.sv "$root/tb/unit/parser/tb_rx_guard.sv"
      timeout 600 vvp -n tb > bench.log 2>&1
    else
      number=$([[ $bench == tag ]] && echo 0 || echo 1)
      python3 "$root/tb/unit/parser/parser_cases.py" --variant "$bench" --out table.vec > /dev/null
      iverilog -g2012 -P "tb_parser.VARIANT=$number" -o tb $sources "$root/tb/unit/parser/tb_parser.sv"
      timeout 600 vvp -n tb +table=table.vec > bench.log 2>&1
    fi
  ) 2> /dev/null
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
