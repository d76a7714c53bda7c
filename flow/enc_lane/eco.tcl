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

# register clock pins over the clock slew limit
# The tree's leaf nets reach registers up to 60 um from their buffer, but a leaf whose
# loads lie on both sides of its buffer runs much more wire than that: in run L12 one such
# leaf spanned 172 um, and after routing its far registers and a few others saw up to
# 113 ps of clock slew at SS (rtile[10], out_sample_valid, the valid registers of spine
# copy 1), where the limit is 60 ps at TT and TT reads about 0.8 of SS. Each register
# clock pin over 70 ps at SS gets a clock buffer beside it on the same leaf net, shared
# by such pins within 10 um of each other.
set clock_slew_limit [sta::time_sta_ui 70e-12]
set slow_clock_pins {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  if {![[[$iterm getInst] getMaster] isBlock] && [get_property $pin slew_max] > $clock_slew_limit} {
    lassign [[$iterm getInst] getLocation] x y
    dict lappend slow_clock_pins [[$iterm getNet] getName] [list $x $y $pin]
  }
}
set clock_groups {}
dict for {name entries} $slow_clock_pins {
  set groups {}
  foreach entry [lsort -integer -index 0 $entries] {
    lassign $entry x y pin
    set placed 0
    for {set i 0} {$i < [llength $groups]} {incr i} {
      lassign [lindex $groups $i] gx gy pins
      if {abs($gx - $x) + abs($gy - $y) <= 10 * $dbu} {
        lset groups $i [list $gx $gy [concat $pins [list $pin]]]
        set placed 1
        break
      }
    }
    if {!$placed} {
      lappend groups [list $x $y [list $pin]]
    }
  }
  foreach group $groups {
    lappend clock_groups [list $name {*}$group]
  }
}
utl::info FLW 778 "[llength $clock_groups] clock buffers for [tcl::mathop::+ 0 {*}[lmap entries [dict values $slow_clock_pins] {llength $entries}]] register clock pins over 70 ps at SS"

# data pins over the slew limit
# Loads that the routed wires bring within 20% of the slew limit at SS (run L12: 9 pins
# over it before the ECO, worst 0.392 ns on wire3772/A behind a 25-load inverter), with
# the loads of the same net within 10 um of them. The ECO routes every wire again, and in
# run L12 two inputs under 90% of the limit before it came out over it after (wire3766/A
# 0.333 ns, wire3748/A 0.329 ns, 4% over), so 20% is kept in hand.
set data_slew_limit [expr {0.8 * [sta::time_sta_ui 320e-12]}]
set slew_loads {}
set net_slews {}
foreach pin [get_pins -hierarchical * -filter "direction == input"] {
  set slew [get_property $pin slew_max]
  if {$slew <= 0.6 * [sta::time_sta_ui 320e-12]} {
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
    set name [[$iterm getNet] getName]
    if {![dict exists $net_slews $name] || [dict get $net_slews $name] < $slew} {
      dict set net_slews $name $slew
    }
  }
  if {$slew <= $data_slew_limit} {
    continue
  }
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL" ||
      [[[$iterm getInst] getMaster] isBlock]} {
    continue
  }
  lassign [[$iterm getInst] getLocation] x y
  dict lappend slew_loads [[$iterm getNet] getName] [list $x $y $pin]
}
dict for {name entries} $slew_loads {
  set sum_x 0
  set sum_y 0
  foreach entry $entries {
    incr sum_x [lindex $entry 0]
    incr sum_y [lindex $entry 1]
  }
  set cx [expr {$sum_x / [llength $entries]}]
  set cy [expr {$sum_y / [llength $entries]}]
  set names [lmap entry $entries {get_full_name [lindex $entry 2]}]
  foreach pin [get_pins -of_objects [get_nets $name] -filter "direction == input"] {
    set iterm [sta::sta_to_db_pin $pin]
    lassign [[$iterm getInst] getLocation] x y
    if {[get_full_name $pin] ni $names && abs($x - $cx) + abs($y - $cy) <= 10 * $dbu} {
      dict lappend slew_loads $name [list $x $y $pin]
    }
  }
}
utl::info FLW 782 "[dict size $slew_loads] nets with loads over 80% of the slew limit at SS"

