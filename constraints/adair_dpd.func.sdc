# Adair-DPD functional mode, times in ps and loads in fF
source /opt/signoff/sdc.tcl

# clock structure
set fs_period 678.168
set gate_h_pin [get_pins u_clkgen.u_gate_h.u_icg/GCLK]
set gate_q_pin [get_pins u_clkgen.u_gate_q.u_icg/GCLK]

# Functional mode is defined by scan_mode = 0: the root mux passes clk_fs and
# the clock gates follow their enables.
set_case_analysis 0 [get_ports scan_mode]

# clk_fs
create_clock -name clk_fs -period $fs_period [get_ports clk_fs]
set_clock_uncertainty -setup 20.4 [get_clocks clk_fs]
set_clock_uncertainty -hold 8 [get_clocks clk_fs]

# clk_h and clk_q
# Both are generated at the clock gate outputs from the edges of clk_fs. The
# gate's only arc to GCLK is from CLK, so the latency is traced through the
# root mux and the gate alone, never through the phase register.
# clk_h is high for one clk_fs high phase in every two periods, clk_q in every four.
create_generated_clock -name clk_h -source [get_ports clk_fs] -master_clock clk_fs \
    -edges {1 2 5} $gate_h_pin
create_generated_clock -name clk_q -source [get_ports clk_fs] -master_clock clk_fs \
    -edges {1 2 9} $gate_q_pin
set_clock_uncertainty -setup 41 [get_clocks clk_h]
set_clock_uncertainty -setup 81.4 [get_clocks clk_q]
set_clock_uncertainty -hold 8 [get_clocks {clk_h clk_q}]

# rsp_clk, clk_q forwarded on its port
create_generated_clock -name rsp_clk -source $gate_q_pin -master_clock clk_q \
    -divide_by 1 [get_ports rsp_clk]
set_clock_uncertainty -setup 81.4 [get_clocks rsp_clk]
set_clock_uncertainty -hold 8 [get_clocks rsp_clk]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The macros have a single timing view, so they get 10% either way.
set macro_cells [get_lib_cells {*/fakeram_256x64 */fakeregfile_64x64 */fakeram7_128x64}]
set_timing_derate -early 0.90 -cell_delay $macro_cells
set_timing_derate -late 1.10 -cell_delay $macro_cells

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# west samples
set clock_fs [at_mean_arrival clk_fs]
set smp_ports [get_ports {smp_data[*] smp_valid smp_tag}]
set_input_delay {*}$clock_fs -max 305 $smp_ports
set_input_delay {*}$clock_fs -min 0 $smp_ports

# south feedback
set fb_ports [get_ports {fb_data[*] fb_valid}]
set_input_delay {*}$clock_fs -max 271 $fb_ports
set_input_delay {*}$clock_fs -min 0 $fb_ports

# east DAC
set dac_ports [get_ports {dac_data[*] dac_valid}]
set_output_delay {*}$clock_fs -max 339 $dac_ports
set_output_delay {*}$clock_fs -min 0 $dac_ports

# west response stream, against the forwarded clock
set clock_rsp [at_mean_arrival rsp_clk]
set_input_delay {*}$clock_rsp -max 1360 [get_ports rsp_ready]
set_input_delay {*}$clock_rsp -min 0 [get_ports rsp_ready]
set_output_delay {*}$clock_rsp -max 1360 [get_ports {rsp_data[*] rsp_valid}]
set_output_delay {*}$clock_rsp -min 0 [get_ports {rsp_data[*] rsp_valid}]

# scan ports at 30% of the clk_fs period
set scan_budget [expr {0.3 * $fs_period}]
set_input_delay {*}$clock_fs -max $scan_budget [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$clock_fs -min 0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$clock_fs -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$clock_fs -min 0 [get_ports {scan_out[*]}]

# reset
# rst_n is asynchronous and enters through the synchronizer and the
# asynchronous clears, so its paths get a bound of one clk_fs period in place
# of a clocked check, and no hold check.
set_input_delay -clock clk_fs 0 [get_ports rst_n]
set_max_delay $fs_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
