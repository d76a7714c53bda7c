# port buffers back to their pins, then the scan chains in placement order
source $::env(FLOW_COMMON)/port_buffers.tcl
source $::env(TILE_FLOW)/scan_stitch.tcl
