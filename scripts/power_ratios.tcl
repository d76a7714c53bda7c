set build $::env(POWER_BUILD)
set runs {workload idle partial}

foreach lib $::env(POWER_LIBS) {
  read_liberty $lib
}
read_verilog $::env(POWER_TILE_NETLIST)
read_verilog $::env(POWER_LANE_NETLIST)
link_design enc_lane
read_sdc constraints/enc_lane.func.sdc

# parasitics
set tiles [get_cells -filter "ref_name == enc_tile" *]
puts "cells enc_tile instances [llength $tiles]"
if {$::env(POWER_LANE_SPEF) ne ""} {
  read_spef $::env(POWER_LANE_SPEF)
}
if {$::env(POWER_TILE_SPEF) ne ""} {
  foreach tile $tiles {
    read_spef -path [get_full_name $tile] $::env(POWER_TILE_SPEF)
  }
}

# registers, clock gates and inputs
set handle [open $build/registers.txt w]
set register_count 0
foreach cell [all_registers -cells] {
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    puts $handle "[get_full_name $cell] [get_property $pin lib_pin_name]"
  }
  incr register_count
}
close $handle
set handle [open $build/gates.txt w]
foreach cell [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
  puts $handle "[get_full_name $cell] GCLK"
}
close $handle
set handle [open $build/ports.txt w]
foreach port [all_inputs] {
  if {[get_full_name $port] ni {clk_core pclk}} {
    puts $handle [get_full_name $port]
  }
}
close $handle
puts "cells registers $register_count"

set activity_files {}
set stats_files {}
foreach run $runs {
  lappend activity_files $build/$run.activity.tcl
  lappend stats_files $build/$run.stats
}
set match [exec $::env(POWER_PYTHON) scripts/power_activity.py annotate \
             --registers $build/registers.txt --gates $build/gates.txt --ports $build/ports.txt \
             --period-ps $::env(POWER_PERIOD_PS) --runs {*}$runs --stats {*}$stats_files --out {*}$activity_files]
puts $match
foreach line [split $match "\n"] {
  if {[regexp {^match \S+ registers \d+ matched \d+ \(([0-9.]+)%\)} $line -> share]} {
    if {$share < $::env(POWER_MIN_MATCHED)} {
      puts "STA MATCH LOW $share% below $::env(POWER_MIN_MATCHED)%"
    }
  }
}

# one report for each run
foreach run $runs {
  source $build/$run.activity.tcl
  set report [sta::with_output_to_variable text { report_power -digits 4 }]
  set handle [open $build/$run.power.rpt w]
  puts $handle $text
  close $handle
  set total ""
  foreach line [split $text "\n"] {
    if {[lindex $line 0] eq "Total" && [string is double -strict [lindex $line 4]]} {
      set total [lindex $line 4]
    }
  }
  if {$total eq ""} {
    error "no total in the power report of $run"
  }
  puts [format "power %s %.3f mW" $run [expr {$total * 1e3}]]

  if {$run eq "partial"} {
    # registers that drive the multiplier inputs of the disabled tiles
    set checked 0
    set moving 0
    set handle [open $build/registers.txt]
    while {[gets $handle line] >= 0} {
      lassign $line cell pin
      set name [string map {\\ "" / .} $cell]
      if {![regexp {^g_tile\[(\d+)\]\.u_tile\..*\.((times_one3|times_two3|negate3)\[\d+\]|u_tap\.coef\[(\d+)\])} \
              $name -> tile what operand bit]} {
        continue
      }
      if {$tile ni $::env(POWER_DISABLED) || ($bit ne "" && $bit < 6)} {
        continue
      }
      incr checked
      if {[lindex [get_property [get_pins $cell/$pin] activity] 0] > 0} {
        incr moving
        if {$moving <= 10} {
          puts "pins toggling $cell/$pin [get_property [get_pins $cell/$pin] activity]"
        }
      }
    }
    close $handle
    puts "netlist_toggles driving_registers $checked moving $moving"
  }
}
puts "STA DONE"
