# Clock, kind and loads of every leaf cell of a laid-out adair_dpd, for scripts/power_split.py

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

set platform_dir [session_setting PLATFORM_DIR /opt/orfs/flow/platforms/asap7]
set layout [session_setting POWER_LAYOUT build/adair_dpd/6_final.odb]
set sdc_file [session_setting POWER_SDC constraints/adair_dpd.func.sdc]
set cells_file [session_setting POWER_CELLS build/power/cells.tsv]
set macro_masters {fakeram_256x64 fakeregfile_64x64 fakeram7_128x64}

# The sign-off hands over a DEF written from the layout that it measured, and
# its database can be of another schema than this tool reads.
set lef_files [list $platform_dir/lef/asap7_tech_1x_201209.lef]
foreach flavour {L SL R} {
  lappend lef_files $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach master $macro_masters {
  lappend lef_files $platform_dir/lef/$master.lef
}

# typical Liberty, as the power run reads it
set lib_files {}
foreach flavour {LVT SLVT RVT} {
  foreach {group date suffix} {AO 211120 .gz INVBUF 220122 .gz OA 211120 .gz SIMPLE 211120 .gz SEQ 220123 ""} {
    lappend lib_files $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${flavour}_TT_nldm_$date.lib$suffix
  }
}
foreach master $macro_masters {
  lappend lib_files $platform_dir/lib/NLDM/$master.lib
}
foreach file [concat $lef_files $lib_files [list $layout $sdc_file]] {
  if {![file readable $file]} {
    session_fail "$file is missing"
  }
}

foreach file $lib_files {
  read_liberty $file
}
if {[string match *.def $layout]} {
  foreach file $lef_files {
    read_lef $file
  }
  set status [catch {read_def $layout} message]
} else {
  set status [catch {read_db $layout} message]
}
if {$status} {
  session_fail "cannot read $layout: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL" || [llength [$block getInsts]] == 0} {
  session_fail "$layout holds no instances"
}

# functional mode
# No parasitics are read: which clock reaches a pin does not depend on them,
# and the port budgets that the constraints count from the mean clock arrival
# are not used here.
set ::clock_tree_built 1
if {[catch {read_sdc $sdc_file} message]} {
  session_fail "cannot read $sdc_file: $message"
}
set_propagated_clock [all_clocks]

proc plain {name} {
  string map {\\ {}} $name
}

# registers by clock
set register_clocks [dict create]
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  foreach cell [all_registers -cells -clock $clock] {
    dict lappend register_clocks [plain [get_full_name $cell]] $clock_name
  }
}

# clock network: cells with a clock on an output
set network_clocks [dict create]
foreach pin [get_pins -hierarchical * -filter {direction == output}] {
  set names [lmap clock [get_property $pin clocks] { get_name $clock }]
  if {[llength $names]} {
    set cell [plain [get_full_name [$pin instance]]]
    foreach name $names {
      dict lappend network_clocks $cell $name
    }
  }
}

# clock gates: clocks at the clock input and at the gated output
set gate_clocks [dict create]
foreach cell [get_cells * -filter {ref_name =~ ICG*}] {
  set ends {}
  foreach pin_name {CLK GCLK} {
    set pin [get_pins -of_objects $cell -filter "lib_pin_name == $pin_name"]
    if {[llength $pin] != 1} {
      session_fail "[get_full_name $cell] has no pin $pin_name"
    }
    lappend ends [join [lsort -unique [lmap clock [get_property $pin clocks] { get_name $clock }]] ,]
  }
  dict set gate_clocks [plain [get_full_name $cell]] $ends
}
puts "clocks: [lmap clock [all_clocks] { get_name $clock }]"
puts "registers with a clock: [dict size $register_clocks], clock network cells: [dict size $network_clocks],\
  clock gates: [dict size $gate_clocks]"

# one line per clock, per leaf cell and per input port
# CLOCK name period, CELL name master kind clocks, LOAD name and the cells and ports it drives,
# GATE name and the clocks at CLK and at GCLK
file mkdir [file dirname $cells_file]
set out [open $cells_file w]
foreach clock [all_clocks] {
  puts $out [join [list CLOCK [get_name $clock] [get_property $clock period]] \t]
}
set unmodelled 0
foreach inst [$block getInsts] {
  set name [plain [$inst getName]]
  set master [$inst getMaster]
  set master_name [$master getName]
  set kind cell
  set clocks {}
  if {[$master isFiller] || [$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST} ||
      [string match TAPCELL* $master_name] || [string match FILLER* $master_name] ||
      [string match DECAP* $master_name]} {
    set kind physical
  } elseif {$master_name in $macro_masters} {
    set kind macro
  } elseif {[dict exists $network_clocks $name]} {
    set kind clock
    set clocks [dict get $network_clocks $name]
  } elseif {[dict exists $register_clocks $name]} {
    set kind register
  }
  if {$kind in {macro register} && [dict exists $register_clocks $name]} {
    set clocks [dict get $register_clocks $name]
  }
  if {$kind ne "physical" && [get_lib_cells -quiet */$master_name] eq ""} {
    incr unmodelled
  }
  puts $out [join [list CELL $name $master_name $kind [join [lsort -unique $clocks] ,]] \t]

  set loads {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] ne "OUTPUT" || [$iterm getSigType] in {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    foreach other [$net getITerms] {
      if {[$other getIoType] eq "INPUT" || [$other getIoType] eq "INOUT"} {
        lappend loads [plain [[$other getInst] getName]]
      }
    }
    foreach bterm [$net getBTerms] {
      lappend loads "port:[$bterm getName]"
    }
  }
  if {[llength $loads]} {
    puts $out [join [concat [list LOAD $name] [lsort -unique $loads]] \t]
  }
}
dict for {name ends} $gate_clocks {
  puts $out [join [concat [list GATE $name] $ends] \t]
}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND}} continue
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  set loads [lmap iterm [$net getITerms] { plain [[$iterm getInst] getName] }]
  puts $out [join [concat [list LOAD "port:[$bterm getName]"] [lsort -unique $loads]] \t]
}
close $out
if {$unmodelled} {
  session_fail "$unmodelled cells have no Liberty view"
}
puts "wrote $cells_file"
