# Hand-off SDC of one mode and corner: the committed SDC with its port delays resolved on the final layout

source [file dirname [info script]]/block_session.tcl
set source_sdc $::env(HANDOFF_SOURCE_SDC)
set out $::env(HANDOFF_OUT)

set file [open $source_sdc]
set text [read $file]
close $file
if {![regexp -line {^source\s+(\S+)\s*$} $text line procedures]} {
  handoff_fail "$source_sdc sources no procedures"
}

# mean clock arrivals
# The committed SDC is run here with sign-off's procedures that it sources,
# and each answer of at_mean_arrival is kept: the clock and the register
# chosen as the reference pin, which can differ from corner to corner.
uplevel #0 [list source $procedures]
rename ::at_mean_arrival ::handoff_at_mean_arrival
set arrivals {}
proc ::at_mean_arrival {clock} {
  set words [::handoff_at_mean_arrival $clock]
  set resolved [list -clock [lindex $words 1]]
  if {[llength $words] == 4} {
    lappend resolved -reference_pin [get_full_name [lindex $words 3]]
  }
  dict set ::arrivals $clock [list $resolved [mean_clock_arrival $clock]]
  return $words
}
regsub -line {^source\s+\S+\s*\n} $text {} body
uplevel #0 $body

# resolved copy
set lines {}
set first 1
foreach line [split $body \n] {
  if {$first} {
    lappend lines $line
    lappend lines "# Port delays resolved at the $corner corner of the final layout by scripts/handoff/constraints.tcl."
    set first 0
    continue
  }
  if {[regexp {^(\s*set\s+\S+\s+)\[at_mean_arrival\s+(\S+)\]\s*$} $line -> head clock]} {
    if {![dict exists $arrivals $clock]} {
      handoff_fail "at_mean_arrival $clock gave no answer"
    }
    lassign [dict get $arrivals $clock] resolved mean
    set words [list -clock [lindex $resolved 1]]
    if {[llength $resolved] == 4} {
      append words " -reference_pin \[get_pins {[lindex $resolved 3]}\]"
      lappend lines "# $clock reaches its registers at [format %.1f $mean] ps on average, and the reference pin is the one nearest to that."
    } else {
      lappend lines "# $clock clocks no register here, so its delays count from its edge."
    }
    lappend lines "${head}\[list $words\]"
    continue
  }
  if {[string match {*at_mean_arrival*} $line]} {
    handoff_fail "cannot resolve: $line"
  }

  # The reset section of the block is left out, and replaced below.
  if {[regexp {^# reset$} $line]} {
    set in_reset 1
    continue
  }
  if {[info exists in_reset] && [regexp {^#|\[get_ports rst_n\]} $line]} {
    lappend reset_lines $line
    continue
  }
  unset -nocomplain in_reset
  lappend lines $line
}

# reset for the top
# The block bounds rst_n by one clk_fs period from the pin, latency ignored,
# which sign-off judges and which asks nothing of the top. The release is
# taken by the synchronizer, and the registers that rst_n clears or sets
# directly hold their reset value through it, so the top times no arc here.
if {[info exists reset_lines]} {
  if {![llength [lsearch -all -regexp $reset_lines {set_max_delay.*rst_n}]]} {
    handoff_fail "the reset section of $source_sdc has no bound on rst_n"
  }
  lappend lines "# reset" \
    "# rst_n is asynchronous: its release is synchronized inside the block, and" \
    "# the registers that it clears or sets directly hold their reset value" \
    "# through the release. The block's own bound of one clk_fs period from the" \
    "# pin is met at sign-off, so the top times no arc at rst_n." \
    "set_false_path -from \[get_ports rst_n\]"
}
foreach line $lines {
  if {[regexp {rst_n} $line] && ![regexp {^#|^set_false_path -from \[get_ports rst_n\]$} $line]} {
    handoff_fail "rst_n is still timed: $line"
  }
}

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
set file [open $out w]
puts -nonewline $file [join $lines \n]
close $file
puts "constraints: $out, [dict size $arrivals] clocks resolved"
