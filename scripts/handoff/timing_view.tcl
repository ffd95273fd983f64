# Liberty view of adair_dpd at one corner, in a session of its own

set layout $::env(HANDOFF_LAYOUT)
set platform_dir $::env(PLATFORM_DIR)
set corner $::env(HANDOFF_CORNER)
set spef $::env(HANDOFF_SPEF)
set sdc $::env(HANDOFF_SDC)
set view $::env(HANDOFF_VIEW)
set_thread_count $::env(PNR_THREADS)

# libraries of the corner
# With several corners loaded, a fast view can carry the slow clock-to-output,
# so each session reads one corner only.
set library_corner [dict get {slow SS typical TT fast FF} $corner]
set lib_dir $platform_dir/lib/NLDM
foreach flavour {LVT SLVT} {
  foreach {group date suffix} {AO 211120 .gz INVBUF 220122 .gz OA 211120 .gz SIMPLE 211120 .gz SEQ 220123 ""} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${flavour}_${library_corner}_nldm_$date.lib$suffix
  }
}
foreach macro {fakeram_256x64 fakeregfile_64x64 fakeram7_128x64} {
  read_liberty $lib_dir/$macro.lib
}

read_db $layout/6_final.odb
read_spef $spef

# port budgets count from the propagated clock arrivals
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

report_worst_slack -max
report_worst_slack -min
write_timing_model -library_name adair_dpd_$corner -cell_name adair_dpd $view
