#!/bin/bash
# Sequential equivalence of the aligner with the start_q reset mutant, under
# the start that the control unit gives it, by Yosys and ABC.
# Usage: tb/mutants/aligner_miter.sh [PATCH] [SECONDS]
set -euo pipefail
cd "$(dirname "$0")/../.."
patch_file=$(readlink -f "${1:-tb/mutants/aligner_start_reset.patch}")
seconds=${2:-900}
work=$(readlink -f build)/aligner_miter/$(basename "$patch_file" .patch)
rm -rf "$work"
mkdir -p "$work/mutant/rtl"
cp rtl/dpd_pkg.sv rtl/dpd_aligner_divider.sv rtl/dpd_aligner.sv "$work/mutant/rtl/"
patch -p1 -d "$work/mutant" -i "$patch_file" > "$work/patch.log"
if cmp -s rtl/dpd_aligner.sv "$work/mutant/rtl/dpd_aligner.sv" &&
   cmp -s rtl/dpd_aligner_divider.sv "$work/mutant/rtl/dpd_aligner_divider.sv"; then
  echo "aligner_miter: $patch_file changes nothing in the aligner"
  exit 1
fi

design() {
  echo "read_slang $1/dpd_pkg.sv $1/dpd_aligner_divider.sv $1/dpd_aligner.sv $PWD/tb/mutants/aligner_env.sv --top aligner_env"
  echo "hierarchy -top aligner_env"
  echo "proc; flatten; opt_clean"
  echo "rename aligner_env $2"
  echo "design -stash $2"
}

# the miter output rises in a cycle where any output differs
{
  design "$work/mutant/rtl" gold
  design "$PWD/rtl" gate
  echo "design -copy-from gold -as gold gold"
  echo "design -copy-from gate -as gate gate"
  echo "miter -equiv -flatten gold gate miter"
  echo "hierarchy -top miter"
  echo "memory_map; opt -full; techmap; opt -fast"
  echo "dffunmap; setundef -undriven -zero; setundef -init -zero"
  echo "aigmap; opt_clean"
  echo "select -assert-count 1 o:trigger"
  echo "write_aiger -zinit -map $work/miter.map $work/miter.aig"
} > "$work/miter.ys"
yosys -q -l "$work/yosys.log" -s "$work/miter.ys"

# Every register powers up at 0, the reset state of the unchanged aligner.
# rst_h_q is a free input, so the check also covers every run after a reset.
status=0
timeout $((seconds + 60)) yosys-abc -c "read_aiger $work/miter.aig; print_stats; dprove -v -T $seconds" \
  > "$work/abc.log" 2>&1 || status=$?
cat "$work/abc.log"
if [ $status -ne 0 ]; then
  echo "aligner_miter: FAIL, ABC exit $status"
  exit 1
fi
if grep -q "Networks are equivalent" "$work/abc.log"; then
  echo "aligner_miter: PASS"
else
  echo "aligner_miter: FAIL, no proof"
  exit 1
fi
