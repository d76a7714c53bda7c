# The placer pulls port buffers towards their logic. In the top the APB buffers ended in
# the middle channel, and each south pin drove 130 um of wire at up to 0.40 ns of slew. In
# the tile the wire between an output's driver and its pin lay outside the timing view's
# tables, which read clock to output up to 27 ps fast. Every buffer on a port net goes back
# to 2 um inside its pin, and the wire beyond it is repaired.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set inset [expr {round(2.0 * $dbu)}]
set moved 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$die xMin] + $inset), [$die xMax] - $inset)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$die yMin] + $inset), [$die yMax] - $inset)}]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]] && [$inst getPlacementStatus] ne "FIRM"} {
      $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
      $inst setPlacementStatus PLACED
      incr moved
    }
  }
}
utl::info FLW 777 "$moved port buffers moved to their pins"
