#!/usr/bin/env bash
# ===========================================================================
# late_sync.sh : mac_counters copy with separate synchroniser resets
# ===========================================================================
# usage: late_sync.sh <mac_counters.sv> <output.sv>
#
# The copy is named mac_counters_late_sync and differs from the RTL only in
# the reset inputs of u_rx_down and u_tx_down, which come from two added ports
# so that the testbench can model a longer route to the synchronisers. A
# force on the instance input cannot do this in Icarus, because the port is
# merged with the parent's net and the force then holds both.
set -euo pipefail
source_file="$1"
output_file="$2"

sed -e 's/^module mac_counters (/module mac_counters_late_sync (\n  input  logic        rx_rst_at_sync,\n  input  logic        tx_rst_at_sync,/' \
    -e 's/\(u_rx_down *(.*\.rst_in *(\) *rx_rst *)/\1rx_rst_at_sync)/' \
    -e 's/\(u_tx_down *(.*\.rst_in *(\) *tx_rst *)/\1tx_rst_at_sync)/' \
    "$source_file" > "$output_file"

# every change applied exactly once
status=0
for pattern in '^module mac_counters_late_sync (' 'u_rx_down *(.*\.rst_in(rx_rst_at_sync)' \
               'u_tx_down *(.*\.rst_in(tx_rst_at_sync)'; do
  count=$(grep -c "$pattern" "$output_file" || true)
  if [ "$count" != 1 ]; then
    echo "late_sync.sh: FAIL, '$pattern' found $count times in the copy of $source_file" >&2
    status=1
  fi
done
if [ "$(grep -c 'rst_in' "$output_file")" != 2 ]; then
  echo "late_sync.sh: FAIL, $source_file has synchronisers other than u_rx_down and u_tx_down" >&2
  status=1
fi
if [ $status -ne 0 ]; then rm -f "$output_file"; fi
exit $status
