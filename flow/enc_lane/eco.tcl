source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set ::clock_tree_built 1
# The parasitics come before the constraints, as in sign-off: the SDC's reference for
# the ports' delays is the register nearest the mean arrival of the clock, which it
# picks from the timing at the time it is read. Read before the parasitics, it picked
# another register, and in L24-E5 sign-off read hold -6.6 ps at FF from err_sign to
# port_err_sign where this stage's repair had seen it within its margin.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_route.spef
}
read_sdc $::env(LANE_SDC)
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# clock taps
# After routing, a few of the top's registers stood apart from the rest of the tree
# (run L22, SS, 5_route.spef):
# - Registers far from every leaf (reset copies of the tiles, rtop, the output stage's
#   valid flags) hung on long leaf wires or behind the tree step's split buffers: clock
#   slew 52 to 69 ps, where sign-off allows 60 ps at TT, and a slew made by wire reads
#   about the same at TT as at SS (rtile[4] 66.6 ps here, 65.5 ps at TT in sign-off).
# - The latest (u_filter_sum.sv5..6, g_delay[5].stored_valid) came at 588 ps, above the
#   tiles' registers, so the spread from the earliest (spine copy 0, 487.6 ps) was
#   100.6 ps against at most 100 ps.
# - Of the 45 registers on port paths of clk_core (mean 500.4 ps), port_err_valid came
#   at 582.4 ps and out_sample_valid at 566.8 ps, where sign-off allows 5% of the period
#   (47 ps) from the mean of those registers at every corner.
# Such a register, or the clock gate in front of it, gets its clock from a chain of one
# to three new clock buffers beside it, fed from the net of the ungated clk_core tree
# whose driver's arrival, with the wire and the chain, comes nearest the arrival wanted:
# its own arrival brought into a window below the tiles' registers, and for registers on
# port paths into a window around their mean, as far as setup allows. On L22's routed
# database this made 14 taps, and with the new nets still without wires the top's
# register arrivals read 492.7 to 567.0 ps and the moved clock pins' slews under 16 ps.

# the clock port, gate or "none" that a cell's input comes from
proc tap_clock_source {inst} {
  for {set step 0} {$step < 64} {incr step} {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return gated
    }
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return none
    }
    set net [$input getNet]
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [tap_driver $net]
    if {$driver eq "NULL"} {
      return none
    }
    set inst [$driver getInst]
  }
  return none
}

proc tap_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc tap_sta_pin {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# Registers on port paths: reached from an input port, or reaching an output port,
# through combinational cells. The scan enable, test and reset ports are held or untimed
# in the functional mode and are left out; scan inputs and outputs are timed there, and
# sign-off counts the registers on their paths (53 registers of clk_core in L24, where
# this procedure had found 45 without them).
proc tap_port_registers {block} {
  set registers {}
  foreach bterm [$block getBTerms] {
    set port [$bterm getName]
    if {$port in {clk_core pclk presetn rst_core_n scan_en test_mode} || [$bterm getNet] eq "NULL"} {
      continue
    }
    set input [expr {[$bterm getIoType] eq "INPUT"}]
    set pending [list [$bterm getNet]]
    set seen {}
    while {[llength $pending]} {
      set net [lindex $pending end]
      set pending [lrange $pending 0 end-1]
      if {[dict exists $seen [$net getName]]} {
        continue
      }
      dict set seen [$net getName] 1
      foreach iterm [$net getITerms] {
        if {$input ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || [string match ICG* [$master getName]]} {
          continue
        }
        if {[$inst findITerm CLK] ne "NULL"} {
          dict set registers [$inst getName] 1
          continue
        }
        foreach other [$inst getITerms] {
          if {($input ? [$other isOutputSignal] : [$other isInputSignal]) && [$other getNet] ne "NULL" &&
              [[$other getNet] getSigType] ni {POWER GROUND CLOCK}} {
            lappend pending [$other getNet]
          }
        }
      }
    }
  }
  return [dict keys $registers]
}

# worst setup slacks of a cell's inputs and outputs but its clock pin, in ps
proc tap_slacks {inst} {
  set capture 1e9
  set launch 1e9
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] in {POWER GROUND CLOCK} ||
        [[$iterm getMTerm] getName] eq "CLK"} {
      continue
    }
    set slack [get_property [tap_sta_pin $iterm] slack_max]
    if {$slack eq "" || $slack eq "INF" || abs($slack) > 1e6} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      set launch [expr {min($launch, $slack)}]
    } elseif {[$iterm isInputSignal]} {
      set capture [expr {min($capture, $slack)}]
    }
  }
  return [list $capture $launch]
}

