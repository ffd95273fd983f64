# Reads one Liberty view back in a plain session, as the cell of a small top, and times its ports

source [file dirname [info script]]/port_slacks.tcl
set platform_dir $::env(PLATFORM_DIR)
set corner $::env(HANDOFF_CORNER)
set view $::env(HANDOFF_VIEW)
set out $::env(HANDOFF_OUT)

proc handoff_fail {text} {
  puts "FAIL: $text"
  exit 1
}

# The abstract gives the cell its pins, the view their timing.
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
read_lef $::env(HANDOFF_ABSTRACT)

# The budgets' driving cell comes from the kit's library of the corner.
set library_corner [dict get {slow SS typical TT fast FF} $corner]
read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_LVT_${library_corner}_nldm_220122.lib.gz
utl::teeStringBegin
set failed [catch {read_liberty $view} message]
set printed [utl::teeStringEnd]
if {$failed || [regexp -line {^\[?(WARNING|ERROR)} $printed]} {
  handoff_fail "$view: $message $printed"
}

read_verilog $::env(HANDOFF_WRAPPER)
link_design adair_dpd_wrapper
utl::teeStringBegin
set failed [catch {read_sdc $::env(HANDOFF_WRAPPER_SDC)} message]
set printed [utl::teeStringEnd]
if {$failed || [regexp -line {^\[?(WARNING|ERROR)} $printed]} {
  handoff_fail "$::env(HANDOFF_WRAPPER_SDC): $message $printed"
}
set_propagated_clock [all_clocks]

set file [open $out w]
puts $file "view\t$view"
puts $file "worst\tsetup\t[format %.3f [sta::time_sta_ui [sta::worst_slack_cmd max]]]"
puts $file "worst\thold\t[format %.3f [sta::time_sta_ui [sta::worst_slack_cmd min]]]"
handoff_port_slacks $file
close $file
puts "view_check: $view read, [file tail $out] written"
