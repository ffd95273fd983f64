# Liberty view of adair_dpd in one mode at one corner, in a session of its own

set layout $::env(HANDOFF_LAYOUT)
set platform_dir $::env(PLATFORM_DIR)
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set spef $::env(HANDOFF_SPEF)
set sdc $::env(HANDOFF_SDC)
set view $::env(HANDOFF_VIEW)
set_thread_count $::env(PNR_THREADS)

# libraries of the corner
# With several corners loaded, a fast view can carry the slow clock-to-output,
# so each session reads one corner only. The sequential cells come from the
# run-time copies that make writes.
set library_corner [dict get {slow SS typical TT fast FF} $corner]
set lib_dir $platform_dir/lib/NLDM
foreach flavour {LVT SLVT} {
  foreach {group date suffix} {AO 211120 .gz INVBUF 220122 .gz OA 211120 .gz SIMPLE 211120 .gz} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${flavour}_${library_corner}_nldm_$date.lib$suffix
  }
  read_liberty $::env(HANDOFF_LIB_DIR)/asap7sc7p5t_SEQ_${flavour}_${library_corner}_nldm_220123.lib
}
foreach macro {fakeram_256x64 fakeregfile_64x64 fakeram7_128x64} {
  read_liberty $lib_dir/$macro.lib
}

read_db $layout/6_final.odb
read_spef $spef

# The port budgets count from the reference pins that the hand-off SDC names.
read_sdc $sdc
set_propagated_clock [all_clocks]

report_worst_slack -max
report_worst_slack -min
write_timing_model -library_name adair_dpd_${mode}_$corner -cell_name adair_dpd $view
