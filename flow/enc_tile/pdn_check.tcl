source $::env(FLOW_COMMON)/checks.tcl

checks::supplies -floorplanning
checks::macros
