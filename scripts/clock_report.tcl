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
set slew_limit [session_setting LIMIT_SLEW 320]
set gate_delay_budget [session_setting BUDGET_MACRO_GATE 90]

if {$mode eq "func"} {
  set domains {clk_fs clk_fs clk_h clk_h clk_q clk_q}
} else {
  # The copies of scan_clk at the gate outputs carry the same edge, so their
  # registers are one domain.
  set domains {scan_clk scan_clk scan_clk_h scan_clk scan_clk_q scan_clk}
}
set domain_names [lsort -unique [dict values $domains]]

# Each macro gate's shift copy is named scan_gate_*, and carries the edge of
# scan_clk like the others.
proc clock_domain {clock} {
  if {[dict exists $::domains $clock]} {
    return [dict get $::domains $clock]
  }
  if {$::mode eq "shift" && [string match scan_gate_* $clock]} {
    return scan_clk
  }
  return ""
}

# The clock gates' test enable is scan_mode, and a gate whose test enable is
# held at 1 passes no edge in the timer, so the copies at the gate outputs
# would start from zero latency. The constant is taken off scan_mode for the
# clock arrivals of shift mode, where clk_fs is no clock.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_mode]
}

# Each copy of scan_clk at a gate output counts its latency up to the gate's
# clock pin and leaves the gate's own delay out, so the pins behind a gate
# would read about 40 ps early at SS. With the copies taken away, scan_clk
# itself reaches every pin through the open gates.
if {$mode eq "shift"} {
  delete_generated_clock [get_clocks {scan_rsp_clk scan_clk_h scan_clk_q scan_gate_*}]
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
    set domain [clock_domain [get_name $clock]]
    if {$domain ne ""} {
      lappend names $domain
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
# Registers and macro clock pins are listed apart. Skew is judged on every
# pair of sinks that a path can join: register to register, and register to
# macro pin. No path runs from one macro to another.
say [format "clock arrival, %s mode, %s corner, %s" $mode $corner $parasitics]
say [format "%-9s %-9s %6s %8s %8s %8s %8s %8s" domain sinks count min mean max skew limit]
set extremes {}
set register_window [dict create]
foreach domain $domain_names {
  set window [dict create]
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
    dict set window $kind [list $low $mean $high \
      [lindex $names [lsearch -exact -real $times $low]] [lindex $names [lsearch -exact -real $times $high]]]
    set limit "-"
    if {[dict exists $insertion_limits $domain]} {
      set limit [dict get $insertion_limits $domain]
      if {$high > $limit} {
        miss [format "%s insertion %.1f ps at the %s is over %s ps" $domain $high $kind $limit]
      }
    }
    say [format "%-9s %-9s %6d %8.1f %8.1f %8.1f %8.1f %8s" $domain $kind [llength $times] \
      $low $mean $high [expr {$high - $low}] $limit]
  }
  if {![dict exists $window registers]} continue
  lassign [dict get $window registers] low mean high earliest latest
  dict set register_window $domain [list $low $mean $high]
  set skew [expr {$high - $low}]
  set pair [list $earliest $latest]
  # In shift the divided domains merge into one, and a clk_q register and a
  # clk_h macro share no path, so macro pins are judged in func alone.
  if {[dict exists $window macros] && $mode eq "func"} {
    lassign [dict get $window macros] macro_low macro_mean macro_high macro_earliest macro_latest
    if {$macro_high - $low > $skew} {
      set skew [expr {$macro_high - $low}]
      set pair [list $earliest $macro_latest]
    }
    if {$high - $macro_low > $skew} {
      set skew [expr {$high - $macro_low}]
      set pair [list $macro_earliest $latest]
    }
  }
  say [format "%-9s %-9s %6s %8s %8s %8s %8.1f %8s" $domain pairs - - - - $skew $skew_limit]
  if {$skew > $skew_limit} {
    miss [format "%s skew %.1f ps from %s to %s is over %s ps" $domain $skew {*}$pair $skew_limit]
  }
  lappend extremes [list $domain {*}$pair]
}
say [format "skew limit %s ps on register pairs, and in func on register and macro pin pairs" $skew_limit]
foreach item $extremes {
  lassign $item domain earliest latest
  say [format "%-9s skew from %s to %s" $domain $earliest $latest]
}
if {[dict get $left_out none] || [dict get $left_out mixed]} {
  say "register clock pins left out: [dict get $left_out none] without a clock of the mode,\
    [dict get $left_out mixed] with several domains"
}

# clock gates and clock-pin slew
# Each macro gate is listed with the arrival at its clock pin, its delay to
# the macro's clock pin and the slew there. The slew limit is the kit's
# maximum transition, and holds at every register, gate and macro clock pin.
proc pin_slew {pin} {
  set slew 0.0
  foreach property {slew_max_rise slew_max_fall} {
    set value [get_property $pin $property]
    if {![string is double -strict $value]} {
      return ""
    }
    set slew [expr {max($slew, $value)}]
  }
  return $slew
}

proc pin_mean_arrival {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late]} {
    return ""
  }
  return [expr {($early + $late) / 2.0}]
}

