#!/bin/bash
# Build the top-level testbench in Verilator and run every bench entry.
# Usage: tb/run.sh [test ...]   (no argument runs them all)
set -uo pipefail
cd "$(dirname "$0")/.."
root=$PWD

build=${BENCH_BUILD:-build/bench}
period_ns=0.678168
mkdir -p "$build"

# design files from design.json, else every RTL file with the package first
if [ -f design.json ]; then
  design_files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
else
  design_files="rtl/dpd_pkg.sv $(ls rtl/*.sv | grep -v dpd_pkg.sv)"
fi
models=$(ls models/*.v models/*.sv 2>/dev/null)

runs=(
  "+test=workload"
  "+test=swap"
  "+test=phases"
  "+test=resets +verilator+rand+reset+2"
  "+test=learning +delay=19.7"
  "+test=learning +delay=20.3"
  "+test=errors"
  "+test=markers"
  "+test=config"
  "+test=ownership"
)

files=()
for f in $design_files $models tb/adair_dpd_tb.sv; do files+=("$root/$f"); done

start=$(date +%s)
if ! verilator --binary --timing -j 4 -Wno-fatal --top-module adair_dpd_tb \
     --Mdir "$build/obj_dir" -o adair_dpd_tb "${files[@]}" > "$build/build.log" 2>&1; then
  grep -A3 '%Error' "$build/build.log" | head -40
  echo "build failed, see $build/build.log"
  echo "0 passed, ${#runs[@]} failed"
  exit 1
fi
echo "build $(( $(date +%s) - start )) s"

passed=0
failed=0
total=0
for entry in "${runs[@]}"; do
  name=$(echo "$entry" | sed 's/^+//; s/ +/,/g')
  if [ $# -gt 0 ]; then
    wanted=0
    for pick in "$@"; do [[ "$name" == *"$pick"* ]] && wanted=1; done
    [ $wanted -eq 1 ] || continue
  fi
  log="$build/${name//[=,.]/_}.log"
  begin=$(date +%s.%N)
  # shellcheck disable=SC2086
  timeout 600 "$build/obj_dir/adair_dpd_tb" $entry +period_ns=$period_ns > "$log" 2>&1
  seconds=$(echo "$(date +%s.%N) - $begin" | bc)
  total=$(echo "$total + $seconds" | bc)
  last=$(grep -v '^- ' "$log" | tail -n 1)
  if [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error' "$log"; then
    passed=$((passed + 1))
    verdict=pass
  else
    failed=$((failed + 1))
    verdict=FAIL
  fi
  printf '%-32s %-5s %6.2f s  %s\n' "$name" "$verdict" "$seconds" "$(grep -m1 'BENCH FAIL' "$log")"
  grep '^FIGURE' "$log" | sed 's/^/    /'
done
printf 'simulation %.1f s in total\n' "$total"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
