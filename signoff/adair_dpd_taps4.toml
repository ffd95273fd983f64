include = "signoff/adair_dpd_taps4.limits.toml"
design = "designs/adair_dpd_taps4.json"

[vars]
layout = "build/adair_dpd_taps4"

[files]
synth = "$layout/1_synth.v"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/adair_dpd.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/adair_dpd.shift.sdc"]

# the kit's fakeram model ORs writes and the other two have no usable model
[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.v"]

# SRAM clock gates, the idle aligner and scan mode, by monitors bound into the macro models
[[extra_bench]]
top = "adair_dpd_gates_tb"
files = ["tests/bench/adair_dpd_gates_tb.sv"]
plusargs = ["+seed=1 +taps=4"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first global placement"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_rstgen.u_sync.stages*"]
modes = ["func"]
reason = "rst_n asserts at once and is released through the two-stage synchronizer on clk_fs"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_actuator.dac_valid", "u_control.rsp_valid", "u_rstgen.h_count*", "u_rstgen.h_hold", "u_rstgen.q_count*", "u_rstgen.q_hold"]
modes = ["func"]
reason = "rst_n clears dac_valid and rsp_valid and sets the divided domains' reset registers at once, because the divided clocks stop in reset; each is released on its own clock, after the synchronizer, so only the assertion is asynchronous"

# own checks on a copy with a planted fault, called as scripts because some of their make targets start the flow;
# needs names the built file that each reads, which a large build folder would otherwise not copy
# The product's faults, planted in the derivative's layout and checked with its
# settings. Those that move or turn a macro or a gate have scripts of their own
# (tests/faults/taps4_*.py) with the derivative's coordinates; the hand-off
# fault reads the derivative's views under their own names.
[[fault]]
name = "floorplan_pin_side"
needs = ["build/adair_dpd_taps4/3_place.def"]
build = "python3 tests/faults/floorplan_pin_side.py build/adair_dpd_taps4/3_place.def"
command = "python3 scripts/check_floorplan.py build/adair_dpd_taps4/3_place.def --settings flow/adair_dpd/setup.tcl --settings flow/adair_dpd_taps4/setup.tcl"
says = "port dac_valid is at"

[[fault]]
name = "utilization_upsized"
needs = ["build/adair_dpd_taps4/3_place.def"]
build = "python3 tests/faults/utilization_upsized.py build/adair_dpd_taps4/3_place.def"
command = "python3 scripts/utilization.py --def build/adair_dpd_taps4/3_place.def"
says = "is outside 61.0"

[[fault]]
name = "vt_slvt_swap"
needs = ["build/adair_dpd_taps4/6_final.def"]
build = "python3 tests/faults/vt_slvt_swap.py build/adair_dpd_taps4/6_final.def"
command = "python3 scripts/vt_share.py --def build/adair_dpd_taps4/6_final.def --flow-dir build/adair_dpd_taps4"
says = "SLVT share"

[[fault]]
name = "m7_reserved_wire"
needs = ["build/adair_dpd_taps4/6_final.def"]
build = "python3 tests/faults/m7_reserved_wire.py build/adair_dpd_taps4/6_final.def"
command = "python3 scripts/m7_reservation.py --def build/adair_dpd_taps4/6_final.def --flow-dir build/adair_dpd_taps4"
says = "tracks under the routing blockages carry a wire or via"

[[fault]]
name = "xprop_unreset"
patch = "tests/faults/xprop_unreset.patch"
command = "make CONFIG=adair_dpd_taps4 xprop"
says = "rsp_valid is unknown"

[[fault]]
name = "clock_late_pin"
needs = ["build/adair_dpd_taps4/6_final.def"]
build = "python3 tests/faults/clock_late_pin.py build/adair_dpd_taps4/6_final.def"
command = "python3 scripts/clock_report.py --def build/adair_dpd_taps4/6_final.def --flow-dir build/adair_dpd_taps4 --out-dir build/checks/adair_dpd_taps4 --jobs 1 --case func:slow"
says = "clk_fs skew"

[[fault]]
name = "scan_chain_cut"
needs = ["build/adair_dpd_taps4/6_final.v"]
build = "python3 tests/faults/scan_chain_cut.py build/adair_dpd_taps4/6_final.v"
command = "bash tests/scan/run.sh build/adair_dpd_taps4/6_final.v"
says = "chain error: chain"

[[fault]]
name = "unclassified_crossing"
needs = ["build/adair_dpd_taps4/6_final.def"]
patch = "tests/faults/unclassified_crossing.patch"
command = "python3 scripts/crossing_report.py --def build/adair_dpd_taps4/6_final.def --flow-dir build/adair_dpd_taps4 --out-dir build/checks/fault --jobs 1"
says = "FAIL: unclassified crossing"

[[fault]]
name = "floorplan_macro_moved"
needs = ["build/adair_dpd_taps4/3_place.def"]
build = "python3 tests/faults/taps4_floorplan_macro_moved.py build/adair_dpd_taps4/3_place.def"
command = "python3 scripts/check_floorplan.py build/adair_dpd_taps4/3_place.def --settings flow/adair_dpd/setup.tcl --settings flow/adair_dpd_taps4/setup.tcl"
says = "not flush with the north edge"

[[fault]]
name = "floorplan_macro_turned"
needs = ["build/adair_dpd_taps4/3_place.def"]
build = "python3 tests/faults/taps4_floorplan_macro_turned.py build/adair_dpd_taps4/3_place.def"
command = "python3 scripts/check_floorplan.py build/adair_dpd_taps4/3_place.def --settings flow/adair_dpd/setup.tcl --settings flow/adair_dpd_taps4/setup.tcl"
says = "is S, wanted FN"

[[fault]]
name = "floorplan_gate_in_channel"
needs = ["build/adair_dpd_taps4/6_final.def"]
build = "python3 tests/faults/taps4_floorplan_gate_in_channel.py build/adair_dpd_taps4/6_final.def"
command = "python3 scripts/check_floorplan.py build/adair_dpd_taps4/6_final.def --gates --settings flow/adair_dpd/setup.tcl --settings flow/adair_dpd_taps4/setup.tcl"
says = "lies in a channel or halo"

[[fault]]
name = "view_derate_dropped"
needs = ["build/handoff/adair_dpd_taps4/adair_dpd_taps4_func_slow.lib", "build/handoff/adair_dpd_taps4/adair_dpd_taps4.lef",
  "build/handoff/adair_dpd_taps4/work/wrapper_func_slow.v", "build/handoff/adair_dpd_taps4/work/wrapper_func_slow.sdc",
  "build/handoff/adair_dpd_taps4/work/check_func_slow.tsv", "build/handoff/adair_dpd_taps4/work/check_func_slow.effective.sdc",
  "build/handoff/adair_dpd_taps4/work/pin_check.txt"]
build = "python3 tests/faults/view_derate_dropped.py build/handoff/adair_dpd_taps4/adair_dpd_taps4_func_slow.lib"
command = "env HANDOFF_NAME=adair_dpd_taps4 HANDOFF_DIR=build/handoff/adair_dpd_taps4 bash scripts/handoff/check_view.sh func_slow"
says = "func_slow: dac_valid setup reads"

# the bench told the other configuration's TAPS (+taps=3 in every run): the
# start-up check of the ID register's TAPS field must fail the run
[[fault]]
name = "bench_wrong_taps"
patch = "tests/faults/taps4_bench_wrong_taps.patch"
command = "env BENCH_DESIGN=designs/adair_dpd_taps4.json bash tb/run.sh test=config"
says = "its TAPS field is not the build's TAPS 3"
