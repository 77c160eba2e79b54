#!/usr/bin/env bash
# ===========================================================================
# test_flow_checks.sh : shell and boundary checks on small bad designs
# ===========================================================================

set -u
cd "$(dirname "$0")/.."

CASES=tests/cases/flow
WORK=$(mktemp -d)
trap 'rm -rf "$WORK"' EXIT
failures=0

# case, make target under the case's build folder, expected exit, message
while IFS='|' read -r case target status message; do
    out="$WORK/$case"
    make -s -f flow/flow.mk FLOW_FILES="$CASES/$case/files.f" FLOW_RTL_DIR="$CASES/$case" \
        FLOW_CORE_PATTERN="$CASES/$case/tie_core.sv" FLOW_SHELL_RECORD="$CASES/$case/shell_record.txt" \
        FLOW_OUT="$out" "${target//@/$out}" > "$WORK/$case.log" 2>&1
    got=$?
    if { [ "$status" -eq 0 ] && [ $got -eq 0 ]; } || { [ "$status" -ne 0 ] && [ $got -ne 0 ]; }; then
        if grep -qF -- "$message" "$WORK/$case.log"; then
            echo "PASS  $case $target: $message"
            continue
        fi
    fi
    tail -20 "$WORK/$case.log"
    echo "FAIL  $case $target: exit $got, expected $status and '$message'"
    failures=$((failures + 1))
done <<'CASES'
shell_sees_variant|flow-shell-check|1|the shell netlist differs between the variants
core_lut_feeds_shell|flow-shell-check|0|shell netlist equal for both variants
core_lut_feeds_shell|@/tag/merged/merged.json|1|alone feeds shell flip-flop u_shell.data_out
core_ram_feeds_shell|@/tag/merged/merged.json|1|alone feeds shell flip-flop u_shell.data_out
CASES

# The fit check of packing. The reports have the resource list and totals of
# a nextpnr 0.11 pack report of the device, and their used counts are set by
# hand. fits.json uses every block RAM, which still fits.
PACK=$CASES/pack_fit
while IFS='|' read -r report status message; do
    python3 flow/report.py utilisation $PACK/$report > "$WORK/fit.log" 2>&1
    got=$?
    if { [ "$status" -eq 0 ] && [ $got -eq 0 ]; } || { [ "$status" -ne 0 ] && [ $got -ne 0 ]; }; then
        if grep -qE -- "$message" "$WORK/fit.log"; then
            echo "PASS  utilisation $report: exit $got"
            continue
        fi
    fi
    cat "$WORK/fit.log"
    echo "FAIL  utilisation $report: exit $got, expected $status and '$message'"
    failures=$((failures + 1))
done <<'CASES'
fits.json|0|^DP16KD +208 +208 100.0%$
ram_over.json|1|utilisation: FAIL, the design does not fit: DP16KD 211 of 208$
comb_over.json|1|utilisation: FAIL, the design does not fit: TRELLIS_COMB 83641 of 83640$
CASES

