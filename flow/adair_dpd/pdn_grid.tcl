# Power grid of adair_dpd: domains, grids and pdngen, sourced by pdn.tcl at the
# floorplan and again by a derivative that rebuilds its grid before routing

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
# Its halo is that of the rows unless a derivative sets its own (see
# regfile_grid_halo in the settings).
define_pdn_grid -name regfiles -voltage_domains CORE -macro -cells fakeregfile_64x64 \
    -orient {R0 R180 MX MY} \
    -halo [list $regfile_grid_halo $regfile_grid_halo $regfile_grid_halo $regfile_grid_halo]
add_pdn_stripe -grid regfiles -layer M5 -width 0.12 -spacing 0.072 -pitch 1.8 -offset 0.6
add_pdn_connect -grid regfiles -layers {M4 M5}
add_pdn_connect -grid regfiles -layers {M5 M6}

pdngen
