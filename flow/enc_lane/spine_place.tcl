# Each spine copy drives the four tiles of one quarter of the array, so its registers, their
# clock gates and the inverters behind them go into the middle channel at the centre of
# those tiles' input pins. The copies are found from the tile pins, back through inverters
# and buffers to the registers.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# tile columns
set columns {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "enc_tile"} {
    set box [$inst getBBox]
    dict set columns [expr {([$box xMin] + [$box xMax]) / 2}] 1
  }
}
set columns [lsort -integer [dict keys $columns]]
if {[llength $columns] != 8} {
  utl::error FLW 771 "tiles stand in [llength $columns] columns, expected 8"
}

# cells of each copy
set cells {}
set pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "enc_tile"} {
    continue
  }
  set box [$inst getBBox]
  set quarter [expr {[lsearch $columns [expr {([$box xMin] + [$box xMax]) / 2}]] / 2}]
  foreach iterm [$inst getITerms] {
    if {![string match {*sym_in*} [[$iterm getMTerm] getName]] && ![string match {err_in_*} [[$iterm getMTerm] getName]]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      utl::error FLW 772 "[$inst getName]/[[$iterm getMTerm] getName] has no net"
    }
    set pin_box [$iterm getBBox]
    dict lappend pins $quarter [list [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
    set driver [driver_of $net]
    while {$driver ne "" && [regexp {^(INV|BUF)} [[$driver getMaster] getName]]} {
      dict set cells $quarter [$driver getName] 1
      set driver [driver_of [[$driver findITerm A] getNet]]
    }
    if {$driver eq "" || [$driver findITerm CLK] eq "NULL"} {
      utl::error FLW 773 "[$inst getName]/[[$iterm getMTerm] getName] is not driven by a register"
    }
    dict set cells $quarter [$driver getName] 1
    set gate [driver_of [[$driver findITerm CLK] getNet]]
    if {$gate ne "" && [string match ICG* [[$gate getMaster] getName]]} {
      dict set cells $quarter [$gate getName] 1
    }
  }
}
if {[dict size $cells] != 4} {
  utl::error FLW 774 "spine cells found for [dict size $cells] quarters, expected 4"
}

# A cell shared by two quarters would mean that the copies were merged.
set owner {}
dict for {quarter names} $cells {
  foreach name [dict keys $names] {
    if {[dict exists $owner $name]} {
      utl::error FLW 775 "$name drives tiles of quarters [dict get $owner $name] and $quarter"
    }
    dict set owner $name $quarter
  }
}

# Each copy is laid out in columns of eight rows around the centre of its pins, and
# detailed placement makes the cells legal.
dict for {quarter names} $cells {
  set points [dict get $pins $quarter]
  set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
  set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
  set names [lsort -dictionary [dict keys $names]]
  set stacks [expr {([llength $names] + 7) / 8}]
  set pitch [expr {round(2.0 * $dbu)}]
  set index 0
  foreach name $names {
    set inst [$block findInst $name]
    set cell_x [expr {round($x + ($index / 8 - $stacks / 2.0) * $pitch)}]
    set cell_y [expr {round($y + ($index % 8 - 4) * $row_height)}]
    $inst setLocation $cell_x $cell_y
    $inst setPlacementStatus PLACED
    incr index
  }
  utl::info FLW 776 "spine copy of quarter $quarter: [llength $names] cells at [format %.1f [expr {double($x) / $dbu}]] um, [format %.1f [expr {double($y) / $dbu}]] um"
}
