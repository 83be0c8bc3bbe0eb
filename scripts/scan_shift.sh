#!/usr/bin/env bash
# Scan shift simulation of a placed or routed level: scripts/scan_shift.sh LEVEL [ODB]
# DAMAGE=FILE.tcl spoils the level's database before its netlist is written (tests/cases).
set -euo pipefail

level=${1:?usage: scripts/scan_shift.sh LEVEL [ODB]}
root=$(cd "$(dirname "$0")/.." && pwd)
export TMPDIR=/tmp

fail() {
  echo "SCAN SHIFT FAIL $level: $*"
  exit 1
}

# The final database of a level, else its placed one
database() {
  local results=$root/build/$1/results/asap7/$1/base
  if [[ -f $results/6_final.odb ]]; then
    echo "$results/6_final.odb"
  else
    echo "$results/3_place.odb"
  fi
}

odb=${2:-$(database "$level")}
work=${WORK:-$root/build/sim/scan_$level}
rm -rf "$work"
mkdir -p "$work"

for tool in openroad yosys verilator; do
  command -v $tool > /dev/null || fail "no $tool"
done

# Cell models
# Yosys makes them from the kit's typical Liberty. It leaves out the clock gate, whose model
# scan_netlist.tcl writes.
liberty=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
models=$root/build/sim/asap7_cells.v
if [[ ! -s $models ]]; then
  reads=""
  for vt in LVT RVT SLVT; do
    for group in AO OA SIMPLE INVBUF SEQ; do
      file=$(ls "$liberty"/asap7sc7p5t_${group}_${vt}_TT_nldm_2*.lib* 2> /dev/null | head -1)
      [[ -n $file ]] || fail "no $group $vt Liberty in $liberty"
      reads+="read_liberty -ignore_miss_func $file; "
    done
  done
  yosys -q -l "$work/cells.log" -p "$reads opt_clean -purge; write_verilog -noattr $models.tmp" > /dev/null \
    || fail "yosys could not make the cell models, see $work/cells.log"
  mv "$models.tmp" "$models"
fi

# Netlists and chains
# The top is simulated flat, with the partitions' own netlists, so its chains run through them.
# PARTITION_ODBS names their databases in the order of PARTITIONS, else each one's own is taken.
netlist() {
  local name=$1 database=$2 damage=$3
  [[ -f $database ]] || fail "no database $database"
  mkdir -p "$work/$name"
  ODB=$database OUT=$work/$name MODELS=$models DAMAGE=$damage PARTITIONS="$partitions" \
    PARTITION_CHAINS="$crossings" openroad -exit -no_splash -threads 1 "$root/scripts/scan_netlist.tcl" \
    > "$work/$name/openroad.log" 2>&1 || fail "openroad stopped on $database, see $work/$name/openroad.log"
  grep '^note:' "$work/$name/openroad.log" | sed "s/^/$name /" || true
}

partitions=""
crossings=""
tables=()
sources=("$models")
if [[ $level == dcoh ]]; then
  partitions="coherence_slice host_channel"
  read -r -a partition_odbs <<< "${PARTITION_ODBS:-}"
  index=0
  for part in $partitions; do
    netlist "$part" "${partition_odbs[$index]:-$(database "$part")}" ""
    crossings+=" $work/$part/chains.txt"
    tables+=("$work/$part/chains.txt")
    sources+=("$work/$part/netlist.v")
    index=$((index + 1))
  done
fi
netlist "$level" "$odb" "${DAMAGE:-}"
tables=("$work/$level/chains.txt" "${tables[@]}")
sources+=("$work/stubs.v" "$work/$level/netlist.v" "$root/tests/scan_shift_tb.sv")

