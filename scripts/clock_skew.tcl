source [file join [file dirname [info script]] flat_load.tcl]
set corner $::env(FLAT_CORNER)
set max_insertion $::env(FLAT_MAX_INSERTION)
set max_spread $::env(FLAT_MAX_SPREAD)

proc spread {times} {
  set times [lsort -real $times]
  set count [llength $times]
  if {!$count} {
    return [list 0 0 0 0 0]
  }
  set mean [expr {[tcl::mathop::+ {*}$times] / $count}]
  return [list $count [lindex $times 0] [lindex $times end] $mean [expr {[lindex $times end] - [lindex $times 0]}]]
}

# registers by clock
# Every register of the design is rising-edge triggered, so the late arrival of the rising
# clock edge at its clock pin is its insertion delay. It includes the SDC's 5% late derate.
sta::worst_slack_cmd max
set arrivals {}
foreach pin [all_registers -clock clk_core -edge_triggered -clock_pins] {
  dict set arrivals [get_full_name $pin] [get_property $pin arrival_max_rise]
}
set pclk_count [llength [all_registers -clock pclk -edge_triggered -clock_pins]]
set register_count [llength [all_registers -edge_triggered -clock_pins]]
set unclocked [expr {$register_count - [dict size $arrivals] - $pclk_count}]
if {$unclocked > 0} {
  problem "$unclocked registers are reached by neither clk_core nor pclk"
}
if {![dict size $arrivals]} {
  problem "no clk_core registers found"
}

# The reference count is every register in the first tile, whatever its clock, so a flop
# that clk_core does not reach shows as a shortfall.
set tile_reference 0
if {[llength $tile_names]} {
  set first [lindex $tile_names 0]
  foreach pin [all_registers -edge_triggered -clock_pins] {
    if {[string first "$first/" [get_full_name $pin]] == 0} {
      incr tile_reference
    }
  }
}

# groups
set groups [dict create top {}]
foreach tile $tile_names {
  dict set groups $tile {}
}
dict for {name time} $arrivals {
  set head [lindex [split $name /] 0]
  if {$head ni $tile_names} {
    set head top
  }
  dict lappend groups $head $time
}
set tile_count 0
foreach tile $tile_names {
  incr tile_count [llength [dict get $groups $tile]]
}
if {$tile_count != $::env(FLAT_TILES) * $tile_reference || !$tile_reference} {
  problem "$tile_count clk_core registers in the tiles, expected $::env(FLAT_TILES) x $tile_reference"
}

# figures
set report [open $::env(FLAT_REPORT) w]
puts $report "clk_core insertion at $corner, late rising arrival at each register clock pin"
puts $report "top netlist $::env(FLAT_TOP_NETLIST)"
puts $report "top parasitics [expr {$::env(FLAT_TOP_SPEF) eq "" ? "not read" : $::env(FLAT_TOP_SPEF)}]"
puts $report "tile netlist $::env(FLAT_TILE_NETLIST)"
puts $report "tile parasitics $::env(FLAT_TILE_SPEF), [llength $tile_names] instances"
puts $report "registers $register_count, clk_core [dict size $arrivals], pclk $pclk_count (reported apart, no limit), reference tile $tile_reference"
puts $report ""
puts $report [format "%-24s %6s %8s %8s %8s %8s" group count min max mean spread]
dict for {group times} $groups {
  puts $report [format "%-24s %6d %8.1f %8.1f %8.1f %8.1f" $group {*}[spread $times]]
}
lassign [spread [dict values $arrivals]] count earliest latest mean range
puts $report [format "%-24s %6d %8.1f %8.1f %8.1f %8.1f" all $count $earliest $latest $mean $range]
set pclk_times [lmap pin [all_registers -clock pclk -edge_triggered -clock_pins] {get_property $pin arrival_max_rise}]
puts $report [format "%-24s %6d %8.1f %8.1f %8.1f %8.1f" pclk {*}[spread $pclk_times]]
puts $report ""

set ranked [lsort -real -decreasing -stride 2 -index 1 $arrivals]
puts $report "latest"
foreach {name time} [lrange $ranked 0 19] {
  puts $report [format "  %8.1f %s" $time $name]
}
puts $report "earliest"
foreach {time name} [lreverse [lrange $ranked end-19 end]] {
  puts $report [format "  %8.1f %s" $time $name]
}
puts $report ""

# limits
# The limits hold at SS. Other corners are reported for the integration notes.
if {$corner ne "slow"} {
  set max_insertion none
  set max_spread none
}
if {$count && $max_insertion ne "none" && $latest > $max_insertion} {
  problem [format "insertion %.1f ps over %s ps" $latest $max_insertion]
}
if {$count && $max_spread ne "none" && $range > $max_spread} {
  problem [format "spread %.1f ps over %s ps" $range $max_spread]
}
set figures [format "%d registers, insertion %.1f to %.1f ps (limit %s), mean %.1f ps, spread %.1f ps (limit %s)" \
  $count $earliest $latest $max_insertion $mean $range $max_spread]
set result [expr {[llength $problems] ? "FAIL" : "PASS"}]
foreach text $problems {
  puts $report "problem: $text"
  puts "CLOCK SKEW FAIL $text"
}
puts $report "CLOCK SKEW $result $corner, $figures"
close $report
puts "CLOCK SKEW $result $corner, $figures"
