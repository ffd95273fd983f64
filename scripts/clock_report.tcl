# Clock insertion, skew and crossing arrivals of adair_dpd at one corner and mode
# Run as: LAYOUT_DEF=... CORNER=slow|fast MODE=func|shift openroad -threads 4 -exit -no_init scripts/clock_report.tcl

source [file join [file dirname [file normalize [info script]]] layout_session.tcl]

set report_file [session_setting REPORT_FILE ""]
set insertion_limits [dict create \
  clk_fs [session_setting LIMIT_INSERTION_FS 380] \
  clk_h [session_setting LIMIT_INSERTION_DIVIDED 450] \
  clk_q [session_setting LIMIT_INSERTION_DIVIDED 450]]
set skew_limit [session_setting LIMIT_SKEW 60]
set crossing_limit [session_setting LIMIT_CROSSING 60]

if {$mode eq "func"} {
  set domains {clk_fs clk_fs clk_h clk_h clk_q clk_q}
} else {
  # The copies of scan_clk at the gate outputs carry the same edge, so their
  # registers are one domain.
  set domains {scan_clk scan_clk scan_clk_h scan_clk scan_clk_q scan_clk}
}
set domain_names [lsort -unique [dict values $domains]]

# The clock gates' test enable is scan_mode, and a gate whose test enable is
# held at 1 passes no edge in the timer, so the copies at the gate outputs
# would start from zero latency. The constant is taken off scan_mode for the
# clock arrivals of shift mode, where clk_fs is no clock.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_mode]
}

set lines {}
set failures {}
proc say {text} {
  lappend ::lines $text
  puts $text
}
proc miss {text} {
  lappend ::failures $text
}

if {abs([sta::unit_scale time] - 1e-12) > 1e-15} {
  session_fail "the timer's time unit is not ps"
}

# clock pin arrivals
# Each arrival is the middle of the early and late rise arrival, so that the
# symmetric 5% derates of the constraints drop out. A pin gives its domain
# and arrival, "none" without a clock of the mode, or "mixed".
proc pin_arrival {pin} {
  set names {}
  foreach clock [get_property $pin clocks] {
    set clock [get_name $clock]
    if {[dict exists $::domains $clock]} {
      lappend names [dict get $::domains $clock]
    }
  }
  set names [lsort -unique $names]
  if {[llength $names] > 1} {
    return mixed
  }
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![llength $names] || ![string is double -strict $early] || ![string is double -strict $late]} {
    return none
  }
  return [list [lindex $names 0] [expr {($early + $late) / 2.0}]]
}

set arrival [dict create]
set domain_of [dict create]
set left_out [dict create none 0 mixed 0]
foreach pin [all_registers -clock_pins] {
  set instance [$pin instance]
  # clock gates are no sinks
  if {[string match ICG* [get_name [$instance cell]]]} continue
  set found [pin_arrival $pin]
  if {[llength $found] == 1} {
    dict incr left_out $found
    continue
  }
  set name [get_full_name $instance]
  dict set domain_of $name [lindex $found 0]
  dict set arrival $name [lindex $found 1]
}

# macro clock pins
# Some macros' Liberty has register groups and some has none, so every input
# pin of a macro that carries a clock of the mode is taken.
set macro_masters {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master isBlock]} {
      lappend macro_masters [$master getName]
    }
  }
}
set macro_pins {}
foreach instance [get_cells -hierarchical *] {
  if {[get_name [$instance cell]] ni $macro_masters} continue
  set name [get_full_name $instance]
  foreach pin [get_pins -of_objects $instance -filter "direction == input"] {
    set found [pin_arrival $pin]
    if {[llength $found] == 1} continue
    dict set domain_of $name [lindex $found 0]
    dict set arrival $name [lindex $found 1]
    lappend macro_pins $name
  }
}
set macro_pins [lsort -unique $macro_pins]

if {![dict size $arrival]} {
  session_fail "no register clock pin has an arrival"
}