# Finds the taps. Returns a list of {leaf_net tap_net stages x y target estimate pins},
# with x and y in database units and times in ps. With late_gates set, only the gates
# above gated trees whose registers come too late are moved, and a gate that a tap
# already feeds is left. Gates above gated trees whose registers come too early are left
# in ::tap_delay_chains as {clock_pin stages}.
proc clock_taps {{late_gates 0}} {
  set ::tap_delay_chains {}
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set slew_limit $::env(LANE_TAP_SLEW)
  set port_window $::env(LANE_TAP_PORT_WINDOW)
  set buffer_delay $::env(LANE_TAP_BUFFER_DELAY)
  set stage_delay $::env(LANE_TAP_STAGE_DELAY)
  set reach $::env(LANE_TAP_REACH)
  set margin $::env(LANE_TAP_SETUP_MARGIN)

  # The top's registers of clk_core, and what moves each: its own clock pin where a
  # buffer of the ungated tree drives it, or the clock pin of its clock gate where a
  # buffer of that tree drives the gate, directly or through the buffers of the gated
  # tree below it. Others are reported and left. In L24 the gated trees of spine copy 2
  # and of the filter sum's halves brought 82 registers to 600 to 611 ps at SS
  # (5_route.spef), above the tiles' registers (572.2 ps) and the 595 ps that the
  # specification allows, and only their gates could move them.
  set registers {}
  set movers {}
  set deep_gates {}
  foreach pin [all_registers -clock clk_core -edge_triggered -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock] || [$iterm getNet] eq "NULL"} {
      continue
    }
    dict set registers [$inst getName] [list [get_property $pin arrival_max_rise] [get_property $pin slew_max]]
    set mover $iterm
    set driver [tap_driver [$iterm getNet]]
    for {set hops 0} {$hops < 16 && $driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]] &&
                      [tap_clock_source [$driver getInst]] eq "gated"} {incr hops} {
      set input [[$driver getInst] findITerm A]
      set driver [expr {[$input getNet] eq "NULL" ? "NULL" : [tap_driver [$input getNet]]}]
    }
    set deep [expr {$hops > 0}]
    if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
      set mover [[$driver getInst] findITerm CLK]
      set driver [expr {[$mover getNet] eq "NULL" ? "NULL" : [tap_driver [$mover getNet]]}]
    }
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]] ||
        [tap_clock_source [$driver getInst]] ne "clk_core"} {
      dict set registers [$inst getName] [list [get_property $pin arrival_max_rise] [get_property $pin slew_max] NULL]
      continue
    }
    set key "[[$mover getInst] getName]/[[$mover getMTerm] getName]"
    if {$deep} {
      dict set deep_gates $key 1
    }
    if {![dict exists $movers $key]} {
      dict set movers $key [list $mover {}]
    }
    dict set movers $key [list $mover [concat [lindex [dict get $movers $key] 1] [list [$inst getName]]]]
  }

  # window: from LANE_TAP_LATE above the middle of the tiles' registers down by
  # LANE_TAP_SPREAD
  set tile_arrivals [lmap pin [get_pins -of_objects [get_cells -filter "ref_name == enc_tile"] -filter "name == clk_core"] {
    get_property $pin arrival_max_rise}]
  set tile_arrivals [lsort -real $tile_arrivals]
  set tiles [expr {([lindex $tile_arrivals 0] + [lindex $tile_arrivals end]) / 2 + $::env(LANE_TILE_INSERTION)}]
  set high [expr {$tiles + $::env(LANE_TAP_LATE)}]
  set low [expr {$high - $::env(LANE_TAP_SPREAD)}]

  # window of the registers on port paths, around the mean arrival of all the top's
  # registers of clk_core: sign-off holds each port register's arrival (the mean of its
  # early and late arrival) within 5% of the period of that mean, not of the port
  # registers' own mean. In L24 the port registers' own mean at SS lay some 30 ps under
  # the mean of all 1,677 registers (521.1 ps in sign-off), and the 28 port registers
  # behind the gates of port_sample and port_sym, inside the former window, came 52 ps
  # under it.
  set port_registers {}
  foreach name [tap_port_registers $block] {
    if {[dict exists $registers $name]} {
      dict set port_registers $name 1
    }
  }
  set sum 0.0
  dict for {name entry} $registers {
    set sum [expr {$sum + [lindex $entry 0]}]
  }
  set port_mean [expr {[dict size $registers] ? $sum / [dict size $registers] : $tiles}]
  set port_low [expr {max($low, $port_mean - $port_window)}]
  set port_high [expr {min($high, $port_mean + $port_window)}]
  if {$port_low > $port_high} {
    utl::warn FLW 793 [format "port registers' window %.1f to %.1f ps lies outside the window %.1f to %.1f ps" \
      [expr {$port_mean - $port_window}] [expr {$port_mean + $port_window}] $low $high]
    set port_low [expr {$port_mean - $port_window}]
    set port_high [expr {$port_mean + $port_window}]
  }
  utl::info FLW 790 [format "clock taps: tiles' registers %.1f ps, window %.1f to %.1f ps; %d registers on port paths, mean of all %.1f ps, window %.1f to %.1f ps" \
    $tiles $low $high [dict size $port_registers] $port_mean $port_low $port_high]
  dict for {name entry} $registers {
    lassign $entry arrival slew fixed
    lassign [expr {[dict exists $port_registers $name] ? [list $port_low $port_high] : [list $low $high]}] lo hi
    if {$fixed eq "NULL" && ($slew > $slew_limit || $arrival < $lo || $arrival > $hi)} {
      utl::warn FLW 796 [format "%s: arrival %.1f ps, clock slew %.1f ps, not on a buffer of the ungated tree" $name $arrival $slew]
    }
  }

  # Clock pins that need a tap: a register over the slew limit, or registers outside
  # their window. The shift keeps every register of the pin in its window where it can,
  # and within what setup allows: a clock that comes earlier takes time from the paths
  # that the register (or gate) captures, one that comes later from those that it
  # launches. Each keeps LANE_TAP_SETUP_MARGIN, or what it has where that is less. Hold
  # is repaired after the taps.
  set chosen {}
  dict for {key entry} $movers {
    lassign $entry mover names
    set pin_arrival [get_property [tap_sta_pin $mover] arrival_max_rise]
    set gate [expr {[[$mover getInst] getName] ni $names}]
    set need_low -1e9
    set need_high 1e9
    set worst_slew 0
    set port 0
    lassign [expr {$gate ? [tap_slacks [$mover getInst]] : {1e9 1e9}}] capture launch
    foreach name $names {
      lassign [dict get $registers $name] arrival slew
      set on_port [dict exists $port_registers $name]
      set port [expr {$port || $on_port}]
      lassign [expr {$on_port ? [list $port_low $port_high] : [list $low $high]}] lo hi
      set need_low [expr {max($need_low, $lo + 5 - $arrival)}]
      set need_high [expr {min($need_high, $hi - 5 - $arrival)}]
      if {!$gate} {
        set worst_slew [expr {max($worst_slew, $slew)}]
      }
      lassign [tap_slacks [$block findInst $name]] c l
      set capture [expr {min($capture, $c)}]
      set launch [expr {min($launch, $l)}]
    }
    if {$worst_slew <= $slew_limit && $need_low <= 5 && $need_high >= -5} {
      continue
    }
    # A gate above a gated tree takes a tap only for registers that come too late. A
    # tap's estimate for a gate's single clock pin was 7 to 46 ps off in L24 (a tap
    # meant to bring port_sample's gate 14 ps later brought it 32 ps earlier), so a gate
    # whose registers come too early gets a chain of delay buffers beside its clock pin
    # instead, whose short wires the estimate reads well.
    set chain 0
    if {[dict exists $deep_gates $key] && $need_high >= -5} {
      if {$late_gates || $need_low <= 5} {
        continue
      }
      set chain 1
    }
    if {$late_gates && (![dict exists $deep_gates $key] ||
                        [string match eco_clock* [[[tap_driver [$mover getNet]] getInst] getName]])} {
      continue
    }
    set setup_low [expr {min(0.0, $margin - $capture)}]
    set setup_high [expr {max(0.0, $launch - $margin)}]
    if {$need_low > $need_high} {
      utl::warn FLW 797 [format "%s: its registers span more than their window" $key]
      set need_low [expr {($need_low + $need_high) / 2}]
      set need_high $need_low
    }
    set shift [expr {min(max(0.0, $need_low), $need_high)}]
    # A pin that moves anyway and whose registers launch a path short of
    # LANE_TAP_SETUP_MARGIN comes earlier by what that path lacks, as far as its window
    # and the paths that it captures allow. In L24 u_filter_sum.sv4 (launching -29.6 ps
    # into the filter sum's first half before the ECO) got a tap at its own arrival for
    # its clock slew, and the path ended at -14.3 ps in sign-off.
    if {$launch < $margin} {
      set shift [expr {max(min($shift, $launch - $margin), $need_low, $setup_low)}]
    }
    if {$shift < $setup_low || $shift > $setup_high} {
      utl::warn FLW 795 [format "%s: setup allows a shift of %.1f to %.1f ps, the window wants %.1f ps" $key $setup_low $setup_high $shift]
      set shift [expr {min(max($shift, $setup_low), $setup_high)}]
    }
    # a tap that would move nothing and mend no slew is left out, so that a gate that
    # setup holds back stays free for the second pass
    if {abs($shift) < 2 && $worst_slew <= $slew_limit} {
      continue
    }
    if {$chain} {
      # enough stages to reach the window, fewer where its top or setup bounds them
      set stages [expr {max(1, int(ceil($shift / $::env(LANE_TAP_DELAY_STAGE))))}]
      if {$stages > 1 && $stages * $::env(LANE_TAP_DELAY_STAGE) > min($need_high, $setup_high)} {
        set stages [expr {max(1, int(floor(min($need_high, $setup_high) / $::env(LANE_TAP_DELAY_STAGE))))}]
      }
      lappend ::tap_delay_chains [list $mover $stages]
      utl::info FLW 826 [format "%s (%d registers%s): clock pin %.1f ps, setup slack %.1f ps captured and %.1f ps launched, wants %.1f ps later: %d delay buffers" \
        $key [llength $names] [expr {$port ? ", on a port path" : ""}] $pin_arrival $capture $launch $shift $stages]
      continue
    }
    set earliest [expr {$pin_arrival + min($shift, max($need_low, $setup_low))}]
    set latest [expr {$pin_arrival + max($shift, min($need_high, $setup_high))}]
    set target [expr {$pin_arrival + $shift}]
    lassign [[$mover getInst] getLocation] x y
    dict lappend chosen [[$mover getNet] getName] [list $x $y $mover $target $earliest $latest]
    utl::info FLW 791 [format "%s (%d registers%s): clock pin %.1f ps, clock slew %.1f ps, setup slack %.1f ps captured and %.1f ps launched, wants %.1f ps (%.1f to %.1f)" \
      $key [llength $names] [expr {$port ? ", on a port path" : ""}] $pin_arrival $worst_slew $capture $launch $target $earliest $latest]
  }

  # nets of the ungated clk_core tree that may feed a tap: every net from the movers
  # up to the roots, without the tiles' tree and trunk, the delay chains and nets that
  # reach a tile
  set candidates {}
  set pending {}
  dict for {key entry} $movers {
    lappend pending [[lindex $entry 0] getNet]
  }
  set seen {}
  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    set driver [tap_driver $net]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set input [[$driver getInst] findITerm A]
    if {[$input getNet] ne "NULL" && [llength [[$input getNet] getBTerms]] == 0} {
      lappend pending [$input getNet]
    }
    if {[regexp {^(clk_(trunk|tile)_|delaynet_)} [$net getName]]} {
      continue
    }
    set tile 0
    # a net whose loads already see a slow clock edge feeds no tap: in L24's first ECO
    # three taps hung on clknet_2_0_0_clk_root_centre_net_regs, whose 13 registers of
    # the loop-delay line stand 50 um from its driver under LANE_TAP_SLEW, and their
    # clock slew came out at 77 to 82 ps at TT in sign-off
    set slow 0
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} {
        set tile 1
      }
      if {[$iterm isInputSignal] && [get_property [tap_sta_pin $iterm] slew_max] > $::env(LANE_TAP_SOURCE_SLEW)} {
        set slow 1
      }
    }
    if {$tile || $slow} {
      continue
    }
    dict set candidates [$net getName] [list [[$driver getInst] getLocation] [get_property [tap_sta_pin $driver] arrival_max_rise]]
  }

  # Clock pins of one net within 10 um whose targets lie within 8 ps share a tap, fed
  # from the candidate and with the number of buffers whose estimate comes nearest
  # their target: the driver's arrival, the wire (Elmore, 0.005 ps/um2, with 0.1 ps/um
  # more load on its driver), LANE_TAP_BUFFER_DELAY for the last buffer and
  # LANE_TAP_STAGE_DELAY for each one before it, read off the routed tree's BUFx12f
  # stages. A tap farther than LANE_TAP_NEAR from its source has two or three buffers,
  # the first beside the source's driver, so that the long wire hangs on a buffer of its
  # own: in L23's first ECO three single buffers hung up to 60 um of wire on a leaf of
  # 21 registers, and its far registers saw 106 ps of clock slew at SS
  # (u_loop_delay.read_index[0], 33 ps later than before, -13 ps of setup).
  set taps {}
  dict for {leaf entries} $chosen {
    set groups {}
    foreach entry [lsort -integer -index 0 $entries] {
      lassign $entry x y iterm target
      set placed 0
      for {set i 0} {$i < [llength $groups]} {incr i} {
        lassign [lindex $groups $i] gx gy members
        if {abs($gx - $x) + abs($gy - $y) <= 10 * $dbu && abs([lindex $members 0 3] - $target) <= 8} {
          lset groups $i [list $gx $gy [concat $members [list $entry]]]
          set placed 1
          break
        }
      }
      if {!$placed} {
        lappend groups [list $x $y [list $entry]]
      }
    }
    foreach group $groups {
      set members [lindex $group 2]
      set sx 0
      set sy 0
      set st 0.0
      set group_earliest -1e9
      set group_latest 1e9
      foreach entry $members {
        lassign $entry x y iterm target earliest latest
        incr sx $x
        incr sy $y
        set st [expr {$st + $target}]
        set group_earliest [expr {max($group_earliest, $earliest)}]
        set group_latest [expr {min($group_latest, $latest)}]
      }
      set n [llength $members]
      set cx [expr {$sx / $n}]
      set cy [expr {$sy / $n}]
      set target [expr {$st / $n}]
      if {$group_earliest > $group_latest} {
        set group_earliest $target
        set group_latest $target
      }
      set best {}
      dict for {name candidate} $candidates {
        lassign $candidate location arrival
        lassign $location dx dy
        set distance [expr {double(abs($dx - $cx) + abs($dy - $cy)) / $dbu}]
        if {$distance > $reach} {
          continue
        }
        for {set stages [expr {$distance <= $::env(LANE_TAP_NEAR) ? 1 : 2}]} {$stages <= 3} {incr stages} {
          set estimate [expr {$arrival + $buffer_delay + ($stages - 1) * $stage_delay + 0.005 * $distance * $distance + 0.1 * $distance}]
          set score [expr {abs($estimate - $target) + 0.05 * $distance + 3 * ($stages - 1)}]
          if {$estimate < $group_earliest || $estimate > $group_latest} {
            set score [expr {$score + 1000}]
          }
          if {$best eq {} || $score < [lindex $best 0]} {
            set best [list $score $name $stages $estimate]
          }
        }
      }
      if {$best eq {}} {
        utl::warn FLW 794 "no clock net within $reach um of [join [lmap entry $members {[[lindex $entry 2] getInst] getName}] {, }]"
        continue
      }
      lassign $best score name stages estimate
      if {$score >= 1000} {
        utl::warn FLW 798 [format "%s: no tap within %.1f to %.1f ps; nearest %.1f ps" \
          [join [lmap entry $members {[[lindex $entry 2] getInst] getName}] {, }] $group_earliest $group_latest $estimate]
      }
      lappend taps [list $leaf $name $stages $cx $cy $target $estimate [lmap entry $members {lindex $entry 2}]]
    }
  }
  return $taps
}

