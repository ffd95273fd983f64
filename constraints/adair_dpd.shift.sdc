# Adair-DPD scan shift mode, times in ps and loads in fF
source /opt/signoff/sdc.tcl

set shift_period 10000
set gate_h_pin [get_pins u_clkgen.u_gate_h.u_icg/GCLK]
set gate_q_pin [get_pins u_clkgen.u_gate_q.u_icg/GCLK]

# Shift mode is defined by scan_mode = 1 and scan_en = 1: the root mux passes
# scan_clk, the test enables hold both clock gates open and every scan flop
# loads its SI pin.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# scan_clk
create_clock -name scan_clk -period $shift_period [get_ports scan_clk]

# A clock gate whose test enable is held at 1 passes no edge in the timer, so
# each gate output gets a copy of the shift clock above the gate, which the
# registers and macros behind it then see as their clock. Each copy is
# sourced at the gate's own clock pin, so that the tree above the gate is
# counted in its latency; sourced at the scan_clk port, it would leave that
# tree out.
create_generated_clock -name scan_clk_h -source [get_pins u_clkgen.u_gate_h.u_icg/CLK] \
    -master_clock scan_clk -divide_by 1 $gate_h_pin
create_generated_clock -name scan_clk_q -source [get_pins u_clkgen.u_gate_q.u_icg/CLK] \
    -master_clock scan_clk -divide_by 1 $gate_q_pin

# Every other clock gate stands before one macro clock pin, behind one of the two
# divider gates. The gates are found by query, and each one's parent is the
# divider gate reached by walking back from its clock pin through the tree's
# buffers and inverters.
proc shift_gate_parent {gate} {
  set pin [get_pins [get_full_name $gate]/CLK]
  for {set depth 0} {$depth < 64} {incr depth} {
    set drivers [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $drivers] != 1} {
      error "clock pin of [get_full_name $gate] has [llength $drivers] drivers"
    }
    set cell [get_cells -of_objects $drivers]
    set name [get_full_name $cell]
    if {$name eq "u_clkgen.u_gate_h.u_icg"} {
      return scan_clk_h
    }
    if {$name eq "u_clkgen.u_gate_q.u_icg"} {
      return scan_clk_q
    }
    set inputs [get_pins -quiet -of_objects $cell -filter "direction == input"]
    if {![string match {BUF*} [get_property $cell ref_name]] && ![string match {INV*} [get_property $cell ref_name]]} {
      error "clock pin of [get_full_name $gate] is reached from $name, neither a divider gate nor a buffer"
    }
    set pin $inputs
  }
  error "clock pin of [get_full_name $gate] is not reached from a divider gate"
}

set macro_gate_count 0
foreach gate [get_cells -filter "ref_name =~ ICG*" *] {
  set name [get_full_name $gate]
  if {$name in {u_clkgen.u_gate_h.u_icg u_clkgen.u_gate_q.u_icg}} continue
  set parent [shift_gate_parent $gate]
  regsub -all {[^A-Za-z0-9]+} [string map {.u_icg {}} $name] _ label
  create_generated_clock -name scan_gate_$label -source [get_pins $name/CLK] \
      -master_clock $parent -divide_by 1 [get_pins $name/GCLK]
  incr macro_gate_count
}
set macro_clock_pins [llength [get_pins -of_objects [get_cells -filter "ref_name =~ fake*" *] \
    -filter "lib_pin_name =~ *clk"]]
if {$macro_gate_count != $macro_clock_pins} {
  error "found $macro_gate_count macro clock gates for $macro_clock_pins macro clock pins"
}

# rsp_clk carries the clk_q copy out, as in functional mode.
create_generated_clock -name scan_rsp_clk -source $gate_q_pin -master_clock scan_clk_q \
    -divide_by 1 [get_ports rsp_clk]

set_clock_uncertainty -setup 300 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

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

# timed ports, 2 ns in and out
# rst_n is held inactive by scan_mode and clk_fs is not selected, so neither is
# timed. The response ports count from rsp_clk, as in functional mode.
set clock_scan [at_mean_arrival scan_clk]
set shift_inputs [get_ports {scan_in[*] smp_data[*] smp_valid smp_tag fb_data[*] fb_valid}]
set shift_outputs [get_ports {scan_out[*] dac_data[*] dac_valid}]
set_input_delay {*}$clock_scan -max 2000 $shift_inputs
set_input_delay {*}$clock_scan -min 0 $shift_inputs
set_output_delay {*}$clock_scan -max 2000 $shift_outputs
set_output_delay {*}$clock_scan -min 0 $shift_outputs

set clock_rsp [at_mean_arrival scan_rsp_clk]
set_input_delay {*}$clock_rsp -max 2000 [get_ports rsp_ready]
set_input_delay {*}$clock_rsp -min 0 [get_ports rsp_ready]
set_output_delay {*}$clock_rsp -max 2000 [get_ports {rsp_data[*] rsp_valid}]
set_output_delay {*}$clock_rsp -min 0 [get_ports {rsp_data[*] rsp_valid}]
