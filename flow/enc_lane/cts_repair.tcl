# Port budgets count from the mean arrival at the registers, so the SDC is read again
# once the tree exists, and timing is repaired here rather than inside the tree step.
set ::clock_tree_built 1
read_sdc $::env(LANE_SDC)
estimate_parasitics -placement

# Every register and gate must have its clock pin on a net after the tree.
set open_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  set pin [$inst findITerm CLK]
  if {$pin ne "NULL" && [$pin getNet] eq "NULL"} {
    lappend open_clocks [$inst getName]
  }
}
if {[llength $open_clocks]} {
  utl::error FLW 759 "clock pins without a net after the tree: [join $open_clocks {, }]"
}

# middle of the range of arrivals
proc middle_arrival {pins} {
  set times [lsort -real [lmap pin $pins {get_property $pin arrival_max_rise}]]
  expr {([lindex $times 0] + [lindex $times end]) / 2}
}

# long clock wires
# The tree builder leaves single buffers on long wires to registers that sit by their
# ports at the die's edge, and their pins saw up to 290 ps of slew at SS. Loads of such a
# net that lie more than LANE_CLOCK_WIRE from its driver get a buffer of their own at
# their centre, also where every load is far (in L8 the pclk reset synchronizer and pready
# by the south pins hung 131 um from a buffer in the channel, at 122 ps). The hand-built
# trunk and tile tree are left as they are.
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set reach [expr {$::env(LANE_CLOCK_WIRE) * $dbu}]

# nets of the clock trees, from every register and gate up to the roots
set pending [concat [all_registers -edge_triggered -clock_pins] [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*"] -filter "name == CLK"]]
set clock_nets {}
while {[llength $pending]} {
  set pin [lindex $pending end]
  set pending [lrange $pending 0 end-1]
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq "" || $net eq "NULL" || [dict exists $clock_nets [get_full_name $net]]} {
    continue
  }
  dict set clock_nets [get_full_name $net] $net
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $driver] != 1} {
    continue
  }
  set cell [get_cells -quiet -of_objects $driver]
  if {$cell eq "" || $cell eq "NULL"} {
    continue
  }
  set input [expr {[string match ICG* [get_property $cell ref_name]] ? "CLK" : "A"}]
  set upstream [get_pins -quiet -of_objects $cell -filter "name == $input"]
  if {$upstream ne ""} {
    lappend pending $upstream
  }
}

set split 0
dict for {name net} $clock_nets {
  if {[regexp {^clk_(trunk|tile|root|delay)_} $name]} {
    continue
  }
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  if {[llength $driver] != 1 || [llength $loads] < 1} {
    continue
  }
  lassign [[[sta::sta_to_db_pin $driver] getInst] getLocation] x0 y0
  set far {}
  set sum_x 0
  set sum_y 0
  foreach pin $loads {
    lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] x y
    if {abs($x - $x0) + abs($y - $y0) > $reach} {
      lappend far $pin
      incr sum_x $x
      incr sum_y $y
    }
  }
  if {[llength $far] == 0} {
    continue
  }
  set location [list [expr {double($sum_x) / [llength $far] / $dbu}] [expr {double($sum_y) / [llength $far] / $dbu}]]
  if {[catch {insert_buffer -net $net -load_pins $far -buffer_cell $::env(LANE_CLOCK_BUFFER) -location $location \
               -buffer_name clk_split_$split -net_name clk_split_${split}_net} message]} {
    utl::warn FLW 758 "clock net $name not split: $message"
    continue
  }
  incr split
}
utl::info FLW 757 "$split clock nets split at their far loads"
estimate_parasitics -placement

# the root buffer that a register's clock comes from
proc root_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    if {[string match clk_root_* [$driver getName]]} {
      return [$driver getName]
    }
    set input [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
    set net [[$driver findITerm $input] getNet]
  }
  utl::error FLW 756 "no clock root found behind [$inst getName]"
}

# balance the trees
# A tile's registers sit LANE_TILE_INSERTION after its clock pin on average. A root whose
# registers come early gets small buffers in front of it, and when a root comes late the
# tiles get another stage of the tree's own buffer in front of both branches. Each step
# adds one buffer, until the middles of all ranges agree within LANE_CLOCK_TOLERANCE.
set block [ord::get_db_block]
set tile_pins [get_pins -of_objects [get_cells -filter "ref_name == enc_tile"] -filter "name == clk_core"]
set groups {}
foreach pin [all_registers -clock clk_core -edge_triggered -clock_pins] {
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  if {[[$inst getMaster] getName] ne "enc_tile"} {
    dict lappend groups [root_of $inst] $pin
  }
}
set delay_master [[ord::get_db] findMaster $::env(LANE_CLOCK_DELAY_BUFFER)]
set tree_master [[ord::get_db] findMaster $::env(LANE_CLOCK_BUFFER)]
set tolerance $::env(LANE_CLOCK_TOLERANCE)
for {set count 0} {$count < 40} {incr count} {
  set tiles [expr {[middle_arrival $tile_pins] + $::env(LANE_TILE_INSERTION)}]
  set latest -1e9
  set early {}
  set line [format "tile registers %.1f ps" $tiles]
  dict for {root pins} $groups {
    set middle [middle_arrival $pins]
    append line [format ", %s %.1f ps" $root $middle]
    set latest [expr {max($latest, $middle)}]
    if {$middle < $tiles - $tolerance} {
      lappend early $root
    }
  }
  utl::info FLW 754 $line
  if {$latest > $tiles + $tolerance} {
    set loads [list [$block findInst clk_tile_2_0] [$block findInst clk_tile_2_1]]
    set master $tree_master
  } elseif {[llength $early]} {
    set loads [list [$block findInst [lindex $early 0]]]
    set master $delay_master
  } else {
    break
  }

  # one buffer beside the driver of the loads' input
  set input [[[lindex $loads 0] findITerm A] getNet]
  foreach iterm [$input getITerms] {
    if {[$iterm isOutputSignal]} {
      set location [[$iterm getInst] getLocation]
    }
  }
  set index $count
  while {[$block findInst clk_delay_$index] ne "NULL"} {
    incr index 100
  }
  set name clk_delay_$index
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [lindex $location 0] [expr {[lindex $location 1] + ($count % 4 + 1) * [$master getHeight]}]
  $inst setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  foreach load $loads {
    [$load findITerm A] disconnect
    [$load findITerm A] connect $output
  }
  global_connect
  estimate_parasitics -placement
}
report_clock_skew -digits 1

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_metrics 4 "cts repaired"
