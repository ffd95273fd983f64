# Routed ECO of adair_dpd
source [file join [file dirname [info script]] setup.tcl]
set stage 5_eco
start_summary $stage

open_stage 5_route {slow fast} propagated
set_dont_use $dont_use_cells

# Port budgets count from the registers' mean clock arrival, which is
# measured again on the extracted wires.
set_extraction_rules_file $platform_dir/rcx_patterns.rules
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
read_sdc $flow_sdc
set_propagated_clock [all_clocks]

# what is left to repair
set setup_slack [worst_slack -max]
set hold_slack [worst_slack -min]
set slew_misses [sta::max_slew_violation_count]
set capacitance_misses [sta::max_capacitance_violation_count]
report_clock_slacks $stage {clk_fs clk_h clk_q rsp_clk}
note $stage [format "before: setup %.1f ps, hold %.1f ps, slew misses %d, capacitance misses %d" \
  $setup_slack $hold_slack $slew_misses $capacitance_misses]

# macro clock pins
# Where the clock stage's estimate missed, macro pins that come too early
# against the registers of their clock get buffers in front of their gates.
set padded 0
if {$eco_macro_gate_window > 0} {
  set nets_before [net_signatures]
  set cells_before [cell_signatures]
  global_route -start_incremental
  foreach line [pad_macro_gates [macro_gates] {clk_h clk_q} $eco_macro_gate_window {*}$eco_macro_gate_pad] {
    note $stage "  $line"
    if {![string match "* 0 pad buffers, window*" $line]} {
      incr padded
    }
  }
  note $stage "macro gates padded: $padded"
  if {$padded} {
    set setup_slack [worst_slack -max]
    set hold_slack [worst_slack -min]
    note $stage [format "with the pads: setup %.1f ps, hold %.1f ps" $setup_slack $hold_slack]
  }
}

if {$setup_slack >= $eco_setup_margin && $hold_slack >= 0 && !$slew_misses && !$capacitance_misses && !$padded} {
  check_placement
  note $stage "nothing to repair, layout unchanged"
  save_stage $stage
  exit 0
}

if {$eco_macro_gate_window <= 0} {
  set nets_before [net_signatures]
  set cells_before [cell_signatures]
  global_route -start_incremental
}

# repair
if {$slew_misses || $capacitance_misses} {
  repair_design -slew_margin $eco_slew_margin -cap_margin $eco_slew_margin
}
if {$setup_slack < $eco_setup_margin} {
  repair_timing -setup -setup_margin $eco_setup_margin
}
# Hold repair pads ends that meet hold narrowly as well, so it runs only
# where hold fails.
if {$hold_slack < 0} {
  repair_timing -hold -hold_margin $eco_hold_margin
}

# Only new and resized cells may move, so cells that kept their master are
# locked while the new ones are legalized.
set locked [lock_unchanged_cells $cells_before]
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# Wires of nets whose pins changed or moved are removed, and the router
# draws them again from the updated guides.
set torn 0
dict for {name pins} [net_signatures] {
  if {[dict exists $nets_before $name] && [dict get $nets_before $name] eq $pins} continue
  set net [[ord::get_db_block] findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr torn
}
global_route -end_incremental
detailed_route -output_drc $flow_dir/reports/5_eco_drc.rpt -verbose 0
note $stage "nets routed again: $torn, router violations: [detailed_route_num_drvs]"

extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
report_clock_slacks $stage {clk_fs clk_h clk_q rsp_clk}
note $stage [format "after: setup %.1f ps, hold %.1f ps, slew misses %d, capacitance misses %d" \
  [worst_slack -max] [worst_slack -min] [sta::max_slew_violation_count] \
  [sta::max_capacitance_violation_count]]
write_timing_reports $stage
report_utilization $stage
save_stage $stage
