#!/usr/bin/env bash
# Unit test of the correlation engine, run from the repository root
set -euo pipefail

build=${BUILD:-build/unit_correlator}
sram=${SRAM_WRAPPER:-rtl/dpd_sram_tp64x64.sv}
macro=models/fakeregfile_64x64.v
gate="rtl/dpd_clock_gate.sv models/asap7_cells.sv"
here=tests/unit/correlator

for file in "$sram" "$macro" $gate rtl/dpd_correlator.sv; do
  if [ ! -f "$file" ]; then
    echo "missing $file"
    echo "0 passed, 1 failed"
    exit 1
  fi
done

mkdir -p "$build"
python3 model/correlator.py
passed=0
failed=0

run_taps() {
  local taps=$1
  shift
  local out=$build/taps$taps
  rm -rf "$out"
  mkdir -p "$out"
  python3 $here/gen_vectors.py --taps "$taps" --out "$out/vectors" "$@"
  verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
    --top-module tb_correlator -GTAPS="$taps" --Mdir "$out/obj" \
    "$macro" $gate "$sram" rtl/dpd_correlator.sv $here/tb_correlator.sv > "$out/build.log" 2>&1 || true
  if [ -x "$out/obj/Vtb_correlator" ]; then
    "$out/obj/Vtb_correlator" +vectors="$out/vectors" > "$out/sim.log" 2>&1 || true
  fi
  grep -E "^(PASS|FAIL|ERROR|FIGURE)" "$out/sim.log" 2>/dev/null || true
  local line
  line=$(grep -E "^TAPS=$taps: [0-9]+ passed, [0-9]+ failed$" "$out/sim.log" 2>/dev/null | tail -n 1 || true)
  if [ -z "$line" ]; then
    echo "TAPS=$taps: no result, see $out"
    failed=$((failed + 1))
    return
  fi
  echo "$line"
  set -- $line
  passed=$((passed + $2))
  failed=$((failed + $4))
}

run_taps 4 --long
run_taps 2
run_taps 3
run_taps 5

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
