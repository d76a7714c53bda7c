# Trim of the routed top: threshold-voltage swaps on the ECO's routed database, timed
# on its extracted parasitics.
# The ECO's repair times the new cells' nets before they have wires, and the sign-off
# of L24's fourth ECO still read hold -2.8 ps at FF (u_core_ctrl.u_apply_sync.u_stage2
# to apply_ack) after it. A swap between the L, R and SL flavours of a cell keeps its
# footprint and pins, so no wire changes and these parasitics stay exact: cells on data
# paths short of LANE_TRIM_SETUP_MARGIN at SS become faster, and cells on paths short of
# LANE_TRIM_HOLD_MARGIN at FF slower, each swap kept only where it leaves the other check
# within its margin; the ECO's delay chains above early port registers become slower
# where sign-off's port skew would come near its limit. Other clock cells are left
# alone. The stage writes 5_5_trim.odb and reports its swaps, the port skew as sign-off
# reads it, and the top registers' latest and earliest arrival and worst clock slew.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco.odb 5_route.sdc
set ::clock_tree_built 1
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco.spef
}
# The functional mode as sign-off reads it: scan_en and test_mode held low, and the
# constraints read after the parasitics, so that the ports' delays take the reference
# register that sign-off takes at SS. The ECO's repair left scan_en and test_mode free,
# so the shift paths' hold was repaired there; a cell whose output feeds a scan input
# keeps its flavour here.
unset -nocomplain ::env(LANE_SCAN_EN_FREE)
read_sdc $::env(LANE_SDC)

array set lane_trim_defaults {
  LANE_TRIM_SETUP_MARGIN 5
  LANE_TRIM_HOLD_MARGIN 5
  LANE_TRIM_ROUNDS 40
  LANE_TRIM_PORT_MARGIN 5
  LANE_TRIM_PORT_HOLD_MARGIN 10
  LANE_TRIM_TILE_SETUP_MARGIN 60
}
foreach {name value} [array get lane_trim_defaults] {
  if {![info exists ::env($name)]} {
    set ::env($name) $value
  }
}
set setup_margin [expr {$::env(LANE_TRIM_SETUP_MARGIN) * 1e-12}]
set hold_margin [expr {$::env(LANE_TRIM_HOLD_MARGIN) * 1e-12}]
set slow [lindex $::env(CORNERS) 0]
set fast [lindex $::env(CORNERS) end]

proc worst {scene delay} {
  set paths [find_timing_paths -scenes $scene -path_delay $delay -group_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    return 1.0
  }
  return [[lindex $paths 0] slack]
}

proc report_state {label} {
  utl::info FLW 832 [format "%s: setup %.1f ps at %s, hold %.1f ps at %s" $label \
    [expr {[worst $::slow max] * 1e12}] $::slow [expr {[worst $::fast min] * 1e12}] $::fast]
}

# the same cell in another flavour, or NULL
proc flavour {master vt} {
  if {![regexp {^(.*_ASAP7_75t_)(L|R|SL)$} [$master getName] -> stem]} {
    return NULL
  }
  return [[ord::get_db] findMaster $stem$vt]
}

proc flavour_of {master} {
  set vt ""
  regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt
  return $vt
}

# instances on a path's data part that may swap: not a macro, not on a clock net
proc data_cells {path_end} {
  set cells {}
  foreach pin [[$path_end path] pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || ![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    # synchronizer stages keep their flavour, and with it their resolution time
    if {[[$inst getMaster] isBlock] || [string match ICG* [[$inst getMaster] getName]] ||
        [string match *_sync.u_stage* [$inst getName]]} {
      continue
    }
    set skip 0
    foreach other [$inst getITerms] {
      if {[$other getNet] eq "NULL"} {
        continue
      }
      if {[[$other getNet] getSigType] eq "CLOCK" && [[$other getMTerm] getName] ne "CLK"} {
        set skip 1
      }
      if {[$other isOutputSignal]} {
        foreach load [[$other getNet] getITerms] {
          if {[[$load getMTerm] getName] eq "SI"} {
            set skip 1
          }
        }
      }
    }
    if {!$skip} {
      lappend cells $inst
    }
  }
  return $cells
}

# worst slack through an instance's output
proc slack_through {inst scene delay} {
  set outputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend outputs [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
    }
  }
  set paths [find_timing_paths -through $outputs -scenes $scene -path_delay $delay -group_path_count 1]
  if {![llength $paths]} {
    return 1.0
  }
  return [[lindex $paths 0] slack]
}

