source $::env(SCRIPTS_DIR)/load.tcl
load_design [file tail $::env(TILE_CLOCK_ODB)] 3_place.sdc
set ::clock_tree_built 1
read_sdc $::env(TILE_SDC)
if {[info exists ::env(TILE_CLOCK_SPEF)]} {
  read_spef $::env(TILE_CLOCK_SPEF)
} else {
  estimate_parasitics -placement
}

# One corner is loaded, so slews are that corner's.
set corner $::env(CORNERS)
lassign [::clock_arrival::measure clk_core] name pins means
set times {}
set slew 0
dict for {pin corners} $pins {
  lappend times [list [expr {[dict get $corners $corner] * 1e12}] [get_full_name $pin]]
  set slew [expr {max($slew, [get_property $pin slew_max])}]
}
set times [lsort -real -index 0 $times]
set mean [expr {[dict get $means $corner] * 1e12}]
set gates {}
foreach inst [get_cells -hierarchical *u_icg] {
  lappend gates [get_property [get_pins -of_objects $inst -filter "name == CLK"] arrival_max_rise]
}
set gates [lsort -real $gates]

set report [open $::env(TILE_CLOCK_REPORT) a]
puts $report [format "%-8s %d registers, insertion %.1f to %.1f ps, mean %.1f ps, clock pin slew %.1f ps at most" \
  $corner [llength $times] [lindex $times 0 0] [lindex $times end 0] $mean $slew]
puts $report [format "%-8s earliest %s, latest %s" $corner [lindex $times 0 1] [lindex $times end 1]]
puts $report [format "%-8s clock gates reached at %.1f to %.1f ps" $corner [lindex $gates 0] [lindex $gates end]]
close $report
