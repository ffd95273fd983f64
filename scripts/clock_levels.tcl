# Clock trees of adair_dpd level by level, at one corner in func mode
# Run as: LAYOUT_DEF=... CORNER=slow|fast openroad -threads 2 -exit -no_init scripts/clock_levels.tcl

source [file join [file dirname [file normalize [info script]]] layout_session.tcl]

set report_file [session_setting REPORT_FILE ""]
if {$mode ne "func"} {
  session_fail "clock levels are measured in func mode only"
}
if {abs([sta::unit_scale time] - 1e-12) > 1e-15} {
  session_fail "the timer's time unit is not ps"
}

# clock structure
# The cell after the root mux names the domain. Balance buffers that follow a
# divider gate belong to its root cell, and the tree starts after them.
set root_mux u_clkgen.u_root_mux.u_mux
set root_patterns {clk_fs clk_fs_root* clk_h u_clkgen.u_gate_h.u_icg clk_q u_clkgen.u_gate_q.u_icg}
set domains [dict keys $root_patterns]
set levels {root_mux root_cell trunk branches leaves registers macro_gates}

# Each arrival is the middle of the early and late rise arrival, so that the
# symmetric 5% derates of the constraints drop out, as in the clock report.
proc pin_time {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late]} {
    return ""
  }
  return [expr {($early + $late) / 2.0}]
}

proc is_gate {instance} {
  string match ICG* [get_property $instance ref_name]
}

# walk towards the root
# A cell's parent drives its clock input: CLK of a gate, the only input of
# a buffer or inverter. Any other cell ends the walk, and so does the root mux.
set net_driver [dict create]
proc driver_cell {pin} {
  set net [get_nets -of_objects $pin]
  if {![llength $net]} {
    return ""
  }
  set key [get_full_name $net]
  if {![dict exists $::net_driver $key]} {
    set driver ""
    foreach candidate [get_pins -of_objects $net -filter "direction == output"] {
      set driver [$candidate instance]
    }
    dict set ::net_driver $key $driver
  }
  return [dict get $::net_driver $key]
}

proc clock_input {instance} {
  set inputs [get_pins -of_objects $instance -filter "direction == input"]
  if {[is_gate $instance]} {
    foreach pin $inputs {
      if {[get_property $pin lib_pin_name] eq "CLK"} {
        return $pin
      }
    }
    return ""
  }
  if {[llength $inputs] == 1} {
    return [lindex $inputs 0]
  }
  return ""
}

# The chain of a cell lists the cells from the root mux down to it, or is
# empty when the walk does not reach the mux. A cell is marked before its
# parent is walked, so a loop ends with an empty chain.
set chains [dict create]
set cell_of [dict create]
proc chain_of {instance depth} {
  set name [get_full_name $instance]
  if {[dict exists $::chains $name]} {
    return [dict get $::chains $name]
  }
  dict set ::cell_of $name $instance
  dict set ::chains $name {}
  set chain {}
  if {$name eq $::root_mux} {
    set chain [list $name]
  } elseif {$depth < 64} {
    set input [clock_input $instance]
    set driver [expr {$input eq "" ? "" : [driver_cell $input]}]
    if {$driver ne ""} {
      set upper [chain_of $driver [expr {$depth + 1}]]
      if {[llength $upper]} {
        set chain [concat $upper [list $name]]
      }
    }
  }
  dict set ::chains $name $chain
  return $chain
}

proc output_pin {name} {
  lindex [get_pins -of_objects [dict get $::cell_of $name] -filter "direction == output"] 0
}

# The timer's domain of a sink pin, "none" or "mixed".
proc timer_domain {pin} {
  set names {}
  foreach clock [get_property $pin clocks] {
    set clock_name [get_name $clock]
    if {$clock_name in $::domains} {
      lappend names $clock_name
    }
  }
  set names [lsort -unique $names]
  if {[llength $names] > 1} {
    return mixed
  }
  if {![llength $names]} {
    return none
  }
  return [lindex $names 0]
}

