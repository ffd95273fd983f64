# Loads one corner and mode of a laid-out adair_dpd into openroad for the layout checks

proc session_fail {text} {
  puts "FAIL: $text"
  exit 2
}

proc session_setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set flow_home [session_setting FLOW_HOME /opt/orfs/flow]
set platform_dir [session_setting PLATFORM_DIR $flow_home/platforms/asap7]
set layout_def [session_setting LAYOUT_DEF ""]
set corner [session_setting CORNER slow]
set mode [session_setting MODE func]
set constraints_dir [session_setting CONSTRAINTS_DIR constraints]
set macro_masters {fakeram_256x64 fakeregfile_64x64 fakeram7_128x64}
set_thread_count [session_setting SESSION_THREADS 4]

if {$layout_def eq ""} {
  session_fail "no layout given (LAYOUT_DEF)"
}
if {$corner ni {slow fast}} {
  session_fail "unknown corner '$corner', slow or fast"
}
set sdc_file $constraints_dir/adair_dpd.$mode.sdc
foreach file [list $layout_def $sdc_file $platform_dir/setRC.tcl] {
  if {![file readable $file]} {
    session_fail "$file is missing"
  }
}

# LEF views
set lef_files [list $platform_dir/lef/asap7_tech_1x_201209.lef]
foreach flavour {L SL R} {
  lappend lef_files $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach master $macro_masters {
  lappend lef_files $platform_dir/lef/$master.lef
}

# Liberty of the corner
# The macros have one timing view, which serves both corners.
set library_corner [dict get {slow SS fast FF} $corner]
set sequential_dir [session_setting SEQUENTIAL_LIB_DIR $platform_dir/lib/NLDM]
set lib_files {}
foreach flavour {LVT SLVT RVT} {
  foreach {group date suffix} {AO 211120 .gz INVBUF 220122 .gz OA 211120 .gz SIMPLE 211120 .gz SEQ 220123 ""} {
    set directory [expr {$group eq "SEQ" ? $sequential_dir : "$platform_dir/lib/NLDM"}]
    lappend lib_files $directory/asap7sc7p5t_${group}_${flavour}_${library_corner}_nldm_$date.lib$suffix
  }
}
foreach master $macro_masters {
  lappend lib_files $platform_dir/lib/NLDM/$master.lib
}

foreach file [concat $lef_files $lib_files] {
  if {![file readable $file]} {
    session_fail "$file is missing"
  }
}
foreach file $lef_files {
  read_lef $file
}
foreach file $lib_files {
  read_liberty $file
}
if {[catch {read_def $layout_def} message]} {
  session_fail "cannot read $layout_def: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL" || [llength [$block getInsts]] == 0} {
  session_fail "$layout_def holds no instances"
}

# routed or placed
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}

# parasitics
# They come ahead of the constraints, because the SDC reads the registers'
# mean clock arrival while it is sourced.
source $platform_dir/setRC.tcl
set spef_given [session_setting SPEF_FILE ""]
if {$spef_given ne ""} {
  if {![file readable $spef_given]} {
    session_fail "$spef_given is missing"
  }
  if {[catch {read_spef $spef_given} message]} {
    session_fail "cannot read $spef_given: $message"
  }
  set parasitics "from [file tail $spef_given]"
} elseif {$routed} {
  set rules $platform_dir/rcx_patterns.rules
  if {![file readable $rules]} {
    session_fail "$rules is missing"
  }
  # Extraction fills the database only, so the timer gets the parasitics
  # through a SPEF file, which is removed once read.
  set checks_dir [session_setting CHECKS_DIR build/checks]
  file mkdir $checks_dir
  set spef_file $checks_dir/adair_dpd.$mode.$corner.[pid].spef
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rules
  write_spef $spef_file
  read_spef $spef_file
  file delete $spef_file
  set parasitics "extracted"
} else {
  # The flow estimates clock wires on M5, where its trees are routed.
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "estimated at placement"
}

# constraints of the mode
set ::clock_tree_built 1
if {[catch {read_sdc $sdc_file} message]} {
  session_fail "cannot read $sdc_file: $message"
}
set_propagated_clock [all_clocks]

# A set_load in the constraints reaches the nets that the timer has already
# reduced only once the parasitics are read again.
if {$spef_given ne ""} {
  read_spef $spef_given
}

# annotation
# A net that the timer sees without parasitics reads too fast. Outputs that
# drive nothing (spare carry outputs, unread macro data) have none after
# extraction either, so the session stops only beyond 0.5% of the nets.
with_output_to_variable annotation { report_parasitic_annotation }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  session_fail "cannot read the parasitic annotation report"
}
set net_count [llength [$block getNets]]
if {$unannotated > 0.005 * $net_count} {
  session_fail "$unannotated of $net_count nets have no parasitics"
}
set parasitics "$parasitics, $unannotated drivers unannotated"
puts "layout $layout_def, mode $mode, corner $corner, parasitics $parasitics"
