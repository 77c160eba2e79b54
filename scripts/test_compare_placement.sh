#!/usr/bin/env bash
# ===========================================================================
# test_compare_placement.sh : placement comparison on prepared dumps
# ===========================================================================

set -u
cd "$(dirname "$0")/.."

COMPARE=${COMPARE_PLACEMENT:-python3 scripts/compare_placement.py}
CASES=tests/cases/compare_placement
WORK=$(mktemp -d)
trap 'rm -rf "$WORK"' EXIT
failures=0

# case file, expected exit status, expected message
while IFS='|' read -r file status message; do
    $COMPARE "$CASES/reference.json" "$CASES/$file" > "$WORK/out"
    got=$?
    if [ $got -eq "$status" ] && grep -qF -- "$message" "$WORK/out"; then
        echo "PASS  $file: $message"
    else
        cat "$WORK/out"
        echo "FAIL  $file: exit $got, expected $status and '$message'"
        failures=$((failures + 1))
    fi
done <<'CASES'
same_shell.json|0|PASS, 4 shell cells placed alike in 1 runs
moved_cell.json|1|shell cell u_shell.g_mac[0].u_mac.rx_count_TRELLIS_FF_Q at X6/Y40/SLICEA.FF0, was X5/Y40/SLICEA.FF0
missing_cell.json|1|shell cell missing: u_shell.g_mac[0].u_mac.rx_count_LUT4_Z
added_cell.json|1|shell cell added: u_shell.u_sram_ctrl.extra_TRELLIS_FF_Q
moved_feed.json|1|shell cell FCI>u_shell.u_reg_file.count$CCU2_COMB1.FCO at X100/Y71/SLICEB.K1
no_key.json|1|has no stable key
absent.json|1|placement tests/cases/compare_placement/absent.json not found
CASES

if [ $failures -ne 0 ]; then
    echo "test_compare_placement: $failures failures"
    exit 1
fi
echo "test_compare_placement: all passed"