# Builds the taps: a chain of one to three clock buffers each, the first beside the
# source's driver where there are more than one, the rest at the clock pins' centre
# (legalized with the ECO's other cells), their nets of type CLOCK.
proc insert_clock_taps {taps} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $::env(LANE_CLOCK_BUFFER)]
  set count 0
  set leaves {}
  foreach tap $taps {
    lassign $tap leaf source stages x y target estimate iterms
    while {[$block findInst eco_clock_$count] ne "NULL"} {
      incr count
    }
    set name eco_clock_$count
    set input [$block findNet $source]
    for {set stage 1} {$stage <= $stages} {incr stage} {
      set cell [expr {$stage == $stages ? $name : "${name}_stage$stage"}]
      set inst [odb::dbInst_create $block $master $cell]
      if {$stage == 1 && $stages > 1} {
        lassign [[[tap_driver $input] getInst] getLocation] sx sy
        $inst setLocation $sx $sy
      } else {
        $inst setLocation [expr {$x - [$master getWidth] / 2}] $y
      }
      $inst setPlacementStatus PLACED
      set output [odb::dbNet_create $block ${cell}_net]
      $output setSigType CLOCK
      [$inst findITerm A] connect $input
      [$inst findITerm Y] connect $output
      set input $output
    }
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $input
    }
    utl::info FLW 792 [format "%s at %.1f, %.1f um, %d buffers from %s (was %s), estimate %.1f ps for %.1f ps: %s" $name \
      [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $stages $source $leaf $estimate $target \
      [join [lmap iterm $iterms {[$iterm getInst] getName}] {, }]]
    lappend leaves $leaf
    incr count
  }

  # A leaf whose every load moved is removed with its buffer, and so on up the tree
  # while a net is left without loads. Left in place, such a net has a driver and no
  # guide, and the detailed router stops on it (DRT-0222 on clk_split_94225/Y and
  # delaybuf_1_clk_core4212/Y in L23's first ECO).
  set ::tap_removed_nets {}
  foreach name [lsort -unique $leaves] {
    set net [$block findNet $name]
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
      set loads 0
      set driver NULL
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        } else {
          incr loads
        }
      }
      if {$loads || $driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
        break
      }
      set input [[$driver findITerm A] getNet]
      utl::info FLW 799 "[$driver getName] and [$net getName] are removed: no load is left"
      lappend ::tap_removed_nets [$net getName]
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $net
      set net $input
    }
  }
  global_connect
  return $count
}

