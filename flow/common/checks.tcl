namespace eval checks {
  # check_setup only warns, so its report is read back and every finding stops the flow.
  proc constrained {} {
    sta::redirect_string_begin
    check_setup -verbose
    set text [string trim [sta::redirect_string_end]]
    if {$text ne ""} {
      puts $text
      utl::error FLW 711 "check_setup is not clean"
    }
    utl::info FLW 712 "check_setup is clean"
  }

  # Before placement, pass -floorplanning so that the grid is judged without the cells.
  proc supplies {args} {
    set block [ord::get_db_block]
    set open 0
    foreach inst [$block getInsts] {
      foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} {
          continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
          incr open
          if {$open <= 10} {
            puts "[$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
          }
        }
      }
    }
    if {$open > 0} {
      utl::error FLW 713 "$open supply pins are not connected"
    }
    foreach net [$block getNets] {
      if {[$net getSigType] in {POWER GROUND}} {
        check_power_grid -net [$net getName] {*}$args
      }
    }
    utl::info FLW 714 "every supply pin is connected and every grid is whole"
  }

  # Macros must be fixed inside the core, on the manufacturing grid and clear of each other.
  proc macros {} {
    set block [ord::get_db_block]
    set step [[[ord::get_db] getTech] getManufacturingGrid]
    set core [$block getCoreArea]
    set boxes {}
    set faults 0
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isBlock]} {
        continue
      }
      set name [$inst getName]
      set box [$inst getBBox]
      set fault ""
      if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        set fault "is not fixed"
      } elseif {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
                [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        set fault "lies outside the core"
      } elseif {[$box xMin] % $step || [$box yMin] % $step} {
        set fault "is off the manufacturing grid"
      } else {
        foreach {other other_box} $boxes {
          if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
              [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
            set fault "overlaps $other"
          }
        }
      }
      if {$fault ne ""} {
        puts "macro $name $fault"
        incr faults
      }
      lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    if {$faults > 0} {
      utl::error FLW 715 "$faults macros are placed illegally"
    }
    utl::info FLW 716 "[expr {[llength $boxes] / 2}] macros placed legally"
  }
}
