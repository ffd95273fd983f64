# Inter-clock endpoints of adair_dpd at one corner, as rows for the crossing report
# Run as: LAYOUT_DEF=... CORNER=slow|fast REPORT_FILE=rows.tsv openroad -threads 4 -exit -no_init scripts/crossing_report.tcl

set ::env(MODE) func
source [file join [file dirname [file normalize [info script]]] layout_session.tcl]

set report_file [session_setting REPORT_FILE ""]
if {$report_file eq ""} {
  session_fail "no REPORT_FILE for the rows"
}
set clocks {clk_fs clk_h clk_q rsp_clk}
foreach clock $clocks {
  if {![llength [get_clocks -quiet $clock]]} {
    session_fail "the constraints define no clock $clock"
  }
}

# Middle of the early and late clock arrival at an instance's clock pin, or
# empty for a port. The timer's own skew of a path leaves out a generated
# clock's source latency, so it is not used.
proc clock_arrival {pin} {
  if {[get_property $pin is_port]} {
    return ""
  }
  set instance [$pin instance]
  if {[info exists ::arrivals($instance)]} {
    return $::arrivals($instance)
  }
  set arrival ""
  foreach input [get_pins -of_objects $instance -filter "direction == input"] {
    if {![llength [get_property $input clocks]]} continue
    set early [get_property $input arrival_min_rise]
    set late [get_property $input arrival_max_rise]
    if {[string is double -strict $early] && [string is double -strict $late]} {
      set arrival [expr {($early + $late) / 2.0}]
      break
    }
  }
  set ::arrivals($instance) $arrival
  return $arrival
}

# worst path into each endpoint from each other clock
# Only names and numbers are kept from the path ends, because the next search
# or an arrival query can free them.
set paths {}
foreach launch $clocks {
  foreach capture $clocks {
    if {$launch eq $capture} continue
    foreach {check delay} {setup max hold min} {
      set ends [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] \
        -group_path_count 10000000 -endpoint_path_count 1 -path_delay $delay]
      set worst [dict create]
      foreach path_end $ends {
        set end_pin [$path_end pin]
        set end [get_full_name $end_pin]
        set slack [$path_end slack]
        if {[dict exists $worst $end] && [lindex [dict get $worst $end] 0] <= $slack} continue
        dict set worst $end [list $slack [[[$path_end path] start_path] pin] $end_pin]
      }
      dict for {end row} $worst {
        lappend paths [list $launch $capture $check {*}$row]
      }
      puts "$corner $launch to $capture $check: [dict size $worst] endpoints"
    }
  }
}

# rows
# Slack and skew are in ps. The skew is launch minus capture clock arrival and
# is blank where a port starts or ends the path. endpoint_slack is the
# endpoint's worst slack over every clock, its own included.
set file [open $report_file w]
puts $file [join {corner launch capture check slack skew endpoint_slack startpoint endpoint} \t]
foreach path $paths {
  lassign $path launch capture check slack start_pin end_pin
  set launch_time [clock_arrival $start_pin]
  set capture_time [clock_arrival $end_pin]
  set skew ""
  if {$launch_time ne "" && $capture_time ne ""} {
    set skew [format %.1f [expr {$launch_time - $capture_time + 0.0}]]
    if {$skew == 0} {
      set skew 0.0
    }
  }
  set endpoint_slack [get_property $end_pin [dict get {setup slack_max hold slack_min} $check]]
  if {[string is double -strict $endpoint_slack]} {
    set endpoint_slack [format %.1f $endpoint_slack]
  }
  puts $file [join [list $corner $launch $capture $check [format %.1f [expr {$slack * 1e12}]] $skew \
    $endpoint_slack [get_full_name $start_pin] [get_full_name $end_pin]] \t]
}
close $file
puts "crossing rows at $corner: [llength $paths], written to $report_file"
exit 0
