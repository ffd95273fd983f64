# Power grid of adair_dpd

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# M7 reservation
# A third of the M7 tracks stay free for the top's bus, as evenly spaced
# routing blockages; each period of the grid holds a VDD and a VSS strap in
# the other two thirds.
set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]
set m7_period [expr {$m7_period_tracks * $m7_pitch}]
set m7_width 0.544
set m7_spacing [expr {$m7_period / 2.0 - $m7_width}]
set m7_offset 2.4

define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
# M6 runs at half the M5 pitch, because the register files draw their current
# along M6 from M7 straps up to 10 um away.
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing \
    -pitch $m7_period -offset $m7_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The default M6-M7 via arrays stand 34 nm apart, under the 45 nm that the
# deck asks, so the cut pitch is given.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}

# macros
# Their supply pins are M4 bars, reached from the M5 straps that pass over.
define_pdn_grid -name macros -voltage_domains CORE -macro -default \
    -orient {R0 R180 MX MY} -halo [list $halo $halo $halo $halo]
add_pdn_connect -grid macros -layers {M4 M5}

# register files
# A register file (8.36 um wide) has room for only one core M5 strap of
# each net, so it gets M5 straps of its own at a third of the core pitch.
define_pdn_grid -name regfiles -voltage_domains CORE -macro -cells fakeregfile_64x64 \
    -orient {R0 R180 MX MY} -halo [list $halo $halo $halo $halo]
add_pdn_stripe -grid regfiles -layer M5 -width 0.12 -spacing 0.072 -pitch 1.8 -offset 0.6
add_pdn_connect -grid regfiles -layers {M4 M5}
add_pdn_connect -grid regfiles -layers {M5 M6}

pdngen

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
