# Reads one hand-off SDC back in a plain session of the block, and times the block flat with it

source [file dirname [info script]]/block_session.tcl
source [file dirname [info script]]/port_slacks.tcl
set sdc $::env(HANDOFF_SDC)
set out $::env(HANDOFF_OUT)

# Every message that read_sdc prints is kept, and any warning fails the read.
utl::teeStringBegin
set failed [catch {read_sdc $sdc} message]
set printed [utl::teeStringEnd]
if {$failed} {
  handoff_fail "$sdc: $message"
}
set warnings [regexp -all -line {^\[?(WARNING|ERROR)} $printed]
set_propagated_clock [all_clocks]

set file [open $out w]
puts $file "sdc\t$sdc\t$warnings"
puts $file "unannotated\t$unannotated"
puts $file "worst\tsetup\t[format %.3f [sta::time_sta_ui [sta::worst_slack_cmd max]]]"
puts $file "worst\thold\t[format %.3f [sta::time_sta_ui [sta::worst_slack_cmd min]]]"

handoff_port_slacks $file

# clock arrival at each reference pin, early and late, for the wrapper's budgets
foreach line [split [read [open $sdc]] \n] {
  if {[regexp {\-clock\s+(\S+)\s+-reference_pin\s+\[get_pins\s+\{([^\}]+)\}\]} $line -> clock reference]} {
    sta::redirect_string_begin
    report_arrival -digits 6 [get_pins $reference]
    set text [sta::redirect_string_end]
    set found 0
    foreach {edge early late} [regexp -all -inline "\\($clock \\^\\) r (\[-0-9.e\]+):(\[-0-9.e\]+)" $text] {
      puts $file "reference\t$clock\t$reference\t$early\t$late"
      set found 1
    }
    if {!$found} {
      handoff_fail "no arrival of $clock at $reference: $text"
    }
  }
}
close $file

write_sdc -no_timestamp -digits 6 [file rootname $out].effective.sdc
if {$warnings} {
  puts $printed
  handoff_fail "$sdc gave $warnings warnings"
}
puts "sdc_check: $sdc read without warnings, [file tail $out] written"