set swaps {}

# A path end lives until the next path search, so each search's ends are read into
# lists at once: the endpoint pin and the cells that may swap.
proc targets {scene delay margin {options {}}} {
  set found {}
  # find_timing_paths takes the slack in the library's unit (ps), path ends give seconds
  foreach path_end [find_timing_paths {*}$options -scenes $scene -path_delay $delay \
                      -slack_max [expr {$margin * 1e12}] -group_path_count 50 -endpoint_path_count 1 -sort_by_slack] {
    lappend found [list [$path_end pin] [data_cells $path_end] $margin]
  }
  return $found
}

proc endpoint_slack {pin scene delay} {
  set paths [find_timing_paths -to $pin -scenes $scene -path_delay $delay -group_path_count 1]
  if {![llength $paths]} {
    return 1.0
  }
  return [[lindex $paths 0] slack]
}

# setup: faster cells along each path under the margin, from its start. A path into a
# tile under LANE_TRIM_TILE_SETUP_MARGIN on the tile's view has every cell made faster:
# the flat timing of both netlists read the path from u_core_ctrl.command_tile[2] to
# tile 9's command gate at -0.3 ps at SS in L24-E5, where the tile's view read its
# coef_sel pin at +53.9 ps; the top's AND3x1 drove 21 fF of wire to that pin with 274 ps
# of slew, and the tile's hold buffer behind the pin took 76 ps at that slew, which the
# view does not tell, so its slack is no measure of when to stop.
set tile_setup_margin [expr {$::env(LANE_TRIM_TILE_SETUP_MARGIN) * 1e-12}]
set tile_inputs [get_pins -of_objects [get_cells -filter "ref_name == enc_tile"] -filter "direction == input"]
report_state "before the trim"
for {set round 0} {$round < $::env(LANE_TRIM_ROUNDS)} {incr round} {
  set changed 0
  foreach target [concat [targets $slow max $tile_setup_margin [list -to $tile_inputs]] [targets $slow max $setup_margin]] {
    lassign $target endpoint cells target_margin
    set into_tile [expr {$target_margin == $tile_setup_margin}]
    foreach inst [lreverse $cells] {
      if {!$into_tile && [endpoint_slack $endpoint $slow max] >= $target_margin} {
        break
      }
      set master [$inst getMaster]
      set faster [expr {[flavour_of $master] eq "R" ? "L" : "SL"}]
      if {[flavour_of $master] eq "SL" || [flavour $master $faster] eq "NULL"} {
        continue
      }
      set hold_before [slack_through $inst $fast min]
      $inst swapMaster [flavour $master $faster]
      set hold_after [slack_through $inst $fast min]
      if {$hold_after < $hold_margin && $hold_after < $hold_before} {
        $inst swapMaster $master
        continue
      }
      lappend swaps [list [$inst getName] [$master getName] [[$inst getMaster] getName] setup [get_full_name $endpoint]]
      set changed 1
    }
  }
  if {!$changed} {
    break
  }
}
report_state "after setup swaps"

