# Areas and utilization of the block

# {cells taps macros} in um2; fill and decap cells are left out.
proc block_areas {} {
  set cells 0.0
  set taps 0.0
  set macros 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    set type [$master getType]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    } elseif {$type eq "CORE_WELLTAP" || $type eq "ENDCAP"} {
      set taps [expr {$taps + $area}]
    } elseif {[is_physical_only $master]} {
      continue
    } else {
      set cells [expr {$cells + $area}]
    }
  }
  list $cells $taps $macros
}

proc core_area {} {
  set core [[ord::get_db_block] getCoreArea]
  expr {[microns [$core dx]] * [microns [$core dy]]}
}

proc report_utilization {stage} {
  lassign [block_areas] cells taps macros
  set core [core_area]
  note $stage [format "area: cells %.1f um2, taps %.1f um2, macros %.1f um2, core %.1f um2" \
    $cells $taps $macros $core]
  note $stage [format "utilization: %.2f%%" [expr {100.0 * ($cells + $taps + $macros) / $core}]]
}

# Cell count and area by unit, from the instance names.
proc report_units {stage} {
  set counts [dict create]
  set areas [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[is_physical_only $master]} continue
    set unit top
    regexp {^(u_[a-z_]+)[./]} [$inst getName] -> unit
    dict incr counts $unit
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    dict set areas $unit [expr {[dict exists $areas $unit] ? [dict get $areas $unit] + $area : $area}]
  }
  foreach unit [lsort [dict keys $counts]] {
    note $stage [format "unit %-14s %7d cells %10.1f um2" $unit [dict get $counts $unit] [dict get $areas $unit]]
  }
}

# Taps, end caps, fill and decap cells carry no logic.
proc is_physical_only {master} {
  if {[$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER CORE_ANTENNACELL}} {
    return 1
  }
  expr {[string match DECAP* [$master getName]] || [string match FILLER* [$master getName]]}
}