set worst_slew 0.0
set worst_slew_pin ""
set slew_unknown 0
foreach pin [all_registers -clock_pins] {
  set slew [pin_slew $pin]
  if {$slew eq ""} {
    incr slew_unknown
    continue
  }
  if {$slew > $worst_slew} {
    set worst_slew $slew
    set worst_slew_pin [get_full_name $pin]
  }
}
if {$slew_unknown} {
  miss "$slew_unknown register clock pins have no slew"
}

set gate_rows {}
foreach gate [get_cells -filter "ref_name =~ ICG*" *] {
  set name [get_full_name $gate]
  set clock_pin [get_pins $name/CLK]
  set output_pin [get_pins $name/GCLK]
  set loads [get_pins -of_objects [get_nets -of_objects $output_pin] -filter "direction == input"]
  set macro_loads {}
  foreach load $loads {
    if {[get_name [[$load instance] cell]] in $macro_masters} {
      lappend macro_loads $load
    }
  }
  if {![llength $macro_loads]} continue
  set gate_in [pin_mean_arrival $clock_pin]
  if {$gate_in eq ""} {
    miss "clock gate $name has no clock arrival"
    continue
  }
  set pin_time ""
  set pin_slew_worst 0.0
  foreach load $macro_loads {
    set time [pin_mean_arrival $load]
    set slew [pin_slew $load]
    if {$time eq "" || $slew eq ""} {
      miss "macro clock pin [get_full_name $load] has no arrival or slew"
      continue
    }
    set pin_time [expr {$pin_time eq "" ? $time : max($pin_time, $time)}]
    set pin_slew_worst [expr {max($pin_slew_worst, $slew)}]
    if {$slew > $worst_slew} {
      set worst_slew $slew
      set worst_slew_pin [get_full_name $load]
    }
  }
  if {$pin_time eq ""} continue
  set domain [lindex [pin_arrival [lindex $macro_loads 0]] 0]
  lappend gate_rows [list $name $domain [get_name [$gate cell]] $gate_in [expr {$pin_time - $gate_in}] $pin_time $pin_slew_worst]
  if {$pin_time - $gate_in > $gate_delay_budget} {
    miss [format "macro gate %s takes %.1f ps to its macro, over its budget of %s ps" $name [expr {$pin_time - $gate_in}] $gate_delay_budget]
  }
}
if {$worst_slew > $slew_limit} {
  miss [format "clock-pin slew %.1f ps at %s is over %s ps" $worst_slew $worst_slew_pin $slew_limit]
}

say ""
say [format "macro clock gates: %d" [llength $gate_rows]]
say [format "%-48s %-9s %-18s %8s %8s %8s %8s" gate domain cell "gate in" delay "pin" slew]
foreach row [lsort -index 0 $gate_rows] {
  say [format "%-48s %-9s %-18s %8.1f %8.1f %8.1f %8.1f" {*}$row]
}

# budget of each level, from the register window of each domain
say ""
say [format "%-9s %-34s %10s %18s" domain level budget built]
foreach domain $domain_names {
  set rows [lsearch -all -inline -index 1 $gate_rows $domain]
  if {![llength $rows] || ![dict exists $register_window $domain]} continue
  lassign [dict get $register_window $domain] low mean high
  set gate_in [lmap row $rows { lindex $row 3 }]
  set delays [lmap row $rows { lindex $row 4 }]
  set pins [lmap row $rows { lindex $row 5 }]
  set insertion [expr {[dict exists $insertion_limits $domain] ? [dict get $insertion_limits $domain] : "-"}]
  say [format "%-9s %-34s %10s %8.1f to %6.1f" $domain "register clock pins" "<= $insertion" $low $high]
  say [format "%-9s %-34s %10s %8.1f to %6.1f" $domain "macro gate clock pins" "<= [format %.1f $low]" \
    [tcl::mathfunc::min {*}$gate_in] [tcl::mathfunc::max {*}$gate_in]]
  say [format "%-9s %-34s %10s %8.1f to %6.1f" $domain "macro gate delay" "<= $gate_delay_budget" \
    [tcl::mathfunc::min {*}$delays] [tcl::mathfunc::max {*}$delays]]
  say [format "%-9s %-34s %10s %8.1f to %6.1f" $domain "macro clock pins" \
    [format "%.0f-%.0f" [expr {$high - $skew_limit}] [expr {$low + $skew_limit}]] \
    [tcl::mathfunc::min {*}$pins] [tcl::mathfunc::max {*}$pins]]
}
say [format "worst clock-pin slew %.1f ps at %s, limit %s ps" $worst_slew $worst_slew_pin $slew_limit]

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
