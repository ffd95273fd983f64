# Inter-clock path groups of adair_dpd at one corner, as rows for the hand-off crossing report
# Run as: LAYOUT_DEF=... CORNER=slow|fast REPORT_FILE=rows.tsv openroad -threads 4 -exit -no_init scripts/crossing_report.tcl

set ::env(MODE) func
source [file join [file dirname [file normalize [info script]]] layout_session.tcl]

set report_file [session_setting REPORT_FILE ""]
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
  foreach input [get_pins -of_objects [$pin instance] -filter "direction == input"] {
    if {![llength [get_property $input clocks]]} continue
    set early [get_property $input arrival_min_rise]
    set late [get_property $input arrival_max_rise]
    if {[string is double -strict $early] && [string is double -strict $late]} {
      return [expr {($early + $late) / 2.0}]
    }
  }
  return ""
}

# worst path of each clock pair
# Slack and skew are in ps. The skew is launch minus capture clock arrival on
# the worst path, and is blank where a port starts or ends it.
set rows {}
foreach launch $clocks {
  foreach capture $clocks {
    if {$launch eq $capture} continue
    foreach {check delay} {setup max hold min} {
      set ends [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] \
        -group_path_count 1000000 -endpoint_path_count 1 -path_delay $delay]
      if {![llength $ends]} continue
      set pins {}
      set worst ""
      foreach path_end $ends {
        lappend pins [get_full_name [$path_end pin]]
        if {$worst eq "" || [$path_end slack] < [$worst slack]} {
          set worst $path_end
        }
      }
      # Pins first, because an arrival query can free the path ends.
      set start_pin [[[$worst path] start_path] pin]
      set end_pin [$worst pin]
      set slack [expr {[$worst slack] * 1e12}]
      set start [get_full_name $start_pin]
      set end [get_full_name $end_pin]
      set launch_time [clock_arrival $start_pin]
      set capture_time [clock_arrival $end_pin]
      set skew ""
      if {$launch_time ne "" && $capture_time ne ""} {
        set skew [format %.1f [expr {$launch_time - $capture_time + 0.0}]]
        if {$skew == 0} {
          set skew 0.0
        }
      }
      lappend rows [list $corner $launch $capture $check [llength [lsort -unique $pins]] \
        [format %.1f $slack] $skew $start $end]
    }
  }
}

if {$report_file eq ""} {
  session_fail "no REPORT_FILE for the rows"
}
set file [open $report_file w]
puts $file [join {corner launch capture check endpoints slack skew startpoint endpoint} \t]
foreach row $rows {
  puts $file [join $row \t]
}
close $file
puts "crossing rows at $corner: [llength $rows], written to $report_file"
exit 0
