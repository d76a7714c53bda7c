set corner $::env(MODEL_CORNER)
set views $::env(MODEL_VIEWS)
set tile_views $::env(MODEL_TILE_VIEWS)

foreach library $::env(MODEL_LIBERTY) {
  read_liberty $library
}
read_verilog $tile_views/enc_tile.v
read_verilog $views/enc_lane.v
link_design enc_lane

# parasitics of the top and of every tile
read_spef $views/enc_lane_$corner.spef
set tiles [get_cells -filter "ref_name == enc_tile" *]
if {[llength $tiles] != 16} {
  error "[llength $tiles] enc_tile instances, expected 16"
}
foreach tile $tiles {
  read_spef -path [get_full_name $tile] $tile_views/enc_tile_$corner.spef
}

# constraints as the chip sees them, as in views.tcl
set stream [open $::env(MODEL_SDC)]
set text [read $stream]
close $stream
if {![regsub {(set_driving_cell [^\n]*)\[all_inputs\]} $text {\1[all_inputs -no_clocks]} text]} {
  error "no set_driving_cell on all_inputs in $::env(MODEL_SDC)"
}
set sdc [file join $views enc_lane_model_$corner.sdc]
set stream [open $sdc w]
puts -nonewline $stream $text
close $stream
unset -nocomplain ::env(LANE_SCAN_EN_FREE)
set ::clock_tree_built 1
read_sdc $sdc
file delete $sdc
set_propagated_clock [all_clocks]

# The model counts from the clock ports, so the source latency is zero.
set_clock_latency -source 0 [all_clocks]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

write_timing_model -library_name enc_lane_$corner -cell_name enc_lane $views/enc_lane_$corner.lib
puts "model written to $views/enc_lane_$corner.lib"
