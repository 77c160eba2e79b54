#!/usr/bin/env bash
# ===========================================================================
# test_shell_record.sh : shell record check on good and bad inputs
# ===========================================================================

set -u
cd "$(dirname "$0")/.."

CASES=tests/cases/shell_record
DESIGN=$CASES/design
DUMPS=tests/cases/compare_placement
WORK=$(mktemp -d)
trap 'rm -rf "$WORK"' EXIT
failures=0

# case name, files of the design, build folder, make target...
flow() {
    local design=$1 out=$2
    shift 2
    make -s -f flow/flow.mk FLOW_FILES="$design/files.f" FLOW_RTL_DIR="$design" \
        FLOW_CORE_PATTERN="$design/tie_core.sv" FLOW_OUT="$out" "$@"
}

# ---- records of the cases -------------------------------------------------------
# --write-records makes the committed records of the cases again: the record
# case with the netlist of its design and the sites of the reference dump of
# the placement comparison, and the flow cases with their netlists alone
# (shell_sees_variant with that of its tag shell).
if [ "${1:-}" = "--write-records" ]; then
    for design in $DESIGN tests/cases/flow/core_lut_feeds_shell tests/cases/flow/core_ram_feeds_shell \
                  tests/cases/flow/shell_sees_variant; do
        out="$WORK/$(basename "$design")"
        flow "$design" "$out" "$out/shell-tag/shell.json" || exit 1
        if [ "$design" = "$DESIGN" ]; then
            record=$CASES/record.txt
            placement="--placement $DUMPS/reference.json"
        else
            record=$design/shell_record.txt
            placement=""
        fi
        python3 flow/shell_record.py write --netlist "$out/shell-tag/shell.json" $placement \
            --source "the shell netlist of $design" --command "scripts/test_shell_record.sh --write-records" \
            --output "$record" || exit 1
    done
    exit 0
fi

# name, expected exit, message (extended regular expression), command...
expect() {
    local name=$1 status=$2 message=$3
    shift 3
    "$@" > "$WORK/out" 2>&1
    local got=$?
    if { [ "$status" -eq 0 ] && [ $got -eq 0 ]; } || { [ "$status" -ne 0 ] && [ $got -ne 0 ]; }; then
        if grep -qE -- "$message" "$WORK/out"; then
            echo "PASS  $name: $(grep -E -m1 -- "$message" "$WORK/out")"
            return
        fi
    fi
    tail -20 "$WORK/out"
    echo "FAIL  $name: exit $got, expected $status and '$message'"
    failures=$((failures + 1))
}

SITES="python3 flow/shell_record.py sites $CASES/record.txt"
NETLIST="python3 flow/shell_record.py netlist $CASES/record.txt"

# ---- shell cell sites -------------------------------------------------------------
expect "same sites" 0 "sites equal to the record, 4 cells" $SITES $DUMPS/same_shell.json
expect "moved cell" 1 "sites unit u_shell.g_mac\[0\]: 2 cells, 2 in the record, digest differs" \
    $SITES $DUMPS/moved_cell.json
expect "moved cell, type" 1 "sites type TRELLIS_FF: 1 cells, 1 in the record" $SITES $DUMPS/moved_cell.json
expect "moved feed" 1 "sites area X96-111/Y64-79: 1 cells, 1 in the record, digest differs" \
    $SITES $DUMPS/moved_feed.json
expect "missing cell" 1 "sites all -: 3 cells, 4 in the record, digest and count differ" \
    $SITES $DUMPS/missing_cell.json
expect "added cell" 1 "sites unit u_shell.u_sram_ctrl: 1 cells, not in the record" $SITES $DUMPS/added_cell.json
expect "no key" 1 "ERROR: .* has no stable key" $SITES $DUMPS/no_key.json
expect "absent dump" 1 "ERROR: placement $WORK/absent.json not found" $SITES $WORK/absent.json
head -c 300 $DUMPS/same_shell.json > "$WORK/cut.json"
expect "cut dump" 1 "ERROR: placement .*cut.json is not readable JSON" $SITES "$WORK/cut.json"
expect "no record" 1 "ERROR: record $WORK/absent.txt not found" \
    python3 flow/shell_record.py sites "$WORK/absent.txt" $DUMPS/same_shell.json
sed '/^sites    type    TRELLIS_FF/s/ [0-9a-f]*$//' $CASES/record.txt > "$WORK/short.txt"
expect "short record line" 1 "ERROR: .*short.txt:[0-9]+: unparsed line: sites +type +TRELLIS_FF" \
    python3 flow/shell_record.py sites "$WORK/short.txt" $DUMPS/same_shell.json
grep -v '^sites' $CASES/record.txt > "$WORK/netlist_only.txt"
expect "record without sites" 1 "ERROR: the record holds no sites digests" \
    python3 flow/shell_record.py sites "$WORK/netlist_only.txt" $DUMPS/same_shell.json

# ---- netlist of the case design ------------------------------------------------------
flow $DESIGN "$WORK/design" "$WORK/design/shell-tag/shell.json" > "$WORK/design.log" 2>&1 \
    || { cat "$WORK/design.log"; echo "FAIL  the case design does not build"; exit 1; }
GOOD=$WORK/design/shell-tag/shell.json
expect "same netlist" 0 "netlist equal to the record, 10 cells" $NETLIST "$GOOD"

# Folders, creator, order of cells and nets, and the numbering of bits are
# normalized, so a copy that differs only in those passes.
python3 - "$GOOD" "$WORK/moved.json" <<'DOCTOR'
import json, sys
netlist = json.load(open(sys.argv[1]))
netlist["creator"] = "another yosys"
offset = 1000

def renumber(bits):
    return [bit + offset if isinstance(bit, int) else bit for bit in bits]

