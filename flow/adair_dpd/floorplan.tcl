# Floorplan of adair_dpd
source [file join [file dirname [info script]] setup.tcl]
source $script_dir/scan.tcl
set stage 2_floorplan
start_summary $stage

read_libraries
read_verilog $flow_dir/1_synth.v
link_design adair_dpd
read_constraints
set_dont_use $dont_use_cells

# size
# The core holds the macros and the cells at the target utilization. Cells
# count as they will be after the scan swap and after repair at placement.
lassign [block_areas] cell_area tap_area macro_area
set scan_growth 0.0
foreach flop $flop_masters scan $scan_masters {
  set flop_master [[ord::get_db] findMaster $flop]
  set scan_master [[ord::get_db] findMaster $scan]
  set flop_size [expr {[microns [$flop_master getWidth]] * [microns [$flop_master getHeight]]}]
  set scan_size [expr {[microns [$scan_master getWidth]] * [microns [$scan_master getHeight]]}]
  set flops [llength [get_cells -quiet -filter "ref_name == $flop"]]
  set scan_growth [expr {$scan_growth + $flops * ($scan_size - $flop_size)}]
}
set planned_cells [expr {($cell_area + $scan_growth) * (1.0 + $repair_growth)}]

# Taps: tapcell staggers them, one every two tap distances on a row, plus the
# end caps of each row piece.
set tap_master_size [[ord::get_db] findMaster $tap_master]
set tap_size [expr {[microns [$tap_master_size getWidth]] * [microns [$tap_master_size getHeight]]}]
set row_height 0.27
set site_width 0.054
set core_area [expr {($planned_cells + $macro_area) / $target_utilization}]
for {set pass 0} {$pass < 3} {incr pass} {
  set width [expr {sqrt($core_area / $aspect_ratio)}]
  set height [expr {$width * $aspect_ratio}]
  set rows [expr {$height / $row_height}]
  set planned_taps [expr {$rows * ($width / (2.0 * $tap_distance) + 4) * $tap_size}]
  set core_area [expr {($planned_cells + $planned_taps + $macro_area) / $target_utilization}]
}
# The die is 2:1 and the core is the die less its margin on every side, so
# the die height h solves (2h - 2m)(h - 2m) = core area.
set margin $core_margin
set die_height [expr {(6 * $margin + sqrt(4 * $margin * $margin + 8 * $core_area)) / 4.0}]
set die_height [expr {round($die_height / $row_height) * $row_height}]
set die_width [expr {$die_height / $aspect_ratio}]
set core_width [expr {$die_width - 2 * $core_margin}]
set core_height [expr {$die_height - 2 * $core_margin}]
note $stage [format "synthesized cells %.1f um2, scan growth %.1f um2, repair growth %.0f%%" \
  $cell_area $scan_growth [expr {100 * $repair_growth}]]
note $stage [format "planned cells %.1f um2, taps %.1f um2, macros %.1f um2" \
  $planned_cells $planned_taps $macro_area]
note $stage [format "die %.3f x %.3f um, core %.3f x %.3f um at %.0f%%" $die_width $die_height \
  $core_width $core_height [expr {100 * $target_utilization}]]

set core_llx $core_margin
set core_lly $core_margin
set core_urx [expr {$core_llx + $core_width}]
set core_ury [expr {$core_lly + $core_height}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_llx $core_lly $core_urx $core_ury]
source $platform_dir/openRoad/make_tracks.tcl

# bank rows
# The output banks stand flush with the north edge of the core and the
# feedback banks with the south edge, each row centred east to west.
set channels {}
set north [find_macro_insts {*}$north_banks]
set south [find_macro_insts {*}$south_banks]
set row_width [macro_row_width $north $end_channel $double_channel]
if {$row_width > $core_width} {
  error [format "bank row of %.2f um does not fit the core width %.2f um" $row_width $core_width]
}
set row_start [expr {$core_llx + ($core_width - $row_width) / 2.0}]
lassign [macro_size [lindex $north 0]] bank_width bank_height
lappend channels {*}[place_macro_row $north $row_start [expr {$core_ury - $bank_height}] \
  $end_channel $double_channel]