# sinks
# Register clock pins, without the clock gates and macros, and every macro
# input pin that carries a clock, since some macros' Liberty has no register
# groups.
set macro_masters {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master isBlock]} {
      lappend macro_masters [$master getName]
    }
  }
}
set sinks {}
foreach pin [all_registers -clock_pins] {
  set instance [$pin instance]
  if {[is_gate $instance] || [get_property $instance ref_name] in $macro_masters} continue
  lappend sinks registers $pin
}
foreach instance [get_cells -hierarchical *] {
  if {[get_property $instance ref_name] ni $macro_masters} continue
  foreach pin [get_pins -of_objects $instance -filter "direction == input"] {
    if {[llength [get_property $pin clocks]]} {
      lappend sinks macros $pin
    }
  }
}

# paths
# Every sink is walked back to the root mux. The tree buffers of a path are
# those between its root cell and its sink (the macro gate of a macro pin is
# not one of them). On a register path with k of them, the first is the
# trunk, the last the leaf and the k-2 between are branches, so a deeper path
# has more branches and a path of two buffers has none. A single buffer is a
# leaf with no trunk, and a register on the root cell's net has no tree.
set paths {}
set unrooted {}
set disagree {}
set left_out [dict create none 0 mixed 0]
foreach {kind pin} $sinks {
  set domain [timer_domain $pin]
  if {$domain in {none mixed}} {
    dict incr left_out $domain
    continue
  }
  set driver [driver_cell $pin]
  set chain [expr {$driver eq "" ? {} : [chain_of $driver 0]}]
  set walked ""
  if {[llength $chain] >= 2} {
    dict for {name pattern} $root_patterns {
      if {[string match $pattern [lindex $chain 1]]} {
        set walked $name
      }
    }
  }
  if {$walked eq ""} {
    lappend unrooted [get_full_name $pin]
    continue
  }
  if {$walked ne $domain} {
    lappend disagree "[get_full_name $pin] ($walked by its tree, $domain by the timer)"
    continue
  }
  set root_end 1
  while {$root_end + 1 < [llength $chain] && [string match ${domain}_root_delay_* [lindex $chain $root_end+1]]} {
    incr root_end
  }
  set tree [lrange $chain $root_end+1 end]
  set gate ""
  if {$kind eq "macros"} {
    set gate [lindex $tree end]
    if {$gate eq "" || ![is_gate [dict get $cell_of $gate]]} {
      lappend unrooted "[get_full_name $pin] (no clock gate before the macro)"
      continue
    }
    set tree [lrange $tree 0 end-1]
  }
  lappend paths [dict create kind $kind domain $domain pin $pin root [lrange $chain 1 $root_end] tree $tree gate $gate]
}

if {[llength $unrooted]} {
  session_fail "[llength $unrooted] sink pins do not reach $root_mux through a root cell, so the layout has\
    no clock tree as this report expects it, e.g. [join [lrange $unrooted 0 2] {, }]"
}
if {[llength $disagree]} {
  session_fail "[llength $disagree] sink pins sit on another domain's tree, e.g. [join [lrange $disagree 0 2] {, }]"
}

# levels of the cells
# Register paths set the level of each cell. A buffer that feeds macro gates
# alone is counted apart, and a cell that register paths put on two levels
# is counted on both.
set role [dict create]
foreach path $paths {
  if {[dict get $path kind] ne "registers"} continue
  set domain [dict get $path domain]
  set tree [dict get $path tree]
  dict set role [list $domain root_mux $root_mux] 1
  foreach name [dict get $path root] {
    dict set role [list $domain root_cell $name] 1
  }
  set count [llength $tree]
  if {$count >= 1} {
    dict set role [list $domain leaves [lindex $tree end]] 1
  }
  if {$count >= 2} {
    dict set role [list $domain trunk [lindex $tree 0]] 1
  }
  foreach name [lrange $tree 1 end-1] {
    dict set role [list $domain branches $name] 1
  }
}
set level_of [dict create]
foreach key [dict keys $role] {
  lassign $key domain level name
  dict lappend level_of $name $level
}
set two_levels [llength [lmap name [dict keys $level_of] {
  expr {[llength [lsort -unique [dict get $level_of $name]]] > 1 ? $name : [continue]}
}]]

# arrivals and delays
# The arrival of a level is taken at the output of its last cell on each
# path, and the delay it adds runs from the previous level's output to its
# own (wire and cells). The root mux counts from the clock source, the
# register row is the wire from the leaf, and a macro gate runs from its
# clock pin to the macro's.
set time_of [dict create]
proc cell_time {name} {
  if {![dict exists $::time_of $name]} {
    set time [pin_time [output_pin $name]]
    if {$time eq ""} {
      session_fail "the output of $name has no clock arrival"
    }
    dict set ::time_of $name $time
  }
  return [dict get $::time_of $name]
}

