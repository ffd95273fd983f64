# Timing and design reports of a stage

# Worst setup slack of each clock's path group, in ps.
proc report_clock_slacks {stage {clocks {}}} {
  if {![llength $clocks]} {
    set clocks [lmap clock [all_clocks] { get_name $clock }]
  }
  foreach clock $clocks {
    set paths [find_timing_paths -path_group $clock -path_delay max -group_path_count 1]
    if {![llength $paths]} {
      note $stage [format "setup %-10s no path" $clock]
      continue
    }
    set slack [get_property [lindex $paths 0] slack]
    set endpoint [get_full_name [get_property [lindex $paths 0] endpoint]]
    note $stage [format "setup %-10s worst slack %8.1f ps at %s" $clock $slack $endpoint]
  }
  note $stage [format "setup total negative slack %.1f ps" [total_negative_slack -max]]
}

proc write_timing_reports {stage} {
  global flow_dir
  set prefix $flow_dir/reports/$stage
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $prefix.setup.rpt
  report_checks -path_delay max -group_path_count 200 -format end -digits 1 > $prefix.setup_ends.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $prefix.electrical.rpt
}

# Cells of each threshold flavour, by the end of the master name.
proc report_flavours {stage} {
  set counts [dict create L 0 SL 0 R 0]
  set total 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [is_physical_only $master]} continue
    if {[regexp {_ASAP7_75t_(L|SL|R)$} [$master getName] -> flavour]} {
      dict incr counts $flavour
      incr total
    }
  }
  dict for {flavour count} $counts {
    note $stage [format "flavour %-2s %7d cells %5.1f%%" $flavour $count [expr {100.0 * $count / $total}]]
  }
}

# Latency and skew of each clock, at every corner, behind the tree.
proc write_clock_reports {stage} {
  global flow_dir
  set prefix $flow_dir/reports/$stage
  report_clock_skew -digits 1 > $prefix.clock_skew.rpt
  report_clock_latency -digits 1 > $prefix.clock_latency.rpt
}
