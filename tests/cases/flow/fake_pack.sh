#!/usr/bin/env bash
# ===========================================================================
# fake_pack.sh : pack run that writes a prepared report
# ===========================================================================
# usage: fake_pack.sh REPORT NEXTPNR_ARGUMENTS...
source=$1
shift
while [ $# -gt 0 ]; do
    case $1 in
        --report) cp "$source" "$2"; shift ;;
        -l) echo "Info: Program finished normally." > "$2"; shift ;;
    esac
    shift
done
