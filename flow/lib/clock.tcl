# Clock tree helpers: macro clock gates, the root buffer, tree reports

proc pin_net {pin_name} {
  set pin [get_pins $pin_name]
  if {![llength $pin]} {
    error "no pin $pin_name"
  }
  get_nets -of_objects $pin
}

proc db_net {sta_net} {
  [ord::get_db_block] findNet [get_full_name $sta_net]
}

# The clock gates of the macros: a {gate, macro, pin} triple for every
# integrated clock gate whose output reaches one clock pin of one macro and
# nothing else. Fails on a macro clock pin that no such gate drives.
proc macro_gates {} {
  set triples {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      set pin_name [[$iterm getMTerm] getName]
      if {$pin_name ni {clk rclk wclk}} continue
      set net [$iterm getNet]
      set driver ""
      if {$net ne "NULL"} {
        foreach other [$net getITerms] {
          if {[$other isOutputSignal]} {
            set driver [$other getInst]
          }
        }
      }
      if {$driver eq "" || ![string match ICG* [[$driver getMaster] getName]]} {
        error "clock pin $pin_name of [$inst getName] is not driven by a clock gate"
      }
      if {[llength [$net getITerms]] != 2} {
        error "the gate of [$inst getName]/$pin_name drives other pins too"
      }
      lappend triples [list $driver $inst $iterm]
    }
  }
  return $triples
}

# Takes the clock pin of each macro gate off its net and returns
# {iterm net} pairs, so that the tree builder sees the registers alone.
proc disconnect_macro_gates {triples} {
  set taken {}
  foreach pair $triples {
    set iterm [[lindex $pair 0] findITerm CLK]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      error "clock gate [[lindex $pair 0] getName] has no clock"
    }
    $iterm disconnect
    lappend taken [list $iterm $net]
  }
  return $taken
}

# Follows a register's clock net back through tree buffers to the net it
# started from; returns 1 if that is the given root net.
proc behind_root {net root} {
  for {set depth 0} {$depth < 32} {incr depth} {
    if {$net eq $root} {
      return 1
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return 0
    }
    set input ""
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set input [$iterm getNet]
      }
    }
    if {$input eq ""} {
      return 0
    }
    set net $input
  }
  return 0
}

# Each macro clock gate takes the place of a leaf buffer beside the macro:
# it is fed from the tree of the nearest register of its own clock, the given
# number of levels above that register's clock net, and it is sized for one
# macro clock pin. Two levels up, the gates of a region piled onto one
# middle-level buffer, whose 215 ps edge slowed its registers by 100 ps. A clock pin inside a channel, where no
# cell may stand, is fed from the channel's mouth: the gate stands just
# outside the macro's edge that faces the core, in line with the pin, and the
# detailed placer moves it to the nearest free site there.
proc hang_macro_gates {triples taken gate_master levels core_box} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $gate_master]
  if {$master eq "NULL"} {
    error "no master $gate_master"
  }
  lassign $core_box core_x1 core_y1 core_x2 core_y2
  set registers {}
  foreach inst [$block getInsts] {
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
    if {[string match ICG* [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    lappend registers [list $x $y [$clock getNet]]
  }
  set roots [dict create]
  foreach item $taken {
    lassign $item iterm root
    dict set roots [[$iterm getInst] getName] [list $iterm $root]
  }
  set margin [ord::microns_to_dbu 1.0]
  set count 0
  foreach triple $triples {
    lassign $triple gate macro macro_pin
    lassign [dict get $roots [$gate getName]] iterm root
    # the macro's clock pin, and the point outside the macro nearest to it
    set pin_box [$macro_pin getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set box [$macro getBBox]
    set x [expr {$pin_x - [$box xMin] < [$box xMax] - $pin_x ? [$box xMin] - $margin : [$box xMax] + $margin}]
    set below [expr {[$box yMin] - $margin}]
    set above [expr {[$box yMax] + $margin}]
    set candidates {}
    if {$below > $core_y1} {
      lappend candidates [list [expr {abs($pin_y - $below)}] $below]
    }
    if {$above < $core_y2} {
      lappend candidates [list [expr {abs($pin_y - $above)}] $above]
    }
    set y [lindex [lsort -real -index 0 $candidates] 0 1]
    set x [expr {max($core_x1, min($core_x2 - [$master getWidth], $x))}]
    # the feed: the net above the nearest register's leaf buffer
    set best ""
    set best_distance 0
    foreach register $registers {
      lassign $register register_x register_y net
      set distance [expr {abs($register_x - $x) + abs($register_y - $y)}]
      if {$best ne "" && $distance >= $best_distance} continue
      if {![behind_root $net $root]} continue
      set best $net
      set best_distance $distance
    }
    set feed [expr {$best eq "" ? $root : $best}]
    for {set level 0} {$level < $levels} {incr level} {
      set above [net_above $feed]
      if {$above eq ""} break
      set feed $above
    }
    $gate swapMaster $master
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    $iterm connect $feed
    incr count
  }
  return $count
}

# The input net of the buffer that drives a net, or "" if no buffer drives it.
proc net_above {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set driver [$iterm getInst]
    if {![string match BUF* [[$driver getMaster] getName]]} {
      return ""
    }
    return [[$driver findITerm A] getNet]
  }
  return ""
}

# Mean late rise arrival, in ps, at the clock pins of the registers whose
# only clock is the given one (macros and clock gates left out).
proc mean_register_arrival {clock} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock_pins] {
    if {[string match ICG* [get_property [$pin instance] ref_name]]} continue
    set clocks [lmap item [get_property $pin clocks] { get_name $item }]
    if {$clocks ne [list $clock]} continue
    set time [get_property $pin arrival_max_rise]
    if {![string is double -strict $time]} continue
    set sum [expr {$sum + $time}]
    incr count
  }
  if {!$count} {
    error "no register of $clock has a clock arrival"
  }
  return [expr {$sum / $count}]
}

