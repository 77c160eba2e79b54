#!/usr/bin/env bash
# ===========================================================================
# late_hold.sh : MAC copy with a late core reset at u_core_at_tx
# ===========================================================================
# usage: late_hold.sh <mac_tx_fifo.sv> <rgmii_mac.sv> <output folder>
#
# Writes mac_tx_fifo_late_hold.sv and rgmii_mac_late_hold.sv. They differ
# from the RTL only in the reset input of u_core_at_tx, which comes from an
# added port core_rst_at_tx, passed up through the port copy. The testbench
# drives it with core_rst_near delayed, as a long route from that register to
# the transmit side's hold would deliver it. Every other load of
# core_rst_near, the TX FIFO's own synchronisers included, takes it on time.
set -euo pipefail
fifo_source="$1"
mac_source="$2"
fifo_output="$3/mac_tx_fifo_late_hold.sv"
mac_output="$3/rgmii_mac_late_hold.sv"

sed -e 's/^module mac_tx_fifo$/module mac_tx_fifo_late_hold/' \
    -e 's/^\(  input  logic        core_rst,\)$/\1\n  input  logic        core_rst_at_tx,/' \
    -e 's/\(u_core_at_tx *(.*\.rst_in(\)core_rst)/\1core_rst_at_tx)/' \
    "$fifo_source" > "$fifo_output"

sed -e 's/^module rgmii_mac (/module rgmii_mac_late_hold (\n  input  logic        core_rst_at_tx,/' \
    -e 's/^\(  *\)mac_tx_fifo u_tx_fifo (/\1mac_tx_fifo_late_hold u_tx_fifo (\n\1  .core_rst_at_tx(core_rst_at_tx),/' \
    "$mac_source" > "$mac_output"

# every change applied exactly once
status=0
check() {
  local file="$1" pattern="$2" want="$3" count
  count=$(grep -c -- "$pattern" "$file" || true)
  if [ "$count" != "$want" ]; then
    echo "late_hold.sh: FAIL, '$pattern' found $count times in $(basename "$file")" >&2
    status=1
  fi
}
check "$fifo_output" '^module mac_tx_fifo_late_hold$' 1
check "$fifo_output" '^  input  logic        core_rst_at_tx,$' 1
check "$fifo_output" 'u_core_at_tx *(.*\.rst_in(core_rst_at_tx)' 1
check "$fifo_output" 'core_rst_at_tx' 2
check "$mac_output" '^module rgmii_mac_late_hold ($' 1
check "$mac_output" '^  input  logic        core_rst_at_tx,$' 1
check "$mac_output" 'mac_tx_fifo_late_hold u_tx_fifo ($' 1
check "$mac_output" '^ *\.core_rst_at_tx(core_rst_at_tx),$' 1
check "$mac_output" '\.core_rst(core_rst_near)' 2

# The delay models one route. A second synchroniser of the core reset in
# tx_clk would need its own decision.
check "$fifo_output" 'reset_sync .*(\.clk(tx_clk), *\.rst_in([^)]*core_rst' 1

if [ $status -ne 0 ]; then rm -f "$fifo_output" "$mac_output"; fi
exit $status