# A macro used at two levels gets one stub.
awk '/^module /{keep = !seen[$2]++} keep' "$work"/*/stubs.v > "$work/stubs.v"

chains=$(grep -c '^chain ' "$work/$level/chains.txt" || true)
[[ $chains -gt 0 ]] || fail "no scan_in ports in $odb"
longest=$(awk '$1 == "chain" && $3 == "ok" && $5 > max {max = $5} END {print max + 0}' \
  "$work/$level/chains.txt")
total=$(awk '$1 == "flops" {sum += $3} END {print sum + 0}' "${tables[@]}")

# A broken chain has no traced length, so the run also covers an even split of the flops.
even=$(( (total + chains - 1) / chains ))
cycles=$(( (longest > even ? longest : even) + 200 ))

# Simulation
# The top shifts on scan_clk through its root muxes, a partition on its clk.
clock=clk
grep -q '^ input scan_clk;' "$work/$level/netlist.v" && clock=scan_clk
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -fno-dfg -j 2 \
  --top-module scan_shift_tb -DDUT="$level" -DCLOCK=$clock -DCHAINS="$chains" -DCYCLES=$cycles \
  --Mdir "$work/obj" -o scan_shift -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
  "${sources[@]}" > "$work/verilator.log" 2>&1 || fail "verilator stopped, see $work/verilator.log"
timeout 600 "$work/obj/scan_shift" > "$work/sim.log" 2>&1 || fail "simulation stopped, see $work/sim.log"

# Verdict
# Each chain must return its own pattern at its scan output after exactly its traced flop count
# in clocks, inverted when the flops and inverters on it are odd in number.
awk -v level="$level" '
  FNR == 1 { file++ }
  file == 1 && $1 == "chain" {
    chain = $2
    status[chain] = $3
    if ($3 == "ok") {
      output[chain] = $4
      flops[chain] = $5
      inversions[chain] = $6
    } else {
      reason[chain] = $0
      sub(/^chain [0-9]+ broken /, "", reason[chain])
    }
  }
  file == 2 && $1 == "measured" {
    measured[$2] = $3
    inverted[$2] = $4
  }
  file != 2 && $1 == "aliases" {
    names = $0
    sub(/^([^ ]+ ){3}/, "", names)
    printf "%s: %d nets carry the name of a port they are not on, such as %s, ", $2, $3, names
    printf "so the written netlist joins them\n"
    bad++
  }
  file != 2 && $1 == "flops" {
    if ($3 != $4) {
      printf "%s: %d of %d scan flops on no chain\n", $2, $3 - $4, $3
      bad++
    }
    if ($5 > 0) {
      names = $0
      sub(/^([^ ]+ ){5}/, "", names)
      printf "%s: %d flops without scan, such as %s\n", $2, $5, names
      bad++
    }
  }
  END {
    printf "%-6s %8s %9s %9s  %s\n", "chain", "traced", "measured", "inverted", "result"
    for (chain = 0; chain in status; chain++) {
      result = "PASS"
      if (status[chain] != "ok") {
        result = "FAIL " reason[chain]
      } else if (output[chain] != chain) {
        result = "FAIL ends at scan_out[" output[chain] "]"
      } else if (measured[chain] == "none" || measured[chain] == "") {
        result = "FAIL pattern not seen"
      } else if (measured[chain] != flops[chain]) {
        result = "FAIL length"
      } else if (inverted[chain] != inversions[chain] % 2) {
        result = "FAIL polarity"
      }
      if (result != "PASS") {
        bad++
      }
      traced = status[chain] == "ok" ? flops[chain] : "-"
      seen = measured[chain] == "none" || measured[chain] == "" ? "-" : measured[chain]
      polarity = seen == "-" ? "-" : inverted[chain] ? "yes" : "no"
      printf "%-6d %8s %9s %9s  %s\n", chain, traced, seen, polarity, result
    }
    printf "SCAN SHIFT %s %s: %d chains\n", bad ? "FAIL" : "PASS", level, chain
    exit bad ? 1 : 0
  }
' "$work/$level/chains.txt" "$work/sim.log" "${tables[@]:1}"