# The pack stage of both variants as synth-ci runs it, with nextpnr replaced
# by fake_pack.sh and the input stamps taken as up to date. A pack that does
# not fit fails the stage and leaves no utilisation.txt behind.
for case in 'fits|0|2|flow: tunnel packs and fits the device' \
            'ram_over|1|0|does not fit: DP16KD 211 of 208'; do
    IFS='|' read -r report status kept message <<< "$case"
    out="$WORK/pack-$report"
    mkdir -p "$out/tag/pack" "$out/tunnel/pack"
    make -k -s -f flow/flow.mk FLOW_OUT="$out" FLOW_NEXTPNR="$CASES/fake_pack.sh $PACK/$report.json" \
        -o "$out/tag/pack/inputs.sha" -o "$out/tunnel/pack/inputs.sha" flow-synth > "$WORK/pack.log" 2>&1
    got=$?
    found=$(ls "$out"/*/pack/utilisation.txt 2>/dev/null | wc -l)
    if { [ "$status" -eq 0 ] && [ $got -eq 0 ]; } || { [ "$status" -ne 0 ] && [ $got -ne 0 ]; }; then
        if [ "$found" -eq "$kept" ] && grep -qF -- "$message" "$WORK/pack.log"; then
            echo "PASS  flow-synth on $report.json: exit $got, $found utilisation reports"
            continue
        fi
    fi
    cat "$WORK/pack.log"
    echo "FAIL  flow-synth on $report.json: exit $got and $found utilisation reports," \
         "expected $status, $kept and '$message'"
    failures=$((failures + 1))
done

# The seed summary: seed 2 meets every clock but has two clock crossings over
# their bound, so no seed but the committed one passes and the check fails.
if python3 flow/report.py seeds $CASES/seeds --shell $CASES/seeds/shell/place/timing.json \
       --variants tag --seeds 1 2 > "$WORK/seeds.log" 2>&1; then
    cat "$WORK/seeds.log"
    echo "FAIL  seeds: a seed with clock crossings over their bound was accepted"
    failures=$((failures + 1))
elif grep -q "seed 2    FAIL .*clock crossings 2 errors" "$WORK/seeds.log"; then
    echo "PASS  seeds: clock crossings over their bound fail the seed"
else
    cat "$WORK/seeds.log"
    echo "FAIL  seeds: unexpected summary"
    failures=$((failures + 1))
fi

# A seed stopped by its time-out has only its stage record: it is reported
# as a miss with its cause, and the check passes while the committed seed 3
# and seed 2 meet. With seed 1 committed the same records fail.
if python3 flow/report.py seeds $CASES/seeds_miss --shell $CASES/seeds_miss/shell/place/timing.json \
       --variants tag --seeds 3 1 2 > "$WORK/seeds-miss.log" 2>&1 \
   && grep -q "seed 1    miss, no timing summary: stopped by the time-out in routing" "$WORK/seeds-miss.log"; then
    echo "PASS  seeds: a seed stopped by its time-out is a miss with its cause"
else
    cat "$WORK/seeds-miss.log"
    echo "FAIL  seeds: a seed stopped by its time-out was not reported as a miss"
    failures=$((failures + 1))
fi
if python3 flow/report.py seeds $CASES/seeds_miss --shell $CASES/seeds_miss/shell/place/timing.json \
       --variants tag --seeds 1 3 2 > "$WORK/seeds-miss-committed.log" 2>&1; then
    cat "$WORK/seeds-miss-committed.log"
    echo "FAIL  seeds: a committed seed stopped by its time-out was accepted"
    failures=$((failures + 1))
elif grep -q "FAIL: the committed seed 1 does not meet timing" "$WORK/seeds-miss-committed.log"; then
    echo "PASS  seeds: a committed seed stopped by its time-out fails"
else
    cat "$WORK/seeds-miss-committed.log"
    echo "FAIL  seeds: unexpected summary with the committed seed stopped"
    failures=$((failures + 1))
fi

# A variant's own seed order: with the seeds given as 1 3 2, an order that
# commits seed 3 passes, and one that is not an order of the seeds fails.
if python3 flow/report.py seeds $CASES/seeds_miss --shell $CASES/seeds_miss/shell/place/timing.json \
       --variants tag --seeds 1 3 2 --order tag=3,1,2 > "$WORK/seeds-order.log" 2>&1 \
   && head -3 "$WORK/seeds-order.log" | grep -q "seed 3    pass" \
   && ! python3 flow/report.py seeds $CASES/seeds_miss --shell $CASES/seeds_miss/shell/place/timing.json \
       --variants tag --seeds 1 3 2 --order tag=3,1 > "$WORK/seeds-order-bad.log" 2>&1 \
   && grep -q "is not an order of the seeds" "$WORK/seeds-order-bad.log"; then
    echo "PASS  seeds: a variant's own order commits its first seed, and a wrong order fails"
else
    cat "$WORK/seeds-order.log" "$WORK/seeds-order-bad.log"
    echo "FAIL  seeds: a variant's own seed order"
    failures=$((failures + 1))
fi
if make -n -f flow/flow.mk flow-seeds FLOW_SEEDS_tunnel="1 2 5 3" > "$WORK/order-make.log" 2>&1; then
    echo "FAIL  flow: a variant order with a seed outside FLOW_SEEDS was accepted"
    failures=$((failures + 1))
elif grep -q "must order the seeds of FLOW_SEEDS" "$WORK/order-make.log"; then
    echo "PASS  flow: a variant order with a seed outside FLOW_SEEDS stops make"
else
    cat "$WORK/order-make.log"
    echo "FAIL  flow: unexpected message for a wrong variant order"
    failures=$((failures + 1))
fi

# The seed summary with the reset races: seed 2 has a race over its bound and
# seed 3 no race check, so neither passes beside the committed seed 1.
if python3 flow/report.py seeds $CASES/seeds_reset --shell $CASES/seeds_reset/shell/place/timing.json \
       --variants tag --seeds 1 2 3 > "$WORK/seeds-reset.log" 2>&1; then
    cat "$WORK/seeds-reset.log"
    echo "FAIL  seeds: a seed with a reset race over its bound was accepted"
    failures=$((failures + 1))
elif grep -q "seed 2    FAIL .*reset races 1 errors" "$WORK/seeds-reset.log" \
     && grep -q "seed 3    FAIL .*reset races not run" "$WORK/seeds-reset.log"; then
    echo "PASS  seeds: a reset race over its bound or not checked fails the seed"
else
    cat "$WORK/seeds-reset.log"
    echo "FAIL  seeds: unexpected summary with the reset races"
    failures=$((failures + 1))
fi

# The reset race check on arcs files made by tests/cases/flow/reset_budget/make_cases.py.
RACES=$CASES/reset_budget
while IFS='|' read -r routes status message; do
    python3 flow/reset_budget.py $RACES/$routes > "$WORK/races.log" 2>&1
    got=$?
    if { [ "$status" -eq 0 ] && [ $got -eq 0 ]; } || { [ "$status" -ne 0 ] && [ $got -ne 0 ]; }; then
        if grep -qE -- "$message" "$WORK/races.log"; then
            echo "PASS  reset_budget $routes: exit $got"
            continue
        fi
    fi
    cat "$WORK/races.log"
    echo "FAIL  reset_budget $routes: exit $got, expected $status and '$message'"
    failures=$((failures + 1))
done <<'CASES'
good.json|0|^reset_budget: 24 races, 0 errors$
rx_late.json|1|^mac 4 rx read .* lateness  70.800 bound  56.00 ns  FAIL$
written_early.json|1|^mac 3 rx read .* early  0.100 .* lateness  57.000 bound  56.00 ns  FAIL$
hold_late.json|1|^mac 2 tx hold .* lateness  82.700 bound  67.33 ns  FAIL$
unrouted.json|1|ERROR: net u_shell.g_mac\[1\].u_mac.tx_reset to .* has no routed delay
mac_missing.json|1|ERROR: no cell of MAC 7 rx read
split_net.json|1|ERROR: MAC 0 rx read: .* is not reached from net
script_error.json|1|ERROR: reset_routes.py failed in nextpnr$
truncated.json|1|ERROR: .*truncated.json: Unterminated string
CASES

# The placement bound: a run still placing after its bound is stopped with
# exit 3, and a run stopped by its time-out in routing says so.
fake=$CASES/fake_nextpnr.sh
python3 flow/stage_watch.py --log "$WORK/watch1.log" --placement-minutes 0.1 --stage-out "$WORK/watch1.txt" \
    -- "$fake" "$WORK/watch1.log" 30 0 > /dev/null 2>&1
got=$?
if [ $got -eq 3 ] && grep -q "stopped in placement" "$WORK/watch1.txt"; then
    echo "PASS  stage_watch: a placement past its bound is stopped"
else
    echo "FAIL  stage_watch: placement past its bound gave exit $got, $(cat "$WORK/watch1.txt" 2>/dev/null)"
    failures=$((failures + 1))
fi
python3 flow/stage_watch.py --log "$WORK/watch2.log" --placement-minutes 0.5 --stage-out "$WORK/watch2.txt" \
    -- timeout 3 "$fake" "$WORK/watch2.log" 1 30 > /dev/null 2>&1
got=$?
if [ $got -eq 124 ] && grep -q "stopped by the time-out in routing" "$WORK/watch2.txt"; then
    echo "PASS  stage_watch: a time-out in routing is recorded as such"
else
    echo "FAIL  stage_watch: time-out in routing gave exit $got, $(cat "$WORK/watch2.txt" 2>/dev/null)"
    failures=$((failures + 1))
fi
python3 flow/stage_watch.py --log "$WORK/watch3.log" --placement-minutes 0.5 --stage-out "$WORK/watch3.txt" \
    -- "$fake" "$WORK/watch3.log" 1 1 > /dev/null 2>&1
got=$?
if [ $got -eq 0 ] && grep -q "finished" "$WORK/watch3.txt"; then
    echo "PASS  stage_watch: a run inside its bound finishes"
else
    echo "FAIL  stage_watch: a run inside its bound gave exit $got"
    failures=$((failures + 1))
fi

# The zone fill of core_floorplan.py on made-up cells.
if python3 $CASES/zone_fill_check.py > "$WORK/zone.log" 2>&1; then
    echo "PASS  $(cat "$WORK/zone.log")"
else
    cat "$WORK/zone.log"
    echo "FAIL  zone fill"
    failures=$((failures + 1))
fi

# The block RAM plan of core_floorplan.py on the device's sites, with five
# bad inputs that it must refuse.
if python3 $CASES/ram_plan_check.py > "$WORK/rams.log" 2>&1; then
    echo "PASS  $(cat "$WORK/rams.log")"
else
    cat "$WORK/rams.log"
    echo "FAIL  block RAM plan"
    failures=$((failures + 1))
fi

# The congestion summary: the good maps give the shares of each unit, and a
# line of the net map without a count fails.
cp -r $CASES/congestion "$WORK/congestion"
if python3 scripts/congestion_report.py --iteration 2 --out "$WORK/congestion/good" --summary-only \
       > "$WORK/congestion-good.log" 2>&1 \
   && grep -q "6  66.7%  u_core.g_port\[\*\].u_access" "$WORK/congestion/good/congestion_2.txt" \
   && grep -q "WIRE_TYPE_V02 .* 24 .* 4" "$WORK/congestion/good/congestion_2.txt" \
   && [ -s "$WORK/congestion/good/congestion_2.png" ]; then
    echo "PASS  congestion: shares by unit and overused wires by type"
else
    cat "$WORK/congestion-good.log" "$WORK/congestion/good/congestion_2.txt" 2>/dev/null
    echo "FAIL  congestion: unexpected summary of the good maps"
    failures=$((failures + 1))
fi
if python3 scripts/congestion_report.py --iteration 2 --out "$WORK/congestion/bad" --summary-only \
       > "$WORK/congestion-bad.log" 2>&1; then
    echo "FAIL  congestion: a net map line without a count was accepted"
    failures=$((failures + 1))
elif grep -q "unparsed line" "$WORK/congestion-bad.log"; then
    echo "PASS  congestion: a net map line without a count fails"
else
    cat "$WORK/congestion-bad.log"
    echo "FAIL  congestion: unexpected failure of the bad maps"
    failures=$((failures + 1))
fi

# The interface budgets. shell.json is the hook output of a shell placement
# run; mdio_far.json is the same with the MDIO input route made 130 ns long,
# and hook_error.json is what the hook writes when it fails. The other bad
# runs are made here from shell.json.
BUDGET=$CASES/io_budget
doctor() {
    python3 - "$BUDGET/shell.json" "$WORK/$1.json" "$2" <<'DOCTOR'
import json, sys
source, target, change = sys.argv[1:]
pins = json.load(open(source))["pins"]
exec(change)
json.dump({"pins": pins}, open(target, "w"))
DOCTOR
}
doctor rx_near 'pins["rgmii_rxc[6]"]["paths"]["in"][0]["routes"][0][1] += 0.15'
doctor rx_far 'pins["rgmii_rxc[6]"]["paths"]["in"][0]["routes"][0][1] += 1.49'
doctor missing_pin 'del pins["sram_dq[7]"]'
doctor unrouted 'pins["qspi_sclk"]["paths"]["in"][0]["routes"][0][1] = None'
doctor fabric_capture 'pins["rgmii_rxd[9]"]["paths"]["in"][0]["end"] = "register"'
doctor extra_pin 'pins["debug"] = pins["led[0]"]'
python3 - "${TRELLIS_DB:-/usr/local/share/trellis/database}/ECP5/timing/speed_8/cells.json" "$WORK/cells.json" <<'DOCTOR'
import json, sys
cells = json.load(open(sys.argv[1]))
for entry in cells["IOLOGIC:MODE=IDDRX1F"]:
    if entry.get("pin") == "DI":
        entry["setup"] = [405, 405, 405]
json.dump(cells, open(sys.argv[2], "w"))
DOCTOR

# runs, extra argument, expected exit, message
while IFS='|' read -r runs extra status message; do
    python3 flow/io_budget.py --sram-rd-phase 29 $runs $extra > "$WORK/budget.log" 2>&1
    got=$?
    if { [ "$status" -eq 0 ] && [ $got -eq 0 ]; } || { [ "$status" -ne 0 ] && [ $got -ne 0 ]; }; then
        if grep -qE -- "$message" "$WORK/budget.log"; then
            echo "PASS  io_budget $runs $extra: exit $got"
            continue
        fi
    fi
    cat "$WORK/budget.log"
    echo "FAIL  io_budget $runs $extra: exit $got, expected $status and '$message'"
    failures=$((failures + 1))
done <<CASES
--run shell=$BUDGET/shell.json||0|rows checked, every margin positive
--run tag=$BUDGET/shell.json --run tunnel=$WORK/rx_near.json||0|rows checked, every margin positive
--run tag=$BUDGET/shell.json --run tunnel=$WORK/rx_far.json||1|port 6 sample, setting [0-9]+, RXC entry +tunnel .* FAIL
--run tag=$BUDGET/shell.json --run tunnel=$WORK/rx_far.json|--only receive|1|port 6 sample, setting [0-9]+, RXC entry +tunnel .* FAIL
--run shell=$BUDGET/mdio_far.json||1|read, PHY output to the master sample +shell .* FAIL
--run shell=$BUDGET/hook_error.json||1|the hook failed: RuntimeError
--run shell=$WORK/missing_pin.json||1|no routed figures for sram_dq\[7\]
--run shell=$WORK/unrouted.json||1|qspi_sclk in path has an unrouted net
--run shell=$WORK/fabric_capture.json||1|rgmii_rxd\[9\] in path ends at register
--run shell=$WORK/extra_pin.json||1|pin debug has no budget
--run shell=$WORK/absent.json||1|absent.json not found
||1|no routed run given
--run shell=$BUDGET/shell.json|--database $WORK/cells.json|1|iddr_setup is 0.305 to 0.305 ns in the table but 0.405
CASES

# The register to pad limit: the case's sram_clk pin path is 4.10 ns, so a
# 4.5 ns limit passes, 3.8 ns fails and a clock with no pin path is an error.
PINS=$CASES/pin_limit
for limit in '\bsram_clk$=4.5|0|sram_clk .* 4.50 .* 4.10 .* pass' \
             '\bsram_clk$=3.8|1|timing: FAIL on u_shell.sram_clk to pad' \
             '\bhost_clk$=3.8|1|no pin path from a clock matching'; do
    IFS='|' read -r argument status message <<< "$limit"
    python3 flow/report.py timing $PINS/report.json $PINS/pnr.log --pin-limit "$argument" \
        > "$WORK/pins.log" 2>&1
    got=$?
    if { [ "$status" -eq 0 ] && [ $got -eq 0 ]; } || { [ "$status" -ne 0 ] && [ $got -ne 0 ]; }; then
        if grep -qE -- "$message" "$WORK/pins.log"; then
            echo "PASS  pin limit $argument: exit $got"
            continue
        fi
    fi
    cat "$WORK/pins.log"
    echo "FAIL  pin limit $argument: exit $got, expected $status and '$message'"
    failures=$((failures + 1))
done

# Registers that must all sit in I/O cells: the sram_clk pin path of the case
# fails, a log without it passes, and a log with no cross-domain delays, or a
# clock the report does not have, is an error.
for case in 'pnr.log|\bsram_clk$|1|timing: FAIL on u_shell.sram_clk to pad' \
            'pnr_in_io_cells.log|\bsram_clk$|0|sram_clk\$ +none +none +pass' \
            'pnr_no_crossings.log|\bsram_clk$|1|no cross-domain delays' \
            'pnr_in_io_cells.log|\bhost_clk$|1|no clock matching'; do
    IFS='|' read -r log argument status message <<< "$case"
    python3 flow/report.py timing $PINS/report.json $PINS/$log --no-pin-path "$argument" \
        > "$WORK/pins.log" 2>&1
    got=$?
    if { [ "$status" -eq 0 ] && [ $got -eq 0 ]; } || { [ "$status" -ne 0 ] && [ $got -ne 0 ]; }; then
        if grep -qE -- "$message" "$WORK/pins.log"; then
            echo "PASS  no pin path $argument on $log: exit $got"
            continue
        fi
    fi
    cat "$WORK/pins.log"
    echo "FAIL  no pin path $argument on $log: exit $got, expected $status and '$message'"
    failures=$((failures + 1))
done

if [ $failures -ne 0 ]; then
    echo "test_flow_checks: $failures failures"
    exit 1
fi
echo "test_flow_checks: all passed"
