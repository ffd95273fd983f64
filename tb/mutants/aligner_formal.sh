#!/bin/bash
# Unbounded proof that an aligner mutant changes no output of the aligner
# under the start that the control unit gives it, by SymbiYosys, with the
# multipliers of both copies replaced by free products.
# Usage: [TAPS=N] tb/mutants/aligner_formal.sh [PATCH] [TASK]   (TAPS 3 unless given)
set -euo pipefail
cd "$(dirname "$0")/../.."
patch_file=$(readlink -f "${1:-tb/mutants/aligner_start_reset.patch}")
task=${2:-prove}
taps=${TAPS:-3}
work=$(readlink -f build)/aligner_formal/$(basename "$patch_file" .patch)-taps$taps
rm -rf "$work"
mkdir -p "$work/mutant/rtl"
cp rtl/dpd_aligner_divider.sv rtl/dpd_aligner.sv "$work/mutant/rtl/"
patch -p1 -d "$work/mutant" -i "$patch_file" > "$work/patch.log"
if cmp -s rtl/dpd_aligner.sv "$work/mutant/rtl/dpd_aligner.sv" &&
   cmp -s rtl/dpd_aligner_divider.sv "$work/mutant/rtl/dpd_aligner_divider.sv"; then
  echo "aligner_formal: $patch_file changes nothing in the aligner"
  exit 1
fi

# The solvers do not settle the 17 x 17 multipliers, so each copy takes its
# registered products from a port that the harness drives with free values.
abstract_products() {
  sed -E -e 's/^( *)prod\[m\] <= 33.\(op_a\[m\] \* op_b\[m\]\);$/\1prod[m] <= product[m];/' \
    -e 's/^( *)input  logic \[63:0\] y_rdata$/&,\n\1input  logic [7:0][32:0] product/' "$1" > "$2"
  if grep -q 'op_a\[m\] \* op_b\[m\]' "$2" ||
     [ "$(grep -c 'prod\[m\] <= product\[m\];' "$2")" -ne 1 ] ||
     [ "$(grep -c 'input  logic \[7:0\]\[32:0\] product$' "$2")" -ne 1 ]; then
    echo "aligner_formal: the multipliers of $1 were not abstracted"
    exit 1
  fi
}

abstract_products rtl/dpd_aligner.sv "$work/dpd_aligner.sv"
abstract_products "$work/mutant/rtl/dpd_aligner.sv" "$work/mutant/dpd_aligner_abstract.sv"

# both copies go into one design, so the mutant's modules are renamed
cat "$work/mutant/rtl/dpd_aligner_divider.sv" "$work/mutant/dpd_aligner_abstract.sv" |
  sed -E 's/\bdpd_aligner(_divider)?\b/dpd_aligner\1_mutant/g' > "$work/mutant.sv"
cp rtl/dpd_pkg.sv rtl/dpd_aligner_divider.sv \
  tb/mutants/aligner_formal.sv tb/mutants/aligner_formal.sby "$work/"
sed -i -E "s/--top aligner_formal\$/--top aligner_formal -G TAPS=$taps/" "$work/aligner_formal.sby"
if ! grep -q -- "-G TAPS=$taps\$" "$work/aligner_formal.sby"; then
  echo "aligner_formal: TAPS = $taps was not set in the proof script"
  exit 1
fi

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
