# Macro rows, placed by query

# Instances of a master whose names match a pattern, in natural order of name.
proc find_macro_insts {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master} continue
    if {![string match $pattern [$inst getName]]} continue
    lappend found [list [$inst getName] $inst]
  }
  if {![llength $found]} {
    error "no instance of $master matches $pattern"
  }
  lmap item [lsort -dictionary -index 0 $found] { lindex $item 1 }
}

proc macro_size {inst} {
  set master [$inst getMaster]
  list [microns [$master getWidth]] [microns [$master getHeight]]
}

# Places macros in one row from x_start at height y, as back-to-back pairs: the
# first of a pair in R0 (pins west), the second mirrored (MY, pins east), with
# double channels between pairs. place_macro puts the pins on the M4 tracks,
# which can move a macro by part of a track; one that would then leave the
# core goes down or west by a track pitch. Returns the channel boxes
# {x1 y1 x2 y2} as placed, end channels included.
proc place_macro_row {insts x_start y end_channel double_channel} {
  lassign [macro_size [lindex $insts 0]] width height
  set x [expr {$x_start + $end_channel}]
  set count [llength $insts]
  set boxes {}
  for {set index 0} {$index < $count} {incr index} {
    set inst [lindex $insts $index]
    set orientation [expr {$index % 2 ? "MY" : "R0"}]
    lappend boxes [place_inside $inst $x $y $orientation]
    set x [expr {$x + $width}]
    if {$index % 2 && $index < $count - 1} {
      set x [expr {$x + $double_channel}]
    }
  }
  set channels {}
  lassign [lindex $boxes 0] x1 y1 x2 y2
  lappend channels [list [expr {$x1 - $end_channel}] $y1 $x1 $y2]
  for {set index 2} {$index < $count} {incr index 2} {
    lassign [lindex $boxes [expr {$index - 1}]] west_x1 west_y1 west_x2 west_y2
    lassign [lindex $boxes $index] east_x1 east_y1 east_x2 east_y2
    lappend channels [list $west_x2 $east_y1 $east_x1 $east_y2]
  }
  lassign [lindex $boxes end] x1 y1 x2 y2
  lappend channels [list $x2 $y1 [expr {$x2 + $end_channel}] $y2]
  return $channels
}

proc place_inside {inst x y orientation} {
  set core [[ord::get_db_block] getCoreArea]
  set pitch 0.048
  for {set try 0} {$try < 4} {incr try} {
    $inst setPlacementStatus PLACED
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    set box [$inst getBBox]
    set dx [expr {[$box xMax] > [$core xMax] ? -$pitch : ([$box xMin] < [$core xMin] ? $pitch : 0)}]
    set dy [expr {[$box yMax] > [$core yMax] ? -$pitch : ([$box yMin] < [$core yMin] ? $pitch : 0)}]
    if {$dx == 0 && $dy == 0} break
    set x [expr {$x + $dx}]
    set y [expr {$y + $dy}]
  }
  $inst setPlacementStatus FIRM
  list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]
}

# Width of such a row, end channels included.
proc macro_row_width {insts end_channel double_channel} {
  lassign [macro_size [lindex $insts 0]] width height
  set count [llength $insts]
  set pairs [expr {($count + 1) / 2}]
  expr {$count * $width + ($pairs - 1) * $double_channel + 2 * $end_channel}
}

# Keeps the instances whose names match a pattern inside a box {x1 y1 x2 y2}
# in microns; other cells may share it. Returns the number of instances.
proc fence_instances {name pattern box} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  lassign $box x1 y1 x2 y2
  odb::dbBox_create $region [dbu $x1] [dbu $y1] [dbu $x2] [dbu $y2]
  set group [odb::dbGroup_create $region $name]
  set count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    if {![string match $pattern [$inst getName]]} continue
    $group addInst $inst
    incr count
  }
  return $count
}

proc inst_box {inst} {
  set box [$inst getBBox]
  list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]
}

# Drops every fence, keeping the cells where they stand.
proc remove_fences {} {
  set block [ord::get_db_block]
  set count 0
  foreach region [$block getRegions] {
    foreach group [$region getGroups] {
      foreach inst [$group getInsts] {
        $group removeInst $inst
      }
      odb::dbGroup_destroy $group
    }
    odb::dbRegion_destroy $region
    incr count
  }
  return $count
}
