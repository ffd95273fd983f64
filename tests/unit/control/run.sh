#!/bin/sh
# Unit test of the clock, reset, ingress and control units.
# Usage, from the repository root: sh tests/unit/control/run.sh
set -u

build=build/unit_control
mkdir -p "$build"

cat > "$build/files.f" <<FILES
rtl/dpd_pkg.sv
models/asap7_cells.sv
rtl/dpd_clock_mux.sv
rtl/dpd_clock_gate.sv
rtl/dpd_sync.sv
rtl/dpd_clkgen.sv
rtl/dpd_rstgen.sv
rtl/dpd_ingress.sv
rtl/dpd_control.sv
tests/unit/control/tb_control.sv
FILES

python3 model/control.py || exit 1

verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module tb_control \
    -Mdir "$build/verilator" -f "$build/files.f" -o tb_control > "$build/verilator.log" 2>&1 || {
    echo "verilator build failed, see $build/verilator.log"
    echo "0 passed, 1 failed"
    exit 1
  }

passed=0
failed=0

run() {
  name=$1
  shift
  log="$build/$name.log"
  "$build/verilator/tb_control" "$@" > "$log" 2>&1
  if [ $? -eq 0 ] && grep -q "^TEST PASS" "$log" && ! grep -q "ERROR\|%Error" "$log"; then
    passed=$((passed + 1))
    echo "pass $name"
  else
    failed=$((failed + 1))
    echo "FAIL $name, see $log"
  fi
}

for test in clocks race soft ingress overflow learn registers; do
  run "$test" "+test=$test"
done

for seed in 1 2 3; do
  folder="$build/vectors_$seed"
  mkdir -p "$folder"
  python3 model/control.py vectors "$folder" "$seed" > /dev/null || exit 1
  run "vectors_$seed" +test=vectors "+vectors=$folder"
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
