#!/bin/bash
# Unbounded proof that an aligner mutant changes no output of the aligner
# under the start that the control unit gives it, by SymbiYosys.
# Usage: tb/mutants/aligner_formal.sh [PATCH] [TASK]
set -euo pipefail
cd "$(dirname "$0")/../.."
patch_file=$(readlink -f "${1:-tb/mutants/aligner_start_reset.patch}")
task=${2:-prove}
work=$(readlink -f build)/aligner_formal/$(basename "$patch_file" .patch)
rm -rf "$work"
mkdir -p "$work/mutant/rtl"
cp rtl/dpd_aligner_divider.sv rtl/dpd_aligner.sv "$work/mutant/rtl/"
patch -p1 -d "$work/mutant" -i "$patch_file" > "$work/patch.log"
if cmp -s rtl/dpd_aligner.sv "$work/mutant/rtl/dpd_aligner.sv" &&
   cmp -s rtl/dpd_aligner_divider.sv "$work/mutant/rtl/dpd_aligner_divider.sv"; then
  echo "aligner_formal: $patch_file changes nothing in the aligner"
  exit 1
fi

# both copies go into one design, so the mutant's modules are renamed
cat "$work/mutant/rtl/dpd_aligner_divider.sv" "$work/mutant/rtl/dpd_aligner.sv" |
  sed -E 's/\bdpd_aligner(_divider)?\b/dpd_aligner\1_mutant/g' > "$work/mutant.sv"
cp rtl/dpd_pkg.sv rtl/dpd_aligner_divider.sv rtl/dpd_aligner.sv \
  tb/mutants/aligner_formal.sv tb/mutants/aligner_formal.sby "$work/"

status=0
(cd "$work" && timeout 3600 sby -f aligner_formal.sby "$task") > "$work/sby.log" 2>&1 || status=$?
grep -E "summary|DONE|Status|failed|Assert|Induction|induction step|base case" "$work/sby.log" | tail -40 || true
# only the unbounded task proves anything
if [ $status -eq 0 ] && grep -q "DONE (PASS" "$work/sby.log"; then
  if [ "$task" = prove ]; then
    echo "aligner_formal: PASS"
  else
    echo "aligner_formal: no difference within the $task depth, not a proof"
  fi
else
  echo "aligner_formal: FAIL, sby exit $status"
  exit 1
fi