# hold: slower cells along each path under the margin. Paths from the ports keep
# LANE_TRIM_PORT_HOLD_MARGIN: sign-off reads each corner in a session of its own, where
# the ports' reference register is the one nearest that corner's mean, while this
# session takes the one of SS (in L24-E5 they put err_sign's hold at FF 0.4 ps apart).
set port_hold_margin [expr {$::env(LANE_TRIM_PORT_HOLD_MARGIN) * 1e-12}]
for {set round 0} {$round < $::env(LANE_TRIM_ROUNDS)} {incr round} {
  set changed 0
  foreach target [concat [targets $fast min $port_hold_margin [list -from [all_inputs]]] [targets $fast min $hold_margin]] {
    lassign $target endpoint cells target_margin
    foreach inst $cells {
      if {[endpoint_slack $endpoint $fast min] >= $target_margin} {
        break
      }
      set master [$inst getMaster]
      set slower [expr {[flavour_of $master] eq "SL" ? "L" : "R"}]
      if {[flavour_of $master] eq "R" || [flavour $master $slower] eq "NULL"} {
        continue
      }
      $inst swapMaster [flavour $master $slower]
      if {[slack_through $inst $slow max] < $setup_margin} {
        $inst swapMaster $master
        continue
      }
      lappend swaps [list [$inst getName] [$master getName] [[$inst getMaster] getName] hold [get_full_name $endpoint]]
      set changed 1
    }
    # then the capturing register, whose hold time differs by flavour
    set iterm [sta::sta_to_db_pin $endpoint]
    if {$iterm eq "NULL" || [endpoint_slack $endpoint $fast min] >= $target_margin} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$inst findITerm CLK] eq "NULL" || [$master isBlock] || [string match ICG* [$master getName]] ||
        [string match *_sync.u_stage* [$inst getName]] || [flavour_of $master] eq ""} {
      continue
    }
    set best $master
    set best_slack [endpoint_slack $endpoint $fast min]
    foreach vt {L R SL} {
      set other [flavour $master $vt]
      if {$other eq "NULL" || $other eq $master} {
        continue
      }
      $inst swapMaster $other
      set hold [endpoint_slack $endpoint $fast min]
      if {$hold > $best_slack + 0.1e-12 && [endpoint_slack $endpoint $slow max] >= $setup_margin &&
          [slack_through $inst $slow max] >= $setup_margin} {
        set best $other
        set best_slack $hold
      }
    }
    $inst swapMaster $best
    if {$best ne $master} {
      lappend swaps [list [$inst getName] [$master getName] [$best getName] hold [get_full_name $endpoint]]
      set changed 1
    }
  }
  if {!$changed} {
    break
  }
}
report_state "after hold swaps"

# The registers on port paths are those of the ECO stage's procedure, read from its
# script so that both stages count the same ones: reached from an input port other than
# the clocks, resets and test controls through combinational cells, or reaching an output
# port through them, the scan ports included. Returns {all_registers port_registers} of
# clk_core in the top.
set stream [open $::env(LANE_FLOW)/eco.tcl]
set text [read $stream]
close $stream
if {![regexp {\nproc tap_driver .*?\n\}\n} $text driver_proc] || ![regexp {\nproc tap_port_registers .*?\n\}\n} $text ports_proc]} {
  utl::error FLW 838 "no tap_port_registers in $::env(LANE_FLOW)/eco.tcl"
}
eval $driver_proc
eval $ports_proc
proc port_registers {} {
  set block [ord::get_db_block]
  set core {}
  foreach pin [all_registers -clock clk_core -edge_triggered -clock_pins] {
    set inst [[sta::sta_to_db_pin $pin] getInst]
    if {![[$inst getMaster] isBlock]} {
      dict set core [$inst getName] $inst
    }
  }
  set registers {}
  foreach name [tap_port_registers $block] {
    if {[dict exists $core $name]} {
      lappend registers [dict get $core $name]
    }
  }
  return [list [dict values $core] $registers]
}

# a register's arrival as sign-off reads it for port skew, the mean of the early and
# the late arrival of its clock (the capture clocks of its setup and hold checks), in ps
proc arrival {inst scene} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND CLOCK}} {
      lappend inputs [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
    }
  }
  set early [find_timing_paths -to $inputs -scenes $scene -path_delay max -group_path_count 1]
  if {![llength $early]} {
    return ""
  }
  set early [[lindex $early 0] target_clk_delay]
  set late [find_timing_paths -to $inputs -scenes $scene -path_delay min -group_path_count 1]
  if {![llength $late]} {
    return ""
  }
  set late [[lindex $late 0] target_clk_delay]
  return [expr {($early + $late) / 2 * 1e12}]
}

# the farthest port register from the mean of all, as {distance instance scene offset}
proc port_skew {registers means} {
  set worst [list 0 NULL [lindex [dict keys $means] 0] 0]
  dict for {scene mean} $means {
    foreach inst $registers {
      set time [arrival $inst $scene]
      if {$time eq ""} {
        utl::warn FLW 830 "[$inst getName]: no timed check at $scene, left out of the port skew"
        continue
      }
      if {abs($time - $mean) > [lindex $worst 0]} {
        set worst [list [expr {abs($time - $mean)}] $inst $scene [expr {$time - $mean}]]
      }
    }
  }
  return $worst
}

