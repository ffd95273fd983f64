# Liberty model of adair_dpd in one mode at one corner, in a session of its own

set platform_dir $::env(PLATFORM_DIR)
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set spef $::env(HANDOFF_SPEF)
set sdc $::env(HANDOFF_SDC)
set model $::env(HANDOFF_MODEL)
set_thread_count $::env(PNR_THREADS)

# libraries of the corner
# With several corners loaded, a fast view can carry the slow clock-to-output,
# so each session reads one corner only. The sequential cells come from the
# run-time copies that make writes.
set library_corner [dict get {slow SS typical TT fast FF} $corner]
set lib_dir $platform_dir/lib/NLDM
set macros {fakeram_256x64 fakeregfile_64x64 fakeram7_128x64}
set kit_libraries {}
foreach flavour {LVT SLVT} {
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    lappend kit_libraries $lib_dir/asap7sc7p5t_${group}_${flavour}_${library_corner}_nldm_$date.lib.gz
  }
  lappend kit_libraries $::env(HANDOFF_LIB_DIR)/asap7sc7p5t_SEQ_${flavour}_${library_corner}_nldm_220123.lib
}
foreach macro $macros {
  lappend kit_libraries $lib_dir/$macro.lib
}

foreach library $kit_libraries {
  read_liberty $library
}
read_db $::env(HANDOFF_LAYOUT)/6_final.odb
read_spef $spef

# The port budgets count from the reference pins that the hand-off SDC names.
read_sdc $sdc
set_propagated_clock [all_clocks]

# captures of one clock
# The view relates every input to the clock of its pin, whose uncertainty the
# top applies, so the setup arcs into the registers of a divided clock with a
# larger uncertainty are written again with that clock alone. The model
# writer ignores false paths to clocks and disabled cells, so the other trees
# are stopped by a constant on their first pin after the root net that feeds
# the gate.
if {[info exists ::env(HANDOFF_CAPTURE)] && $::env(HANDOFF_CAPTURE) ne ""} {
  set source [lindex [[get_clocks $::env(HANDOFF_CAPTURE)] sources] 0]
  set gate_pin [get_pins [get_full_name [get_cells -of_objects $source]]/CLK]
  set root_net [get_nets -of_objects $gate_pin]
  set stopped {}
  foreach pin [get_pins -of_objects $root_net -filter "direction == input"] {
    if {[get_full_name $pin] ne [get_full_name $gate_pin]} {
      set_case_analysis 0 $pin
      lappend stopped [get_full_name $pin]
    }
  }
  if {![llength $stopped]} {
    puts "FAIL: nothing to stop beside $::env(HANDOFF_CAPTURE)"
    exit 1
  }
  puts "captures of $::env(HANDOFF_CAPTURE): stopped [join $stopped {, }]"
}

report_worst_slack -max
report_worst_slack -min

# The library takes the configuration's name, and the cell stays adair_dpd.
write_timing_model -library_name $::env(HANDOFF_NAME)_${mode}_$corner -cell_name adair_dpd $model
