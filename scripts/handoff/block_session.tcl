# Plain OpenROAD session of the handed-off block at one corner: LEF, Liberty, netlist and SPEF

proc handoff_fail {text} {
  puts "FAIL: $text"
  exit 1
}

set platform_dir $::env(PLATFORM_DIR)
set corner $::env(HANDOFF_CORNER)
set netlist $::env(HANDOFF_NETLIST)
set spef $::env(HANDOFF_SPEF)
set_thread_count [expr {[info exists ::env(HANDOFF_THREADS)] ? $::env(HANDOFF_THREADS) : 2}]

# views of the cells
set lef_files [list $platform_dir/lef/asap7_tech_1x_201209.lef]
foreach flavour {L SL} {
  lappend lef_files $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
set library_corner [dict get {slow SS typical TT fast FF} $corner]
set lib_files {}
foreach flavour {LVT SLVT} {
  foreach {group date suffix} {AO 211120 .gz INVBUF 220122 .gz OA 211120 .gz SIMPLE 211120 .gz} {
    lappend lib_files $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${library_corner}_nldm_$date.lib$suffix
  }
  lappend lib_files $::env(HANDOFF_LIB_DIR)/asap7sc7p5t_SEQ_${flavour}_${library_corner}_nldm_220123.lib
}
foreach macro {fakeram_256x64 fakeregfile_64x64 fakeram7_128x64} {
  lappend lef_files $platform_dir/lef/$macro.lef
  lappend lib_files $platform_dir/lib/NLDM/$macro.lib
}
foreach file [concat $lef_files $lib_files [list $netlist $spef]] {
  if {![file readable $file]} {
    handoff_fail "$file is missing"
  }
}
foreach file $lef_files {
  read_lef $file
}
foreach file $lib_files {
  read_liberty $file
}

read_verilog $netlist
link_design adair_dpd

# A net without parasitics reads too fast. Drivers with no load (spare adder
# outputs) have none after extraction either, so the session stops only
# beyond 0.5% of the nets.
read_spef $spef
with_output_to_variable annotation { report_parasitic_annotation }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  handoff_fail "cannot read the parasitic annotation report"
}
set net_count [llength [[ord::get_db_block] getNets]]
if {$unannotated > 0.005 * $net_count} {
  handoff_fail "$spef leaves $unannotated of $net_count nets without parasitics"
}
set ::clock_tree_built 1
