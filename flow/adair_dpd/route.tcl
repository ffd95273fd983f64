# Routing of adair_dpd
source [file join [file dirname [info script]] setup.tcl]
set stage 5_route
start_summary $stage

open_stage 4_cts {slow fast} propagated
set_dont_use $dont_use_cells

# A derivative may rebuild the grid here with a register-file grid halo of
# its own; placement and trees then stand as they were built on the
# floorplan's grid.
if {$route_regfile_grid_halo ne ""} {
  pdngen -ripup
  pdngen -reset
  set regfile_grid_halo $route_regfile_grid_halo
  source $script_dir/pdn_grid.tcl
  note $stage [format "grid rebuilt with a register-file grid halo of %.2f um" $regfile_grid_halo]
}

global_route -congestion_report_file $flow_dir/reports/5_route_congestion.rpt
estimate_parasitics -global_routing
report_clock_slacks $stage {clk_fs clk_h clk_q rsp_clk}

# Routed wires are longer than the placement's estimate, and the buffers
# that repair placed for slew then miss the 320 ps limit at SS by up to 30 ps.
repair_design -slew_margin 10 -cap_margin 10

# Hold is repaired before setup. Hold repair pads some ends past its margin
# and spends their setup slack down to the setup margin, and extraction reads
# the input port paths up to 20 ps worse than the global routes. The setup
# repair that follows wins that slack back and keeps a margin for extraction.
repair_timing -hold -hold_margin $hold_margin
repair_timing -setup -setup_margin $route_setup_margin
detailed_placement
check_placement
global_route -start_incremental
global_route -end_incremental

estimate_parasitics -global_routing
report_clock_slacks $stage {clk_fs clk_h clk_q rsp_clk}
note $stage [format "hold worst slack %.1f ps" [worst_slack -min]]

detailed_route -output_drc $flow_dir/reports/5_route_drc.rpt -verbose 0
note $stage "router violations: [detailed_route_num_drvs]"

write_timing_reports $stage
write_clock_reports $stage
report_utilization $stage
save_stage $stage
