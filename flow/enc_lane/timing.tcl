source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(LANE_TIMING_STAGE).odb $::env(LANE_TIMING_STAGE).sdc

# parasitics by stage
# The stage's SDC was written after the tree, with the port budgets already taken from it.
if {[regexp {^[34]_} $::env(LANE_TIMING_STAGE)]} {
  estimate_parasitics -placement
} else {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/$::env(LANE_TIMING_STAGE).spef
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

set report [open $::env(LANE_TIMING_REPORT) w]
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  foreach check {setup hold} side {max min} {
    set worst [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
    set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
    puts $report [format "%s %s wns %.1f ps, tns %.1f ps" $corner $check $worst $total]
  }
}
close $report

report_checks -scenes slow -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout input_pin} -digits 1 >> $::env(LANE_TIMING_REPORT)
report_checks -scenes fast -path_delay min -group_path_count 3 -format full_clock_expanded \
  -fields {slew cap fanout input_pin} -digits 1 >> $::env(LANE_TIMING_REPORT)
