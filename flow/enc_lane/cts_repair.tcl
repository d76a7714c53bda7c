# Port budgets count from the mean arrival at the registers, so the SDC is read again
# once the tree exists, and timing is repaired here rather than inside the tree step.
set ::clock_tree_built 1
read_sdc $::env(LANE_SDC)
estimate_parasitics -placement
report_clock_skew -digits 1

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_metrics 4 "cts repaired"
