# Scan insertion by odb: flop swap after the floorplan, stitching by location

proc find_or_make_port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Replaces each flop of the list by its scan twin, keeping the name and the
# connections; SE goes to the scan enable port, SI stays open until stitching.
# The swap is made by a new instance because the twin has more pins than the
# flop, which swapMaster refuses.
proc swap_scan_flops {flop_masters scan_masters exclude enable_port} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable_net [find_or_make_port_net $enable_port]
  set twins [dict create]
  foreach flop $flop_masters scan $scan_masters {
    dict set twins $flop [$db findMaster $scan]
  }
  set swapped 0
  set kept 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $twins $master]} continue
    set name [$inst getName]
    if {[matches_any $name $exclude]} {
      incr kept
      continue
    }
    set nets [dict create]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        dict set nets [[$iterm getMTerm] getName] $net
      }
    }
    odb::dbInst_destroy $inst
    set twin [odb::dbInst_create $block [dict get $twins $master] $name]
    dict for {pin net} $nets {
      [$twin findITerm $pin] connect $net
    }
    [$twin findITerm SE] connect $enable_net
    incr swapped
  }
  list $swapped $kept
}

# Scan flops with their clock net and place, in a serpentine order by bands
# of the given height within each clock net, the largest domain first.
proc scan_order {scan_masters band_height} {
  set block [ord::get_db_block]
  set band [dbu $band_height]
  set domains [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $scan_masters} continue
    set clock [[[$inst findITerm CLK] getNet] getName]
    lassign [$inst getLocation] x y
    dict lappend domains $clock [list $inst [expr {$y / $band}] $x]
  }
  set sizes [lmap {clock flops} $domains { list $clock [llength $flops] }]
  set order {}
  foreach item [lsort -integer -decreasing -index 1 [lsort -index 0 $sizes]] {
    set flops [dict get $domains [lindex $item 0]]
    set flops [lsort -integer -index 2 [lsort -dictionary -index 0 $flops]]
    set flops [lsort -integer -index 1 $flops]
    set row {}
    set current ""
    foreach flop $flops {
      lassign $flop inst band_index
      if {$band_index ne $current} {
        if {[llength $row]} {
          lappend order {*}[expr {$current % 2 ? [lreverse $row] : $row}]
        }
        set row {}
        set current $band_index
      }
      lappend row $inst
    }
    if {[llength $row]} {
      lappend order {*}[expr {$current % 2 ? [lreverse $row] : $row}]
    }
  }
  return $order
}

# Stitches the ordered flops into chains of equal length (within one flop),
# from scan_in[i] through SI and QN to scan_out[i]. The tie cells that held the
# outputs low in the RTL are removed.
proc stitch_scan_chains {order chains in_port out_port} {
  set block [ord::get_db_block]
  set count [llength $order]
  set lengths {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $count / $chains}]
    set last [expr {($chain + 1) * $count / $chains - 1}]
    set previous [find_or_make_port_net "$in_port\[$chain\]"]
    for {set index $first} {$index <= $last} {incr index} {
      set inst [lindex $order $index]
      set si [$inst findITerm SI]
      if {[$si getNet] ne "NULL"} {
        $si disconnect
      }
      $si connect $previous
      set previous [[$inst findITerm QN] getNet]
    }
    set bterm [$block findBTerm "$out_port\[$chain\]"]
    set old [$bterm getNet]
    if {$old ne "NULL"} {
      $bterm disconnect
      remove_dead_ties $old
    }
    $bterm connect $previous
    lappend lengths [expr {$last - $first + 1}]
  }
  return $lengths
}

proc remove_dead_ties {net} {
  if {[llength [$net getBTerms]]} return
  set loads 0
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads} return
  foreach inst $drivers {
    if {[string match TIE* [[$inst getMaster] getName]]} {
      odb::dbInst_destroy $inst
    }
  }
  odb::dbNet_destroy $net
}

# Groups of at most max items {object x y}, by halving along the longer side.
proc split_by_place {items max} {
  if {[llength $items] <= $max} {
    return [list $items]
  }
  set xs [lmap item $items { lindex $item 1 }]
  set ys [lmap item $items { lindex $item 2 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $items]
  set half [expr {[llength $sorted] / 2}]
  concat [split_by_place [lrange $sorted 0 [expr {$half - 1}]] $max] \
         [split_by_place [lrange $sorted $half end] $max]
}

# Buffer tree for the scan enable: the SE pins are grouped by place under
# leaf buffers, and the buffers again under larger ones, until the port
# drives one. Its nets get dont_touch, so that placement repair does not
# rebuild the tree as a chain; the buffers stay free for sizing.
proc build_enable_tree {port leaf_master leaf_fanout upper_master upper_fanout} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set root [find_or_make_port_net $port]
  $root setDoNotTouch 0
  set sinks {}
  foreach iterm [$root getITerms] {
    lassign [[$iterm getInst] getLocation] x y
    lappend sinks [list $iterm $x $y]
  }
  set master [$db findMaster $leaf_master]
  set fanout $leaf_fanout
  set level 0
  set buffers 0
  set nets [list $root]
  while {[llength $sinks] > 1} {
    set next {}
    set index 0
    foreach group [split_by_place $sinks $fanout] {
      set name "${port}_tree_${level}_$index"
      set buffer [odb::dbInst_create $block $master "${name}_buffer"]
      set net [odb::dbNet_create $block $name]
      set sum_x 0
      set sum_y 0
      foreach item $group {
        lassign $item iterm x y
        $iterm disconnect
        $iterm connect $net
        incr sum_x $x
        incr sum_y $y
      }
      set count [llength $group]
      $buffer setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
      $buffer setPlacementStatus PLACED
      [$buffer findITerm Y] connect $net
      set input [$buffer findITerm A]
      $input connect $root
      lappend next [list $input [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
      lappend nets $net
      incr index
      incr buffers
    }
    set sinks $next
    set master [$db findMaster $upper_master]
    set fanout $upper_fanout
    incr level
  }
  foreach net $nets {
    $net setDoNotTouch 1
  }
  list $buffers $level
}

# Frees the nets of the scan enable tree for timing repair.
proc release_enable_tree {port} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isDoNotTouch] && [string match "${port}*" [$net getName]]} {
      $net setDoNotTouch 0
      incr count
    }
  }
  return $count
}
