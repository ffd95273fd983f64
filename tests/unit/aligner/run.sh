#!/usr/bin/env bash
# Unit test of the aligner, run from the repository root
set -euo pipefail

build=${BUILD:-build/unit_aligner}
here=tests/unit/aligner
sources="rtl/dpd_pkg.sv rtl/dpd_aligner_divider.sv rtl/dpd_aligner.sv"

for file in $sources; do
  if [ ! -f "$file" ]; then
    echo "missing $file"
    echo "0 passed, 1 failed"
    exit 1
  fi
done

mkdir -p "$build"
passed=0
failed=0

run_taps() {
  local taps=$1
  local out=$build/taps$taps
  rm -rf "$out"
  mkdir -p "$out"
  python3 $here/gen_vectors.py --taps "$taps" --out "$out/vectors" > "$out/model.log"
  if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
      --top-module tb_aligner -GTAPS="$taps" --Mdir "$out/obj" \
      $sources $here/tb_aligner.sv > "$out/build.log" 2>&1; then
    echo "TAPS=$taps: build failed, see $out/build.log"
    failed=$((failed + 1))
    return
  fi
  "$out/obj/Vtb_aligner" +vectors="$out/vectors" > "$out/sim.log" 2>&1 || true
  grep -E "^(PASS|FAIL|ERROR|case)" "$out/sim.log" || true
  local line
  line=$(grep -E "^[0-9]+ passed, [0-9]+ failed$" "$out/sim.log" | tail -n 1 || true)
  if [ -z "$line" ]; then
    echo "TAPS=$taps: no result, see $out/sim.log"
    failed=$((failed + 1))
    return
  fi
  echo "TAPS=$taps: $line"
  set -- $line
  passed=$((passed + $1))
  failed=$((failed + $3))
}

run_taps 4
run_taps 2
run_taps 5

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
