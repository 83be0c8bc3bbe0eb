#!/usr/bin/env bash
# The verdict of make signoff: scripts/signoff_summary.sh NAME... collects each part's line into
# build/signoff/summary.txt, counts a part without a line as failed, and exits 1 unless every part passed.
set -uo pipefail
parts=${PARTS:-build/signoff/parts}
summary=${SUMMARY:-build/signoff/summary.txt}
mkdir -p "$parts"
: > "$summary"
for name in "$@"; do
  if [[ -s $parts/$name.txt ]]; then
    cat "$parts/$name.txt" >> "$summary"
  else
    echo "FAIL $name: did not run" >> "$summary"
  fi
done

cat "$summary"
failed=$(grep -vc '^PASS ' "$summary")
echo "make signoff: $(( $# - failed )) of $# parts pass"
[[ $failed -eq 0 ]]