set ends [dict create]
set depths [dict create]
set tree_buffers [dict create]
set feeds [dict create]
set gate_in [dict create]
set macro_only [dict create]
set macro_rows [dict create]
foreach path $paths {
  set domain [dict get $path domain]
  set tree [dict get $path tree]
  set count [llength $tree]
  set root [dict get $path root]
  set chain_ends [list root_mux $root_mux root_cell [lindex $root end]]
  if {[dict get $path kind] eq "registers"} {
    dict incr tree_buffers [list $domain $count]
    if {$count >= 2} {
      lappend chain_ends trunk [lindex $tree 0]
    }
    if {$count >= 3} {
      lappend chain_ends branches [lindex $tree end-1]
    }
    if {$count >= 1} {
      lappend chain_ends leaves [lindex $tree end]
    }
    dict lappend depths [list $domain root_mux] 1
    dict lappend depths [list $domain root_cell] [llength $root]
    dict lappend depths [list $domain trunk] [expr {$count >= 2}]
    dict lappend depths [list $domain branches] [expr {max(0, $count - 2)}]
    dict lappend depths [list $domain leaves] [expr {$count >= 1}]
  } else {
    # The feed is the cell that drives the gate's clock pin.
    set feed [expr {$count ? [lindex $tree end] : [lindex $root end]}]
    if {[dict exists $level_of $feed]} {
      set feed_level [lindex [dict get $level_of $feed] 0]
    } else {
      set feed_level "feed-only"
      dict set macro_only [list $domain $feed] 1
    }
    dict incr feeds [list $domain $feed_level]
    set gate [dict get $path gate]
    set gate_pin [clock_input [dict get $cell_of $gate]]
    set gate_time [pin_time $gate_pin]
    set pin_time [pin_time [dict get $path pin]]
    if {$gate_time eq "" || $pin_time eq ""} {
      session_fail "macro gate $gate or its macro pin has no clock arrival"
    }
    dict lappend gate_in $domain $gate_time
    dict lappend macro_rows $domain [list $pin_time $gate $gate_time [expr {$pin_time - $gate_time}]]
    dict set ends [list $domain macro_gates [get_full_name [dict get $path pin]]] \
      [list $pin_time [expr {$pin_time - $gate_time}]]
  }
  set previous 0.0
  foreach {level name} $chain_ends {
    set time [cell_time $name]
    dict set ends [list $domain $level $name] [list $time [expr {$time - $previous}]]
    set previous $time
  }
  if {[dict get $path kind] eq "registers"} {
    set sink_time [pin_time [dict get $path pin]]
    if {$sink_time eq ""} {
      dict incr left_out none
      continue
    }
    dict set ends [list $domain registers [get_full_name [dict get $path pin]]] \
      [list $sink_time [expr {$sink_time - $previous}]]
  }
}

# fan-out and span
# Fan-out counts every load of the cell's output net, dummy loads and ports
# included. Span is the half perimeter of the box around the net's pins.
proc net_figures {name} {
  set net [sta::sta_to_db_net [get_nets -of_objects [output_pin $name]]]
  set loads [expr {[$net getITermCount] - 1 + [$net getBTermCount]}]
  set box [$net getTermBBox]
  return [list $loads [ord::dbu_to_microns [expr {[$box dx] + [$box dy]}]]]
}

proc range_text {values} {
  if {![llength $values]} {
    return "-"
  }
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  return [expr {$low == $high ? $low : "$low-$high"}]
}

proc number {value} {
  expr {$value eq "" ? "-" : [format %.1f $value]}
}

# report
set lines {}
proc say {text} {
  lappend ::lines $text
  puts $text
}

