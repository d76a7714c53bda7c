source [file join [file dirname [info script]] flat_load.tcl]
set corner $::env(FLAT_CORNER)

# Setup is judged at slow and typical, hold at every corner.
set judged [dict get {slow {setup hold} typical {setup hold} fast {hold}} $corner]

# figures
set report [open $::env(FLAT_REPORT) w]
puts $report "flat timing of enc_lane at $corner"
puts $report "top netlist $::env(FLAT_TOP_NETLIST)"
puts $report "top parasitics [expr {$::env(FLAT_TOP_SPEF) eq "" ? "not read" : $::env(FLAT_TOP_SPEF)}]"
puts $report "tile netlist $::env(FLAT_TILE_NETLIST)"
puts $report "tile parasitics $::env(FLAT_TILE_SPEF), [llength $tile_names] instances"
puts $report ""
set summary {}
foreach check {setup hold} side {max min} {
  set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
  set total [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
  set violating [sta::endpoint_violation_count $side]
  set line [format "%s wns %.1f ps, tns %.1f ps, %d violating endpoints" $check $worst $total $violating]
  if {$check in $judged} {
    lappend summary $line
    if {$worst < 0} {
      problem "$check wns [format %.1f $worst] ps at $corner"
    }
  } else {
    append line " (not judged at $corner)"
  }
  puts $report $line
}
puts $report ""
close $report

# paths
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout input_pin} -digits 1 >> $::env(FLAT_REPORT)
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout input_pin} -digits 1 >> $::env(FLAT_REPORT)

# result
set result [expr {[llength $problems] ? "FAIL" : "PASS"}]
set report [open $::env(FLAT_REPORT) a]
foreach text $problems {
  puts $report "problem: $text"
}
puts $report "FLAT TIMING $result $corner, [join $summary {; }]"
close $report
foreach text $problems {
  puts "FLAT TIMING FAIL $text"
}
puts "FLAT TIMING $result $corner, [join $summary {; }]"