# weak drivers of long nets
# Signals between the south pins and the middle channel run about 125 um through the
# channel between two tile columns, which has no rows for a repeater. In run L13 three
# such nets driven by a BUFx2 or BUFx3 came out of the ECO at 328 to 356 ps at SS (two of
# them under 80% of the limit before it). In run L16 the reroute laid two neighbours
# beside net3124 (BUFx3, 125 um of M3) for its whole length: its capacitance went from
# 11.8 to 30.2 fF and its slew from 96 to 323 ps at SS, so the slew before the ECO does
# not tell which long nets are safe. The spine copies' inverters (INVx1 and INVx2 on
# nets of 203 um to four tile pins) were left out because their loads are tile pins, and
# one of them (spine_sym[31]) was over the limit both before and after. So every buffer
# of x6 or less that drives a net over 80 um across (half perimeter of its pins) becomes
# a BUFx12f, and every inverter of x3 or less an INVx6 of the same threshold voltage,
# whatever its slew now. Made so on all 474 such drivers of L16's routed database, the
# repair below ended at +0.5 ps against +7.0 ps: place3363 and rebuffer4354 hang beside
# the scan_en tree, and their BUFx12f inputs slowed it by 5.7 ps at SS. So a driver whose
# input net carries a path within 30 ps of its setup limit keeps its size unless its own
# net has a load over 60% of the slew limit (13 of the 474).
set weak_drivers {}
proc input_slack {driver} {
  set net [[$driver findITerm A] getNet]
  set worst 1e9
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set worst [expr {min($worst, [get_property [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] slack_max])}]
    }
  }
  foreach bterm [$net getBTerms] {
    set worst [expr {min($worst, [get_property [get_ports [$bterm getName]] slack_max])}]
  }
  return $worst
}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  set driver NULL
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "NULL" || [llength $xs] < 2 ||
      ![regexp {^(BUF|INV)x(2|3|4|4f|5|6f|1|p33|p67)_ASAP7_75t_(L|R|SL)$} [[$driver getMaster] getName] -> kind size vt] ||
      ($kind eq "INV" && $size ni {1 2 3 p33 p67}) || ($kind eq "BUF" && $size in {1 p33 p67})} {
    continue
  }
  set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
  set loaded [expr {[dict exists $net_slews [$net getName]] && [dict get $net_slews [$net getName]] > 0.6 * [sta::time_sta_ui 320e-12]}]
  if {$span > 80 && !$loaded && [input_slack $driver] < [sta::time_sta_ui 30e-12]} {
    utl::info FLW 788 [format "%s (%s) on %s keeps its size: %.1f ps of setup slack on its input" [$driver getName] \
      [[$driver getMaster] getName] [$net getName] [input_slack $driver]]
  } elseif {$span > 80} {
    set master [[ord::get_db] findMaster [expr {$kind eq "BUF" ? "BUFx12f" : "INVx6"}]_ASAP7_75t_$vt]
    if {$master eq "NULL"} {
      utl::error FLW 787 "no strong $kind of threshold $vt for [$driver getName]"
    }
    lappend weak_drivers [list $driver $master]
    set worst [expr {[dict exists $net_slews [$net getName]] ?
      [format "%.0f ps" [dict get $net_slews [$net getName]]] : "under 60% of the limit"}]
    utl::info FLW 783 [format "%s (%s) drives %s, %.0f um across, %s at SS, becomes %s" [$driver getName] \
      [[$driver getMaster] getName] [$net getName] $span $worst [$master getName]]
  }
}
utl::info FLW 784 "[llength $weak_drivers] weak drivers of long nets become BUFx12f or INVx6"

