set problems {}
proc problem {text} {
  lappend ::problems $text
  puts "problem: $text"
}

# libraries
foreach library $::env(FLAT_LIBERTY) {
  read_liberty $library
}

# netlists
read_verilog $::env(FLAT_TILE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design enc_lane

# A cell without a Liberty view becomes a black box with no arcs, so its paths would drop
# out of the reports without a word.
set unlinked {}
foreach instance [sta::network_leaf_instances] {
  if {[$instance liberty_cell] eq "NULL"} {
    lappend unlinked "[sta::get_full_name $instance] ([[$instance cell] name])"
  }
}
if {[llength $unlinked]} {
  problem "[llength $unlinked] instances have no Liberty cell, first [lrange $unlinked 0 4]"
}

set tiles [get_cells -quiet -filter "ref_name == enc_tile" *]
set tile_names [lsort -dictionary [lmap tile $tiles { get_full_name $tile }]]
puts "tile instances [llength $tile_names]: $tile_names"
if {[llength $tile_names] != $::env(FLAT_TILES)} {
  problem "[llength $tile_names] enc_tile instances in the top, expected $::env(FLAT_TILES)"
}

# parasitics
sta::redirect_string_begin
if {$::env(FLAT_TOP_SPEF) ne ""} {
  read_spef $::env(FLAT_TOP_SPEF)
}
foreach tile $tile_names {
  read_spef -path $tile $::env(FLAT_TILE_SPEF)
}
set spef_messages [sta::redirect_string_end]
puts -nonewline $spef_messages
set spef_warnings [regexp -all -line {^Warning} $spef_messages]
if {$spef_warnings} {
  problem "$spef_warnings warnings while reading parasitics"
}

# Drivers whose output pin has no net (the tree's dummy loads, unused outputs) have
# nothing to annotate. Every other unannotated driver fails.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set open_outputs 0
set unannotated_tile 0
set unannotated_top 0
set unannotated_examples {}
# A driver is indented by one space, and its unannotated loads below it by two.
foreach line [split $annotation "\n"] {
  if {![regexp {^ (\S.*?)\s*$} $line -> name]} continue
  set pin [sta::find_pin $name]
  if {$pin ne "NULL" && [$pin net] eq "NULL"} {
    incr open_outputs
    continue
  }
  if {[lindex [split [string map {\\ {}} $name] /] 0] in $tile_names} {
    incr unannotated_tile
  } else {
    incr unannotated_top
  }
  if {[llength $unannotated_examples] < 5} {
    lappend unannotated_examples $name
  }
}
puts [format "unannotated drivers: %d in tiles, %d in the top, %d open outputs left out" \
  $unannotated_tile $unannotated_top $open_outputs]
if {$unannotated_tile + $unannotated_top} {
  problem "[expr {$unannotated_tile + $unannotated_top}] drivers without parasitics, first $unannotated_examples"
}
if {$::env(FLAT_TOP_SPEF) eq ""} {
  problem "top parasitics not read"
}

# constraints
# The SDC takes its port budgets from the built tree, as at sign-off. In this flat session
# the mean arrival it uses also counts the tiles' registers.
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

sta::redirect_string_begin
check_setup -verbose
set setup_messages [string trim [sta::redirect_string_end]]
if {$setup_messages ne ""} {
  puts $setup_messages
  problem "check_setup: [lindex [split $setup_messages \n] 0]"
}
