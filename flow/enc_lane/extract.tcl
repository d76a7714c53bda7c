# Parasitics of a routed database: LANE_EXTRACT names it, 5_route (the default) before
# the ECO and 5_4_eco before the trim.
source $::env(SCRIPTS_DIR)/load.tcl
set stage [expr {[info exists ::env(LANE_EXTRACT)] ? $::env(LANE_EXTRACT) : "5_route"}]
load_design $stage.odb 5_route.sdc

# Extraction drops the router's patches from the database, so the parasitics are
# written in a session of their own and the next stage reads them into a fresh copy.
source $::env(FLOW_COMMON)/via_resistance.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/$stage.spef
