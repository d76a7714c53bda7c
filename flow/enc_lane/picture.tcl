read_db $::env(RESULTS_DIR)/$::env(LANE_PICTURE_STAGE).odb
set block [ord::get_db_block]

# boxes by kind, in database units
set boxes_file [file rootname $::env(LANE_PICTURE)].boxes
set stream [open $boxes_file w]
puts $stream "dbu [$block getDbUnitsPerMicron]"
set die [$block getDieArea]
puts $stream "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[string match FILLER* $name] || [string match DECAP* $name]} {
    continue
  }
  if {$name eq "enc_tile"} {
    set kind tile
  } elseif {[$master getType] eq "CORE_WELLTAP" || [string match TAPCELL* $name]} {
    set kind tap
  } elseif {[$master isSequential] && ![string match ICG* $name]} {
    set kind register
  } elseif {[string match ICG* $name]} {
    set kind clock_gate
  } else {
    set kind logic
  }
  set box [$inst getBBox]
  puts $stream "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  set box [$bterm getBBox]
  puts $stream "port [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
close $stream

exec $::env(PYTHON_EXE) [file join [file dirname [info script]] picture.py] $boxes_file $::env(LANE_PICTURE)
