source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set ::clock_tree_built 1
read_sdc $::env(LANE_SDC)
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_route.spef
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# ports met by logic
# Scan stitching after placement ties the scan ports straight to tile pins and flops, past
# the port buffers that the flow had added, so each gets a buffer 2 um inside its pin.
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set bare {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND CLOCK} || [$bterm getName] in {clk_core pclk}} {
    continue
  }
  set output [expr {[$bterm getIoType] eq "OUTPUT"}]
  foreach iterm [[$bterm getNet] getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    if {($output ? [$iterm isOutputSignal] : [$iterm isInputSignal]) && ![string match BUF* $master]} {
      lappend bare $bterm
      break
    }
  }
}

# signal nets in the router's last markers
# Markers that the router's last iterations could not clear are routed again here with
# the nets around them.
set marked {}
set report $::env(REPORTS_DIR)/5_route_drc.rpt
if {![file exists $report]} {
  utl::error FLW 763 "no router report $report"
}
set stream [open $report]
foreach line [split [read $stream] "\n"] {
  if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
    foreach source [regexp -all -inline {net:\S+} $sources] {
      set name [string map {\\ {}} [string range $source 4 end]]
      set net [$block findNet $name]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set marked $name $net
      }
    }
  }
}
close $stream
utl::info FLW 764 "[dict size $marked] signal nets in the router's markers"

# Hold is repaired to 8 ps on the extracted top, because the flow's estimate after
# routing read it a few picoseconds better than extraction does.
set setup_miss [expr {[sta::worst_slack_cmd max] < 0}]
set hold_miss [expr {[sta::worst_slack_cmd min] < 8e-12}]
if {[llength $bare] || $setup_miss || $hold_miss || [dict size $marked]} {
  remove_fillers
  global_route -start_incremental
  foreach bterm $bare {
    set name [$bterm getName]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}]
    set y [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]
    set x [expr {min(max($x, [$die xMin] / $dbu + 2.0), [$die xMax] / $dbu - 2.0)}]
    set y [expr {min(max($y, [$die yMin] / $dbu + 2.0), [$die yMax] / $dbu - 2.0)}]
    set buffer "port_[regsub -all {[\[\]]} $name _]"
    if {[$bterm getIoType] eq "OUTPUT"} {
      # An output's buffer drives the pin alone, so the logic on the net keeps its own
      # driver. Buffering the whole net put 18 loads behind a tile's scan_out buffer.
      set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
      set inst [odb::dbInst_create $block $master $buffer]
      $inst setLocation [expr {round($x * $dbu - [$master getWidth] / 2)}] [expr {round($y * $dbu - [$master getHeight] / 2)}]
      $inst setPlacementStatus PLACED
      set net [$bterm getNet]
      set pin_net [odb::dbNet_create $block ${buffer}_net]
      $bterm disconnect
      $bterm connect $pin_net
      [$inst findITerm A] connect $net
      [$inst findITerm Y] connect $pin_net
    } else {
      insert_buffer -net [[$bterm getNet] getName] -buffer_cell BUFx2_ASAP7_75t_L -location [list $x $y] \
        -buffer_name $buffer -net_name ${buffer}_net
    }
    utl::info FLW 762 "buffered $name"
  }
  repair_timing -setup -hold -setup_margin 0 -hold_margin 10 -repair_tns 100 -verbose
  detailed_placement
  check_placement -verbose

  # nets on new, resized or moved cells are routed again
  set nets {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] &&
        [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set nets [$net getName] $net
      }
    }
  }
  set nets [dict merge $nets $marked]
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  utl::info FLW 761 "[dict size $nets] nets are routed again"

  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement
}

orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
