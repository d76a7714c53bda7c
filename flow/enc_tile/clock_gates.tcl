set block [ord::get_db_block]

# gates to the middle of their registers
# The placer leaves a gate near its enable logic when that pulls harder than the one
# gated net, so each gate is moved to the centre of its sinks before the tree is built.
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm GCLK] getNet]
  set count 0
  set x 0
  set y 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set box [[$iterm getInst] getBBox]
    incr x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr y [expr {([$box yMin] + [$box yMax]) / 2}]
    incr count
  }
  set box [$inst getBBox]
  set x [expr {$x / $count - [$box getDX] / 2}]
  set y [expr {$y / $count - [$box getDY] / 2}]
  set distance [expr {(abs($x - [$box xMin]) + abs($y - [$box yMin])) / double([$block getDbUnitsPerMicron])}]
  utl::info FLW 751 [format "%s moved %.1f um to the middle of its %d registers" [$inst getName] $distance $count]
  $inst setLocation $x $y
}
detailed_placement
check_placement