# The tree builder builds the clk_fs tree and the two divided trees apart
# and does not balance them: one more level on one tree puts its registers
# about 20 ps later than the others', and crossing registers then see the
# difference. Each divided tree that starts earlier than the clk_fs tree by
# more than the threshold gets a buffer at its root, after its gate, until
# it no longer does, at most three. Returns one line per divided clock.
proc balance_divided_trees {reference divided_pins buffer_master threshold} {
  set lines {}
  foreach {clock gate_pin} $divided_pins {
    set added 0
    set gaps {}
    for {set round 0} {$round <= 3} {incr round} {
      set gap [expr {[mean_register_arrival $reference] - [mean_register_arrival $clock]}]
      lappend gaps [format %.1f $gap]
      if {$gap <= $threshold || $round == 3} break
      set net [get_nets -of_objects [get_pins $gate_pin]]
      set loads [get_pins -of_objects $net -filter "direction == input"]
      insert_buffer -buffer_cell $buffer_master -load_pins $loads \
        -buffer_name ${clock}_root_delay_$round -net_name ${clock}_root_net_$round
      incr added
      estimate_parasitics -placement
    }
    lappend lines [format "%s: %d root buffers, mean arrival %s ps before %s" $clock $added \
      [join $gaps " -> "] $reference]
  }
  return $lines
}

# Late rise arrival at the output of the cell that drives a clock net, in ps.
proc net_driver_arrival {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    return [get_property $pin arrival_max_rise]
  }
  return ""
}

# Register clock arrivals of one clock: {min mean max} in ps. The macros'
# clock pins count too, unless registers_only is set.
proc register_window {clock {registers_only 0}} {
  set times {}
  set block [ord::get_db_block]
  foreach pin [all_registers -clock_pins] {
    if {[string match ICG* [get_property [$pin instance] ref_name]]} continue
    if {$registers_only && [[[$block findInst [get_full_name [$pin instance]]] getMaster] isBlock]} continue
    set clocks [lmap item [get_property $pin clocks] { get_name $item }]
    if {$clocks ne [list $clock]} continue
    set time [get_property $pin arrival_max_rise]
    if {[string is double -strict $time]} {
      lappend times $time
    }
  }
  if {![llength $times]} {
    error "no register of $clock has a clock arrival"
  }
  return [list [tcl::mathfunc::min {*}$times] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] \
    [tcl::mathfunc::max {*}$times]]
}

