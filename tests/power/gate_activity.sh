#!/bin/sh
# The power split must fail on a clock gate with no activity or with more edges out than in.
# usage: tests/power/gate_activity.sh POWER_DIR CELLS_TSV WORK_DIR [GATE]
set -u

power_dir=$1
cells=$2
work_dir=$3
gate=${4:-u_capture.g_xbank[3].u_bank.u_gate.u_icg}
activity=$(dirname "$power_dir")/activity/activity.tcl
# activity.tcl escapes the brackets of a name
pins="::so::activity($(printf '%s' "$gate" | sed 's/[][]/\\&/g')."
mkdir -p "$work_dir"
status=0

expect_fail() {
  name=$1
  shift
  python3 scripts/power_split.py "$power_dir" --cells "$cells" "$@" > "$work_dir/$name.out" 2>&1
  code=$?
  grep '^FAIL' "$work_dir/$name.out"
  echo "exit $code"
  if [ "$code" -eq 0 ] || ! grep -q '^FAIL' "$work_dir/$name.out"; then
    echo "$name: the split did not fail"
    status=1
  fi
}

# gate pins removed
grep -vF "$pins" "$activity" > "$work_dir/no_gate.tcl"
if [ "$(wc -l < "$activity")" -eq "$(wc -l < "$work_dir/no_gate.tcl")" ]; then
  echo "no line of $gate in $activity"
  exit 1
fi
expect_fail no_gate --activity "$work_dir/no_gate.tcl"

# GCLK toggling at twice its CLK rate
awk -v pin="${pins}GCLK)" 'index($0, pin) { sub(/\{[^ ]* /, "{2.9492e+09 ") } { print }' "$activity" > "$work_dir/fast_gclk.tcl"
if cmp -s "$activity" "$work_dir/fast_gclk.tcl"; then
  echo "no GCLK line of $gate in $activity"
  exit 1
fi
expect_fail fast_gclk --activity "$work_dir/fast_gclk.tcl"

exit $status
