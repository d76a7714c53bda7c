# Wire procedures of the ECO's routing stage (flow/enc_lane_sum_enable/route.tcl).

# Writes a net's wire again with every path of the given type (ROUTED or FIXED), its
# points, vias, patch rectangles and pin connections unchanged. The decoder gives no
# rectangle's corners in Tcl, so they are read from the wire's own data, where each
# rectangle is operation 14 followed by its three other offsets, in the decoder's order.
proc recode_wire {net type} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    utl::error FLW 815 "[$net getName] has no wire to write as $type"
  }
  set rects {}
  set length [$wire length]
  for {set i 0} {$i < $length} {incr i} {
    if {([$wire getOpcode $i] & 31) == 14} {
      if {$i + 3 >= $length} {
        utl::error FLW 815 "[$net getName]: patch rectangle at the end of the wire's data"
      }
      lappend rects [list [$wire getData $i] [$wire getData [expr {$i + 1}]] \
        [$wire getData [expr {$i + 2}]] [$wire getData [expr {$i + 3}]]]
    }
  }
  set rect 0
  set rules [dict create]
  set dec [odb::new_dbWireDecoder]
  $dec begin $wire
  set ops {}
  while {1} {
    set op [$dec next]
    if {$op == $::odb::dbWireDecoder_END_DECODE} {
      break
    }
    switch -- $op \
      $::odb::dbWireDecoder_PATH { lappend ops [list PATH [$dec getLayer]] } \
      $::odb::dbWireDecoder_JUNCTION { lappend ops [list JUNCTION [$dec getJunctionValue]] } \
      $::odb::dbWireDecoder_SHORT { lappend ops [list SHORT [$dec getJunctionValue] [$dec getLayer]] } \
      $::odb::dbWireDecoder_VWIRE { lappend ops [list VWIRE [$dec getJunctionValue] [$dec getLayer]] } \
      $::odb::dbWireDecoder_POINT { lappend ops [list POINT [$dec getJunctionId] [$dec getPoint]] } \
      $::odb::dbWireDecoder_POINT_EXT { lappend ops [list POINT [$dec getJunctionId] [$dec getPoint_ext]] } \
      $::odb::dbWireDecoder_VIA { lappend ops [list VIA [$dec getJunctionId] [$dec getVia]] } \
      $::odb::dbWireDecoder_TECH_VIA { lappend ops [list TECH_VIA [$dec getJunctionId] [$dec getTechVia]] } \
      $::odb::dbWireDecoder_RECT {
        if {$rect >= [llength $rects]} {
          odb::delete_dbWireDecoder $dec
          utl::error FLW 815 "[$net getName]: more patch rectangles than the wire's data holds"
        }
        lappend ops [list RECT [lindex $rects $rect]]
        incr rect
      } \
      $::odb::dbWireDecoder_RULE {
        # the non-default rule of the path just begun
        set last [lindex $ops end]
        if {[lindex $last 0] ni {PATH JUNCTION SHORT VWIRE} || [dict exists $rules [expr {[llength $ops] - 1}]]} {
          odb::delete_dbWireDecoder $dec
          utl::error FLW 815 "[$net getName]: a rule that follows no new path"
        }
        dict set rules [expr {[llength $ops] - 1}] [$dec getRule]
      } \
      $::odb::dbWireDecoder_ITERM { lappend ops [list ITERM [$dec getITerm]] } \
      $::odb::dbWireDecoder_BTERM { lappend ops [list BTERM [$dec getBTerm]] } \
      default {
        odb::delete_dbWireDecoder $dec
        utl::error FLW 815 "[$net getName]: wire operation $op is not handled"
      }
  }
  odb::delete_dbWireDecoder $dec
  if {$rect != [llength $rects]} {
    utl::error FLW 815 "[$net getName]: the decoder gave $rect of [llength $rects] patch rectangles"
  }
  set enc [odb::new_dbWireEncoder]
  $enc begin $wire
  set ids [dict create]
  set index 0
  foreach op $ops {
    set rule {}
    if {[dict exists $rules $index]} {
      set rule [list [dict get $rules $index]]
    }
    incr index
    switch -- [lindex $op 0] {
      PATH { $enc newPath [lindex $op 1] $type {*}$rule }
      JUNCTION { $enc newPath [dict get $ids [lindex $op 1]] $type {*}$rule }
      SHORT { $enc newPathShort [dict get $ids [lindex $op 1]] [lindex $op 2] $type {*}$rule }
      VWIRE { $enc newPathVirtualWire [dict get $ids [lindex $op 1]] [lindex $op 2] $type {*}$rule }
      POINT { dict set ids [lindex $op 1] [$enc addPoint {*}[lindex $op 2]] }
      VIA { dict set ids [lindex $op 1] [$enc addVia [lindex $op 2]] }
      TECH_VIA { dict set ids [lindex $op 1] [$enc addTechVia [lindex $op 2]] }
      RECT { $enc addRect {*}[lindex $op 1] }
      ITERM { $enc addITerm [lindex $op 1] }
      BTERM { $enc addBTerm [lindex $op 1] }
    }
  }
  $enc end
  odb::delete_dbWireEncoder $enc
}

