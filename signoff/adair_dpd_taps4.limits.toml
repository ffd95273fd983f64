# Adair-DPD sign-off limits, from the block specification
kind = "block"
kit = "asap7"

# TAPS = 4 derivative of adair_dpd: same clocks, modes, ports and targets
# ceiling: about twice the 97,290 cells of the first synthesis at TAPS = 4
cells = 200000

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
# and clk_h cycle, so at TAPS = 4 the 90 products of a sample take 23 cycles
[[goal]]
figure = "bench_corr_cycles_per_sample"
min = 23
max = 23

# outline of release 1.2: 2:1, 369.90 by 184.95 um, 61% placed
# utilization of the derivative's netlist at TAPS = 4
[[goal]]
figure = "die_area_um2"
min = 68350
max = 68450

# power of one instance on the workload run at TT, the same thermal budget
# as adair_dpd; the per-macro estimates above are added whatever the activity
[[goal]]
figure = "power_mw"
max = 180
