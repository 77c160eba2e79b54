#!/bin/bash
# ===========================================================================
# verdict.sh : judge a testbench log against the listed misses
# ===========================================================================
# Exits 0 only when the testbench finished and every failing case is listed
# in known-misses.txt. A listed case that passes also fails, so the list
# never outlives its miss.
log=$1
list="$(dirname "$0")/known-misses.txt"

if ! grep -qE '^[0-9]+ passed, [0-9]+ failed$' "$log" 2>/dev/null; then
  echo "xbar: the testbench did not finish ($log)"
  exit 1
fi
if [ ! -f "$list" ]; then
  echo "xbar: $list is missing"
  exit 1
fi

status=0
for name in $(awk '/^FAIL /{print $2}' "$log"); do
  reason=$(grep -v '^#' "$list" | awk -v c="$name" '$1 == c {$1 = ""; sub(/^ +/, ""); print}')
  if [ -n "$reason" ]; then
    echo "known miss: xbar unit case $name fails: $reason"
  else
    echo "xbar: $name fails"
    status=1
  fi
done

for name in $(awk '/^PASS /{print $2}' "$log"); do
  if grep -v '^#' "$list" | awk '{print $1}' | grep -qx "$name"; then
    echo "xbar: $name passes but is listed in known-misses.txt"
    status=1
  fi
done
exit $status
