#!/usr/bin/env bash
# fake_nextpnr.sh LOG PLACE_SECONDS ROUTE_SECONDS [STATUS]: a run's log lines
echo "Info: Running Static placer..." > "$1"
sleep "$2"
echo "Info: Routing.." >> "$1"
sleep "$3"
exit "${4:-0}"