# insertion and skew per domain
say [format "clock arrival, %s mode, %s corner, %s" $mode $corner $parasitics]
say [format "%-9s %-9s %6s %8s %8s %8s %8s %8s" domain sinks count min mean max skew limit]
set extremes {}
foreach domain $domain_names {
  foreach kind {registers macros} {
    set times {}
    set names {}
    dict for {name time} $arrival {
      if {[dict get $domain_of $name] ne $domain} continue
      if {($name in $macro_pins) != ($kind eq "macros")} continue
      lappend times $time
      lappend names $name
    }
    if {![llength $times]} {
      if {$kind eq "registers"} {
        miss "$domain has no register with a clock arrival"
      }
      continue
    }
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set limit "-"
    if {$kind eq "registers" && [dict exists $insertion_limits $domain]} {
      set limit [dict get $insertion_limits $domain]
      if {$high > $limit} {
        miss [format "%s insertion %.1f ps is over %s ps" $domain $high $limit]
      }
    }
    if {$kind eq "registers" && $high - $low > $skew_limit} {
      miss [format "%s skew %.1f ps is over %s ps" $domain [expr {$high - $low}] $skew_limit]
    }
    say [format "%-9s %-9s %6d %8.1f %8.1f %8.1f %8.1f %8s" $domain $kind [llength $times] \
      $low $mean $high [expr {$high - $low}] $limit]
    if {$kind eq "registers"} {
      lappend extremes [list $domain [lindex $names [lsearch -exact -real $times $low]] [lindex $names [lsearch -exact -real $times $high]]]
    }
  }
}
say [format "skew limit %s ps on registers, macros are not judged" $skew_limit]
foreach item $extremes {
  lassign $item domain earliest latest
  say [format "%-9s earliest %s, latest %s" $domain $earliest $latest]
}
if {[dict get $left_out none] || [dict get $left_out mixed]} {
  say "register clock pins left out: [dict get $left_out none] without a clock of the mode,\
    [dict get $left_out mixed] with several domains"
}

# crossing registers
# Every endpoint of an inter-clock path is traced back to its launching
# registers, so that each register pair counts once, whatever the logic between.
if {$mode eq "func"} {
  say ""
  say [format "%-7s %-7s %6s %6s %9s %9s %9s %8s" launch capture ends pairs "min diff" "max diff" worst limit]
  set clocks {clk_fs clk_h clk_q}
  foreach launch $clocks {
    foreach capture $clocks {
      if {$launch eq $capture} continue
      set ends [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] \
        -group_path_count 1000000 -endpoint_path_count 1 -path_delay max]
      set end_pins {}
      foreach path_end $ends {
        lappend end_pins [$path_end pin]
      }
      set pairs 0
      set low ""
      set high ""
      set worst_pair ""
      set end_count 0
      foreach end_pin $end_pins {
        if {[get_property $end_pin is_port]} continue
        set end_instance [get_full_name [$end_pin instance]]
        if {![dict exists $arrival $end_instance]} continue
        incr end_count
        set capture_time [dict get $arrival $end_instance]
        foreach start [get_fanin -to $end_pin -startpoints_only -only_cells -flat] {
          set start_name [get_full_name $start]
          if {![dict exists $domain_of $start_name] || [dict get $domain_of $start_name] ne $launch} continue
          set difference [expr {[dict get $arrival $start_name] - $capture_time}]
          incr pairs
          if {$low eq "" || $difference < $low} {
            set low $difference
          }
          if {$high eq "" || $difference > $high} {
            set high $difference
          }
          if {$worst_pair eq "" || abs($difference) > abs([lindex $worst_pair 0])} {
            set worst_pair [list $difference $start_name $end_instance]
          }
        }
      }
      if {!$pairs} {
        say [format "%-7s %-7s %6d %6d %9s %9s %9s %8s" $launch $capture $end_count 0 - - - $crossing_limit]
        continue
      }
      set worst [lindex $worst_pair 0]
      say [format "%-7s %-7s %6d %6d %9.1f %9.1f %9.1f %8s" $launch $capture $end_count $pairs \
        $low $high $worst $crossing_limit]
      if {abs($worst) > $crossing_limit} {
        miss [format "%s to %s arrival difference %.1f ps from %s to %s is over %s ps" \
          $launch $capture $worst [lindex $worst_pair 1] [lindex $worst_pair 2] $crossing_limit]
      }
    }
  }
  say "difference is launch minus capture arrival"
}

# verdict
foreach text $failures {
  say "FAIL: $text"
}
if {[llength $failures]} {
  say "clock report $mode $corner: [llength $failures] targets missed"
} else {
  say "clock report $mode $corner: targets met"
}
if {$report_file ne ""} {
  set file [open $report_file w]
  puts $file [join $lines \n]
  close $file
}
exit [expr {[llength $failures] ? 1 : 0}]
