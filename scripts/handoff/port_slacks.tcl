# Worst setup and hold slack at each timed port of the current design, clock ports and constants aside

proc handoff_port_slacks {file} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [$clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  foreach port [lsort [lmap object [concat [all_inputs] [all_outputs]] { get_full_name $object }]] {
    if {$port in $clock_ports || [sta::pin_sim_logic_value [sta::find_pin $port]] in {0 1}} {
      continue
    }
    foreach {check property} {setup slack_max hold slack_min} {
      set slack [get_property [get_ports $port] $property]
      if {[string is double -strict $slack] && abs($slack) < 1e6} {
        puts $file "port\t$port\t$check\t[format %.3f $slack]"
      }
    }
  }
}
