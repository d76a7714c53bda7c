# The tiles' clock pins face the middle channel in pairs, one column apart, so they get a
# hand-built tree: a trunk from the clk_core pin up the west strip and along the channel to
# its centre, then a binary tree of equal branches to the eight columns. The top's own
# registers hang from two root buffers on the trunk, and the tree builder works from
# their outputs alone.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::buffer_master [[ord::get_db] findMaster $::env(LANE_CLOCK_BUFFER)]
set port_net [[$block findBTerm clk_core] getNet]

proc centre_of {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

# a buffer centred on x y, driving a new net
proc new_buffer {name x y input} {
  set master $::buffer_master
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  $inst setLocation [expr {round($x - [$master getWidth] / 2)}] [expr {round($y - [$master getHeight] / 2)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [new_net ${name}_net]
  [$inst findITerm Y] connect $output
  return $output
}

# tile clock pins by column
set columns {}
set channel_bottom 0
set channel_top [[$block getDieArea] yMax]
set tiles_west [[$block getDieArea] xMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "enc_tile"} {
    continue
  }
  set box [$inst getBBox]
  set tiles_west [expr {min($tiles_west, [$box xMin])}]
  if {[$inst getOrient] eq "R0"} {
    set channel_bottom [expr {max($channel_bottom, [$box yMax])}]
  } else {
    set channel_top [expr {min($channel_top, [$box yMin])}]
  }
  set pin [$inst findITerm clk_core]
  lassign [centre_of [$pin getBBox]] x y
  dict lappend columns [expr {([$box xMin] + [$box xMax]) / 2}] [list $x $pin]
}
if {[dict size $columns] != 8} {
  utl::error FLW 751 "tile clock pins fall into [dict size $columns] columns, expected 8"
}
set channel [expr {($channel_bottom + $channel_top) / 2}]

# column leaves
set leaves {}
set column 0
foreach key [lsort -integer [dict keys $columns]] {
  set pins [dict get $columns $key]
  if {[llength $pins] != 2} {
    utl::error FLW 752 "column at [expr {$key / $dbu}] um has [llength $pins] tile clock pins"
  }
  set x [expr {([lindex $pins 0 0] + [lindex $pins 1 0]) / 2}]
  foreach entry $pins {
    [lindex $entry 1] disconnect
  }
  lappend leaves [list $x [lmap entry $pins {lindex $entry 1}]]
  incr column
}

# branch points, halving the span at each level
set levels [list [lmap leaf $leaves {lindex $leaf 0}]]
while {[llength [lindex $levels end]] > 1} {
  set next {}
  foreach {west east} [lindex $levels end] {
    lappend next [expr {($west + $east) / 2}]
  }
  lappend levels $next
}
set centre [lindex $levels end 0]

# trunk from the pin, up the west strip and east along the channel
# The first buffer sits at the pin, so that the port's driver sees no wire.
lassign [centre_of [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]] port_x port_y
set port_y [expr {max($port_y, [[$block getCoreArea] yMin] + [$::buffer_master getHeight])}]
set strip_x [expr {$tiles_west / 2}]
set corners [list [list $port_x $port_y] [list $strip_x $port_y] [list $strip_x $channel] [list $centre $channel]]
set length 0
foreach from [lrange $corners 0 end-1] to [lrange $corners 1 end] {
  set length [expr {$length + abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
}
set step [expr {round($::env(LANE_TRUNK_STEP) * $dbu)}]
set count [expr {int(ceil(double($length) / $step))}]
set net $port_net
for {set index 0} {$index <= $count} {incr index} {
  set along [expr {$length * $index / $count}]
  foreach from [lrange $corners 0 end-1] to [lrange $corners 1 end] {
    set span [expr {abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
    if {$along <= $span} {
      break
    }
    set along [expr {$along - $span}]
  }
  set fraction [expr {$span > 0 ? double($along) / $span : 0}]
  set x [expr {[lindex $from 0] + $fraction * ([lindex $to 0] - [lindex $from 0])}]
  set y [expr {[lindex $from 1] + $fraction * ([lindex $to 1] - [lindex $from 1])}]
  set net [new_buffer clk_trunk_$index $x $y $net]
}
set trunk_net $net

# roots of the top's registers
# The top's registers gather in two places of the channel, west near the stream ports and
# around the centre. Each group gets its own root, west on the trunk where it passes the
# group and centre at the trunk's end, so that neither tree spans the whole channel.
set split [expr {round($::env(LANE_REGISTER_SPLIT) * $dbu)}]
set groups {west {} centre {}}
foreach iterm [$port_net getITerms] {
  set inst [$iterm getInst]
  if {$inst eq [$block findInst clk_trunk_0]} {
    continue
  }
  set x [lindex [centre_of [$inst getBBox]] 0]
  dict lappend groups [expr {$x < $split ? "west" : "centre"}] [list $x $iterm]
}

# The clk_core reset synchronizer sits by its port in the corner, out of reach of both
# trees, so it moves into the channel beside the west group. Its stages go side by side:
# with both on one point the tree builder dropped the first stage's clock pin (CTS-0179).
set x [expr {round($strip_x + 20 * $dbu)}]
foreach stage {u_stage1 u_stage2} {
  set inst [$block findInst u_core_reset_sync.$stage]
  if {$inst eq "NULL"} {
    utl::error FLW 755 "no u_core_reset_sync.$stage"
  }
  $inst setLocation $x [expr {round($channel)}]
  set x [expr {$x + [[$inst getMaster] getWidth]}]
}

set west_x [expr {[tcl::mathop::+ {*}[lmap entry [dict get $groups west] {lindex $entry 0}]] / max(1, [llength [dict get $groups west]])}]
set tap $trunk_net
set tap_x 0
foreach inst [$block getInsts] {
  if {[string match clk_trunk_* [$inst getName]]} {
    lassign [centre_of [$inst getBBox]] x y
    if {abs($y - $channel) < $dbu && $x <= $west_x && $x > $tap_x} {
      set tap [[$inst findITerm Y] getNet]
      set tap_x $x
    }
  }
}
set roots {}
set moved {}
foreach group {west centre} input [list $tap $trunk_net] x [list $west_x $centre] {
  set net [new_buffer clk_root_$group $x [expr {$channel + 2 * [$::buffer_master getHeight]}] $input]
  foreach entry [dict get $groups $group] {
    set iterm [lindex $entry 1]
    $iterm disconnect
    $iterm connect $net
  }
  lappend roots clk_root_$group/Y
  lappend moved [llength [dict get $groups $group]]
}

# binary tree down to the leaves
set drivers [list $trunk_net]
for {set level [expr {[llength $levels] - 2}]} {$level >= 0} {incr level -1} {
  set next {}
  set index 0
  foreach x [lindex $levels $level] {
    set parent [lindex $drivers [expr {$index / 2}]]
    lappend next [new_buffer clk_tile_${level}_$index $x $channel $parent]
    incr index
  }
  set drivers $next
}
foreach net $drivers leaf $leaves {
  foreach pin [lindex $leaf 1] {
    $pin connect $net
  }
}
global_connect

utl::info FLW 753 "clock trunk of [expr {$count + 1}] buffers, tile tree to 16 pins, [join $moved " and "] register and gate pins on the west and centre roots"

# The tree builder starts from the root buffers, so the clock is defined there until
# the constraints are read again after the tree.
create_clock -name clk_core -period 941 [get_pins $roots]
