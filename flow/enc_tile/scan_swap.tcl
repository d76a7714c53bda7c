source $::env(FLOW_COMMON)/scan.tcl

scan::swap_flops scan_en