# Hung one level above its nearest register, a macro gate puts its pin about
# 35 ps after the registers at SS, because the gate is slower than the leaf
# buffer it replaces. Each gate is moved to the clock net, one or two levels
# above a register within reach of the gate, whose arrival brings its macro
# pin nearest the middle of its clock's register window, less the lateness
# that routing adds to a macro pin over this stage's estimate. The delay from
# the feed to the macro pin is taken as measured on the first feed. At most
# cap gates share one net two levels up, to keep its edge sharp.
# With measure above 0, that taken delay only ranks the candidates: the gate
# is hung on each of the best measure ones in turn, the parasitics estimated
# again and its macro pin timed, and it stays on the one measured nearest the
# target, its first feed included. A pad of {cell count delay} lets an early
# net take up to count buffers of that cell in front of the gate, each
# first taken as delay ps and then as measured. When measuring, the window
# leaves the macro pins out, since they move with the gates.
proc retune_macro_gates {triples taken clocks reach cap lateness {climb 0} {measure 0} {pad {}}} {
  set block [ord::get_db_block]
  set reach [ord::microns_to_dbu $reach]
  set windows [dict create]
  foreach clock $clocks {
    lassign [register_window $clock [expr {$measure > 0}]] low mean high
    dict set windows $clock [expr {($low + $high) / 2.0 - $lateness}]
  }
  set registers {}
  foreach inst [$block getInsts] {
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
    if {[string match ICG* [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    lappend registers [list $x $y [$clock getNet]]
  }
  set roots [dict create]
  foreach item $taken {
    lassign $item root_iterm root
    dict set roots [[$root_iterm getInst] getName] $root
  }
  set shared [dict create]
  set moves {}
  foreach triple $triples {
    lassign $triple gate macro macro_pin
    set iterm [$gate findITerm CLK]
    set feed [$iterm getNet]
    set pin [get_pins "[$macro getName]/[[$macro_pin getMTerm] getName]"]
    set pin_time [get_property $pin arrival_max_rise]
    set feed_time [net_driver_arrival $feed]
    set clocks [lmap item [get_property $pin clocks] { get_name $item }]
    set clock [lindex [lmap item $clocks { expr {[dict exists $windows $item] ? $item : [continue]} }] 0]
    if {$clock eq "" || ![string is double -strict $pin_time] || ![string is double -strict $feed_time]} {
      error "macro gate [$gate getName] has no clock arrival"
    }
    set delay [expr {$pin_time - $feed_time}]
    set target [dict get $windows $clock]
    lassign [$gate getLocation] gate_x gate_y
    set root [dict get $roots [$gate getName]]
    set candidates [dict create]
    foreach register $registers {
      lassign $register x y net
      if {abs($x - $gate_x) + abs($y - $gate_y) > $reach} continue
      if {![behind_root $net $root]} continue
      set one [net_above $net]
      if {$one eq ""} continue
      dict set candidates [$one getName] [list $one 1]
      set two [net_above $one]
      if {$two ne ""} {
        dict set candidates [$two getName] [list $two 2]
      }
    }

    # A gate with no register of its clock nearby can still climb its own feed.
    set up $feed
    for {set level 2} {$level <= $climb + 1} {incr level} {
      set up [net_above $up]
      if {$up eq ""} break
      if {![dict exists $candidates [$up getName]]} {
        dict set candidates [$up getName] [list $up $level]
      }
    }
    set best $feed
    set best_error [expr {abs($pin_time - $target)}]
    set ranked {}
    dict for {name item} $candidates {
      lassign $item net level
      if {$level >= 2 && [dict exists $shared $name] && [dict get $shared $name] >= $cap} continue
      set time [net_driver_arrival $net]
      if {![string is double -strict $time]} continue
      set error [expr {abs($time + $delay - $target)}]
      lappend ranked [list $error $net]
      if {!$measure && $error < $best_error - 3.0} {
        set best $net
        set best_error $error
      }
    }
    set pads 0
    lassign [concat $pad {{} 0 0}] pad_cell pad_count pad_delay
    if {$measure} {
      set timed [list [list $feed $pin_time]]
      foreach entry [lrange [lsort -real -index 0 $ranked] 0 [expr {$measure - 1}]] {
        set net [lindex $entry 1]
        if {$net eq $feed} continue
        $iterm disconnect
        $iterm connect $net
        estimate_parasitics -placement
        set time [get_property $pin arrival_max_rise]
        if {[string is double -strict $time]} {
          lappend timed [list $net $time]
        }
      }
      set measured_time $pin_time
      foreach item $timed {
        lassign $item net time
        set count 0
        if {$pad_count > 0 && $time < $target} {
          set count [expr {min($pad_count, round(($target - $time) / $pad_delay))}]
        }
        set error [expr {abs($time + $count * $pad_delay - $target)}]
        if {$error < $best_error - 3.0} {
          set best $net
          set best_error $error
          set measured_time $time
          set pads $count
        }
      }
      $iterm disconnect
      $iterm connect $feed
      # the delay from the chosen net's driver, so that the move's line below gives the measured pin
      set delay [expr {$measured_time - [net_driver_arrival $best]}]
      if {$best eq $feed} {
        estimate_parasitics -placement
      }
    }
    if {$best ne $feed} {
      if {[dict exists $candidates [$best getName]] && [lindex [dict get $candidates [$best getName]] 1] >= 2} {
        dict incr shared [$best getName]
      }
      $iterm disconnect
      $iterm connect $best
      if {$measure} {
        estimate_parasitics -placement
      }
    }

    # pad buffers in front of the gate, each timed before the next
    set added 0
    set step $pad_delay
    while {$added < $pads} {
      set before [get_property $pin arrival_max_rise]
      if {$target - $before < $step / 2.0} break
      set clock_pin [get_pins "[$gate getName]/CLK"]
      insert_buffer -buffer_cell $pad_cell -load_pins $clock_pin \
        -buffer_name macro_gate_pad_[llength $moves]_$added -net_name macro_gate_pad_net_[llength $moves]_$added
      estimate_parasitics -placement
      set step [expr {max(1.0, [get_property $pin arrival_max_rise] - $before)}]
      incr added
    }
    if {$measure && ($best ne $feed || $added)} {
      lappend moves [format "%s %.1f -> %.1f, %d pad buffers" [$gate getName] [expr {$pin_time - $target}] \
        [expr {[get_property $pin arrival_max_rise] - $target}] $added]
    } elseif {$best ne $feed} {
      lappend moves [format "%s %.1f -> %.1f" [$gate getName] [expr {$pin_time - $target}] \
        [expr {[net_driver_arrival $best] + $delay - $target}]]
    }
  }
  return $moves
}

# On the extracted layout, a macro pin earlier than its clock's latest
# register less the window takes buffers of pad_cell in front of its gate,
# one at a time, while the next one still leaves the pin before the earliest
# register plus the window. The first buffer is taken as step ps, the rest as
# measured. A pin later than that bound first climbs one level of its feed.
# Returns one line per gate that is out of the window, moved or padded.
proc pad_macro_gates {triples clocks window pad_cell max_pads step} {
  set windows [dict create]
  foreach clock $clocks {
    dict set windows $clock [register_window $clock 1]
  }
  set lines {}
  set index 0
  foreach triple $triples {
    lassign $triple gate macro macro_pin
    set pin [get_pins "[$macro getName]/[[$macro_pin getMTerm] getName]"]
    set clock ""
    foreach item [get_property $pin clocks] {
      if {[dict exists $windows [get_name $item]]} {
        set clock [get_name $item]
      }
    }
    if {$clock eq ""} continue
    lassign [dict get $windows $clock] low mean high
    set early_bound [expr {$high - $window}]
    set late_bound [expr {$low + $window}]
    set first [get_property $pin arrival_max_rise]
    if {![string is double -strict $first]} {
      error "macro pin [get_full_name $pin] has no clock arrival"
    }
    set time $first

    # A late pin climbs one level of its feed, if that lands it in the window
    # or early, where the buffers below can take it back.
    set climbed 0
    if {$time > $late_bound} {
      set iterm [$gate findITerm CLK]
      set feed [$iterm getNet]
      set above [net_above $feed]
      if {$above ne ""} {
        $iterm disconnect
        $iterm connect $above
        set next [get_property $pin arrival_max_rise]
        if {[string is double -strict $next] && $next <= $late_bound} {
          set time $next
          set climbed 1
        } else {
          $iterm disconnect
          $iterm connect $feed
        }
      }
    }
    set added 0
    while {$time < $early_bound && $added < $max_pads && $time + $step <= $late_bound} {
      set name macro_gate_eco_pad_${index}_$added
      set inserted [insert_buffer -buffer_cell $pad_cell -load_pins [get_pins "[$gate getName]/CLK"] \
        -buffer_name $name -net_name ${name}_net]
      set buffer [[ord::get_db_block] findInst [get_full_name $inserted]]
      $buffer setLocation {*}[$gate getLocation]
      $buffer setPlacementStatus PLACED
      set next [get_property $pin arrival_max_rise]
      set step [expr {max(1.0, $next - $time)}]
      set time $next
      incr added
    }
    if {$added || $climbed || $time < $early_bound || $time > $late_bound} {
      lappend lines [format "%s %s: %.1f -> %.1f ps with %d pad buffers%s, window %.1f to %.1f ps" \
        [$gate getName] $clock $first $time $added [expr {$climbed ? ", one level up" : ""}] \
        $early_bound $late_bound]
    }
    incr index
  }
  return $lines
}
