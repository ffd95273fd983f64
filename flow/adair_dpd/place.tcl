# Placement of adair_dpd
source [file join [file dirname [info script]] setup.tcl]
source $script_dir/scan.tcl
set stage 3_place
start_summary $stage

open_stage 2_floorplan
set_dont_use $dont_use_cells

# The scan enable is left alone until its tree is built by place.
set_dont_touch [get_nets $scan_enable_port]
global_placement -timing_driven -density $place_density

# scan chains
set order [scan_order $scan_masters $scan_band_height]
set lengths [stitch_scan_chains $order $scan_chains $scan_in_port $scan_out_port]
note $stage "scan chains: $scan_chains, lengths $lengths"
lassign [build_enable_tree $scan_enable_port {*}$scan_enable_tree] tree_buffers tree_levels
note $stage "scan enable tree: $tree_buffers buffers in $tree_levels levels"

buffer_ports
repair_tie_fanout -separation 1 [lindex $tie_low 0]/[lindex $tie_low 1]
repair_tie_fanout -separation 1 [lindex $tie_high 0]/[lindex $tie_high 1]
global_placement -timing_driven -incremental -density $place_density

# repair and legalization
# Timing-driven placement can leave long strings of small inverters on
# select nets; a setup repair here mends them before the timing is read.
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 0
detailed_placement
improve_placement
check_placement

estimate_parasitics -placement
report_clock_slacks $stage {clk_fs clk_h clk_q rsp_clk}
write_timing_reports $stage
report_utilization $stage
report_units $stage
report_flavours $stage
save_stage $stage
