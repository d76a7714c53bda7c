set cell $::env(HANDOFF_CELL)

# libraries and database
foreach library $::env(HANDOFF_LIBERTY) {
  read_liberty $library
}
read_db $::env(HANDOFF_DATABASE)
if {[[ord::get_db_block] getName] ne $cell} {
  error "$::env(HANDOFF_DATABASE) holds [[ord::get_db_block] getName], not $cell"
}

# A connected instance without a Liberty cell drops out of the clock arrivals that choose
# each budget's reference register. Fillers and taps have no signal pins.
set unlinked {}
foreach instance [sta::network_leaf_instances] {
  if {[$instance liberty_cell] ne "NULL"} {
    continue
  }
  set pins [$instance pin_iterator]
  while {[$pins has_next]} {
    if {[[$pins next] net] ne "NULL"} {
      lappend unlinked [sta::get_full_name $instance]
      break
    }
  }
  $pins finish
}
if {[llength $unlinked]} {
  error "[llength $unlinked] instances of $cell have no Liberty cell, first [lrange $unlinked 0 4]"
}

# parasitics
# They come before the constraints, as in the views step, so that the port budgets take
# the same reference registers.
read_spef $::env(HANDOFF_SPEF)

# constraints as the views were written
# The clock ports lose their driving cell, as in every Liberty view, because the chip's
# own tree drives them.
set stream [open $::env(HANDOFF_SDC)]
set text [read $stream]
close $stream
set rewritten [regsub {(set_driving_cell [^\n]*)\[all_inputs\]} $text {\1[all_inputs -no_clocks]} text]
if {!$rewritten && ![string match {*all_inputs -no_clocks*} $text]} {
  error "$::env(HANDOFF_SDC) neither drives all inputs nor leaves the clocks undriven"
}
set copy [file rootname $::env(HANDOFF_OUT)].input.sdc
set stream [open $copy w]
puts -nonewline $stream $text
close $stream
set ::clock_tree_built 1
read_sdc $copy
file delete $copy

write_sdc -no_timestamp $::env(HANDOFF_OUT)
puts "HANDOFF SDC WRITTEN $::env(HANDOFF_OUT)"
