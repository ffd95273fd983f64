# Clock tree helpers: macro clock pins, the root buffer, tree reports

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

# Takes the clock pins of all macros off their nets and returns {iterm net} pairs.
proc disconnect_macro_clocks {} {
  set taken {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ne "CLOCK" && [[$iterm getMTerm] getName] ni {clk rclk wclk}} continue
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      $iterm disconnect
      lappend taken [list $iterm $net]
    }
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

# Each macro gets a leaf buffer of its own beside its clock pins, driven from
# the net above the leaf buffer of the nearest register of its own tree. The
# macro is then clocked at the same depth as the registers around it, and
# its pin sees a sharp edge; hung straight on a register's leaf net, a bank's
# clock pin had a slew over 300 ps.
proc hang_macro_clocks {taken buffer_master} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer_master]
  set registers {}
  foreach inst [$block getInsts] {
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
    if {[string match ICG* [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    lappend registers [list $x $y [$clock getNet]]
  }
  set pins [dict create]
  foreach item $taken {
    lassign $item iterm root
    dict lappend pins [[$iterm getInst] getName] $item
  }
  set count 0
  dict for {name items} $pins {
    lassign [lindex $items 0] iterm root
    set pin [$iterm getBBox]
    set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set best ""
    set best_distance 0
    foreach register $registers {
      lassign $register x y net
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$best ne "" && $distance >= $best_distance} continue
      if {![behind_root $net $root]} continue
      set best $net
      set best_distance $distance
    }
    set feed [expr {$best eq "" ? "" : [net_above $best]}]
    if {$feed eq ""} {
      foreach item $items {
        [lindex $item 0] connect [expr {$best eq "" ? $root : $best}]
      }
      continue
    }
    set buffer [odb::dbInst_create $block $master "clkbuf_macro_$count"]
    set net [odb::dbNet_create $block "clknet_macro_$count"]
    $net setSigType CLOCK
    $buffer setLocation $pin_x $pin_y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    foreach item $items {
      [lindex $item 0] connect $net
    }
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
