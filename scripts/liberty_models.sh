#!/bin/bash
# Functional Verilog models of the ASAP7 standard cells, written from the TT Liberty files.
# Usage: scripts/liberty_models.sh OUTPUT.v [MODELS.sv ...]
set -euo pipefail

output=$1
shift
lib_dir=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}/lib/NLDM

libs=()
for vt in LVT SLVT RVT; do
  for family in SIMPLE AO OA INVBUF SEQ; do
    found=$(ls "$lib_dir"/asap7sc7p5t_${family}_${vt}_TT_nldm_2*.lib* 2>/dev/null | head -n 1)
    if [ -z "$found" ]; then
      echo "no $family $vt TT Liberty in $lib_dir" >&2
      exit 1
    fi
    libs+=("$found")
  done
done

script=$(mktemp /tmp/liberty_models.XXXXXX.ys)
trap 'rm -f "$script"' EXIT
for lib in "${libs[@]}"; do
  echo "read_liberty -ignore_miss_func $lib" >> "$script"
done
echo "write_verilog -noattr $output.all" >> "$script"

mkdir -p "$(dirname "$output")"
TMPDIR=/tmp yosys -q -s "$script"

# The clock gates have no function in Liberty, so read_liberty leaves them
# out, and they must come from a hand-written model. Cells that a given model
# file defines are removed here to avoid duplicate modules.
drop=$(grep -ho '^module [A-Za-z0-9_]*' "$@" /dev/null | awk '{print $2}' | tr '\n' ' ')
awk -v drop="$drop" '
  BEGIN { split(drop, names, " "); for (i in names) skip[names[i]] = 1 }
  /^module / { name = $2; sub(/\(.*/, "", name); dropping = (name in skip) }
  !dropping { print }
  /^endmodule/ { dropping = 0 }
' "$output.all" > "$output"
rm -f "$output.all"

# physical-only cells
platform=$(dirname "$(dirname "$lib_dir")")
for lef in "$platform"/lef/asap7sc7p5t_28_{L,SL,R}_1x_*.lef; do
  awk '$1 == "MACRO" && $2 ~ /^(TAPCELL|FILLER|DECAP)/ { print "module " $2 ";\nendmodule\n" }' "$lef"
done >> "$output"
echo "$(grep -c '^module' "$output") cell models in $output"
