source $::env(FLOW_COMMON)/scan.tcl
source $::env(FLOW_COMMON)/checks.tcl

set block [ord::get_db_block]
set chains 8

# clock source of a register, through clock gates and buffers
proc clock_source {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    set master [[$driver getMaster] getName]
    set input [expr {[string match ICG* $master] ? "CLK" : "A"}]
    set pin [$driver findITerm $input]
    if {$pin eq "NULL"} {
      break
    }
    set net [$pin getNet]
  }
  utl::error FLW 741 "no clock port found behind [$inst getName]"
}

# a chain of flops from a net, ending on a port
proc link {net flops port} {
  set block [ord::get_db_block]
  set order {}
  foreach flop $flops {
    [$flop findITerm SI] connect $net
    set output [$flop findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_[$flop getName]"]
      $output connect $net
    }
    lappend order [string map {\\ {}} [$flop getName]]
  }
  set bterm [$block findBTerm $port]
  set tied [$bterm getNet]
  $bterm disconnect
  $bterm connect $net
  scan::remove_dead $tied
  return $order
}

# top flops by clock
set core {}
set apb {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  lassign [scan::centre $inst] x y
  switch [clock_source $inst] {
    clk_core { lappend core [list $x $y $inst] }
    pclk { lappend apb [list $x $y $inst] }
    default { utl::error FLW 742 "[$inst getName] is clocked from neither clk_core nor pclk" }
  }
}

# tiles
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "enc_tile"} {
    regexp {(\d+)\D*$} [$inst getName] -> index
    dict set tiles $index $inst
  }
}
if {[dict size $tiles] != 16} {
  utl::error FLW 743 "found [dict size $tiles] tiles, expected 16"
}

# A chain of the first stage of a synchronizer may not end there, so such a flop moves
# one place up its chain.
proc tail_order {strip} {
  set west [lsort -real -index 0 [lrange $strip 0 [expr {[llength $strip] / 2 - 1}]]]
  set east [lsort -real -decreasing -index 0 [lrange $strip [expr {[llength $strip] / 2}] end]]
  set flops [lmap entry [concat $west $east] {lindex $entry 2}]
  set last [lindex $flops end]
  if {[string match *u_stage1* [$last getName]]} {
    set flops [linsert [lrange $flops 0 end-2] end [lindex $flops end] [lindex $flops end-1]]
  }
  return $flops
}

# clk_core chains
# The RTL already runs each chain through the 16 tiles in index order, so the top's flops
# join at the last tile's scan_out.
set last [dict get $tiles 15]
set core [lsort -real -index 0 $core]
set total [llength $core]
set lines {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set net [[$last findITerm "scan_out\[$chain\]"] getNet]
  if {$net eq "NULL"} {
    utl::error FLW 745 "scan_out\[$chain\] of [$last getName] is not connected"
  }
  set strip [lrange $core [expr {$chain * $total / $chains}] [expr {($chain + 1) * $total / $chains - 1}]]
  set order [link $net [tail_order $strip] "scan_out\[$chain\]"]
  lappend lines "chain $chain tiles 0-15 then [llength $order]" {*}$order
}

# pclk chain
set order [link [[$block findBTerm "scan_in\[$chains\]"] getNet] [tail_order $apb] "scan_out\[$chains\]"]
lappend lines "chain $chains [llength $order]" {*}$order

set stream [open $::env(REPORTS_DIR)/scan_chains.txt w]
puts $stream [join $lines \n]
close $stream
utl::info FLW 744 "stitched $total clk_core and [llength $apb] pclk flops of the top into [expr {$chains + 1}] chains"
checks::constrained
