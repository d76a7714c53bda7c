read_db $::env(TILE_PICTURE_ODB)
set block [ord::get_db_block]
set stream [open $::env(TILE_PICTURE_SHAPES) w]

proc box {stream kind rect} {
  puts $stream "$kind [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]"
}

box $stream die [$block getDieArea]

# cells by tap group
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] getType] ne "CORE"} {
    set kind physical
  } elseif {[string match ICG* [[$inst getMaster] getName]]} {
    set kind gate
  } elseif {[regexp {^(clkbuf|delaybuf)} $name]} {
    set kind clock
  } elseif {[regexp {^g_group\\?\[(\d+)} $name -> group]} {
    set kind group$group
  } elseif {[string match u_history/* $name]} {
    set kind history
  } else {
    set kind control
  }
  box $stream $kind [$inst getBBox]
}

# straps and pins
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] in {M5 M6}} {
        box $stream [[$wire getTechLayer] getName] $wire
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach rect [$bpin getBoxes] {
      box $stream pin $rect
    }
  }
}
close $stream
