# Setup is repaired once here at ideal clocks, so that the placed database already meets the
# period. Hold waits for the clock tree.
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_timing -setup -repair_tns 100

detailed_placement
check_placement
estimate_parasitics -placement
report_worst_slack -max
report_tns -max
