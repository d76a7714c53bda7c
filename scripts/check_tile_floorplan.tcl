set faults 0

proc fail {message} {
  global faults
  puts "FAIL $message"
  incr faults
}

proc microns {value} {
  format %.3f [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# utilization at the start of placement
set floorplan [odb::dbDatabase_create]
odb::read_db $floorplan $::env(TILE_CHECK_FLOORPLAN)
set start [[$floorplan getChip] getBlock]
set cell_area 0
foreach inst [$start getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
}
set core [$start getCoreArea]
set utilization [expr {100.0 * $cell_area / ([$core dx] * double([$core dy]))}]
puts [format "utilization at the start of placement %.2f%%" $utilization]
if {abs($utilization - $::env(TILE_UTILIZATION)) > 0.5} {
  fail [format "utilization %.2f%% is not %s%%" $utilization $::env(TILE_UTILIZATION)]
}
odb::dbDatabase_destroy $floorplan

read_db $::env(TILE_CHECK_ODB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [$die dx]
set height [$die dy]

# outline
# Both sides are odd multiples of 24 nm and multiples of the site and the row.
set row [lindex [$block getRows] 0]
set site [$row getSite]
set half_pitch [expr {round(0.024 * $dbu)}]
puts "outline [microns $width] x [microns $height] um"
foreach {side length step} [list width $width [$site getWidth] height $height [$site getHeight]] {
  if {$length % $half_pitch || ($length / $half_pitch) % 2 == 0} {
    fail "$side [microns $length] um is not an odd multiple of 24 nm"
  }
  if {$length % $step} {
    fail "$side [microns $length] um is not a multiple of [microns $step] um"
  }
}
if {[$die xMin] != 0 || [$die yMin] != 0} {
  fail "the die does not start at the origin"
}

# macros
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    fail "macro [$inst getName] in the tile"
  }
}

# routing layers
if {$::env(MAX_ROUTING_LAYER) ne "M6" || $::env(MIN_ROUTING_LAYER) ni {M1 M2}} {
  fail "routing layers $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER), not within M1 to M6"
}
set top_level [[$tech findLayer M6] getRoutingLevel]
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getRoutingLevel] > $top_level} {
        fail "supply wire of [$net getName] on [[$box getTechLayer] getName]"
        break
      }
    }
  }
}

# supply pins on M6
foreach name {VDD VSS} {
  set net [$block findNet $name]
  if {$net eq "NULL" || ![llength [$net getBTerms]]} {
    fail "no $name pin"
    continue
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] ne "M6"} {
          fail "$name pin on [[$box getTechLayer] getName]"
        }
      }
    }
  }
}

# pin sides, layers and tracks
# A tile turned by 180 degrees puts a pin at W - x and H - y. Tile corners in the top lie
# on the M4 and M5 pitch, so the pin must sit on the tile's own track pattern both ways.
proc track_pattern {layer} {
  set grid [[ord::get_db_block] findTrackGrid $layer]
  if {[$layer getDirection] eq "VERTICAL"} {
    lassign [$grid getGridPatternX 0] origin count step
  } else {
    lassign [$grid getGridPatternY 0] origin count step
  }
  list $origin $step
}

proc on_track {position origin step} {
  expr {($position - $origin) % $step == 0}
}

set corner_reach [expr {round(15.0 * $dbu)}]
set heights {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[regexp {^(psum_out|hist_in)} $name]} {
    set side west
    set layer_name M4
  } elseif {[regexp {^(psum_in|hist_out)} $name]} {
    set side east
    set layer_name M4
  } else {
    set side north
    set layer_name M5
  }
  set bpins [$bterm getBPins]
  if {[llength $bpins] != 1 || [[lindex $bpins 0] getPlacementStatus] eq "NONE"} {
    fail "$name is not placed as one pin"
    continue
  }
  set box [lindex [[lindex $bpins 0] getBoxes] 0]
  set layer [$box getTechLayer]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set where [dict create west [expr {[$box xMin] == 0}] east [expr {[$box xMax] == $width}] \
    north [expr {[$box yMax] == $height}]]
  if {[$layer getName] ne $layer_name} {
    fail "$name on [$layer getName], not $layer_name"
  }
  if {![dict get $where $side]} {
    fail "$name is not on the $side edge"
  }
  if {$side ne "north" && $height - $y > $corner_reach} {
    fail "$name lies [microns [expr {$height - $y}]] um below the north corner"
  }
  lassign [track_pattern $layer] origin step
  set position [expr {$side eq "north" ? $x : $y}]
  set extent [expr {$side eq "north" ? $width : $height}]
  if {![on_track $position $origin $step]} {
    fail "$name at [microns $position] um is off the [$layer getName] tracks in orientation N"
  }
  if {![on_track [expr {$extent - $position}] $origin $step]} {
    fail "$name at [microns $position] um is off the [$layer getName] tracks in orientation S"
  }
  if {[regexp {^(psum|hist)_(in|out)(\[\d+\])?$} $name -> bus direction bit]} {
    dict set heights $bus$bit $side $y
  }
}

# each chain bit leaves one edge at the height where it enters the other
dict for {bit sides} $heights {
  if {[dict size $sides] != 2 || [dict get $sides west] != [dict get $sides east]} {
    fail "$bit does not cross the tile at one height"
  }
}

# scan flops and chains
set scan_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![[$inst getMaster] isSequential] || [string match ICG* $master]} {
    continue
  }
  if {![string match SDFH* $master]} {
    fail "flop [$inst getName] is a $master"
    continue
  }
  incr scan_flops
  set enable [[$inst findITerm SE] getNet]
  if {$enable eq "NULL"} {
    fail "[$inst getName] has no scan enable"
  }
}

# Chains are traced from each scan_in port through scan flops and any repair buffers.
proc next_flop {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
      return $inst
    }
    if {[regexp {^(BUF|INV)} $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          set found [next_flop [$output getNet]]
          if {$found ne ""} {
            return $found
          }
        }
      }
    }
  }
  return ""
}

proc reaches_port {net port} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $port} {
      return 1
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [reaches_port [$output getNet] $port]} {
          return 1
        }
      }
    }
  }
  return 0
}

set chained 0
set chains 0
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> chain]} {
    continue
  }
  incr chains
  set net [$bterm getNet]
  set length 0
  set seen {}
  while {[set flop [next_flop $net]] ne "" && ![dict exists $seen $flop]} {
    dict set seen $flop 1
    incr length
    set net [[$flop findITerm QN] getNet]
  }
  if {![reaches_port $net "scan_out\[$chain\]"]} {
    fail "chain $chain from scan_in\[$chain\] does not end at scan_out\[$chain\]"
  }
  puts "chain $chain has $length flops"
  incr chained $length
}
if {$chains != 8} {
  fail "$chains scan chains, not 8"
}
if {$chained != $scan_flops} {
  fail "$chained of $scan_flops scan flops are on a chain"
}

if {$faults} {
  puts "check_tile_floorplan: $faults faults"
  exit 1
}
puts "check_tile_floorplan: clean"
