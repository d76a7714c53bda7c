namespace eval scan {
  proc matches {name patterns} {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        return 1
      }
    }
    return 0
  }

  # Yosys maps every rising-edge flop to DFFHQN, and SDFH has the same QN output, so each
  # flop is replaced under its own name and drive strength with its SE on the enable port.
  proc swap_flops {enable_port {keep {}}} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set enable [[$block findBTerm $enable_port] getNet]
    set swapped 0
    foreach inst [$block getInsts] {
      set master [[$inst getMaster] getName]
      if {![[$inst getMaster] isSequential] || [regexp {^(SDFH|ICG)} $master]} {
        continue
      }
      set name [$inst getName]
      if {[matches $name $keep]} {
        continue
      }
      if {![regexp {^DFFHQNx([123])_(ASAP7_75t_[A-Z]+)$} $master -> drive flavour]} {
        utl::error FLW 701 "flop $name is a $master, which has no scan twin"
      }
      set connections {}
      foreach pin {D CLK QN} {
        dict set connections $pin [[$inst findITerm $pin] getNet]
      }
      odb::dbInst_destroy $inst
      set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_$flavour] $name]
      dict for {pin net} $connections {
        if {$net ne "NULL"} {
          [$scan_flop findITerm $pin] connect $net
        }
      }
      [$scan_flop findITerm SE] connect $enable
      incr swapped
    }
    utl::info FLW 702 "swapped $swapped flops for SDFH"
    return $swapped
  }

  proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  }

  # A net that lost its last load takes its tie or buffer driver with it.
  proc remove_dead {net} {
    if {[llength [$net getBTerms]] > 0} {
      return
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        return
      }
      set driver [$iterm getInst]
    }
    odb::dbNet_destroy $net
    if {$driver eq "" || ![regexp {^(TIE|BUF|INV)} [[$driver getMaster] getName]]} {
      return
    }
    set inputs {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
    foreach input $inputs {
      remove_dead $input
    }
  }

  # Flops are cut into equal vertical strips, one for each chain. A chain runs south
  # through the west half of its strip and back north through the east half, so that
  # both of its ends lie under the scan pins on the north edge.
  proc stitch {count {report ""}} {
    set block [ord::get_db_block]
    set flops {}
    foreach inst [$block getInsts] {
      if {[string match SDFH* [[$inst getMaster] getName]]} {
        lappend flops [list {*}[centre $inst] $inst]
      }
    }
    set flops [lsort -integer -index 0 $flops]
    set total [llength $flops]
    if {$total < $count} {
      utl::error FLW 703 "$total scan flops for $count chains"
    }

    set lines {}
    for {set chain 0} {$chain < $count} {incr chain} {
      set strip [lrange $flops [expr {$chain * $total / $count}] [expr {($chain + 1) * $total / $count - 1}]]
      set half [expr {[llength $strip] / 2}]
      set west [lsort -integer -decreasing -index 1 [lrange $strip 0 [expr {$half - 1}]]]
      set east [lsort -integer -increasing -index 1 [lrange $strip $half end]]

      set input [$block findBTerm "scan_in\[$chain\]"]
      set output [$block findBTerm "scan_out\[$chain\]"]
      if {$input eq "NULL" || $output eq "NULL"} {
        utl::error FLW 704 "no scan_in\[$chain\] or scan_out\[$chain\] port"
      }
      set net [$input getNet]
      set order {}
      foreach entry [concat $west $east] {
        set flop [lindex $entry 2]
        [$flop findITerm SI] connect $net
        set output_pin [$flop findITerm QN]
        set net [$output_pin getNet]
        if {$net eq "NULL"} {
          set net [odb::dbNet_create $block "scan_[$flop getName]"]
          $output_pin connect $net
        }
        lappend order [string map {\\ {}} [$flop getName]]
      }

      set tied [$output getNet]
      $output disconnect
      $output connect $net
      remove_dead $tied
      lappend lines "chain $chain [llength $order]" {*}$order
    }

    if {$report ne ""} {
      set stream [open $report w]
      puts $stream [join $lines \n]
      close $stream
    }
    utl::info FLW 705 "stitched $total scan flops into $count chains"
  }
}