# Builds the delay chains that clock_taps left in ::tap_delay_chains: each a chain of
# LANE_CLOCK_DELAY_BUFFER cells beside a gate's clock pin, between the gate and the net
# that fed it, their nets of type CLOCK.
proc insert_delay_chains {chains} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::env(LANE_CLOCK_DELAY_BUFFER)]
  set count 0
  foreach chain $chains {
    lassign $chain iterm stages
    set gate [$iterm getInst]
    set source [$iterm getNet]
    lassign [$gate getLocation] x y
    while {[$block findInst eco_delay_${count}_0] ne "NULL"} {
      incr count
    }
    set input $source
    for {set stage 0} {$stage < $stages} {incr stage} {
      set inst [odb::dbInst_create $block $master eco_delay_${count}_$stage]
      $inst setLocation [expr {$x - ($stage + 1) * [$master getWidth]}] $y
      $inst setPlacementStatus PLACED
      set output [odb::dbNet_create $block eco_delay_${count}_${stage}_net]
      $output setSigType CLOCK
      [$inst findITerm A] connect $input
      [$inst findITerm Y] connect $output
      set input $output
    }
    $iterm disconnect
    $iterm connect $input
    utl::info FLW 827 [format "eco_delay_%d: %d delay buffers from %s to %s/%s" $count $stages [$source getName] \
      [$gate getName] [[$iterm getMTerm] getName]]
    incr count
  }
  global_connect
  return $count
}

# Leaves of pclk whose registers see more than LANE_TAP_SLEW of clock slew at SS get a
# LANE_CLOCK_BUFFER at the centre of those registers (with the leaf's other loads within
# 10 um of it), fed from the leaf. In L24's fourth ECO the leaf
# clknet_2_3_0_u_apb_regs.pair_clk (10 loads, BUFx12f) came out at 62.8 ps at SS and
# 60.6 ps at TT after the reroute; pclk has no arrival window but its hold checks, which
# the repair after the taps keeps.
proc pclk_leaf_buffers {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set leaves {}
  set worst 0
  foreach pin [all_registers -clock pclk -edge_triggered -clock_pins] {
    set slew [get_property $pin slew_max]
    set worst [expr {max($worst, $slew)}]
    if {$slew <= $::env(LANE_TAP_SLEW)} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    dict lappend leaves [[$iterm getNet] getName] $iterm
  }
  utl::info FLW 828 [format "pclk: worst register clock slew %.1f ps at SS, %d leaves over %.1f ps" $worst [dict size $leaves] $::env(LANE_TAP_SLEW)]
  set count 0
  dict for {name iterms} $leaves {
    set sx 0
    set sy 0
    foreach iterm $iterms {
      lassign [[$iterm getInst] getLocation] x y
      incr sx $x
      incr sy $y
    }
    set cx [expr {$sx / [llength $iterms]}]
    set cy [expr {$sy / [llength $iterms]}]
    set loads $iterms
    foreach iterm [[$block findNet $name] getITerms] {
      if {[$iterm isInputSignal] && $iterm ni $loads} {
        lassign [[$iterm getInst] getLocation] x y
        if {abs($x - $cx) + abs($y - $cy) <= 10 * $dbu} {
          lappend loads $iterm
        }
      }
    }
    while {[$block findInst eco_pclk_$count] ne "NULL"} {
      incr count
    }
    set master [[ord::get_db] findMaster $::env(LANE_CLOCK_BUFFER)]
    set inst [odb::dbInst_create $block $master eco_pclk_$count]
    $inst setLocation [expr {$cx - [$master getWidth] / 2}] $cy
    $inst setPlacementStatus PLACED
    set output [odb::dbNet_create $block eco_pclk_${count}_net]
    $output setSigType CLOCK
    [$inst findITerm A] connect [$block findNet $name]
    [$inst findITerm Y] connect $output
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $output
    }
    utl::info FLW 831 [format "eco_pclk_%d on %s at %.1f, %.1f um: %d loads" $count $name \
      [expr {double($cx) / $dbu}] [expr {double($cy) / $dbu}] [llength $loads]]
    incr count
  }
  return $count
}

