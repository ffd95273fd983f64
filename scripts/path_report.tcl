# Worst paths of adair_dpd by clock, clock pair, port interface and clock gate enable, at one mode and corner
# Run as: LAYOUT_DEF=... SPEF_FILE=... CORNER=slow|fast MODE=func|shift REPORT_FILE=rows.tsv openroad -threads 4 -exit -no_init scripts/path_report.tcl

source [file join [file dirname [file normalize [info script]]] layout_session.tcl]

set report_file [session_setting REPORT_FILE ""]
if {$report_file eq ""} {
  session_fail "no REPORT_FILE for the rows"
}
if {[session_setting SPEF_FILE ""] eq ""} {
  session_fail "no SPEF_FILE, the report times the sign-off's own parasitics"
}

# checks as the sign-off times them
set_operating_conditions -analysis_type on_chip_variation
set ::sta_recovery_removal_checks_enabled 1
set ::sta_gated_clock_checks_enabled 1

# setup at the slow corner, hold at the fast one
set check [dict get {slow setup fast hold} $corner]
set delay [dict get {setup max hold min} $check]

set clocks [lmap clock [all_clocks] { get_name $clock }]
set expected [dict get {func {clk_fs clk_h clk_q rsp_clk} shift {scan_clk scan_clk_h scan_clk_q scan_rsp_clk}} $mode]
foreach clock $expected {
  if {$clock ni $clocks} {
    session_fail "the constraints of $mode define no clock $clock"
  }
}

# port interfaces
# Inputs count to registers and outputs from them. rst_n has a max_delay bound
# and no hold check.
set interfaces {
  smp_ in {smp_data[*] smp_valid smp_tag}
  fb_ in {fb_data[*] fb_valid}
  rsp_ in {rsp_ready}
  scan_ in {scan_en scan_in[*]}
  rst_n in {rst_n}
  dac_ out {dac_data[*] dac_valid}
  rsp_ out {rsp_data[*] rsp_valid}
  scan_ out {scan_out[*]}
}

# Middle of the early and late rise arrival at the clock input of the
# instance that owns the pin, or empty for a port.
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

proc pin_kind {pin} {
  if {[get_property $pin is_port]} {
    return port
  }
  if {[get_property [$pin instance] is_macro]} {
    return macro
  }
  return register
}

proc worst_of {ends} {
  set worst ""
  foreach path_end $ends {
    if {$worst eq "" || [$path_end slack] < [$worst slack]} {
      set worst $path_end
    }
  }
  return $worst
}

# Facts of a path end, read before any arrival query, because such a query
# can free the path ends of the last search. The data path runs from the
# launch clock pin (or the input port) to the endpoint. An arc from a driver
# to a load pin is wire delay, an arc inside an instance is cell delay.
proc path_facts {group path_end} {
  set start_pin [get_property $path_end startpoint]
  set end_pin [get_property $path_end endpoint]
  set launch [get_property $path_end startpoint_clock]
  set capture [get_property $path_end endpoint_clock]
  set launch [expr {$launch in {NULL ""} ? "-" : [get_name $launch]}]
  set capture [expr {$capture in {NULL ""} ? "-" : [get_name $capture]}]
  set kind check
  if {[$path_end is_path_delay]} {
    set kind max_delay
  } elseif {[$path_end is_gated_clock] || [get_full_name $end_pin] in $::gate_enable_names} {
    set kind gating
  }
  set points [get_property $path_end points]
  if {[llength $points] < 2} {
    session_fail "path to [get_full_name $end_pin] has [llength $points] points"
  }
  set pins {}
  set arrivals {}
  foreach point $points {
    lappend pins [get_property $point pin]
    lappend arrivals [get_property $point arrival]
  }
  return [dict create group $group start_pin $start_pin end_pin $end_pin launch $launch capture $capture \
    kind $kind slack [get_property $path_end slack] pins $pins arrivals $arrivals]
}

# Clock pin arrival of the instance that owns the pin, late for setup and
# early for hold.
proc launch_arrival {pin} {
  set property [dict get {max arrival_max_rise min arrival_min_rise} $::delay]
  foreach input [get_pins -of_objects [$pin instance] -filter "direction == input"] {
    if {![llength [get_property $input clocks]]} continue
    set time [get_property $input $property]
    if {[string is double -strict $time]} {
      return $time
    }
  }
  return ""
}

proc facts_row {facts} {
  dict with facts {}
  set depth {}
  set adders 0
  set wire 0.0
  set previous_time [lindex $arrivals 0]
  foreach pin [lrange $pins 1 end] time [lrange $arrivals 1 end] {
    set direction [get_property $pin direction]
    if {[get_property $pin is_port] ? $direction eq "output" : $direction eq "input"} {
      set wire [expr {$wire + $time - $previous_time}]
    } else {
      set instance [$pin instance]
      set name [get_full_name $instance]
      if {$name ni $depth} {
        lappend depth $name
        if {[regexp {^(FA|HA|MAJ)} [get_name [$instance cell]]]} {
          incr adders
        }
      }
    }
    set previous_time $time
  }

  # The launch edge can be a later one of its clock, so the clock-to-output
  # delay is taken modulo the launch clock period.
  set data [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]
  if {![get_property $start_pin is_port]} {
    set clock_time [launch_arrival $start_pin]
    if {$clock_time eq "" || $launch eq "-"} {
      session_fail "no launch clock arrival at [get_full_name $start_pin]"
    }
    set period [get_property [get_clocks $launch] period]
    set clock_to_output [expr {fmod([lindex $arrivals 0] - $clock_time, $period)}]
    if {$clock_to_output < 0} {
      set clock_to_output [expr {$clock_to_output + $period}]
    }
    set data [expr {$data + $clock_to_output}]
  }

  set launch_time [clock_arrival $start_pin]
  set capture_time [clock_arrival $end_pin]
  set skew ""
  if {$launch_time ne "" && $capture_time ne ""} {
    set skew [format %.1f [expr {$launch_time - $capture_time + 0.0}]]
  }
  return [list $::mode $::corner $::check $group $launch $capture [format %.3f $slack] \
    [format %.1f $data] [llength $depth] [format %.1f $wire] $adders $skew \
    [pin_kind $start_pin] [pin_kind $end_pin] $kind [get_full_name $start_pin] [get_full_name $end_pin]]
}