say [format "clock levels, %s mode, %s corner, %s" $mode $corner $parasitics]
foreach domain $domains {
  set register_count 0
  set macro_count 0
  foreach path $paths {
    if {[dict get $path domain] ne $domain} continue
    if {[dict get $path kind] eq "registers"} {
      incr register_count
    } else {
      incr macro_count
    }
  }
  if {!$register_count} {
    session_fail "$domain has no register on its tree"
  }
  set buffered 0
  dict for {key count} $tree_buffers {
    if {[lindex $key 0] eq $domain && [lindex $key 1] > 0} {
      incr buffered $count
    }
  }
  if {!$buffered} {
    session_fail "$domain has no tree buffer between its root cell and its registers, so the layout has no clock tree"
  }

  say ""
  say [format "domain %s registers %d macro_pins %d" $domain $register_count $macro_count]
  say [format "%-11s %6s %5s %8s %8s %8s %9s %9s %6s %8s" level cells depth arr_min arr_mean arr_max \
    delay_min delay_max fanout span_um]
  foreach level $levels {
    set times {}
    set delays {}
    dict for {key value} $ends {
      if {[lindex $key 0] ne $domain || [lindex $key 1] ne $level} continue
      lappend times [lindex $value 0]
      lappend delays [lindex $value 1]
    }
    set cells {}
    if {$level eq "registers"} {
      set cell_count [llength $times]
    } elseif {$level eq "macro_gates"} {
      foreach path $paths {
        if {[dict get $path domain] eq $domain && [dict get $path kind] eq "macros"} {
          lappend cells [dict get $path gate]
        }
      }
      set cells [lsort -unique $cells]
      set cell_count [llength $cells]
    } else {
      dict for {key value} $role {
        if {[lindex $key 0] eq $domain && [lindex $key 1] eq $level} {
          lappend cells [lindex $key 2]
        }
      }
      set cell_count [llength $cells]
    }
    set depth [expr {[dict exists $depths [list $domain $level]] ? [range_text [dict get $depths [list $domain $level]]] : "-"}]
    if {$level in {registers macro_gates}} {
      set depth "-"
    }
    set fanout ""
    set span ""
    foreach name $cells {
      lassign [net_figures $name] loads length
      set fanout [expr {$fanout eq "" ? $loads : max($fanout, $loads)}]
      set span [expr {$span eq "" ? $length : max($span, $length)}]
    }
    if {![llength $times]} {
      say [format "%-11s %6d %5s %8s %8s %8s %9s %9s %6s %8s" $level $cell_count $depth - - - - - \
        [expr {$fanout eq "" ? "-" : $fanout}] [number $span]]
      continue
    }
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    say [format "%-11s %6d %5s %8.1f %8.1f %8.1f %9.1f %9.1f %6s %8s" $level $cell_count $depth \
      [tcl::mathfunc::min {*}$times] $mean [tcl::mathfunc::max {*}$times] \
      [tcl::mathfunc::min {*}$delays] [tcl::mathfunc::max {*}$delays] \
      [expr {$fanout eq "" ? "-" : $fanout}] [number $span]]
  }

  set histogram {}
  foreach key [lsort -index 1 -integer [lmap key [dict keys $tree_buffers] {
      expr {[lindex $key 0] eq $domain ? $key : [continue]}}]] {
    lappend histogram "[lindex $key 1]:[dict get $tree_buffers $key]"
  }
  say "paths $domain [join $histogram { }]"
  set feed_text {}
  dict for {key count} $feeds {
    if {[lindex $key 0] eq $domain} {
      lappend feed_text "[lindex $key 1]:$count"
    }
  }
  if {[dict exists $gate_in $domain]} {
    set times [dict get $gate_in $domain]
    lappend feed_text [format "gate_in:%.1f-%.1f" [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
  }
  say "feeds $domain [expr {[llength $feed_text] ? [join $feed_text { }] : {-}}]"

  # latest macro pins
  if {[dict exists $macro_rows $domain]} {
    foreach row [lrange [lsort -real -decreasing -index 0 [dict get $macro_rows $domain]] 0 2] {
      lassign $row pin_time gate gate_time delay
      say [format "late %s %s gate_in %.1f delay %.1f pin %.1f" $domain $gate $gate_time $delay $pin_time]
    }
  }
}
say ""
set source_time ""
foreach pin [get_pins -of_objects [dict get $cell_of $root_mux] -filter "direction == input"] {
  if {[timer_domain $pin] eq "clk_fs"} {
    set source_time [pin_time $pin]
  }
}
say "root mux clock input: [number $source_time] ps after the source"
say "cells on two levels: $two_levels"
say "buffers feeding macro gates alone: [dict size $macro_only]"
say "sink pins left out: [dict get $left_out none] without a clock of the mode, [dict get $left_out mixed] with several domains"
say "clock levels $mode $corner: measured"

if {$report_file ne ""} {
  set file [open $report_file w]
  puts $file [join $lines \n]
  close $file
}
exit 0
