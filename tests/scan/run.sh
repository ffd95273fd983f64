#!/bin/bash
# Scan shift test on a gate-level netlist of adair_dpd, run from anywhere.
# Usage: tests/scan/run.sh [NETLIST]   (default: the latest stage in build/adair_dpd)
set -uo pipefail
cd "$(dirname "$0")/../.."

build=${SCAN_BUILD:-build/scan}
flow_dir=${FLOW_DIR:-build/adair_dpd}
here=tests/scan

fail() {
  echo "$1"
  echo "0 passed, 1 failed"
  exit 1
}

# netlist
# A later stage counts only if it is not older than placement, because an
# older one comes from a previous run of the flow.
netlist=${1:-}
if [ -z "$netlist" ]; then
  for stage in 6_final 5_route 4_cts 3_place; do
    candidate=$flow_dir/$stage.v
    if [ -f "$candidate" ] && ! [ "$candidate" -ot "$flow_dir/3_place.v" ]; then
      netlist=$candidate
      break
    fi
  done
fi
[ -n "$netlist" ] && [ -f "$netlist" ] || fail "no netlist ${netlist:-in $flow_dir}"
mkdir -p "$build"

# The flow may rewrite the netlist during the run, so a copy is simulated.
# Instances named like a net (the scan enable buffers) are renamed in it,
# because Verilator rejects the clash.
cp "$netlist" "$build/netlist.source.v"
awk 'NR == FNR { if ($1 == "wire") { name = $NF; sub(/;$/, "", name); wires[name] = 1 } next }
     $2 in wires && $3 ~ /^\(/ { $2 = $2 "_cell" }
     { print }' "$build/netlist.source.v" "$build/netlist.source.v" > "$build/netlist.v"
echo "netlist $netlist"

# cell models
scripts/liberty_models.sh "$build/cells.v" models/asap7_cells.sv > "$build/models.log" 2>&1 ||
  fail "cell models failed, see $build/models.log"
macros=$(ls models/*.v)

# chain trace
python3 $here/trace_chains.py "$build/netlist.v" --models "$build/cells.v" models/asap7_cells.sv $macros \
  --table "$build/chains.tsv" --list "$build/chains.list" | tee "$build/trace.log"
trace_status=${PIPESTATUS[0]}
[ -s "$build/chains.tsv" ] || fail "chain trace failed"
column -t -s $'\t' "$build/chains.tsv" | cut -c1-120
plusargs=$(awk -F'\t' 'NR > 1 { printf "+length%d=%d +inverted%d=%d ", $1, $2, $1, $3 }' "$build/chains.tsv")

# build
start=$(date +%s)
rm -f "$build/obj/scan_shift_tb"
verilator --binary --timing -j 4 -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0" -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
  --x-assign unique --x-initial unique --top-module scan_shift_tb --Mdir "$build/obj" -o scan_shift_tb \
  "$build/cells.v" models/asap7_cells.sv $macros "$build/netlist.v" $here/scan_shift_tb.sv \
  > "$build/build.log" 2>&1
if [ ! -x "$build/obj/scan_shift_tb" ] || grep -q '%Error' "$build/build.log"; then
  grep -m 20 '%Error' "$build/build.log"
  fail "build failed, see $build/build.log"
fi
echo "build $(( $(date +%s) - start )) s"

# shift
start=$(date +%s)
# shellcheck disable=SC2086
timeout 600 "$build/obj/scan_shift_tb" +verilator+rand+reset+2 +verilator+seed+1 $plusargs > "$build/sim.log" 2>&1
sim_status=$?
echo "simulation $(( $(date +%s) - start )) s"
grep -E '^(chain|SCAN FAIL)' "$build/sim.log"

result=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$build/sim.log" | tail -n 1)
[ -n "$result" ] || fail "no result from the simulation, see $build/sim.log"
read -r passed _ failed _ <<< "$result"
if [ "$trace_status" -eq 0 ]; then
  passed=$((passed + 1))
else
  failed=$((failed + 1))
fi
if [ "$sim_status" -ne 0 ] && [ "$failed" -eq 0 ]; then
  failed=1
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