# settings of the clock taps
# LANE_TAP_SLEW: clock slew at SS over which a register gets a tap, 16 ps under the
# limit of 60 ps at TT: routed wires reach about the same slew at both corners, and in
# L24 registers of the loop-delay line's counters under 52 ps at SS before the ECO
# (the former setting) read up to 65.9 ps at TT in sign-off once their leaf had been
# routed again.
# LANE_TAP_LATE and LANE_TAP_SPREAD: the window of arrivals runs from 15 ps above the
# middle of the tiles' registers (about their latest) down by 88 ps, which leaves 12 ps
# of the 100 ps spread for the ECO's reroute and sign-off's extraction (L22: +2 to +3 ps
# from the routed estimate to sign-off's at both ends).
# LANE_TAP_PORT_WINDOW: registers on port paths are held within 25 ps of the mean of
# all the top's registers, where sign-off allows 47 ps. Sign-off reads a register at the
# mean of its early and late arrival (port_sample[2] at 423.4 ps at SS in L24's fourth
# ECO, with 393.1 and 453.7 ps), and the late arrival that the window uses lies about
# 5% above that, as does the mean.
# LANE_TAP_DELAY_STAGE: a LANE_CLOCK_DELAY_BUFFER beside another at SS, late (13.7 to
# 14.2 ps early on the routed trunk's delay chain).
# LANE_HOLD_CHAIN_BUFFER: the delay buffer of the hold chains after the repair, about
# 10 ps at FF and 25 to 30 ps at SS (the repair's own hold buffers on L24-E6).
# LANE_TAP_SETUP_MARGIN: setup slack that a move must leave.
# LANE_TAP_BUFFER_DELAY and LANE_TAP_STAGE_DELAY: a BUFx12f of SLVT at SS with a few
# loads beside it, and with one buffer beside it (14.2 to 14.5 ps on the routed tree's
# delay chains).
# LANE_TAP_SOURCE_SLEW: clock slew at SS over which a net's loads keep it from feeding
# a tap, since the tap's buffer adds to its load.
# LANE_TAP_REACH: farthest that a tap's buffer may stand from the net that feeds it;
# LANE_TAP_NEAR: farthest from its source that a single buffer may serve.
array set lane_tap_defaults {
  LANE_TAP_SLEW 44
  LANE_TAP_LATE 15
  LANE_TAP_SPREAD 88
  LANE_TAP_PORT_WINDOW 25
  LANE_TAP_DELAY_STAGE 15
  LANE_HOLD_CHAIN_BUFFER BUFx2_ASAP7_75t_R
  LANE_TAP_SETUP_MARGIN 10
  LANE_TAP_BUFFER_DELAY 16
  LANE_TAP_STAGE_DELAY 14
  LANE_TAP_SOURCE_SLEW 30
  LANE_TAP_REACH 65
  LANE_TAP_NEAR 15
}
foreach {name value} [array get lane_tap_defaults] {
  if {![info exists ::env($name)]} {
    set ::env($name) $value
  }
}

set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# ports met by logic
# Scan stitching after placement ties the scan ports straight to tile pins and flops, past
# the port buffers that the flow had added, so each gets a buffer 2 um inside its pin.
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set bare {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND CLOCK} || [$bterm getName] in {clk_core pclk}} {
    continue
  }
  set output [expr {[$bterm getIoType] eq "OUTPUT"}]
  foreach iterm [[$bterm getNet] getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    if {($output ? [$iterm isOutputSignal] : [$iterm isInputSignal]) && ![string match BUF* $master]} {
      lappend bare $bterm
      break
    }
  }
}

# signal nets in the router's last markers
# Markers that the router's last iterations could not clear are routed again here with
# the nets around them.
set marked {}
set report $::env(REPORTS_DIR)/5_route_drc.rpt
if {![file exists $report]} {
  utl::error FLW 763 "no router report $report"
}
set stream [open $report]
foreach line [split [read $stream] "\n"] {
  if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
    foreach source [regexp -all -inline {net:\S+} $sources] {
      set name [string map {\\ {}} [string range $source 4 end]]
      set net [$block findNet $name]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set marked $name $net
      }
    }
  }
}
close $stream
utl::info FLW 764 "[dict size $marked] signal nets in the router's markers"

# clock taps (procedures at the end of the header above): registers over LANE_TAP_SLEW
# of clock slew at SS, or outside the window of arrivals, get clock buffers of their
# own fed from the tree
set clock_taps [clock_taps]
utl::info FLW 778 "[llength $clock_taps] clock taps, [llength $::tap_delay_chains] delay chains"

