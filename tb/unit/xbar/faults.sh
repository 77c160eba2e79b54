#!/bin/bash
# ===========================================================================
# faults.sh : faults planted in copies of the crossbar, one substitution each
# ===========================================================================
# Each fault is planted in its own copy, built with Verilator and run through
# the whole unit testbench with its default seed, at most JOBS at a time. A
# fault is caught when verdict.sh rejects the run. A fault that cannot be
# planted or built counts as not caught, and the script then fails.
cd "$(dirname "$0")/../../.."
out=build/xbar/faults
jobs_max=${JOBS:-3}
mkdir -p $out

run() {
  name=$1; file=$2; from=$3; to=$4
  d=$out/$name; rm -rf $d; mkdir -p $d
  cp rtl/common/tie_pkg.sv rtl/core/unit_reset.sv rtl/core/xbar_ingress.sv rtl/core/xbar_egress.sv rtl/core/xbar.sv $d/
  python3 - "$d/$file" "$from" "$to" <<'PY'
import sys
p,a,b=sys.argv[1:4]
s=open(p).read()
assert s.count(a)==1, (p,a,s.count(a))
open(p,'w').write(s.replace(a,b))
PY
  if [ $? -ne 0 ]; then echo "NOT PLANTED" > $d/result; echo "$name: fault not planted"; return; fi
  if ! verilator --binary --timing -j 1 -Wno-fatal -Wno-lint -Wno-INITIALDLY --top-module xbar_tb -Mdir $d/obj \
      $d/tie_pkg.sv $d/unit_reset.sv $d/xbar_ingress.sv $d/xbar_egress.sv $d/xbar.sv tb/unit/xbar/xbar_tb.sv > $d/build.log 2>&1; then
    echo "NOT BUILT" > $d/result; echo "$name: copy does not build"; return
  fi
  timeout 900 $d/obj/Vxbar_tb > $d/run.log 2>&1
  if bash tb/unit/xbar/verdict.sh $d/run.log > $d/verdict.txt; then
    echo "MISSED" > $d/result
  else
    echo "CAUGHT" > $d/result
  fi
  echo "$name: $(cat $d/result), $(grep -E '^[0-9]+ passed' $d/run.log), failing: $(grep ^FAIL $d/run.log | cut -d' ' -f2 | tr '\n' ' ')"
}

plant() {
  while [ "$(jobs -rp | wc -l)" -ge "$jobs_max" ]; do wait -n; done
  run "$@" &
}

# ---- faults of the first testbench record ------------------------------------
plant short_transfer xbar_ingress.sv "accept_final  <= words_of(accept_bytes) - 9'd1;" "accept_final  <= words_of(accept_bytes) - 9'd2;"
plant deficit_kept xbar_egress.sv "deficit_wdata = deficit_now - {6'd0, cand_bytes};" "deficit_wdata = deficit_now;"
plant early_hold xbar_egress.sv "hold_timer == 14'(HOLD_CYCLES - 2)" "hold_timer == 14'(HOLD_CYCLES / 2 - 1)"
plant cap_unreported xbar_ingress.sv "cap_drop <= job_fire ? job_capped : 8'd0;" "cap_drop <= 8'd0;"
plant cap_off_by_one xbar_ingress.sv "assign below_cap     = held_pages <= fit_limit;" "assign below_cap     = held_pages < fit_limit;"
plant page_leak xbar_ingress.sv "if (xfer_release && (xfer_ending || xfer_offset == 5'd31)) begin" "if (xfer_release && xfer_offset == 5'd31) begin"
plant order_swap xbar_egress.sv "assign voq_raddr    = {port, read_slot[5:0]};" "assign voq_raddr    = {port, read_slot[5:1], ~read_slot[0]};"

# ---- faults of the area and timing rework ------------------------------------
plant carry_lost xbar.sv "high[sweep] <= sweep_high + {23'd0, carry[sweep]};" "high[sweep] <= sweep_high;"
plant fetch_wrong_port xbar_ingress.sv "accept_bytes <= copy_from[16:6];" "accept_bytes <= request_copy[pick_port][16:6];"
plant reason_ignored xbar_ingress.sv "desc.reason == tie_pkg::R_NONE ? desc.egress : 8'd0" "desc.egress"
plant skip_miscount xbar_ingress.sv "tail_skip <= tail_consume ? tail_skip : skip_up;" "tail_skip <= skip_up;"
plant place_stale_port xbar_egress.sv "copy_from = copy_from | (push_copy[n] & {26{push_taken[n]}});" "copy_from = copy_from | (push_copy[n] & {26{offer_hot[n]}});"
plant ending_late xbar_ingress.sv "xfer_ending <= xfer_word + 9'd1 == xfer_final;" "xfer_ending <= xfer_word == xfer_final;"
plant bank_misaligned xbar_egress.sv "hold_bank <= read_bank;" "hold_bank <= rd_addr[12:11];"
plant words_short xbar_egress.sv "words_of(place_copy[16:6]), place_copy[23:0]};" "words_of(place_copy[16:6]) - 10'd1, place_copy[23:0]};"
plant source_skewed xbar.sv "port_seen <= request_port[m];" "port_seen <= request_port[(m + 1) % 8];"

# ---- faults in the cut-short and oversize paths -------------------------------
plant cut_pages xbar_ingress.sv "if (open) pend_end[open_slot] <= {1'b1, open_pages, 7'd0};" "if (open) pend_end[open_slot] <= {1'b1, open_pages - 4'd1, 7'd0};"
plant oversize_pages xbar_ingress.sv "(open_trunc || overflow) ? {pages_after, 7'd0}" "(open_trunc || overflow) ? {pages_after - 4'd1, 7'd0}"
plant oversize_forwarded xbar_ingress.sv "pend_end[open_slot] <= {open_trunc || overflow, end_bytes};" "pend_end[open_slot] <= {open_trunc, end_bytes};"

# ---- faults in the reserve, the admission and the reader ------------------------
plant reserve_any_egress xbar_ingress.sv "fits[m] = below_cap || (below_reserve && voq_pages[m] <= {2'b00, share_limit});" "fits[m] = below_cap || below_reserve;"
plant reserve_narrow xbar_ingress.sv "reserve_limit <= 6'(CAP_PAGES + ADMIT_PAGES) - {2'b00, head_pages};" "reserve_limit <= 6'(CAP_PAGES + ADMIT_PAGES - 1) - {2'b00, head_pages};"
plant admit_one_low xbar_ingress.sv "default: admit <= free_count >= 7'(ADMIT_PAGES);" "default: admit <= free_count >= 7'(ADMIT_PAGES - 1);"
plant reader_gap xbar_ingress.sv "&& (engine == E_IDLE || (engine == E_XFER && xfer_ending));" "&& engine == E_IDLE;"

# ---- faults in the per-copy settings -------------------------------------------
plant insert_of_egress_0 xbar.sv "assign copy_to[n]    = {push_copy[n][25 + m], push_copy[n][24:0]};" "assign copy_to[n]    = {push_copy[n][25], push_copy[n][24:0]};"
plant role_not_kept xbar_ingress.sv "job_uplink_in <= desc_front[15];" "job_uplink_in <= desc.uplink_in;"
plant header_flags_swapped xbar_egress.sv "port, cand_uplink_in, cand_insert, 9'd0};" "port, cand_insert, cand_uplink_in, 9'd0};"
wait

caught=$(grep -l '^CAUGHT' $out/*/result | wc -l)
total=$(ls $out/*/result | wc -l)
echo "xbar faults: $caught of $total caught"
[ "$caught" -eq "$total" ]