lappend channels {*}[place_macro_row $south $row_start $core_lly $end_channel $double_channel]
note $stage [format "bank rows: %d + %d macros, %.2f um wide from x = %.2f" \
  [llength $north] [llength $south] $row_width $row_start]

# middle band
# The correlator's two-port macros stand in one row at the centre, the
# solver's pair west of it.
set band_centre [expr {($core_lly + $core_ury) / 2.0}]
set centre [find_macro_insts {*}$centre_macros]
lassign [macro_size [lindex $centre 0]] centre_width centre_height
set centre_row [macro_row_width $centre $end_channel $double_channel]
set centre_channels [place_macro_row $centre \
  [expr {($core_llx + $core_urx - $centre_row) / 2.0}] \
  [expr {$band_centre - $centre_height / 2.0}] $end_channel $double_channel]
lappend channels {*}$centre_channels
set centre_boxes [lmap inst $centre { inst_box $inst }]
set solver [find_macro_insts {*}$solver_macros]
lassign [macro_size [lindex $solver 0]] solver_width solver_height
set solver_row [macro_row_width $solver $end_channel $double_channel]
lappend channels {*}[place_macro_row $solver \
  [expr {$core_llx + $solver_position * $core_width - $solver_row / 2.0}] \
  [expr {$band_centre - $solver_height / 2.0}] $end_channel $double_channel]
set solver_boxes [lmap inst $solver { inst_box $inst }]

# channels
# The channels beside the pin edges are kept free of cells for the macro
# wiring; rows there would also be too short for taps.
foreach box $channels {
  create_blockage -region $box
}
note $stage "channel blockages: [llength $channels]"

# taps
# Rows stop at the outer edge of the end channels, so that no end cap falls
# into a channel; across the rows the halo stays 2 um.
tapcell -tapcell_master $tap_master -endcap_master $tap_master -distance $tap_distance \
  -halo_width_x $end_channel -halo_width_y $halo -row_min_width $row_min_width

# pins
set block [ord::get_db_block]
set die_width [microns [[$block getDieArea] dx]]
foreach {edge patterns} $pin_edges {
  set names [lmap port [get_ports $patterns] { get_full_name $port }]
  if {$edge eq "top"} {
    # clock and scan pins above dpd_clkgen, at the middle of the north edge
    set region [format "top:%.2f-%.2f" [expr {$die_width / 2.0 - 40}] [expr {$die_width / 2.0 + 40}]]
  } else {
    set region "$edge:*"
  }
  set_io_pin_constraint -pin_names $names -region $region
}
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical \
  -corner_avoidance 5 -min_distance 2 -min_distance_in_tracks

# power grid
source $script_dir/pdn.tcl
note $stage [format "M7 blockages: %d, each %d of %d tracks, %.2f%% of the die's %d tracks" \
  $m7_blockages $m7_blocked_tracks $m7_period_tracks $m7_blocked_share $die_tracks]

# scan flops
lassign [swap_scan_flops $flop_masters $scan_masters $scan_exclude $scan_enable_port] swapped kept
note $stage "scan flops: $swapped swapped, $kept excluded by name"

# unit fences
# The middle band runs west to east as ingress and control, solver, aligner,
# correlator and actuator; left free, the placer put the aligner east of the
# correlator. dpd_clkgen goes under the clock pins at the middle of the
# north edge, so that the trees start near their port.
lassign [lindex $solver_boxes end] solver_x1 solver_y1 solver_x2 solver_y2
lassign [lindex $centre_boxes 0] centre_x1 centre_y1 centre_x2 centre_y2
set band_bottom [expr {$core_lly + $bank_height + $halo}]
set band_top [expr {$core_ury - $bank_height - $halo}]
set middle_x [expr {($core_llx + $core_urx) / 2.0}]
set fences [list \
  clkgen u_clkgen.* [list [expr {$middle_x - 10}] [expr {$band_top - 10}] [expr {$middle_x + 10}] $band_top] \
  aligner u_aligner.* [list $solver_x2 $band_bottom $centre_x1 $band_top]]
foreach {name pattern box} $fences {
  set count [fence_instances $name $pattern $box]
  note $stage [format "fence %s: %d cells in %.2f %.2f %.2f %.2f" $name $count {*}$box]
}

set_routing_layers -signal $signal_layers -clock $clock_layers
report_utilization $stage
save_stage $stage