# data pins over the slew limit
# Loads that the routed wires bring within 20% of the slew limit at SS (run L12: 9 pins
# over it before the ECO, worst 0.392 ns on wire3772/A behind a 25-load inverter), with
# the loads of the same net within 10 um of them. The ECO routes every wire again, and in
# run L12 two inputs under 90% of the limit before it came out over it after (wire3766/A
# 0.333 ns, wire3748/A 0.329 ns, 4% over), so 20% is kept in hand.
set data_slew_limit [expr {0.8 * [sta::time_sta_ui 320e-12]}]
set slew_loads {}
set net_slews {}
foreach pin [get_pins -hierarchical * -filter "direction == input"] {
  set slew [get_property $pin slew_max]
  if {$slew <= 0.6 * [sta::time_sta_ui 320e-12]} {
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
    set name [[$iterm getNet] getName]
    if {![dict exists $net_slews $name] || [dict get $net_slews $name] < $slew} {
      dict set net_slews $name $slew
    }
  }
  if {$slew <= $data_slew_limit} {
    continue
  }
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL" ||
      [[[$iterm getInst] getMaster] isBlock]} {
    continue
  }
  lassign [[$iterm getInst] getLocation] x y
  dict lappend slew_loads [[$iterm getNet] getName] [list $x $y $pin]
}
dict for {name entries} $slew_loads {
  set sum_x 0
  set sum_y 0
  foreach entry $entries {
    incr sum_x [lindex $entry 0]
    incr sum_y [lindex $entry 1]
  }
  set cx [expr {$sum_x / [llength $entries]}]
  set cy [expr {$sum_y / [llength $entries]}]
  set names [lmap entry $entries {get_full_name [lindex $entry 2]}]
  foreach pin [get_pins -of_objects [get_nets $name] -filter "direction == input"] {
    set iterm [sta::sta_to_db_pin $pin]
    lassign [[$iterm getInst] getLocation] x y
    if {[get_full_name $pin] ni $names && abs($x - $cx) + abs($y - $cy) <= 10 * $dbu} {
      dict lappend slew_loads $name [list $x $y $pin]
    }
  }
}
utl::info FLW 824 "[dict size $slew_loads] nets with loads over 80% of the slew limit at SS"

# weak drivers of long nets
# Signals between the south pins and the middle channel run about 125 um through the
# channel between two tile columns, which has no rows for a repeater. In run L13 three
# such nets driven by a BUFx2 or BUFx3 came out of the ECO at 328 to 356 ps at SS (two of
# them under 80% of the limit before it). In run L16 the reroute laid two neighbours
# beside net3124 (BUFx3, 125 um of M3) for its whole length: its capacitance went from
# 11.8 to 30.2 fF and its slew from 96 to 323 ps at SS, so the slew before the ECO does
# not tell which long nets are safe. The spine copies' inverters (INVx1 and INVx2 on
# nets of 203 um to four tile pins) were left out because their loads are tile pins, and
# one of them (spine_sym[31]) was over the limit both before and after. So every buffer
# of x6 or less that drives a net over 80 um across (half perimeter of its pins) becomes
# a BUFx12f, and every inverter of x3 or less an INVx6 of the same threshold voltage,
# whatever its slew now. Made so on all 474 such drivers of L16's routed database, the
# repair below ended at +0.5 ps against +7.0 ps: place3363 and rebuffer4354 hang beside
# the scan_en tree, and their BUFx12f inputs slowed it by 5.7 ps at SS. So a driver whose
# input net carries a path within 30 ps of its setup limit keeps its size unless its own
# net has a load over 60% of the slew limit (13 of the 474).
set weak_drivers {}
proc input_slack {driver} {
  set net [[$driver findITerm A] getNet]
  set worst 1e9
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set worst [expr {min($worst, [get_property [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] slack_max])}]
    }
  }
  foreach bterm [$net getBTerms] {
    set worst [expr {min($worst, [get_property [get_ports [$bterm getName]] slack_max])}]
  }
  return $worst
}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  set driver NULL
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "NULL" || [llength $xs] < 2 ||
      ![regexp {^(BUF|INV)x(2|3|4|4f|5|6f|1|p33|p67)_ASAP7_75t_(L|R|SL)$} [[$driver getMaster] getName] -> kind size vt] ||
      ($kind eq "INV" && $size ni {1 2 3 p33 p67}) || ($kind eq "BUF" && $size in {1 p33 p67})} {
    continue
  }
  set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
  set loaded [expr {[dict exists $net_slews [$net getName]] && [dict get $net_slews [$net getName]] > 0.6 * [sta::time_sta_ui 320e-12]}]
  if {$span > 80 && !$loaded && [input_slack $driver] < [sta::time_sta_ui 30e-12]} {
    utl::info FLW 788 [format "%s (%s) on %s keeps its size: %.1f ps of setup slack on its input" [$driver getName] \
      [[$driver getMaster] getName] [$net getName] [input_slack $driver]]
  } elseif {$span > 80} {
    set master [[ord::get_db] findMaster [expr {$kind eq "BUF" ? "BUFx12f" : "INVx6"}]_ASAP7_75t_$vt]
    if {$master eq "NULL"} {
      utl::error FLW 787 "no strong $kind of threshold $vt for [$driver getName]"
    }
    lappend weak_drivers [list $driver $master]
    set worst [expr {[dict exists $net_slews [$net getName]] ?
      [format "%.0f ps" [dict get $net_slews [$net getName]]] : "under 60% of the limit"}]
    utl::info FLW 783 [format "%s (%s) drives %s, %.0f um across, %s at SS, becomes %s" [$driver getName] \
      [[$driver getMaster] getName] [$net getName] $span $worst [$master getName]]
  }
}
utl::info FLW 784 "[llength $weak_drivers] weak drivers of long nets become BUFx12f or INVx6"