# clock gate enables
# The timer takes the gate's ENA arcs as plain setup and hold checks against
# CLK, so their path ends have the roles setup and hold and fall into the
# capture clock's path group. Its gated clock group holds only the checks it
# infers on logic gates, and none here, so the enables are found by pin. A
# gate whose output drives a macro pin gates that SRAM's clock, every other
# one is a divider gate. The macros are told by master, because the timer's
# is_macro is 0 on them.
set gate_enables {divider {} macro {}}
set gate_enable_names {}
foreach gate [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
  set enable [get_pins -of_objects $gate -filter "name == ENA"]
  set output [get_pins -of_objects $gate -filter "name == GCLK"]
  if {[llength $enable] != 1 || [llength $output] != 1} {
    session_fail "clock gate [get_full_name $gate] lacks its ENA or GCLK pin"
  }
  set role divider
  foreach load [get_pins -quiet -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
    if {[get_property [$load instance] ref_name] in $macro_masters} {
      set role macro
    }
  }
  dict lappend gate_enables $role $enable
  lappend gate_enable_names [get_full_name $enable]
}

set gate_file [file rootname $report_file].gates.txt
set file [open $gate_file w]
dict for {role enables} $gate_enables {
  if {![llength $enables]} {
    session_fail "the layout has no $role clock gate"
  }
  foreach enable $enables {
    puts $file "gate enable $role\t[get_full_name $enable]"
  }
}
close $file

set rows {}

# timer's own path groups, for the comparison with the sign-off
set group_facts {}
foreach path_end [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
  if {[$path_end is_path_delay]} {
    set name "path delay"
  } elseif {[$path_end is_gated_clock]} {
    set name "gated clock"
  } else {
    set name [get_name [$path_end target_clk]]
  }
  lappend group_facts [path_facts "timer group $name" $path_end]
}
foreach facts $group_facts {
  lappend rows [facts_row $facts]
}

# register paths of each clock and each clock pair
# Port paths are left to the interface rows. The worst few hundred ends of a
# pair hold its worst register path, unless ports fill them, in which case
# every end is searched.
proc register_worst {launch capture} {
  foreach count {300 10000000} {
    set internal {}
    foreach path_end [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] \
                        -path_delay $::delay -group_path_count $count -endpoint_path_count 1] {
      if {[get_property [get_property $path_end startpoint] is_port]} continue
      if {[get_property [get_property $path_end endpoint] is_port]} continue
      lappend internal $path_end
    }
    set found [worst_of $internal]
    if {$found ne ""} {
      return $found
    }
  }
  return ""
}

set pairs {}
foreach clock $clocks {
  lappend pairs $clock $clock
}
foreach launch $clocks {
  foreach capture $clocks {
    if {$launch ne $capture} {
      lappend pairs $launch $capture
    }
  }
}
foreach {launch capture} $pairs {
  set group [expr {$launch eq $capture ? "clock $launch" : "crossing $launch>$capture"}]
  set found [register_worst $launch $capture]
  if {$found eq ""} {
    lappend rows [list $mode $corner $check $group $launch $capture - - - - - - - - none - -]
  } else {
    lappend rows [facts_row [path_facts $group $found]]
  }
}

# port interfaces
foreach {interface direction patterns} $interfaces {
  set ports [get_ports -quiet $patterns]
  if {![llength $ports]} {
    session_fail "no port matches $patterns"
  }
  set side [expr {$direction eq "in" ? "-from" : "-to"}]
  set found [worst_of [find_timing_paths $side $ports -path_delay $delay -group_path_count 1 -endpoint_path_count 1]]
  set group [expr {$direction eq "in" ? "input $interface" : "output $interface"}]
  if {$found eq ""} {
    lappend rows [list $mode $corner $check $group - - - - - - - - - - none - -]
    continue
  }
  lappend rows [facts_row [path_facts $group $found]]
}

# worst enable path of each kind of clock gate
dict for {role enables} $gate_enables {
  set group "gate enable $role"
  set found [worst_of [find_timing_paths -to $enables -path_delay $delay -group_path_count 1 -endpoint_path_count 1]]
  if {$found eq ""} {
    lappend rows [list $mode $corner $check $group - - - - - - - - - - none - -]
  } else {
    lappend rows [facts_row [path_facts $group $found]]
  }
}

set file [open $report_file w]
puts $file [join {mode corner check group launch capture slack data depth wire adders skew start_kind end_kind kind \
  startpoint endpoint} \t]
foreach row $rows {
  puts $file [join $row \t]
}
close $file
puts "path rows of $mode at $corner: [llength $rows], written to $report_file"
exit 0
