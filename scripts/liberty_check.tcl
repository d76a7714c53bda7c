set level $::env(LIBERTY_LEVEL)
set figures [open $::env(LIBERTY_FIGURES) w]

proc record {args} {
  puts $::figures [join $args "\t"]
}

proc ps {seconds} {
  format %.3f [sta::time_sta_ui $seconds]
}

proc port_names {ports} {
  lsort -dictionary [lmap port $ports { get_full_name $port }]
}

set problems {}
proc problem {text} {
  lappend ::problems $text
  puts "problem: $text"
}

# libraries and netlists
foreach library $::env(LIBERTY_LIBRARIES) {
  read_liberty $library
}
if {$level eq "lane"} {
  read_verilog $::env(LIBERTY_TILE_NETLIST)
}
read_verilog $::env(LIBERTY_NETLIST)
link_design $::env(LIBERTY_CELL)

set unlinked {}
foreach instance [sta::network_leaf_instances] {
  if {[$instance liberty_cell] eq "NULL"} {
    lappend unlinked [sta::get_full_name $instance]
  }
}
if {[llength $unlinked]} {
  problem "[llength $unlinked] instances have no Liberty cell, first [lrange $unlinked 0 4]"
}
set tile_names {}
if {$level eq "lane"} {
  set tile_names [port_names [get_cells -quiet -filter "ref_name == enc_tile" *]]
  if {[llength $tile_names] != $::env(LIBERTY_TILES)} {
    problem "[llength $tile_names] enc_tile instances in the top, expected $::env(LIBERTY_TILES)"
  }
}

# constraints
# write_timing_model sets the port delays aside, so they are left out of the copy read
# here. Deleting them after read_sdc is refused for delays with a reference pin, which
# crash OpenSTA later. The top's views are also written with its clock ports undriven.
set stream [open $::env(LIBERTY_SDC)]
set text [read $stream]
close $stream
set port_delays [regsub -all -line {^\s*set_(input|output)_delay\s.*$} $text {} text]
if {$port_delays == 0 || [regexp {set_(input|output)_delay} $text]} {
  problem "port delays in $::env(LIBERTY_SDC) are not each on a line of their own"
}
if {$level eq "lane"} {
  if {![regsub {(set_driving_cell [^\n]*)\[all_inputs\]} $text {\1[all_inputs -no_clocks]} text]} {
    problem "no set_driving_cell on all_inputs in $::env(LIBERTY_SDC)"
  }
}
set sdc [file join [file dirname $::env(LIBERTY_FIGURES)] $::env(LIBERTY_CELL)_views.sdc]
set stream [open $sdc w]
puts -nonewline $stream $text
close $stream
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# parasitics
# They are read after the SDC because a port load set after read_spef is not timed.
sta::redirect_string_begin
read_spef $::env(LIBERTY_SPEF)
foreach tile $tile_names {
  read_spef -path $tile $::env(LIBERTY_TILE_SPEF)
}
set spef_messages [sta::redirect_string_end]
if {[regexp -all -line {^Warning} $spef_messages]} {
  problem "warnings while reading parasitics, first: [lindex [regexp -all -inline -line {^Warning.*$} $spef_messages] 0]"
}

# Drivers whose output has no net have nothing to annotate.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unannotated {}
foreach line [split $annotation "\n"] {
  if {![regexp {^ (\S.*?)\s*$} $line -> name]} continue
  set pin [sta::find_pin $name]
  if {$pin ne "NULL" && [$pin net] eq "NULL"} continue
  lappend unannotated $name
}
if {[llength $unannotated]} {
  problem "[llength $unannotated] drivers without parasitics, first [lrange $unannotated 0 4]"
}
foreach text $problems {
  record problem $text
}

# reference
# The views count from the clock ports with no source latency, no uncertainty and no
# port delays, so the block is timed the same way.
set_clock_latency -source 0 [all_clocks]
set_clock_uncertainty 0 [all_clocks]
set data_inputs [all_inputs -no_clocks]
set outputs [all_outputs]

set clock_port [dict create]
foreach clock [all_clocks] {
  set sources [get_property $clock sources]
  if {[llength $sources] != 1} {
    record problem "clock [get_name $clock] has [llength $sources] sources"
    continue
  }
  dict set clock_port [get_name $clock] [get_full_name [lindex $sources 0]]
}
foreach port [port_names [all_inputs]] {
  record port $port input
  if {$port ni [port_names $data_inputs]} {
    record clock $port
  }
}
foreach port [port_names $outputs] {
  record port $port output
}

# ports held by case analysis
foreach port [port_names $data_inputs] {
  set value [sta::pin_case_logic_value [sta::get_port_pin [get_ports $port]]]
  if {$value in {0 1}} {
    record constant $port $value
  }
}
foreach port [port_names $outputs] {
  record load $port [format %.3f [sta::capacitance_sta_ui [sta::port_ext_pin_cap [get_ports $port] max]]]
}

# The first pass keeps the SDC's derates and is reported beside the judged figures.
# write_timing_model sets the derates aside, so the judged pass has none.
foreach state {ocv model} {
  if {$state eq "model"} {
    unset_timing_derate
  }
  dict for {clock_name clock_pin} $clock_port {
    set clock [get_clocks $clock_name]
    set period [sta::time_sta_ui [$clock period]]

    # inputs to registers and clock gates
    set_input_delay 0 -clock $clock $data_inputs
    foreach port [port_names $data_inputs] {
      foreach edge {rise fall} {
        set ends [find_timing_paths -${edge}_from [get_ports $port] -to $clock \
          -path_delay min_max -group_path_count 1 -endpoint_path_count 1]
        foreach end $ends {
          set pin [get_full_name [$end pin]]
          set slack [sta::time_sta_ui [$end slack]]
          if {[[$end target_clk_edge] transition] ne "^"} {
            record problem "$port $edge to $pin is captured on the falling edge of $clock_name"
            continue
          }
          set check [expr {[$end min_max] eq "max" ? "setup" : "hold"}]
          if {[$end is_path_delay]} {
            record bound $state $clock_pin $port $edge $check [ps [$end data_arrival_time]] $pin
          } elseif {$check eq "setup"} {
            record input $state $clock_pin $port $edge setup [format %.3f [expr {$period - $slack}]] $pin
          } else {
            record input $state $clock_pin $port $edge hold [format %.3f [expr {-$slack}]] $pin
          }
        }
      }
    }

    # inputs straight to outputs
    set_output_delay 0 -clock $clock $outputs
    foreach port [port_names $data_inputs] {
      foreach edge {rise fall} {
        set ends [find_timing_paths -from [get_ports $port] -${edge}_to $outputs \
          -path_delay min_max -group_path_count 100000 -endpoint_path_count 1]
        foreach end $ends {
          record through $state $port [get_full_name [$end pin]] $edge [$end min_max] \
            [ps [$end data_arrival_time]]
        }
      }
    }
    unset_input_delay -clock $clock $data_inputs

    # registers to outputs
    foreach port [port_names $outputs] {
      foreach edge {rise fall} {
        set ends [find_timing_paths -from $clock -${edge}_to [get_ports $port] \
          -path_delay min_max -group_path_count 1 -endpoint_path_count 1]
        foreach end $ends {
          set start [get_full_name [[[$end path] start_path] pin]]
          set kind [expr {[$end is_path_delay] ? "bound_output" : "output"}]
          record $kind $state $clock_pin $port $edge [$end min_max] [ps [$end data_arrival_time]] $start
        }
      }
    }
    unset_output_delay -clock $clock $outputs
  }
}

record done
close $figures
puts "block figures in $::env(LIBERTY_FIGURES)"
