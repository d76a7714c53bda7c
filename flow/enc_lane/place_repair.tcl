# Setup is repaired once here at ideal clocks, so that the placed database already meets the
# period. Hold waits for the clock tree.
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# nets with many loads
# Placement's repair drives each select of the loop-delay line's 64-entry read and write
# from one buffer, up to 110 mux inputs within about 40 um. Routed through the middle
# channel, the far inputs of such a net saw up to 0.335 ns of slew at FF, and the
# delayed-symbol path to the east spine copy spent 151.7 ps on one of them (run L10),
# although the placement estimate saw neither. Every signal net with more than twice
# group_loads loads gets one buffer for each group of at most group_loads loads, the loads
# ordered by position and the buffer at the group's centre.
set group_loads 24
set split {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] || [llength [$net getITerms]] <= 2 * $group_loads} {
    continue
  }
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "NULL" || [string match TIE* [[$driver getMaster] getName]]} {
    continue
  }
  set loads [get_pins -of_objects [get_nets [$net getName]] -filter "direction == input"]
  if {[llength $loads] > 2 * $group_loads} {
    dict set split [$net getName] $loads
  }
}
set count 0
dict for {name loads} $split {
  set order {}
  foreach pin $loads {
    lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] x y
    lappend order [list $x $y $pin]
  }
  set order [lsort -integer -index 0 $order]
  set groups [expr {([llength $order] + $group_loads - 1) / $group_loads}]
  set size [expr {([llength $order] + $groups - 1) / $groups}]
  for {set first 0} {$first < [llength $order]} {incr first $size} {
    set sx 0
    set sy 0
    set pins {}
    set group [lrange $order $first [expr {$first + $size - 1}]]
    foreach entry $group {
      lassign $entry x y pin
      incr sx $x
      incr sy $y
      lappend pins $pin
    }
    set cx [expr {double($sx) / [llength $group] / $dbu}]
    set cy [expr {double($sy) / [llength $group] / $dbu}]
    insert_buffer -buffer_cell BUFx6f_ASAP7_75t_L -load_pins $pins -location [list $cx $cy] \
      -buffer_name load_split_$count -net_name load_split_${count}_net
    incr count
  }
  utl::info FLW 775 "$name: [llength $loads] loads in $groups groups"
}
utl::info FLW 776 "$count buffers split [dict size $split] nets with more than [expr {2 * $group_loads}] loads"
estimate_parasitics -placement

# Nets that cross a tile row run up a column gap from one end. In run L8 those of about
# 130 um reached 0.40 ns of slew at SS once routed, while the repair after global routing
# saw one violation, so they get a repeater every 100 um. Routed, the segments between
# those repeaters still came out up to 10% over the slew limit at SS, where the placement
# estimate had them within it (26 pins, worst 0.352 ns against 0.32 in run L10), so the
# repair keeps 20% of the slew and capacitance limits in hand for the routed wires.
repair_design -max_wire_length 100 -slew_margin 20 -cap_margin 20
repair_timing -setup -repair_tns 100

detailed_placement
check_placement
estimate_parasitics -placement
report_worst_slack -max
report_tns -max
