#!/usr/bin/env bash
# Unit test of dpd_capture in Verilator; run from anywhere in the repository.
set -euo pipefail

root=$(git -C "$(dirname "$0")" rev-parse --show-toplevel)
build=${BUILD_DIR:-build/unit_capture}
seed=${SEED:-1}
mkdir -p "$build"

python3 "$root/tests/unit/capture/gen_vectors.py" "$build/capture_vectors.txt" "$seed"

verilator --binary --timing -j 4 --timescale 1ps/1ps --x-assign unique --x-initial unique \
  -Wno-fatal -Wno-lint -Wno-style \
  --top-module tb_capture -Mdir "$build/obj_dir" \
  "$root/rtl/dpd_capture.sv" \
  "$root/rtl/dpd_sram_sp256x64.sv" \
  "$root/rtl/dpd_clock_gate.sv" \
  "$root/models/asap7_cells.sv" \
  "$root/models/fakeram_256x64.v" \
  "$root/tests/unit/capture/tb_capture.sv" > "$build/verilate.log" 2>&1

"$build/obj_dir/Vtb_capture" +verilator+quiet +verilator+rand+reset+2 +verilator+seed+"$seed" \
  +vectors="$build/capture_vectors.txt" > "$build/sim.log"
grep -v '^- ' "$build/sim.log"

grep -Eq '^[0-9]+ passed, 0 failed$' "$build/sim.log"
