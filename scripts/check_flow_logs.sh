#!/usr/bin/env bash
# check_flow_logs.sh LOG...: fail on the flow's warnings of a constraint that matches nothing or
# of an endpoint that no constraint reaches.
set -uo pipefail
[[ $# -gt 0 ]] || { echo "no flow logs given"; exit 1; }
status=0
# STA-1111 says that a cell's arc of one corner's library is missing from another's, which the kit's
# fast and slow libraries of different releases give for a few cells; it is no constraint.
if grep -H -E '\[WARNING STA-[0-9]+\] .* not found' "$@" | grep -v 'STA-1111'; then
  echo "a constraint matches nothing"
  status=1
fi
if grep -H -E 'unconstrained endpoint' "$@"; then
  echo "some endpoints are unconstrained"
  status=1
fi
[[ $status == 0 ]] && echo "flow logs clean: $#"
exit $status
