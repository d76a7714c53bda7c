source $::env(FLOW_COMMON)/scan.tcl
source $::env(FLOW_COMMON)/checks.tcl

scan::stitch 8 $::env(REPORTS_DIR)/scan_chains.txt
checks::constrained
