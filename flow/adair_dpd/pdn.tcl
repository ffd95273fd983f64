# Power grid of adair_dpd

source $script_dir/pdn_grid.tcl

# M7 blockages
# One blockage stands in the middle of each gap from a VDD strap to the next
# VSS strap. The die ends part way through a period, so blockages of a third
# of a period hold less than a third of the die's tracks. They are widened
# track by track until they hold a third.
set layer [[ord::get_db_tech] findLayer M7]
set tracks [[$block findTrackGrid $layer] getGridX]
set die_tracks [llength $tracks]
set gap_start [expr {[microns [$core xMin]] + $m7_offset + $m7_width}]
for {set m7_blocked_tracks $m7_blockage_tracks} {$m7_blocked_tracks < $m7_period_tracks / 2} \
    {incr m7_blocked_tracks} {
  set start [expr {$gap_start + ($m7_spacing - $m7_blocked_tracks * $m7_pitch) / 2.0}]
  set first_track [expr {int(ceil(([dbu $start] - [lindex $tracks 0]) / double([dbu $m7_pitch])))}]
  set m7_blockages [expr {($die_tracks - $first_track - $m7_blocked_tracks) / $m7_period_tracks + 1}]
  if {3 * $m7_blockages * $m7_blocked_tracks >= $die_tracks} break
}
if {3 * $m7_blockages * $m7_blocked_tracks < $die_tracks} {
  error "M7 blockages of half a period hold under a third of the tracks"
}

# Each blockage keeps at least a track pitch from the straps on either side.
set half_width [expr {[$layer getWidth] / 2}]
for {set index 0} {$index < $m7_blockages} {incr index} {
  set track [expr {$first_track + $index * $m7_period_tracks}]
  set x1 [expr {[lindex $tracks $track] - $half_width}]
  set x2 [expr {[lindex $tracks [expr {$track + $m7_blocked_tracks - 1}]] + $half_width}]
  set gap_x1 [expr {[dbu $gap_start] + $index * [dbu $m7_period]}]
  set gap_x2 [expr {$gap_x1 + [dbu $m7_spacing]}]
  if {$x1 - $gap_x1 < [dbu $m7_pitch] || $gap_x2 - $x2 < [dbu $m7_pitch]} {
    error "M7 blockages of $m7_blocked_tracks tracks do not fit between the straps"
  }
  odb::dbObstruction_create $block $layer $x1 [$die yMin] $x2 [$die yMax]
}
set m7_blocked_share [expr {100.0 * $m7_blockages * $m7_blocked_tracks / $die_tracks}]
