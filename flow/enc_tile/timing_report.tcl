source $::env(SCRIPTS_DIR)/load.tcl
load_design [file tail $::env(TILE_TIMING_ODB)] 2_floorplan.sdc

# Timing is reported in the functional mode as sign-off reads it, with scan_en held low.
unset -nocomplain ::env(TILE_SCAN_EN_FREE)
if {[info exists ::env(TILE_TIMING_SPEF)]} {
  set ::clock_tree_built 1
  read_sdc $::env(TILE_SDC)
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(TILE_TIMING_SPEF)
  }
} else {
  read_sdc $::env(TILE_SDC)
  estimate_parasitics -placement
}

set report [open $::env(TILE_TIMING_REPORT) w]
proc line {text} {
  puts $text
  puts $::report $text
}

proc data_pins {pattern} {
  set pins {}
  foreach cell [get_cells -hierarchical $pattern] {
    lappend pins {*}[get_pins -of_objects $cell -filter "direction == input && name == D"]
  }
  return $pins
}

proc worst {args} {
  set path [lindex [find_timing_paths {*}$args -path_delay max] 0]
  if {$path eq ""} {
    return "no path"
  }
  format "%.1f ps at %s" [get_property $path slack] [get_full_name [get_property $path endpoint]]
}

# summary
with_output_to_variable summary {
  report_worst_slack -max -digits 1
  report_tns -digits 1
  report_worst_slack -min -digits 1
}
line [string trim $summary]

# the two paths that set the clock
set partial_sums [data_pins *u_tap/psum*]
set coefficients [data_pins *u_tap/coef*]
line "multiply-add: [worst -to $partial_sums]"
line "coefficient accumulate: [worst -to $coefficients]"
line "from psum_in: [worst -from [get_ports psum_in*]]"

close $report
report_checks -path_delay max -to $partial_sums -fields {fanout cap slew} -digits 1 >> $::env(TILE_TIMING_REPORT)
report_checks -path_delay max -to $coefficients -fields {fanout cap slew} -digits 1 >> $::env(TILE_TIMING_REPORT)
report_checks -path_delay max -from [get_ports psum_in*] -fields {fanout cap slew} -digits 1 >> $::env(TILE_TIMING_REPORT)