# Hold is repaired to 8 ps on the extracted top, because the flow's estimate after
# routing read it a few picoseconds better than extraction does.
set setup_miss [expr {[sta::worst_slack_cmd max] < 0}]
set hold_miss [expr {[sta::worst_slack_cmd min] < 8e-12}]
if {[llength $bare] || [llength $clock_groups] || [dict size $slew_loads] || [llength $weak_drivers] || $setup_miss || $hold_miss || [dict size $marked]} {
  remove_fillers
  foreach entry $weak_drivers {
    lassign $entry driver master
    $driver swapMaster $master
  }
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
  set count 0
  foreach group $clock_groups {
    lassign $group name x y pins
    set sum_x 0
    set sum_y 0
    foreach pin $pins {
      lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] px py
      incr sum_x $px
      incr sum_y $py
    }
    set location [list [expr {double($sum_x) / [llength $pins] / $dbu}] [expr {double($sum_y) / [llength $pins] / $dbu}]]
    insert_buffer -buffer_cell $::env(LANE_CLOCK_BUFFER) -load_pins $pins -location $location \
      -buffer_name eco_clock_$count -net_name eco_clock_${count}_net
    foreach net [$block getNets] {
      if {[string match eco_clock_${count}_net* [$net getName]]} {
        $net setSigType CLOCK
      }
    }
    utl::info FLW 779 "eco_clock_$count on $name: [join [lmap pin $pins {get_full_name $pin}] {, }]"
    incr count
  }

  # Routed wires over the slew limit get a repeater halfway between their driver and
  # the loads that see the slew. The resizer times every net that an edit touches with
  # no wire (EST-0027, ASAP7 has no wire-load model), so its own slew repair here chose
  # BUFx3 repeaters for 100 um wires, and routed they reached 843 ps (the third ECO of
  # run L12). These repeaters are strong ones, chosen here.
  set count 0
  dict for {name entries} $slew_loads {
    set net [$block findNet $name]
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      continue
    }
    lassign [$driver getLocation] dx dy
    set sum_x 0
    set sum_y 0
    set pins {}
    foreach entry $entries {
      lassign $entry x y pin
      incr sum_x $x
      incr sum_y $y
      lappend pins $pin
    }
    set cx [expr {double($sum_x) / [llength $pins]}]
    set cy [expr {double($sum_y) / [llength $pins]}]
    set location [list [expr {($dx + $cx) / 2 / $dbu}] [expr {($dy + $cy) / 2 / $dbu}]]
    insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -load_pins $pins -location $location \
      -buffer_name eco_repeater_$count -net_name eco_repeater_${count}_net
    utl::info FLW 781 [format "eco_repeater_%d on %s at %.1f, %.1f um: %s" $count $name {*}$location \
      [join [lmap pin $pins {get_full_name $pin}] {, }]]
    incr count
  }

  # clock nets
  # found from every clock pin of a register, clock gate or tile up through buffers,
  # inverters and gates
  set clock_nets {}
  set pending {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getName] in {CLK clk_core} && [$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend pending [$iterm getNet]
      }
    }
  }
  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {[dict exists $clock_nets [$net getName]]} {
      continue
    }
    dict set clock_nets [$net getName] $net
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set driver [$iterm getInst]
      set master [[$driver getMaster] getName]
      set input [expr {[string match ICG* $master] ? "CLK" : [regexp {^(BUF|INV)} $master] ? "A" : ""}]
      if {$input ne "" && [$driver findITerm $input] ne "NULL" && [[$driver findITerm $input] getNet] ne "NULL"} {
        lappend pending [[$driver findITerm $input] getNet]
      }
    }
  }

  # Rebuffering builds its trees from the global routes, and in run L12 it stopped on a
  # net whose global route reached 2 of its 20 pins (RSZ-0074), so timing is repaired
  # here by sizing, threshold swaps, pin swaps and cloning alone. Setup is repaired to
  # 8 ps: from 0 here run L12 ended at +1.8 ps at sign-off, and from 5 run L13 at
  # -3.8 ps, after the reroute of its clock nets.
  repair_timing -setup -hold -setup_margin 8 -hold_margin 10 -repair_tns 100 -skip_buffering -verbose

  # In run L14 legalization moved 15 clock buffers by up to 1.4 um to make room for the
  # repair's cells, so their nets were routed again and a capture clock of the
  # loop-delay line came 13 ps later at FF than the repair had timed it. Cells that the
  # ECO did not change are locked while the new and resized ones are legalized.
  set locked {}
  set unlocked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    if {[dict exists $before $name] &&
        [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    } else {
      dict set unlocked $name [$inst getLocation]
    }
  }
  utl::info FLW 785 "[llength $locked] unchanged cells locked, [dict size $unlocked] legalized"
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  dict for {name location} $unlocked {
    lassign $location x0 y0
    lassign [[$block findInst $name] getLocation] x y
    set distance [expr {(abs($x - $x0) + abs($y - $y0)) / double($dbu)}]
    if {$distance > 10} {
      utl::info FLW 786 [format "%s moved %.1f um by legalization" $name $distance]
    }
  }

  # nets on new, resized or moved cells are routed again
  # A threshold swap in place keeps the cell's pins, so its clock net keeps its wire.
  set nets {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} {
      continue
    }
    set swapped [expr {[dict exists $before $name] &&
      [regsub {_(L|R|SL) } [dict get $before $name] { }] eq [regsub {_(L|R|SL) } $now { }]}]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      if {$swapped && [dict exists $clock_nets [$net getName]]} {
        continue
      }
      dict set nets [$net getName] $net
    }
  }
  set nets [dict merge $nets $marked]

  # nets across a row of tiles
  # Signals between the south or north pins and the middle channel cross a row of tiles
  # through the channel between two tile columns, which has no rows; the tile blocks M1
  # to M6 over itself. In run L19 net3114 ran there in one 125 um piece of M3
  # (36 to 46 ohm/um) with 33.6 fF, and its far end read 0.336 ns at SS behind a BUFx12f:
  # the wire's own delay, which no driver removes. These nets are routed again, and the
  # global router gets no M3 in those channels, so they take M5 there or M7 over the
  # tiles (at most 20 ohm/um, wider pitch). 85 nets on L16's routed database.
  set tile_rows {}
  set tile_columns {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      dict set tile_rows [list [$box yMin] [$box yMax]] 1
      dict set tile_columns [list [$box xMin] [$box xMax]] 1
    }
  }
  set columns [lsort -integer -index 0 [dict keys $tile_columns]]
  set crossing 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [dict exists $clock_nets [$net getName]]} {
      continue
    }
    set ys {}
    foreach iterm [$net getITerms] {
      set box [$iterm getBBox]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    if {[llength $ys] < 2} {
      continue
    }
    foreach row [dict keys $tile_rows] {
      lassign $row y1 y2
      if {[tcl::mathfunc::min {*}$ys] <= $y1 && [tcl::mathfunc::max {*}$ys] >= $y2} {
        if {![dict exists $nets [$net getName]]} {
          incr crossing
        }
        dict set nets [$net getName] $net
        break
      }
    }
  }
  set channels 0
  foreach row [dict keys $tile_rows] {
    lassign $row y1 y2
    for {set i 1} {$i < [llength $columns]} {incr i} {
      set x1 [lindex $columns [expr {$i - 1}] 1]
      set x2 [lindex $columns $i 0]
      if {$x2 > $x1} {
        set_global_routing_region_adjustment [list [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}] \
          [expr {double($x2) / $dbu}] [expr {double($y2) / $dbu}]] -layer M3 -adjustment 1.0
        incr channels
      }
    }
  }
  utl::info FLW 789 "$crossing more nets cross a row of tiles and are routed again, without M3 in $channels channels between tile columns"

  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  utl::info FLW 761 "[dict size $nets] nets are routed again"

  # The global router routes every net that has no wire at this point, that is the nets
  # above, and leaves the guides of the rest as the route stage made them; it does not
  # count the rest's demand. The incremental global routing that stood here did not
  # route the nets of cells whose master had changed: on L16's routed database their
  # guides stayed as they were after 474 swaps, and in run L18 the router took 40 of
  # those nets 100 to 430 um out of their way (net2868, 504 um of wire on a span of
  # 218 um; slews to 1.68 ns and setup -433 ps at SS), against none over 73 um in L14.
  global_route -congestion_iterations 30 -congestion_report_file $::env(REPORTS_DIR)/5_4_eco_congestion.rpt -verbose
  # The detailed router then starts again from the global routes with every wire but the
  # unchanged clock nets' removed. Routing
  # only the changed nets beside the old wires stopped in its third iteration on a pin
  # without an access point in all three ECOs that tried it (DRT-1231, each time on a pin
  # that pin access had served: u_apb_regs.u_apply_ack_sync.u_stage2/SE twice in run L11,
  # u_apb_regs.coef_write/D in run L12), with 450 to 540 markers left, mostly M2 spacing
  # beside the rails in the middle channel. The full route of L12 ended clean in 49 minutes.
  # The clock nets keep their wires unless the ECO changed them. In run L13 the reroute
  # of every wire, clock nets included, moved register clock arrivals by -11 to +16 ps
  # at FF, so hold slacks that the repair here had left at +10 ps came out at -16.1 ps
  # (87 scan-in endpoints of the loop-delay line).
  set count 0
  set kept 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
      continue
    }
    if {[dict exists $clock_nets [$net getName]]} {
      incr kept
      continue
    }
    odb::dbWire_destroy [$net getWire]
    incr count
  }
  utl::info FLW 780 "$count nets lose their wires and are routed again from the global routes, $kept clock nets keep theirs"
  detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement
}

orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
