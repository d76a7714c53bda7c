source $::env(FLOW_COMMON)/scan.tcl

# The reset synchronizers keep their flops with asynchronous set and reset, which have
# no scan twin, so they stay off the chains. The tiles bring their own chains.
scan::swap_flops scan_en {g_tile* *u_reset_sync.u_stage* *u_core_reset_sync.u_stage* *u_reset_sync/u_stage* *u_core_reset_sync/u_stage*}
