# Extraction of the final layout of adair_dpd for the hand-off SPEF

set layout $::env(HANDOFF_LAYOUT)
set platform_dir $::env(PLATFORM_DIR)
set spef $::env(HANDOFF_SPEF)
set_thread_count $::env(HANDOFF_THREADS)

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach lef {asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_SL_1x_220121a fakeram_256x64 fakeregfile_64x64 fakeram7_128x64} {
  read_lef $platform_dir/lef/$lef.lef
}
read_def $layout/6_final.def

# The technology LEF gives the cuts no resistance, so the values of the
# platform's setRC.tcl (kilohms there) are put on the cut layers first.
set tech [ord::get_db_tech]
set file [open $platform_dir/setRC.tcl]
foreach line [split [read $file] \n] {
  if {[regexp {set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> via kilohms]} {
    [$tech findLayer $via] setResistance [expr {$kilohms * 1000.0}]
  }
}
close $file

# The platform's rules hold a single model, so every corner takes model 0.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $spef
