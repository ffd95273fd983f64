# Adair-DPD sign-off limits, from the block specification
kind = "block"
kit = "asap7"

# ceiling: about twice the 83,446 cells synthesized at TAPS = 3
cells = 170000

[limits]
ir_drop_pct = 3

# signals on M1 to M7, and the block's grid stops at M7 under the top's M8 and M9
[routing]
top_layer = "M7"
top_supply_layer = "M7"

# macro power for IR, estimates from the specification
[power]
macro_mw.fakeram_256x64 = 3.0
macro_mw.fakeregfile_64x64 = 2.0
macro_mw.fakeram7_128x64 = 1.5

# functional clocks, setup uncertainty 3% of each period, hold 8 ps
[[timing.clock]]
name = ["clk_fs"]
modes = ["func"]
period_ns = 0.67817
uncertainty_ns = [0.008, 0.0204]

[[timing.clock]]
name = ["clk_h"]
modes = ["func"]
period_ns = 1.35634
uncertainty_ns = [0.008, 0.041]

[[timing.clock]]
name = ["clk_q"]
modes = ["func"]
period_ns = 2.71268
uncertainty_ns = [0.008, 0.0814]

[[timing.clock]]
name = ["rsp_clk"]
modes = ["func"]
optional = true
period_ns = 2.71268
uncertainty_ns = [0.008, 0.0814]

# any other clock in func is a copy of clk_fs (a mux or gate output)
[[timing.clock]]
name = ["*"]
modes = ["func"]
period_ns = 0.67817
uncertainty_ns = [0.008, 0.0204]

# scan shift at 100 MHz, every clock in that mode
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# drivers and loads at every port, clocks too
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# west sample input
[[timing.port]]
name = ["smp_*"]
modes = ["func"]
input_ns = [0.0, 0.305]

# south feedback input
[[timing.port]]
name = ["fb_*"]
modes = ["func"]
input_ns = [0.0, 0.271]

# east DAC output
[[timing.port]]
name = ["dac_*"]
modes = ["func"]
output_ns = [0.0, 0.339]

# west response stream
[[timing.port]]
name = ["rsp_*"]
modes = ["func"]
input_ns = [0.0, 1.36]
output_ns = [0.0, 1.36]

# scan ports where func times them
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

# every timed port in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# actuator port-to-port latency in clk_fs cycles
[[goal]]
figure = "bench_act_latency_cycles"
max = 16

# actuator throughput, output samples per 1,000 clk_fs cycles of sustained input
[[goal]]
figure = "bench_act_samples_per_kcycle"
min = 1000

# correlation engine throughput: one complex multiply-accumulate per lane
# and clk_h cycle, so at TAPS = 3 the 54 products of a sample take 18 cycles
# (90 in 23 at TAPS = 4)
[[goal]]
figure = "bench_corr_cycles_per_sample"
min = 18
max = 18

# outline fixed at RTL freeze: 2:1, 357.48 by 178.74 um, 61% placed
# utilization of the frozen netlist at TAPS = 3
[[goal]]
figure = "die_area_um2"
min = 63800
max = 63900

# power of one instance on the workload run at TT, from release 1.0's
# 243.9 mW by gating the clocks of idle memories and units; the per-macro
# estimates above are added whatever the activity
[[goal]]
figure = "power_mw"
max = 180
