#!/usr/bin/env bash
# ===========================================================================
# test_pin_check.sh : pin check on the good and the bad constraints
# ===========================================================================

set -u
cd "$(dirname "$0")/.."

CHECK=${PIN_CHECK:-python3 scripts/pin_check.py}
CASES=tests/cases/pin_check
WORK=$(mktemp -d)
trap 'rm -rf "$WORK"' EXIT
failures=0

# ---- the committed constraints pass ------------------------------------------
if $CHECK > "$WORK/good.out"; then
    echo "PASS  constraints/tie_top.lpf accepted"
else
    cat "$WORK/good.out"
    echo "FAIL  constraints/tie_top.lpf rejected"
    failures=$((failures + 1))
fi

# ---- every bad input fails with its message ----------------------------------
# case file, expected message, expected error count
while IFS='|' read -r file message count; do
    [ -z "$file" ] && continue
    if [ ! -f "$CASES/$file" ]; then
        echo "FAIL  $file missing"
        failures=$((failures + 1))
        continue
    fi
    $CHECK --lpf "$CASES/$file" > "$WORK/out"
    status=$?
    errors=$(grep -c '^pin_check: ERROR' "$WORK/out")
    if [ $status -eq 1 ] && grep -qF -- "$message" "$WORK/out" && [ "$errors" -eq "$count" ]; then
        echo "PASS  $file rejected: $message"
    else
        cat "$WORK/out"
        echo "FAIL  $file: exit $status, $errors errors, expected '$message' and $count errors"
        failures=$((failures + 1))
    fi
done <<'EOF'
wrong_bank.lpf|rgmii_txd[0] on V6 is in bank 6, the plan says bank 7|1
rxc_bank6_pins.lpf|rgmii_rxc[0] on R7 (PCLKT6_0) must be on PCLKT7_0|8
rxc_not_clock_pin.lpf|rgmii_rxc[6] on L31 (no clock function) must be on GR_PCLK2_0|1
lvcmos33_in_bank7.lpf|rgmii_txd[5] is LVCMOS33 (3.3 V) in bank 7 at 2.5 V|1
duplicate_pin.lpf|pin AH28 used by both sram_a[4] and sram_a[5]|1
reference_moved.lpf|clk_ref on AB32 (no clock function) must be on LRC_GPLL0T_IN|1
missing_locate.lpf|led[3] has no LOCATE|1
unparsed_statement.lpf|unparsed LPF statement: LOCATE COMP "irq_n" SIT "U31"|2
unknown_pin.lpf|led[7] on A21: no such pin in CABGA756|1
EOF

# ---- top-level ports outside the plan fail --------------------------------------
while IFS='|' read -r file message; do
    $CHECK --rtl "$CASES/$file" > "$WORK/out"
    status=$?
    if [ $status -eq 1 ] && grep -qF -- "$message" "$WORK/out"; then
        echo "PASS  $file rejected: $message"
    else
        cat "$WORK/out"
        echo "FAIL  $file: exit $status, expected '$message'"
        failures=$((failures + 1))
    fi
done <<'EOF'
top_extra_port.sv|RTL port debug has no place in the pin plan
top_narrow_bus.sv|RTL port sram_a is 18 bits out, the plan says 19 bits out
EOF

# ---- missing inputs fail -----------------------------------------------------
if $CHECK --lpf "$WORK/absent.lpf" > "$WORK/out"; then
    echo "FAIL  a missing constraint file passed"
    failures=$((failures + 1))
else
    echo "PASS  missing constraint file rejected"
fi

if $CHECK --iodb "$WORK/absent.json" > "$WORK/out"; then
    echo "FAIL  a missing iodb.json passed"
    failures=$((failures + 1))
else
    echo "PASS  missing iodb.json rejected"
fi

if [ $failures -ne 0 ]; then
    echo "test_pin_check: $failures failures"
    exit 1
fi
echo "test_pin_check: all passed"
