# Clock trees of adair_dpd
source [file join [file dirname [info script]] setup.tcl]
source $script_dir/scan.tcl
set stage 4_cts
start_summary $stage

open_stage 3_place {slow fast}
set_dont_use $dont_use_cells
set_wire_rc -clock -layer $clock_wire_layer

# The fences have served the placement. Left standing, they keep the tree's
# buffers out, and the aligner's leaf buffers stood 40 um from their flops.
note $stage "fences removed: [remove_fences]"

# The scan enable tree is free from here on, so that hold repair can pad its
# leaves: flops that the tree clocks late need a later SE in func mode.
release_enable_tree $scan_enable_port

# macro clock gates
# The tree builder puts macros, and the gates before them, on a tree of their
# own, clocked well before the registers, so the gates' clock pins leave the
# clock nets here and join the register tree at its last level once it stands.
set root_net [db_net [pin_net $root_pin]]
set tree_nets {}
foreach pin $gate_pins {
  lappend tree_nets [get_full_name [pin_net $pin]]
}
set macro_gate_pairs [macro_gates]
set macro_clocks [disconnect_macro_gates $macro_gate_pairs]

# clk_fs root buffer
# A buffer takes every load of the root but the two clock gates, so that the
# three trees start one cell after the root.
set gate_cells [lmap pin $gate_pins { file dirname $pin }]
set fs_loads {}
foreach pin [get_pins -of_objects [get_nets [$root_net getName]] -filter "direction == input"] {
  if {[get_full_name [get_cells -of_objects $pin]] ni $gate_cells} {
    lappend fs_loads $pin
  }
}
set fs_buffer [insert_buffer -buffer_cell $clock_root_buffer -load_pins $fs_loads \
  -buffer_name clk_fs_root -net_name clk_fs_tree]
set fs_net [get_full_name [get_nets -of_objects [get_pins -of_objects $fs_buffer -filter "direction == output"]]]
lappend tree_nets $fs_net

clock_tree_synthesis -clk_nets $tree_nets -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -max_skew $clock_max_skew
set core [[ord::get_db_block] getCoreArea]
set hung [hang_macro_gates $macro_gate_pairs $macro_clocks $clock_macro_gate $clock_macro_gate_levels \
  [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]]
note $stage "macro clock gates: $hung of [llength $macro_gate_pairs] hung $clock_macro_gate_levels level above the nearest register, each $clock_macro_gate"
detailed_placement

# Port budgets count from the registers' mean clock arrival once the tree
# stands, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $flow_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set moves [retune_macro_gates $macro_gate_pairs $macro_clocks {clk_h clk_q} $clock_macro_gate_reach $clock_macro_gate_share \
  $clock_macro_gate_lateness $clock_macro_gate_climb $clock_macro_gate_measure \
  $clock_macro_gate_pad]
note $stage "macro gates moved to another feed: [llength $moves]"
foreach line $moves {
  note $stage "  $line ps from the register window's middle"
}
estimate_parasitics -placement
foreach line [balance_divided_trees clk_fs [list clk_h [lindex $gate_pins 0] clk_q [lindex $gate_pins 1]] \
    $clock_balance_buffer $clock_balance_threshold] {
  note $stage "tree balance $line"
}
detailed_placement
estimate_parasitics -placement
report_clock_slacks $stage {clk_fs clk_h clk_q rsp_clk}

repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

estimate_parasitics -placement
report_clock_slacks $stage {clk_fs clk_h clk_q rsp_clk}
note $stage [format "hold worst slack %.1f ps" [worst_slack -min]]
write_timing_reports $stage
write_clock_reports $stage
report_utilization $stage
report_flavours $stage
save_stage $stage
