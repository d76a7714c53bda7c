# Setup is repaired once here at ideal clocks, so that the placed database already meets the
# period. Hold waits for the clock tree.
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement

# Nets that cross a tile row run up a column gap from one end. In run L8 those of about
# 130 um reached 0.40 ns of slew at SS once routed, while the repair after global routing
# saw one violation, so they get a repeater every 100 um.
repair_design -max_wire_length 100
repair_timing -setup -repair_tns 100

detailed_placement
check_placement
estimate_parasitics -placement
report_worst_slack -max
report_tns -max
