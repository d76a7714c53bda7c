# Port budgets follow the built tree, so the SDC is read again once the tree exists and
# timing is repaired here instead of inside the clock tree step.
set ::clock_tree_built 1
read_sdc $::env(TILE_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_metrics 4 "cts repaired"
