#!/bin/bash
# Build the top-level testbench in Verilator and run every bench entry of a
# design description, as the sign-off does: its RTL files and defines, its
# bench files and its runs (plusargs, each with the build's +taps=N).
# Usage: [BENCH_DESIGN=designs/NAME.json] [TAPS=N] tb/run.sh [test ...]
#   BENCH_DESIGN  the design description (default design.json, the product)
#   TAPS          build at another TAPS: -DADAIR_DPD_TAPS=N, and every run's
#                 +taps= set to N (the range runs at TAPS = 2 and 5)
#   test ...      run only the entries whose name holds one of these
set -uo pipefail
cd "$(dirname "$0")/.."
root=$PWD

design=${BENCH_DESIGN:-design.json}
build=${BENCH_BUILD:-build/bench}
period_ns=0.678168
mkdir -p "$build"
if [ ! -f "$design" ]; then
  echo "no design description $design"
  exit 1
fi

read_design() {
  python3 - "$design" "$1" <<'PY'
import json, sys
design = json.load(open(sys.argv[1]))
part = sys.argv[2]
if part == "files":
    print(" ".join(design["files"] + design["bench"]["files"]))
elif part == "defines":
    print(" ".join(f"{name}={value}" for name, value in design.get("defines", {}).items()))
elif part == "runs":
    for entry in design["bench"]["plusargs"]:
        print(entry)
PY
}

files=()
for f in $(read_design files); do files+=("$root/$f"); done
for f in models/*.v models/*.sv; do [ -f "$f" ] && files+=("$root/$f"); done
defines=()
for d in $(read_design defines); do
  [ -n "${TAPS:-}" ] && [[ "$d" == ADAIR_DPD_TAPS=* ]] && continue
  defines+=("-D$d")
done
[ -n "${TAPS:-}" ] && defines+=("-DADAIR_DPD_TAPS=$TAPS")
mapfile -t runs < <(read_design runs)
if [ ${#runs[@]} -eq 0 ]; then
  echo "no bench runs in $design"
  exit 1
fi
if [ -n "${TAPS:-}" ]; then
  for i in "${!runs[@]}"; do
    runs[$i]=$(echo "${runs[$i]}" | sed -E "s/\+taps=[0-9]+/+taps=$TAPS/")
  done
fi
echo "design $design, defines: ${defines[*]:-none}"

start=$(date +%s)
if ! verilator --binary --timing -j 4 -Wno-fatal --top-module adair_dpd_tb "${defines[@]}" \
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
  log="$build/${name//[=,.+]/_}.log"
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
  printf '%-40s %-5s %6.2f s  %s\n' "$name" "$verdict" "$seconds" "$(grep -m1 'BENCH FAIL' "$log")"
  grep -m1 'ID reads' "$log" | sed 's/^/    /'
  grep '^FIGURE' "$log" | sed 's/^/    /'
done
printf 'simulation %.1f s in total\n' "$total"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ] && [ $passed -gt 0 ]
