set corner $::env(CORNERS)
set views $::env(LANE_VIEWS_DIR)
file mkdir $views

# The flow loads only the slow and fast corners, so the typical list is made here.
if {$corner eq "typical"} {
  set libraries [concat $::env(TC_NLDM_LIB_FILES) [file join [file dirname $::env(TILE_LEF)] enc_tile_typical.lib]]
} else {
  set libraries $::env([string toupper $corner]_LIB_FILES)
}
foreach library $libraries {
  read_liberty $library
}
read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(LANE_FLOW)/setup.tcl

# parasitics
source $::env(FLOW_COMMON)/via_resistance.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $views/enc_lane_$corner.spef
read_spef $views/enc_lane_$corner.spef

# constraints as the chip sees them
# write_timing_model would count the clock ports' driving cell into every arc, so the
# views are written from a copy of the SDC that drives only the data inputs.
set stream [open $::env(LANE_SDC)]
set text [read $stream]
close $stream
if {![regsub {(set_driving_cell [^\n]*)\[all_inputs\]} $text {\1[all_inputs -no_clocks]} text]} {
  utl::error FLW 825 "no set_driving_cell on all_inputs in $::env(LANE_SDC)"
}
set sdc $views/enc_lane_views.sdc
set stream [open $sdc w]
puts -nonewline $stream $text
close $stream
unset -nocomplain ::env(LANE_SCAN_EN_FREE)
set ::clock_tree_built 1
read_sdc $sdc
file delete $sdc

# corner-free views, once
if {$corner eq "slow"} {
  write_sdc -no_timestamp $views/enc_lane.sdc
  write_abstract_lef -bloat_occupied_layers $views/enc_lane.lef
  file copy -force $::env(RESULTS_DIR)/6_final.v $views/enc_lane.v
  file copy -force $::env(RESULTS_DIR)/6_final.gds $views/enc_lane.gds
}

# The model counts from the clock ports, so the source latency is zero.
set_clock_latency -source 0 [all_clocks]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# The timing models are written from the flat design afterwards (views_model.sh).
