# Loading and saving the stages of a flow

# Reads the LEF and the slow Liberty, or with corners {slow fast} both.
proc read_libraries {{corners {}}} {
  global tech_lef cell_lefs platform_dir macro_masters slow_libs fast_libs
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  foreach master $macro_masters {
    read_lef $platform_dir/lef/$master.lef
  }
  if {![llength $corners]} {
    foreach lib $slow_libs {
      read_liberty $lib
    }
    return
  }
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [set ${corner}_libs] {
      read_liberty -corner $corner $lib
    }
  }
}

proc read_constraints {} {
  global flow_sdc platform_dir
  read_sdc $flow_sdc
  source $platform_dir/setRC.tcl
}

# Behind the clock tree the constraints are read with clock_tree_built set,
# so that port budgets count from the registers' mean clock arrival.
proc open_stage {name {corners {}} {clocks ideal}} {
  global flow_dir signal_layers clock_layers
  read_libraries $corners
  read_db $flow_dir/$name.odb
  if {$clocks eq "propagated"} {
    set ::clock_tree_built 1
  }
  read_constraints
  if {$clocks eq "propagated"} {
    set_propagated_clock [all_clocks]
  }
  set_routing_layers -signal $signal_layers -clock $clock_layers
}

proc save_stage {name} {
  global flow_dir
  write_db $flow_dir/$name.odb
  write_def $flow_dir/$name.def
  write_verilog $flow_dir/$name.v
}

# Prints a line and keeps it in the stage's summary file as well.
proc note {stage text} {
  global flow_dir
  puts $text
  set file [open $flow_dir/reports/$stage.summary a]
  puts $file $text
  close $file
}

proc start_summary {stage} {
  global flow_dir
  file mkdir $flow_dir/reports
  close [open $flow_dir/reports/$stage.summary w]
}

proc dbu {microns} {
  expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}
}

proc microns {dbu} {
  expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}
}
