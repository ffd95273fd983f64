#!/usr/bin/env bash
# Unit test of the solver, run from the repository root
set -euo pipefail

build=${BUILD:-build/unit_solver}
seed=${SEED:-1}
sram=${SRAM_WRAPPER:-rtl/dpd_sram_sp128x64.sv}
macro=models/fakeram7_128x64.v
here=tests/unit/solver
rtl="rtl/dpd_pkg.sv rtl/dpd_clock_gate.sv models/asap7_cells.sv $sram rtl/dpd_solver_fma.sv rtl/dpd_solver_rsqrt.sv rtl/dpd_solver.sv"

for file in $macro $rtl; do
  if [ ! -f "$file" ]; then
    echo "missing $file"
    echo "0 passed, 1 failed"
    exit 1
  fi
done

mkdir -p "$build"
export PYTHONDONTWRITEBYTECODE=1
passed=0
failed=0

python3 model/solver.py

# Every width runs in Verilator.
run_taps() {
  local taps=$1
  local simulator=$2
  local out=$build/taps$taps
  mkdir -p "$out"
  python3 $here/gen_vectors.py --taps "$taps" --seed "$seed" --out "$out/vectors"
  local count
  count=$(cat "$out/vectors.count")
  rm -rf "$out/obj"
  verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
    --top-module tb_solver -GTAPS="$taps" --Mdir "$out/obj" \
    $macro $rtl $here/tb_solver.sv > "$out/build.log" 2>&1 || true
  if [ ! -x "$out/obj/Vtb_solver" ]; then
    echo "TAPS=$taps: build failed, see $out/build.log"
    failed=$((failed + 1))
    return
  fi
  "$out/obj/Vtb_solver" +vectors="$out/vectors" +cases="$count" +seed="$seed" \
    > "$out/sim_$simulator.log" 2>&1 || true
  grep -E "^(FAIL|ERROR)" "$out/sim_$simulator.log" || true
  local line
  line=$(grep -E "^TAPS=$taps: [0-9]+ passed, [0-9]+ failed$" "$out/sim_$simulator.log" | tail -n 1 || true)
  if [ -z "$line" ]; then
    echo "TAPS=$taps, $simulator: no result, see $out/sim_$simulator.log"
    failed=$((failed + 1))
    return
  fi
  echo "$line ($simulator)"
  set -- $line
  passed=$((passed + $2))
  failed=$((failed + $4))
}

run_taps 4 verilator
run_taps 2 verilator
run_taps 3 verilator
run_taps 5 verilator

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
