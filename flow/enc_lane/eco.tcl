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

# high-fanout nets whose routed slew is near the limit
# Placement buffered each select of the loop-delay line's read and write as one buffer
# driving up to 109 mux inputs. Routed, the far inputs of such a net see up to 0.33 ns of
# slew, and the delayed-symbol path to the east spine copy spent 151.7 ps on one of them
# (run L10). Each such net gets one buffer per group of at most 24 loads, ordered by
# position, placed at the group's centre.
set split_loads 24
# Times from get_property are in the user's unit, so limits go through time_sta_ui.
set split_min_slew [sta::time_sta_ui 240e-12]
set split {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] || [string first "\\" [$net getName]] >= 0} {
    continue
  }
  if {[llength [$net getITerms]] <= 2 * $split_loads} {
    continue
  }
  set loads [get_pins -of_objects [get_nets [$net getName]] -filter "direction==input"]
  set worst 0
  foreach pin $loads {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  if {$worst >= $split_min_slew} {
    dict set split [$net getName] $loads
    utl::info FLW 765 [format "%s: %d loads, routed slew up to %.1f ps" [$net getName] [llength $loads] [expr {[sta::time_ui_sta $worst] * 1e12}]]
  }
}

# register clock pins at the far end of a long leaf
# The tree left a few of the top's registers on a leaf whose driver stands 50 to 170 um
# away (rtile[7] and rtile[8] in run L10: 149 ps of clock slew at TT, and the latest
# clk_core arrivals, 593 and 599 ps). Each register clock pin with more than 70 ps of slew
# at SS and over 40 um from its driver moves to the nearest leaf driver of the same
# ungated clk_core tree, if that stands at least 15 um nearer and its own registers
# arrive within 80 ps of the earliest register.
proc clock_source {inst} {
  for {set step 0} {$step < 64} {incr step} {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return gated
    }
    set input NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set input [$iterm getNet]
        break
      }
    }
    if {$input eq "NULL"} {
      return none
    }
    if {[llength [$input getBTerms]]} {
      return [[lindex [$input getBTerms] 0] getName]
    }
    set driver NULL
    foreach iterm [$input getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return none
    }
    set inst $driver
  }
  return none
}
proc distance {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  return [expr {double(abs($ax - $bx) + abs($ay - $by)) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}
# Each leaf driver's arrival is taken as the earliest of its register clock pins.
set leaf_drivers {}
set earliest inf
foreach pin [all_registers -clock clk_core -edge_triggered -clock_pins] {
  if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  set earliest [expr {min($earliest, $arrival)}]
  set iterm [sta::sta_to_db_pin $pin]
  foreach other [[$iterm getNet] getITerms] {
    if {[$other isOutputSignal]} {
      set name [[$other getInst] getName]
      if {![dict exists $leaf_drivers $name] || $arrival < [lindex [dict get $leaf_drivers $name] 1]} {
        dict set leaf_drivers $name [list [$other getInst] $arrival]
      }
    }
  }
}
set tree_drivers {}
dict for {name entry} $leaf_drivers {
  if {[clock_source [lindex $entry 0]] eq "clk_core"} {
    dict set tree_drivers $name $entry
  }
}
set clock_moves {}
foreach pin [all_registers -clock clk_core -edge_triggered -clock_pins] {
  if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock] || [get_property $pin slew_max] <= [sta::time_sta_ui 70e-12]} {
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  set inst [$iterm getInst]
  set driver NULL
  foreach other [[$iterm getNet] getITerms] {
    if {[$other isOutputSignal]} {
      set driver [$other getInst]
    }
  }
  if {$driver eq "NULL" || ![dict exists $tree_drivers [$driver getName]]} {
    continue
  }
  set far [distance $inst $driver]
  if {$far <= 40} {
    continue
  }
  set best {}
  dict for {name entry} $tree_drivers {
    lassign $entry candidate arrival
    if {$candidate eq $driver || $arrival > $earliest + [sta::time_sta_ui 80e-12]} {
      continue
    }
    set near [distance $inst $candidate]
    if {$near <= $far - 15 && ($best eq {} || $near < [lindex $best 1])} {
      set best [list $candidate $near]
    }
  }
  if {$best eq {}} {
    utl::warn FLW 766 "[get_full_name $pin]: no nearer leaf for a pin [format %.0f $far] um from its driver"
    continue
  }
  lappend clock_moves [list $iterm [lindex $best 0] $pin [lindex $best 1]]
  utl::info FLW 767 [format "%s: %.0f um from %s, moves to %s at %.0f um" [get_full_name $pin] $far \
    [$driver getName] [[lindex $best 0] getName] [lindex $best 1]]
}

# Hold is repaired to 8 ps on the extracted top, because the flow's estimate after
# routing read it a few picoseconds better than extraction does.
set setup_miss [expr {[sta::worst_slack_cmd max] < 0}]
set hold_miss [expr {[sta::worst_slack_cmd min] < 8e-12}]
if {[llength $bare] || [dict size $split] || [llength $clock_moves] || $setup_miss || $hold_miss || [dict size $marked]} {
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
  set rerouted {}
  set count 0
  dict for {name loads} $split {
    set order {}
    foreach pin $loads {
      set inst [[sta::sta_to_db_pin $pin] getInst]
      lassign [$inst getLocation] x y
      lappend order [list $x $y $pin]
    }
    set order [lsort -integer -index 0 $order]
    set groups [expr {([llength $order] + $split_loads - 1) / $split_loads}]
    set size [expr {([llength $order] + $groups - 1) / $groups}]
    for {set first 0} {$first < [llength $order]} {incr first $size} {
      set group [lrange $order $first [expr {$first + $size - 1}]]
      set sx 0
      set sy 0
      set pins {}
      foreach entry $group {
        lassign $entry x y pin
        incr sx $x
        incr sy $y
        lappend pins $pin
      }
      set cx [expr {double($sx) / [llength $group] / $dbu}]
      set cy [expr {double($sy) / [llength $group] / $dbu}]
      insert_buffer -buffer_cell BUFx6f_ASAP7_75t_L -load_pins $pins -location [list $cx $cy] \
        -buffer_name eco_split_$count -net_name eco_split_${count}_net
      incr count
    }
  }
  utl::info FLW 768 "$count buffers split [dict size $split] nets"
  # A pin that is still over 50 um from its new driver gets a clock buffer beside it, so
  # that the long wire drives one buffer input rather than the register.
  set count 0
  foreach move $clock_moves {
    lassign $move iterm driver pin near
    set old [$iterm getNet]
    set new [[$driver findITerm Y] getNet]
    $iterm disconnect
    $iterm connect $new
    dict set rerouted [$old getName] $old
    dict set rerouted [$new getName] $new
    if {$near > 50} {
      lassign [[$iterm getInst] getLocation] x y
      insert_buffer -buffer_cell $::env(LANE_CLOCK_BUFFER) -load_pins [list $pin] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name eco_clock_$count -net_name eco_clock_${count}_net
      incr count
    }
  }
  utl::info FLW 769 "[llength $clock_moves] register clock pins moved, $count clock buffers added"

  # Slews that the routed wires still break, with 10% in hand. The wire length limit is
  # placement's business: with 100 um here, the repair measured 95 routed nets as long
  # and buffered them, and the router then did not converge in the middle channel (the
  # second ECO of L11: 491 markers after 64 iterations).
  repair_design -slew_margin 10 -max_wire_length 1000 -verbose
  repair_timing -setup -hold -setup_margin 0 -hold_margin 10 -repair_tns 100 -verbose
  # Cells that the ECO neither added nor resized keep their places, so that legalizing
  # the new buffers moves no clock gate or tree buffer, whose nets would be routed
  # again beside the rails. Should that fail to legalize, every cell may move.
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name] &&
        [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set failed [catch {detailed_placement} message]
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  utl::info FLW 773 "[llength $locked] cells held in place while legalizing"
  if {$failed} {
    utl::warn FLW 774 "legalizing with the old cells held failed ($message); every cell may move"
    detailed_placement
  }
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
  set nets [dict merge $nets $marked $rerouted]
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  utl::info FLW 761 "[dict size $nets] nets are routed again"

  global_route -end_incremental
  # The router can stop in a later iteration on a pin that it finds without an access
  # point (DRT-1231, on u_apb_regs.u_apply_ack_sync.u_stage2/SE in the first ECO of L11,
  # although pin access had found one for every pin). The nets of that cell then lose
  # their wires too and the router runs again, at most three times.
  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1} message]
    set text [utl::teeStringEnd]
    if {!$failed} {
      break
    }
    if {$attempt >= 3 || ![regexp {Pin (\S+) does not have access point} $text -> pin]} {
      error $message
    }
    set name [string range $pin 0 [expr {[string last / $pin] - 1}]]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "router names $pin, whose cell $name is not in the design"
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    utl::warn FLW 772 "router stopped on $pin without an access point; its cell's nets are routed again (attempt [expr {$attempt + 1}])"
  }
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement
}

orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