# the delay buffers of the ECO above a register, nearest first
proc delay_chain {inst} {
  set chain {}
  for {set step 0} {$step < 32} {incr step} {
    set input [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] || [$inst findITerm CLK] ne "NULL" ? "CLK" : "A"}]]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      break
    }
    set driver NULL
    foreach iterm [[$input getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![regexp {^(BUF|ICG)} [[$driver getMaster] getName]]} {
      break
    }
    if {[string match eco_delay_* [$driver getName]]} {
      lappend chain $driver
    } elseif {[llength $chain]} {
      break
    }
    set inst $driver
  }
  return $chain
}

# Port skew: where sign-off's measure of it at SS or FF comes within LANE_TRIM_PORT_MARGIN
# of 5% of the period, and the register farthest from the mean is early and behind one
# of the ECO's delay chains, the chain's buffers become slower one at a time while the
# worst setup and hold stay within their margins. The mean of all registers is read once:
# a chain moves a few dozen of 1,677.
lassign [port_registers] all_registers registers
set means {}
foreach scene [list $slow $fast] {
  set sum 0.0
  set count 0
  foreach inst $all_registers {
    set time [arrival $inst $scene]
    if {$time eq ""} {
      utl::warn FLW 830 "[$inst getName]: no timed check at $scene, left out of the mean"
      continue
    }
    set sum [expr {$sum + $time}]
    incr count
  }
  dict set means $scene [expr {$sum / $count}]
  set mean_count $count
}
set skew_limit [expr {0.05 * [get_property [get_clocks clk_core] period] - $::env(LANE_TRIM_PORT_MARGIN)}]
utl::info FLW 837 [format "port skew held to %.2f ps" $skew_limit]
for {set round 0} {$round < $::env(LANE_TRIM_ROUNDS)} {incr round} {
  lassign [port_skew $registers $means] skew inst scene offset
  utl::info FLW 835 [format "port skew %.1f ps at %s (%s, %+.1f ps from the mean of %d registers, %.1f ps), %d port registers" \
    $skew $scene [expr {$inst eq "NULL" ? "none" : [$inst getName]}] $offset $mean_count [dict get $means $scene] [llength $registers]]
  if {$skew <= $skew_limit || $offset > 0} {
    break
  }
  set setup_before [worst $slow max]
  set hold_before [worst $fast min]
  set swapped 0
  foreach buffer [delay_chain $inst] {
    set master [$buffer getMaster]
    set slower [expr {[flavour_of $master] eq "SL" ? "L" : "R"}]
    if {[flavour_of $master] eq "R" || [flavour $master $slower] eq "NULL"} {
      continue
    }
    $buffer swapMaster [flavour $master $slower]
    if {[worst $slow max] < min($setup_before, $setup_margin) || [worst $fast min] < min($hold_before, $hold_margin)} {
      $buffer swapMaster $master
      continue
    }
    lappend swaps [list [$buffer getName] [$master getName] [[$buffer getMaster] getName] "port skew" [$inst getName]]
    set swapped 1
    break
  }
  if {!$swapped} {
    break
  }
}
report_state "after the port skew"

# for the record: the latest and earliest late arrival and the worst clock slew of the
# top's registers at SS (sign-off limits the slew at TT, the own clock check the
# insertion of every register of both levels)
set latest {0 ""}
set earliest {1e9 ""}
set slew {0 ""}
foreach inst $all_registers {
  set pin [get_pins "[$inst getName]/CLK"]
  set time [get_property $pin arrival_max_rise]
  if {$time > [lindex $latest 0]} {
    set latest [list $time [$inst getName]]
  }
  if {$time < [lindex $earliest 0]} {
    set earliest [list $time [$inst getName]]
  }
}
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {![[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock] && [get_property $pin slew_max] > [lindex $slew 0]} {
    set slew [list [get_property $pin slew_max] [get_full_name $pin]]
  }
}
utl::info FLW 836 [format "top registers of clk_core at SS: latest %.1f ps (%s), earliest %.1f ps (%s); worst clock slew of the top's registers %.1f ps (%s)" \
  {*}$latest {*}$earliest {*}$slew]

foreach swap $swaps {
  utl::info FLW 833 [format "%s: %s to %s for %s at %s" {*}$swap]
}
utl::info FLW 834 "[llength $swaps] cells change flavour"
orfs_write_db $::env(RESULTS_DIR)/5_5_trim.odb
