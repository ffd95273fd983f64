# Final stage of adair_dpd
source [file join [file dirname [info script]] setup.tcl]
set stage 6_final
start_summary $stage

open_stage 5_eco {slow fast} propagated

filler_placement $fill_cells
check_placement
global_connect

set_extraction_rules_file $platform_dir/rcx_patterns.rules
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
report_clock_slacks $stage {clk_fs clk_h clk_q rsp_clk}
note $stage [format "hold worst slack %.1f ps" [worst_slack -min]]
write_timing_reports $stage
write_clock_reports $stage
report_utilization $stage
report_units $stage
report_flavours $stage
save_stage $stage
