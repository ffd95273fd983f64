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
plusargs = ["+seed=1"]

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