for module in netlist["modules"].values():
    for entry in module.get("ports", {}).values():
        entry["bits"] = renumber(entry["bits"])
    for entry in module.get("netnames", {}).values():
        entry["bits"] = renumber(entry["bits"])
        if "src" in entry.get("attributes", {}):
            entry["attributes"]["src"] = "/elsewhere/build/flow/src/" + entry["attributes"]["src"].split("/src/")[-1]
    cells = module.get("cells", {})
    for entry in cells.values():
        entry["connections"] = {pin: renumber(bits) for pin, bits in entry["connections"].items()}
    module["cells"] = dict(reversed(list(cells.items())))
netlist["modules"] = dict(reversed(list(netlist["modules"].items())))
json.dump(netlist, open(sys.argv[2], "w"))
DOCTOR
expect "netlist moved and renumbered" 0 "netlist equal to the record, 10 cells" $NETLIST "$WORK/moved.json"

# One flip-flop of the shell is set instead of reset.
python3 - "$GOOD" "$WORK/ff.json" <<'DOCTOR'
import json, sys
netlist = json.load(open(sys.argv[1]))
module = netlist["modules"]["tie_shell$tie_top.u_shell"]
for cell in module["cells"].values():
    if cell["type"] == "TRELLIS_FF":
        cell["parameters"]["REGSET"] = "SET"
        break
json.dump(netlist, open(sys.argv[2], "w"))
DOCTOR
expect "changed flip-flop" 1 "netlist module tie_shell: 8 cells, 8 in the record, digest differs" \
    $NETLIST "$WORK/ff.json"
expect "changed flip-flop, type" 1 "netlist type TRELLIS_FF: 8 cells, 8 in the record, digest differs" \
    $NETLIST "$WORK/ff.json"
expect "absent netlist" 1 "ERROR: netlist $WORK/absent.json not found" $NETLIST "$WORK/absent.json"
echo '{"creator": "yosys", "modules": {}}' > "$WORK/empty.json"
expect "empty netlist" 1 "ERROR: netlist .*empty.json holds no modules" $NETLIST "$WORK/empty.json"
grep -v '^netlist' $CASES/record.txt > "$WORK/sites_only.txt"
expect "record without netlist" 1 "ERROR: the record holds no netlist digests" \
    python3 flow/shell_record.py netlist "$WORK/sites_only.txt" "$GOOD"

# ---- the checks in the flow stages --------------------------------------------------
# nextpnr is replaced by a script that writes a prepared dump, so the stages
# of the shell placement and of a variant seed run on the case design.
FAKE="FLOW_NEXTPNR=python3 $CASES/fake_nextpnr.py"
export FAKE_SHELL_DUMP=$DUMPS/reference.json
export FAKE_VARIANT_DUMP=$DUMPS/same_shell.json
expect "flow, shell netlist" 0 "shell netlist equal for both variants" \
    flow $DESIGN "$WORK/stages" FLOW_SHELL_RECORD=$CASES/record.txt flow-shell-check
expect "flow, shell placement" 0 "placement.json.new: sites equal to the record, 4 cells" \
    flow $DESIGN "$WORK/stages" FLOW_SHELL_RECORD=$CASES/record.txt "$FAKE" "$WORK/stages/shell/place/placement.json"
expect "flow, seed with the shell in place" 0 "seed-3/placement.json: sites equal to the record" \
    flow $DESIGN "$WORK/stages" FLOW_SHELL_RECORD=$CASES/record.txt "$FAKE" "$WORK/stages/tag/seed-3/routed.json"
export FAKE_VARIANT_DUMP=$DUMPS/moved_cell.json
expect "flow, seed with a moved cell" 1 "FAIL, .*seed-1/placement.json: 4 groups of the sites differ from the record" \
    flow $DESIGN "$WORK/stages" FLOW_SHELL_RECORD=$CASES/record.txt "$FAKE" "$WORK/stages/tag/seed-1/routed.json"
if [ -e "$WORK/stages/tag/seed-1/routed.json" ]; then
    echo "FAIL  flow, seed with a moved cell: routed.json was kept"
    failures=$((failures + 1))
fi
expect "flow, every dump again" 1 "FAIL, .*seed-1/placement.json: 4 groups of the sites differ" \
    flow $DESIGN "$WORK/stages" FLOW_SHELL_RECORD=$CASES/record.txt flow-shell-sites
expect "flow, no dump" 1 "no placement dump in" flow $DESIGN "$WORK/none" flow-shell-sites

flow $DESIGN "$WORK/good" FLOW_SHELL_RECORD=$CASES/record.txt flow-shell-check > /dev/null 2>&1

# The shell netlists of both variants are changed after synthesis, so the
# stage that joins them finds the change against the record.
for variant in tag tunnel; do
    cp "$WORK/ff.json" "$WORK/stages/shell-$variant/shell.json"
done
expect "flow, changed shell netlist" 1 "FAIL, .*shell-tag/shell.json: 3 groups of the netlist differ from the record" \
    flow $DESIGN "$WORK/stages" FLOW_SHELL_RECORD=$CASES/record.txt flow-shell-check
expect "flow, no record" 1 "flow: shell record $WORK/absent.txt not found" \
    flow $DESIGN "$WORK/stages" FLOW_SHELL_RECORD="$WORK/absent.txt" flow-shell-check
expect "flow, no record, netlist up to date" 1 "flow: shell record $WORK/absent.txt not found" \
    flow $DESIGN "$WORK/good" FLOW_SHELL_RECORD="$WORK/absent.txt" flow-shell-check

if [ $failures -ne 0 ]; then
    echo "test_shell_record: $failures failures"
    exit 1
fi
echo "test_shell_record: all passed"
