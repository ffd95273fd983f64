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
set m7_free [expr {$m7_free_tracks * $m7_pitch}]
set m7_width 0.544
set m7_spacing [expr {$m7_period / 2.0 - $m7_width}]
set m7_offset 2.4

define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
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

pdngen

# M7 blockages, one in each gap between a VDD strap and the next VSS strap,
# covering whole tracks
set layer [[ord::get_db_tech] findLayer M7]
set track_start [expr {[microns [$core xMin]] + $m7_offset + $m7_width + ($m7_spacing - $m7_free) / 2.0}]
set first_track [expr {int(ceil(($track_start - 0.016) / $m7_pitch))}]
set m7_blockages 0
for {set track $first_track} {0.016 + ($track + $m7_free_tracks) * $m7_pitch < [microns [$die xMax]]} \
    {incr track $m7_period_tracks} {
  set x1 [expr {0.016 + $track * $m7_pitch - 0.016}]
  set x2 [expr {0.016 + ($track + $m7_free_tracks - 1) * $m7_pitch + 0.016}]
  odb::dbObstruction_create $block $layer [dbu $x1] [$die yMin] [dbu $x2] [$die yMax]
  incr m7_blockages
}