# Nets whose wire has a point or a segment on one of the given layers inside one of the
# boxes ({xmin ymin xmax ymax} in database units).
proc nets_over_boxes {block layers boxes} {
  set found {}
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net isSpecial]} {
      continue
    }
    set dec [odb::new_dbWireDecoder]
    $dec begin $wire
    set prev {}
    set hit 0
    while {!$hit} {
      set op [$dec next]
      if {$op == $::odb::dbWireDecoder_END_DECODE} {
        break
      }
      if {$op == $::odb::dbWireDecoder_POINT || $op == $::odb::dbWireDecoder_POINT_EXT} {
        set layer [[$dec getLayer] getName]
        lassign [$dec getPoint] x y
        if {$layer in $layers} {
          set x1 $x; set y1 $y; set x2 $x; set y2 $y
          if {[llength $prev] == 3 && [lindex $prev 2] eq $layer} {
            set x1 [expr {min($x, [lindex $prev 0])}]
            set x2 [expr {max($x, [lindex $prev 0])}]
            set y1 [expr {min($y, [lindex $prev 1])}]
            set y2 [expr {max($y, [lindex $prev 1])}]
          }
          foreach box $boxes {
            lassign $box bx1 by1 bx2 by2
            if {$x1 < $bx2 && $x2 > $bx1 && $y1 < $by2 && $y2 > $by1} {
              set hit 1
              break
            }
          }
        }
        set prev [list $x $y $layer]
      } elseif {$op == $::odb::dbWireDecoder_VIA || $op == $::odb::dbWireDecoder_TECH_VIA} {
        if {[llength $prev] == 3} {
          lset prev 2 [[$dec getLayer] getName]
        }
      } elseif {$op != $::odb::dbWireDecoder_ITERM && $op != $::odb::dbWireDecoder_BTERM \
                  && $op != $::odb::dbWireDecoder_RECT && $op != $::odb::dbWireDecoder_RULE} {
        set prev {}
      }
    }
    odb::delete_dbWireDecoder $dec
    if {$hit} {
      lappend found $net
    }
  }
  return $found
}

# Obstructions beside every wire segment of the clock nets that keep their wires, on the
# given layers: each segment's box grown by the layer's pitch and the wire's width on
# every side, within the die. Returns the obstructions.
proc clock_halos {block layers} {
  set made {}
  set die [$block getDieArea]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net getSigType] ne "CLOCK" || [$net isSpecial] || $wire eq "NULL"} {
      continue
    }
    set dec [odb::new_dbWireDecoder]
    $dec begin $wire
    set prev {}
    while {1} {
      set op [$dec next]
      if {$op == $::odb::dbWireDecoder_END_DECODE} {
        break
      }
      if {$op == $::odb::dbWireDecoder_POINT || $op == $::odb::dbWireDecoder_POINT_EXT} {
        set layer [$dec getLayer]
        lassign [$dec getPoint] x y
        if {[llength $prev] == 3 && [lindex $prev 2] eq $layer && [$layer getName] in $layers} {
          set grow [expr {[$layer getPitch] + [$layer getWidth]}]
          set box [list [expr {max([$die xMin], min($x, [lindex $prev 0]) - $grow)}] \
            [expr {max([$die yMin], min($y, [lindex $prev 1]) - $grow)}] \
            [expr {min([$die xMax], max($x, [lindex $prev 0]) + $grow)}] \
            [expr {min([$die yMax], max($y, [lindex $prev 1]) + $grow)}]]
          set obstruction [odb::dbObstruction_create $block $layer {*}$box]
          if {$obstruction eq "NULL"} {
            odb::delete_dbWireDecoder $dec
            utl::error FLW 839 "no obstruction beside [$net getName] on [$layer getName]"
          }
          lappend made $obstruction
        }
        set prev [list $x $y $layer]
      } elseif {$op == $::odb::dbWireDecoder_VIA || $op == $::odb::dbWireDecoder_TECH_VIA} {
        if {[llength $prev] == 3} {
          lset prev 2 [$dec getLayer]
        }
      } elseif {$op != $::odb::dbWireDecoder_ITERM && $op != $::odb::dbWireDecoder_BTERM \
                  && $op != $::odb::dbWireDecoder_RECT && $op != $::odb::dbWireDecoder_RULE} {
        set prev {}
      }
    }
    odb::delete_dbWireDecoder $dec
  }
  return $made
}