# Hold is repaired to 8 ps on the extracted top, because the flow's estimate after
# routing read it a few picoseconds better than extraction does.
set setup_miss [expr {[sta::worst_slack_cmd max] < 0}]
set hold_miss [expr {[sta::worst_slack_cmd min] < 8e-12}]
if {[llength $bare] || [llength $clock_taps] || [llength $::tap_delay_chains] || [dict size $slew_loads] || [llength $weak_drivers] || $setup_miss || $hold_miss || [dict size $marked]} {
  remove_fillers
  foreach entry $weak_drivers {
    lassign $entry driver master
    $driver swapMaster $master
  }
  foreach bterm $bare {
    set name [$bterm getName]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}]
    set y [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]
    set x [expr {min(max($x, [$die xMin] / $dbu + 2.0), [$die xMax] / $dbu - 2.0)}]
    set y [expr {min(max($y, [$die yMin] / $dbu + 2.0), [$die yMax] / $dbu - 2.0)}]
    set buffer "port_[regsub -all {[\[\]]} $name _]"
    if {[$bterm getIoType] eq "OUTPUT"} {
      # An output's buffer drives the pin alone, so the logic on the net keeps its own
      # driver. Buffering the whole net put 18 loads behind a tile's scan_out buffer.
      set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
      set inst [odb::dbInst_create $block $master $buffer]
      $inst setLocation [expr {round($x * $dbu - [$master getWidth] / 2)}] [expr {round($y * $dbu - [$master getHeight] / 2)}]
      $inst setPlacementStatus PLACED
      set net [$bterm getNet]
      set pin_net [odb::dbNet_create $block ${buffer}_net]
      $bterm disconnect
      $bterm connect $pin_net
      [$inst findITerm A] connect $net
      [$inst findITerm Y] connect $pin_net
    } else {
      insert_buffer -net [[$bterm getNet] getName] -buffer_cell BUFx2_ASAP7_75t_L -location [list $x $y] \
        -buffer_name $buffer -net_name ${buffer}_net
    }
    utl::info FLW 821 "buffered $name"
  }
  insert_clock_taps $clock_taps
  foreach name $::tap_removed_nets {
    dict unset marked $name
  }
  insert_delay_chains $::tap_delay_chains
  pclk_leaf_buffers

  # Routed wires over the slew limit get a repeater halfway between their driver and
  # the loads that see the slew. The resizer times every net that an edit touches with
  # no wire (EST-0027, ASAP7 has no wire-load model), so its own slew repair here chose
  # BUFx3 repeaters for 100 um wires, and routed they reached 843 ps (the third ECO of
  # run L12). These repeaters are strong ones, chosen here.
  set count 0
  dict for {name entries} $slew_loads {
    set net [$block findNet $name]
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      continue
    }
    lassign [$driver getLocation] dx dy
    set sum_x 0
    set sum_y 0
    set pins {}
    foreach entry $entries {
      lassign $entry x y pin
      incr sum_x $x
      incr sum_y $y
      lappend pins $pin
    }
    set cx [expr {double($sum_x) / [llength $pins]}]
    set cy [expr {double($sum_y) / [llength $pins]}]
    set location [list [expr {($dx + $cx) / 2 / $dbu}] [expr {($dy + $cy) / 2 / $dbu}]]
    insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -load_pins $pins -location $location \
      -buffer_name eco_repeater_$count -net_name eco_repeater_${count}_net
    utl::info FLW 823 [format "eco_repeater_%d on %s at %.1f, %.1f um: %s" $count $name {*}$location \
      [join [lmap pin $pins {get_full_name $pin}] {, }]]
    incr count
  }

  # clock nets
  # found from every clock pin of a register, clock gate or tile up through buffers,
  # inverters and gates
  set clock_nets {}
  set pending {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getName] in {CLK clk_core} && [$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend pending [$iterm getNet]
      }
    }
  }
  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {[dict exists $clock_nets [$net getName]]} {
      continue
    }
    dict set clock_nets [$net getName] $net
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set driver [$iterm getInst]
      set master [[$driver getMaster] getName]
      set input [expr {[string match ICG* $master] ? "CLK" : [regexp {^(BUF|INV)} $master] ? "A" : ""}]
      if {$input ne "" && [$driver findITerm $input] ne "NULL" && [[$driver findITerm $input] getNet] ne "NULL"} {
        lappend pending [[$driver findITerm $input] getNet]
      }
    }
  }

  # Rebuffering builds its trees from the global routes, and in run L12 it stopped on a
  # net whose global route reached 2 of its 20 pins (RSZ-0074), so timing is repaired
  # here by sizing, threshold swaps, pin swaps and cloning alone. Setup is repaired to
  # 8 ps: from 0 here run L12 ended at +1.8 ps at sign-off, and from 5 run L13 at
  # -3.8 ps, after the reroute of its clock nets. Hold is repaired to 20 ps: the taps'
  # nets have no wires yet, and in L24's first ECO a path from port_sym[6] into the
  # loop-delay line that the repair left at +10.2 ps read -11.4 ps at FF in sign-off.
  repair_timing -setup -hold -setup_margin 8 -hold_margin 20 -repair_tns 100 -skip_buffering -verbose

  # Late gated trees whose move setup held back get a second chance once the first taps
  # and the repair have given their capture paths time: in L24 the gated tree of the
  # filter sum's first half came at 600 to 602 ps at SS after routing (610 to 611.5 ps
  # in sign-off after the first ECO), and its gate could not move while its path from
  # u_filter_sum.sv4 read -29.6 ps; the first taps moved sv4 43 ps earlier, and that
  # ECO ended with 37.3 ps of setup slack into the half's registers.
  set late_taps [clock_taps 1]
  utl::info FLW 779 "[llength $late_taps] clock taps for late gated trees after the repair"
  if {[llength $late_taps]} {
    insert_clock_taps $late_taps
    foreach name $::tap_removed_nets {
      dict unset marked $name
    }
    set clock_taps [concat $clock_taps $late_taps]
    repair_timing -setup -hold -setup_margin 8 -hold_margin 20 -repair_tns 100 -skip_buffering -verbose
  }

  # Endpoints that the repair left under half its hold margin at FF get a chain of
  # LANE_HOLD_CHAIN_BUFFER cells beside their register, as many as the margin needs at
  # 10 ps each and as setup at SS allows at 30 ps each. In L24-E6 the repair stopped
  # improving port_err_sign's hold from err_sign at -6.6 ps after 140 of its 820
  # iterations, with 150 ps of setup on the path at SS, and sign-off read -0.3 ps after
  # the trim's flavour swaps.
  set fast_scene [lindex $::env(CORNERS) end]
  set slow_scene [lindex $::env(CORNERS) 0]
  set stuck {}
  foreach path_end [find_timing_paths -scenes $fast_scene -path_delay min -slack_max 10 -group_path_count 50 \
                      -endpoint_path_count 1 -sort_by_slack] {
    lappend stuck [$path_end pin]
  }
  set chain_master [[ord::get_db] findMaster $::env(LANE_HOLD_CHAIN_BUFFER)]
  set chain_count 0
  foreach pin $stuck {
    set iterm [sta::sta_to_db_pin $pin]
    set holds [find_timing_paths -to $pin -scenes $fast_scene -path_delay min -group_path_count 1]
    set hold [expr {[llength $holds] ? [[lindex $holds 0] slack] * 1e12 : 1e9}]
    set setups [find_timing_paths -to $pin -scenes $slow_scene -path_delay max -group_path_count 1]
    set setup [expr {[llength $setups] ? [[lindex $setups 0] slack] * 1e12 : 1e9}]
    if {$iterm eq "NULL" || $hold >= 10 ||
        ([[$iterm getInst] findITerm CLK] eq "NULL" && ![string match ICG* [[[$iterm getInst] getMaster] getName]])} {
      continue
    }
    set stages [expr {min(int(ceil((20 - $hold) / 10.0)), int(floor(($setup - 10) / 30.0)))}]
    if {$stages < 1} {
      utl::warn FLW 848 [format "%s: hold %.1f ps at FF, setup %.1f ps at SS leaves no room for a delay buffer" [get_full_name $pin] $hold $setup]
      continue
    }
    set inst [$iterm getInst]
    set input [$iterm getNet]
    lassign [$inst getLocation] x y
    for {set stage 0} {$stage < $stages} {incr stage} {
      set buffer [odb::dbInst_create $block $chain_master eco_hold_${chain_count}_$stage]
      $buffer setLocation [expr {$x - ($stage + 1) * [$chain_master getWidth]}] $y
      $buffer setPlacementStatus PLACED
      set output [odb::dbNet_create $block eco_hold_${chain_count}_${stage}_net]
      [$buffer findITerm A] connect $input
      [$buffer findITerm Y] connect $output
      set input $output
    }
    $iterm disconnect
    $iterm connect $input
    utl::info FLW 849 [format "eco_hold_%d: %d delay buffers before %s (hold %.1f ps at FF, setup %.1f ps at SS)" \
      $chain_count $stages [get_full_name $pin] $hold $setup]
    incr chain_count
  }
  global_connect

  # In run L14 legalization moved 15 clock buffers by up to 1.4 um to make room for the
  # repair's cells, so their nets were routed again and a capture clock of the
  # loop-delay line came 13 ps later at FF than the repair had timed it. Cells that the
  # ECO did not change are locked while the new and resized ones are legalized.
  set locked {}
  set unlocked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    if {[dict exists $before $name] &&
        [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    } else {
      dict set unlocked $name [$inst getLocation]
    }
  }
  utl::info FLW 785 "[llength $locked] unchanged cells locked, [dict size $unlocked] legalized"
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  dict for {name location} $unlocked {
    lassign $location x0 y0
    lassign [[$block findInst $name] getLocation] x y
    set distance [expr {(abs($x - $x0) + abs($y - $y0)) / double($dbu)}]
    if {$distance > 10} {
      utl::info FLW 786 [format "%s moved %.1f um by legalization" $name $distance]
    }
  }

  # nets on new, resized or moved cells are routed again
  # A threshold swap in place keeps the cell's pins, so its clock net keeps its wire.
  set nets {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} {
      continue
    }
    set swapped [expr {[dict exists $before $name] &&
      [regsub {_(L|R|SL) } [dict get $before $name] { }] eq [regsub {_(L|R|SL) } $now { }]}]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      if {$swapped && [dict exists $clock_nets [$net getName]]} {
        continue
      }
      dict set nets [$net getName] $net
    }
  }
  set nets [dict merge $nets $marked]

  # A leaf that lost clock pins to a tap keeps its wire to them unless it is routed
  # again: in L23's second ECO the old wire of clknet_2_2__leaf_clk_root_centre_net_regs
  # still reached rtile[5]/CLK, which sign-off read as a short to eco_clock_10_net on M1.
  foreach tap $clock_taps {
    set leaf [$block findNet [lindex $tap 0]]
    if {$leaf ne "NULL"} {
      dict set nets [$leaf getName] $leaf
    }
  }

  # nets across a row of tiles
  # Signals between the south or north pins and the middle channel cross a row of tiles
  # through the channel between two tile columns, which has no rows; the tile blocks M1
  # to M6 over itself. In run L19 net3114 ran there in one 125 um piece of M3
  # (36 to 46 ohm/um) with 33.6 fF, and its far end read 0.336 ns at SS behind a BUFx12f:
  # the wire's own delay, which no driver removes. These nets are routed again, and the
  # global router gets no M3 in those channels, so they take M5 there or M7 over the
  # tiles (at most 20 ohm/um, wider pitch). 85 nets on L16's routed database.
  set tile_rows {}
  set tile_columns {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      dict set tile_rows [list [$box yMin] [$box yMax]] 1
      dict set tile_columns [list [$box xMin] [$box xMax]] 1
    }
  }
  set columns [lsort -integer -index 0 [dict keys $tile_columns]]
  set crossing 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [dict exists $clock_nets [$net getName]]} {
      continue
    }
    set ys {}
    foreach iterm [$net getITerms] {
      set box [$iterm getBBox]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    if {[llength $ys] < 2} {
      continue
    }
    foreach row [dict keys $tile_rows] {
      lassign $row y1 y2
      if {[tcl::mathfunc::min {*}$ys] <= $y1 && [tcl::mathfunc::max {*}$ys] >= $y2} {
        if {![dict exists $nets [$net getName]]} {
          incr crossing
        }
        dict set nets [$net getName] $net
        break
      }
    }
  }
  set channels 0
  foreach row [dict keys $tile_rows] {
    lassign $row y1 y2
    for {set i 1} {$i < [llength $columns]} {incr i} {
      set x1 [lindex $columns [expr {$i - 1}] 1]
      set x2 [lindex $columns $i 0]
      if {$x2 > $x1} {
        set_global_routing_region_adjustment [list [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}] \
          [expr {double($x2) / $dbu}] [expr {double($y2) / $dbu}]] -layer M3 -adjustment 1.0
        incr channels
      }
    }
  }
  utl::info FLW 789 "$crossing more nets cross a row of tiles and are routed again, without M3 in $channels channels between tile columns"

  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  utl::info FLW 820 "[dict size $nets] nets are routed again"

  # The global router routes every net that has no wire at this point, that is the nets
  # above, and leaves the guides of the rest as the route stage made them; it does not
  # count the rest's demand. The incremental global routing that stood here did not
  # route the nets of cells whose master had changed: on L16's routed database their
  # guides stayed as they were after 474 swaps, and in run L18 the router took 40 of
  # those nets 100 to 430 um out of their way (net2868, 504 um of wire on a span of
  # 218 um; slews to 1.68 ns and setup -433 ps at SS), against none over 73 um in L14.
  global_route -congestion_iterations 30 -congestion_report_file $::env(REPORTS_DIR)/5_4_eco_congestion.rpt -verbose
  # The detailed router then starts again from the global routes with every wire but the
  # unchanged clock nets' removed. Routing
  # only the changed nets beside the old wires stopped in its third iteration on a pin
  # without an access point in all three ECOs that tried it (DRT-1231, each time on a pin
  # that pin access had served: u_apb_regs.u_apply_ack_sync.u_stage2/SE twice in run L11,
  # u_apb_regs.coef_write/D in run L12), with 450 to 540 markers left, mostly M2 spacing
  # beside the rails in the middle channel. The full route of L12 ended clean in 49 minutes.
  # The clock nets keep their wires unless the ECO changed them. In run L13 the reroute
  # of every wire, clock nets included, moved register clock arrivals by -11 to +16 ps
  # at FF, so hold slacks that the repair here had left at +10 ps came out at -16.1 ps
  # (87 scan-in endpoints of the loop-delay line).
  set count 0
  set kept 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
      continue
    }
    if {[dict exists $clock_nets [$net getName]]} {
      incr kept
      continue
    }
    odb::dbWire_destroy [$net getWire]
    incr count
  }
  utl::info FLW 822 "$count nets lose their wires and are routed again from the global routes, $kept clock nets keep theirs"
  detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement
}

orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
