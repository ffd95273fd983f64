#!/bin/bash
# Reads one Liberty view back in its wrapper and compares it with the flat block
set -euo pipefail

view=$1
name=${HANDOFF_NAME:-adair_dpd}
handoff=${HANDOFF_DIR:-build/handoff}
work=$handoff/work
export PLATFORM_DIR=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}

HANDOFF_CORNER=${view#*_} HANDOFF_VIEW=$handoff/${name}_$view.lib HANDOFF_ABSTRACT=$handoff/$name.lef \
  HANDOFF_WRAPPER=$work/wrapper_$view.v HANDOFF_WRAPPER_SDC=$work/wrapper_$view.sdc HANDOFF_OUT=$work/view_$view.tsv \
  ${HANDOFF_STA:-openroad} -exit -no_splash -log $work/view_$view.log scripts/handoff/view_check.tcl > /dev/null 2>&1 \
  || { tail -30 $work/view_$view.log; exit 1; }
python3 scripts/handoff/readback.py --name $name --work $work --views "$view" --out $work/readback_$view.txt
