#!/usr/bin/env bash
# One part of make signoff: scripts/signoff_part.sh NAME GOAL... runs make on the goals, keeps the
# log, and writes the part's verdict line to build/signoff/parts/NAME.txt. It always exits 0, so
# that the other parts still run; build/signoff/summary.txt decides.
set -uo pipefail
name=$1
shift
parts=${PARTS:-build/signoff/parts}
mkdir -p "$parts"
log=$parts/$name.log
rm -f "$parts/$name.txt"

if make --no-print-directory "$@" > "$log" 2>&1; then
  echo "PASS $name" > "$parts/$name.txt"
else
  status=$?
  why=$(grep -E '^SIGNOFF ' "$log" | tail -1)
  [[ -n $why ]] || why=$(grep -m1 -E '^(FAIL|RESET XCHECK FAIL|SCAN SHIFT FAIL)' "$log")
  [[ -n $why ]] || why="make exit $status, $(tail -1 "$log")"
  echo "FAIL $name: $why" > "$parts/$name.txt"
fi
exit 0
