include = "signoff/adair_dpd.limits.toml"
design = "design.json"

[vars]
layout = "build/adair_dpd"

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

# deliberate test bug: a crossing that no structure lists must fail the crossing report
[[fault]]
name = "unclassified_crossing"
patch = "tests/faults/unclassified_crossing.patch"
command = "python3 scripts/crossing_report.py --def build/adair_dpd/6_final.def --out-dir build/checks/fault --jobs 1"
says = "FAIL: unclassified crossing"
