# port buffers and spine copies to their places, then the scan chains in placement order
source $::env(FLOW_COMMON)/port_buffers.tcl
source $::env(LANE_FLOW)/spine_place.tcl
source $::env(LANE_FLOW)/scan_stitch.tcl
