#!/usr/bin/env bash
# Unit tests of the actuator and the shadow bank, run from the repository root
set -euo pipefail

build=${BUILD:-build/unit_actuator}
here=tests/unit/actuator

for file in rtl/dpd_pkg.sv rtl/dpd_actuator.sv rtl/dpd_coef_bank.sv model/actuator.py; do
  if [ ! -f "$file" ]; then
    echo "missing $file"
    echo "0 passed, 1 failed"
    exit 1
  fi
done

mkdir -p "$build"
passed=0
failed=0

python3 model/actuator.py

run_bench() {
  local bench=$1
  local taps=$2
  local out=$3
  local count=$4
  local obj=$out/obj_$bench
  local line
  verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
    --top-module "tb_$bench" -GTAPS="$taps" --Mdir "$obj" \
    rtl/dpd_pkg.sv "rtl/dpd_$bench.sv" "$here/tb_$bench.sv" > "$out/build_$bench.log" 2>&1 || true
  if [ -x "$obj/Vtb_$bench" ]; then
    "$obj/Vtb_$bench" +vectors="$out" +cycles="$count" > "$out/sim_$bench.log" 2>&1 || true
  fi
  grep -E "^(FAIL|ERROR|TAPS=)" "$out/sim_$bench.log" 2>/dev/null || true
  line=$(grep -E "^$bench TAPS=$taps: [0-9]+ passed, [0-9]+ failed$" "$out/sim_$bench.log" 2>/dev/null | tail -n 1 || true)
  if [ -z "$line" ]; then
    echo "$bench TAPS=$taps: no result, see $out"
    failed=$((failed + 1))
    return
  fi
  echo "$line"
  set -- $line
  passed=$((passed + $3))
  failed=$((failed + $5))
}

run_taps() {
  local taps=$1
  shift
  local out=$build/taps$taps
  rm -rf "$out"
  mkdir -p "$out"
  python3 $here/gen_vectors.py --taps "$taps" --out "$out" "$@"
  local counts
  read -r -a counts < "$out/cycles.txt"
  run_bench actuator "$taps" "$out" "${counts[0]}"
  run_bench coef_bank "$taps" "$out" "${counts[1]}"
}

run_taps 4 --cycles 20000
run_taps 2
run_taps 3
run_taps 5

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
