source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(LANE_CLOCK_STAGE).odb $::env(LANE_CLOCK_STAGE).sdc
if {[info exists ::env(LANE_CLOCK_SPEF)]} {
  read_spef $::env(LANE_CLOCK_SPEF)
} else {
  estimate_parasitics -placement
}

proc arrival_range {pins} {
  set times {}
  foreach pin $pins {
    lappend times [get_property $pin arrival_max_rise]
  }
  set times [lsort -real $times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  return [list [llength $times] [lindex $times 0] [lindex $times end] $mean]
}

# tile clock pins and the top's own registers
set tiles [get_cells -filter "ref_name == enc_tile"]
set tile_pins [get_pins -of_objects $tiles -filter "name == clk_core"]
set register_pins {}
foreach pin [all_registers -clock clk_core -edge_triggered -clock_pins] {
  if {[get_property [get_cells -of_objects $pin] ref_name] ne "enc_tile"} {
    lappend register_pins $pin
  }
}
set pclk_pins [all_registers -clock pclk -edge_triggered -clock_pins]

set corner $::env(CORNERS)
set report [open $::env(LANE_CLOCK_REPORT) a]
foreach {label pins} [list "tile pins" $tile_pins "clk_core registers" $register_pins "pclk registers" $pclk_pins] {
  lassign [arrival_range $pins] count earliest latest mean
  puts $report [format "%-6s %-18s %4d pins, %.1f to %.1f ps, mean %.1f ps, spread %.1f ps" \
    $corner $label $count $earliest $latest $mean [expr {$latest - $earliest}]]
}
close $report
