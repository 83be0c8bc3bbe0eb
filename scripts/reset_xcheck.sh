#!/usr/bin/env bash
# Four-state reset check of dcoh's RTL in Icarus: scripts/reset_xcheck.sh [CASE.sv]
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
export TMPDIR=/tmp

# A case file holds a module that stands in for dcoh, with its ports.
case_file=${1:-}
top=dcoh
if [[ -n $case_file ]]; then
  [[ -f $case_file ]] || { echo "RESET XCHECK FAIL: no file $case_file"; exit 1; }
  top=$(sed -n 's/^module \([A-Za-z0-9_]*\).*/\1/p' "$case_file" | head -1)
fi

fail() {
  echo "RESET XCHECK FAIL $top: $*"
  exit 1
}

work=${WORK:-$root/build/sim/reset_xcheck_$top}
rm -rf "$work"
mkdir -p "$work"

for tool in iverilog vvp yosys python3; do
  command -v $tool > /dev/null || fail "no $tool"
done

files_of_design='import json; print(" ".join(json.load(open("designs/dcoh.json"))["files"]))'
read -r -a rtl <<< "$(python3 -c "$files_of_design")"
design=("${rtl[@]}" tb/macros/*.sv tests/reset_xcheck_cells.v $case_file)
for file in "${design[@]}"; do
  [[ -f $file ]] || fail "no file $file"
done

# Compile
# Icarus reads the RTL itself where it can. Where it can't, every error is listed, and unless
# READER=icarus the design is read by Yosys (read_slang, hierarchy kept) and written out as
# plain Verilog for Icarus. That copy keeps every register without an initial value, so it
# starts at x as well. Its muxes pass an unknown select on as x where the RTL's if and case
# would take one branch, so it can show an x that the RTL would not.
reader=${READER:-auto}
if iverilog -g2012 -DDUT=$top -s reset_xcheck_tb -o "$work/sim.vvp" \
  "${design[@]}" tests/reset_xcheck_tb.sv > "$work/iverilog.log" 2>&1; then
  echo "Icarus read the RTL"
else
  errors=$(grep -E ': (error|sorry):' "$work/iverilog.log" | grep -v 'sorry: constant selects' \
    | sort -u -t: -k1,1 -k2,2n -k3)
  [[ -n $errors ]] || errors=$(tail -5 "$work/iverilog.log")
  echo "Icarus cannot read the RTL ($(grep -c . <<< "$errors") lines, all in $work/iverilog.log):"
  echo "$errors"
  [[ $reader != icarus ]] || fail "Icarus cannot read the RTL"

  script="read_slang --keep-hierarchy --top $top ${design[*]}; opt_clean -purge; memory_collect"
  yosys -q -l "$work/yosys.log" -p "$script; write_verilog -noattr $work/design.v" > /dev/null 2>&1 \
    || fail "yosys could not read the RTL, see $work/yosys.log"
  iverilog -g2012 -DDUT=$top -s reset_xcheck_tb -o "$work/sim.vvp" rtl/dcoh_pkg.sv "$work/design.v" \
    tests/reset_xcheck_tb.sv > "$work/iverilog.log" 2>&1 \
    || fail "Icarus stopped on the Yosys copy, see $work/iverilog.log"
  echo "Icarus runs the Yosys copy of the RTL"
fi

# Simulation
status=0
timeout "${TIMEOUT:-600}" vvp -n "$work/sim.vvp" > "$work/sim.log" 2>&1 || status=$?
[[ $status -ne 124 ]] || fail "time-out after ${TIMEOUT:-600} s"
[[ $status -eq 0 ]] || fail "vvp stopped with status $status, see $work/sim.log"
grep -v '\$finish called' "$work/sim.log"
grep -q '^RESET XCHECK PASS' "$work/sim.log" || exit 1
