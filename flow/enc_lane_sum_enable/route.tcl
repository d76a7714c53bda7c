source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_placed.odb 6_0_release.sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source [file join [file dirname [info script]] wires.tcl]

# Only the nets that the ECO touched are routed. The ECO stage took the wires of every
# net on a new cell and of every net with M1 or M2 wiring over one; every other net keeps
# its release 1.0 wires, and the detailed router never reroutes them (below). The fillers that
# the ECO stage placed go before routing and come back after it, as in release 1.0's own
# ECO stage, so that the router meets the rows as release 1.0's router did.
remove_fillers

# Pins whose release 1.0 wire the router cannot join (DRT-1231, "does not have access
# point", in the first round of the trial runs, although pin access finds points on
# every pin): their nets lose their wires and are routed again with the ECO's.
set no_access_pins {
  {u_loop_delay.g_entry\[28\].stored\[12\]$_DFF_P_/D}
}
set count 0
foreach pin $no_access_pins {
  set split [string last / $pin]
  set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
  if {$inst eq "NULL"} {
    utl::error FLW 814 "no instance for $pin"
  }
  set iterm [$inst findITerm [string range $pin [expr {$split + 1}] end]]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    utl::error FLW 814 "no net on $pin"
  }
  set net [$iterm getNet]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr count
  }
}

# The global router routes only the nets without wires (213 of them) and leaves the
# guides of the others as release 1.0 wrote them. It counts no kept wire as a used
# track; giving it no capacity on M2 to M4, so that the ECO's nets would run on M5 to
# M7, left more release 1.0 nets routed again, not fewer (run record, trials).
set routed 0
set kept 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$net getWire] eq "NULL"} {
    incr routed
  } else {
    incr kept
  }
}
utl::info FLW 804 "$routed nets are routed ($count of them for pins without access), $kept keep their wires"

# The channels between tile columns have no rows, and M3 there is too resistive for the
# 125 um runs (release 1.0's ECO, run L19), so the global router gets no M3 in them.
source $::env(LANE_FLOW)/route_layers.tcl
set columns {}
set rows {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    dict set columns [list [$box xMin] [$box xMax]] 1
    dict set rows [list [$box yMin] [$box yMax]] 1
  }
}
set columns [lsort -integer -index 0 [dict keys $columns]]
foreach row [dict keys $rows] {
  lassign $row y1 y2
  for {set i 1} {$i < [llength $columns]} {incr i} {
    set x1 [lindex $columns [expr {$i - 1}] 1]
    set x2 [lindex $columns $i 0]
    set_global_routing_region_adjustment [list [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}] \
      [expr {double($x2) / $dbu}] [expr {double($y2) / $dbu}]] -layer M3 -adjustment 1.0
  }
}
# Halos beside the kept clock wires on M4 to M7: an obstruction over each of their
# segments, one pitch wider than the wire on each side, so that no new wire takes the
# track next to a clock wire. In run E6 new wires beside the trunk net clk_trunk_4_net
# made every register after it 2.4 ps later at SS (the latest clk_core insertion 595.0
# ps against release 1.0's 592.1 ps), and beside delaynet_23_pclk 8 ps later at FF. The
# obstructions go before global routing and are removed after detailed routing.
set halos [clock_halos $block {M4 M5 M6 M7}]
utl::info FLW 819 "[llength $halos] halo obstructions beside kept clock wires"

global_route -congestion_iterations 30 -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt -verbose

# The detailed router never rips up a net whose wiring is FIXED. Every net that keeps
# its release 1.0 wires is therefore written as FIXED for the router and as ROUTED again
# after it, the same wire (wires.tcl), so the router routes only the nets without wires
# and clears its markers by moving those alone. Without this its repair rounds routed
# again release 1.0 nets beside the markers: 696 nets in run E2, and in run E3, which held
# one net FIXED and so made only its rip-up of all nets incremental, 910 by the diagnostic.
set fixed {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    recode_wire $net FIXED
    lappend fixed $net
  }
}
utl::info FLW 817 "[llength $fixed] nets with release 1.0 wires are FIXED while the detailed router runs"

detailed_route -output_drc $::env(REPORTS_DIR)/eco_drc.rpt -verbose 1
foreach net $fixed {
  recode_wire $net ROUTED
}
foreach obstruction $halos {
  odb::dbObstruction_destroy $obstruction
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
foreach name {5_route.sdc 6_1_fill.sdc} {
  file copy -force $::env(RESULTS_DIR)/6_0_release.sdc $::env(RESULTS_DIR)/$name
}
