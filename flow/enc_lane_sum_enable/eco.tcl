source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_release.odb 6_0_release.sdc
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_0_release.spef
}

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

proc fail {message} {
  utl::error FLW 800 $message
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    fail "no instance $name"
  }
  return $inst
}

proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    fail "no net $name"
  }
  return $net
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    fail "[$inst getName]/$pin is not connected"
  }
  return [$iterm getNet]
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc master_of {inst} {
  return [[$inst getMaster] getName]
}

proc is_buffer {inst} {
  return [regexp {^(BUF|HB)} [master_of $inst]]
}

# net driven by a port's input buffer
proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    fail "no port $name"
  }
  set loads [lmap iterm [[$bterm getNet] getITerms] {$iterm getInst}]
  if {[llength $loads] != 1 || ![is_buffer [lindex $loads 0]]} {
    fail "port $name has no single input buffer"
  }
  return [pin_net [lindex $loads 0] Y]
}

# the net and every copy of it behind buffers
proc copies {net} {
  set found [list $net]
  set pending [list $net]
  while {[llength $pending]} {
    set current [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [is_buffer $inst]} {
        set copy [pin_net $inst Y]
        lappend found $copy
        lappend pending $copy
      }
    }
  }
  return $found
}

# The copy of a net nearest to a place, among those with setup slack to spare at every
# load and room for more loads. The scan enable and core-ready trees reach the new flops
# this way without another buffer, since the scan enable's paths in release 1.0 keep only
# 0.6 ps in places.
proc nearest_copy {net place} {
  global dbu
  lassign $place px py
  set best NULL
  set best_distance 1e9
  foreach copy [copies $net] {
    set loads 0
    set worst 1e9
    set distance 1e9
    foreach iterm [$copy getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      incr loads
      set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      set worst [expr {min($worst, [get_property $pin slack_max])}]
      lassign [location [$iterm getInst]] x y
      set distance [expr {min($distance, abs($x - $px) + abs($y - $py))}]
    }
    if {$loads > 0 && $loads < 40 && $worst > [sta::time_sta_ui 100e-12] && $distance < $best_distance} {
      set best $copy
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    fail "no copy of [$net getName] near $place"
  }
  return $best
}

proc location {inst} {
  global dbu
  lassign [$inst getLocation] x y
  return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# new cell at a place in um, connected by pin
set added {}
proc add_cell {master name place pins} {
  global db block dbu added
  set cell [$db findMaster $master]
  if {$cell eq "NULL"} {
    fail "no cell $master"
  }
  set inst [odb::dbInst_create $block $cell $name]
  if {$inst eq "NULL"} {
    fail "cannot create $name"
  }
  lassign $place x y
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  dict for {pin net} $pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      fail "$master has no pin $pin"
    }
    $iterm connect $net
  }
  lappend added $inst
  return $inst
}

proc add_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if {$net eq "NULL"} {
    fail "cannot create net $name"
  }
  return $net
}

proc offset {place dx dy} {
  lassign $place x y
  return [list [expr {$x + $dx}] [expr {$y + $dy}]]
}

# release 1.0's registers and nets that the patch joins
set freeze [find_inst {u_apb_regs.freeze$_SDFF_PP1_}]
set freeze_gate [find_inst u_apb_regs.u_freeze_gate.u_icg]
set freeze_enable [driver [pin_net $freeze_gate ENA]]
if {[master_of $freeze_enable] ne "AO21x1_ASAP7_75t_L"} {
  fail "the freeze gate's enable is not an AO21"
}
set apb_reset [pin_net $freeze_enable B]
set apb_clock [pin_net $freeze_gate CLK]

set image_freeze [find_inst {u_core_ctrl.cfg_freeze$_SDFF_PP1_}]
set image_load [driver [pin_net $image_freeze D]]
if {[master_of $image_load] ne "NAND2x1_ASAP7_75t_L" || [pin_net $image_load A] ne [pin_net $freeze QN]} {
  fail "cfg_freeze is not loaded through NAND2(freeze, core ready)"
}
set core_ready [find_net core_ready]
if {[pin_net $image_load B] ni [copies $core_ready]} {
  fail "cfg_freeze is not loaded with a copy of core_ready"
}

set apply_req [pin_net [find_inst {u_apb_regs.apply_req$_SDFFE_PP0P_}] QN]
set ready_last [pin_net [find_inst {u_apb_regs.ready_last$_DFF_P_}] QN]
set ready_seen [pin_net [find_inst {u_apb_regs.ready_seen$_DFF_P_}] QN]
set apply_ack_sync [find_net u_apb_regs.apply_ack_sync]
set ready_sync [find_net u_apb_regs.ready_sync]

set pready_qn [pin_net [find_inst {u_apb_regs.pready$_DFF_P_}] QN]
set pready NULL
foreach iterm [$pready_qn getITerms] {
  if {[$iterm isInputSignal] && [regexp {^INV} [master_of [$iterm getInst]]]} {
    set pready [pin_net [$iterm getInst] Y]
  }
}
if {$pready eq "NULL"} {
  fail "no inverted copy of pready"
}

foreach port {psel penable pwrite} {
  set port_nets($port) [port_net $port]
}
for {set bit 2} {$bit < 12} {incr bit} {
  set paddr($bit) [port_net "paddr\[$bit\]"]
}
set error_buffer [lindex [lmap iterm [[[$block findBTerm pslverr] getNet] getITerms] {$iterm getInst}] 0]
set south [location $error_buffer]

# address decode at the ports
# SUM_ENABLE is word 0x030: paddr[5:4] set, every other word bit clear.
set decode_high [add_net eco_sum_decode_high_net]
set decode_middle [add_net eco_sum_decode_middle_net]
set decode_low [add_net eco_sum_decode_low_net]
set select [add_net eco_sum_select_net]
set select_n [add_net eco_sum_select_n_net]
add_cell NOR3x1_ASAP7_75t_L eco_sum_decode_high $south \
  [dict create A $paddr(11) B $paddr(10) C $paddr(9) Y $decode_high]
add_cell NOR3x1_ASAP7_75t_L eco_sum_decode_middle $south \
  [dict create A $paddr(8) B $paddr(7) C $paddr(6) Y $decode_middle]
add_cell NOR2x1_ASAP7_75t_L eco_sum_decode_low $south \
  [dict create A $paddr(3) B $paddr(2) Y $decode_low]
add_cell AND5x1_ASAP7_75t_L eco_sum_select $south \
  [dict create A $decode_high B $decode_middle C $decode_low D $paddr(5) E $paddr(4) Y $select]
add_cell INVx1_ASAP7_75t_L eco_sum_select_n $south [dict create A $select Y $select_n]

# the write strobe goes to the middle channel, the pending apply comes back
# Both run about 125 um through the channel between two tile columns, so each gets a
# strong driver at its start, as the long nets of release 1.0's ECO did.
set write [add_net eco_sum_write_net]
set write_long [add_net eco_sum_write_long_net]
add_cell AND5x1_ASAP7_75t_L eco_sum_write $south \
  [dict create A $port_nets(psel) B $port_nets(penable) C $port_nets(pwrite) D $pready E $select Y $write]
add_cell BUFx12f_ASAP7_75t_L eco_sum_write_long $south [dict create A $write Y $write_long]

set select_long [add_net eco_sum_select_long_net]
add_cell BUFx12f_ASAP7_75t_L eco_sum_select_long $south [dict create A $select_n Y $select_long]

set middle [location [find_inst {u_apb_regs.apply_req$_SDFFE_PP0P_}]]
set ack_n [add_net eco_sum_ack_n_net]
set seen [add_net eco_sum_seen_net]
set no_reload [add_net eco_sum_no_reload_net]
set idle [add_net eco_sum_idle_net]
set pending [add_net eco_sum_pending_net]
set pending_long [add_net eco_sum_pending_long_net]
add_cell INVx1_ASAP7_75t_L eco_sum_ack_n $middle [dict create A $apply_ack_sync Y $ack_n]
add_cell INVx1_ASAP7_75t_L eco_sum_seen $middle [dict create A $ready_seen Y $seen]
add_cell NAND2x1_ASAP7_75t_L eco_sum_no_reload $middle [dict create A $ready_last B $seen Y $no_reload]
add_cell AND4x1_ASAP7_75t_L eco_sum_idle $middle \
  [dict create A $apply_req B $ack_n C $ready_sync D $no_reload Y $idle]
add_cell INVx1_ASAP7_75t_L eco_sum_pending $middle [dict create A $idle Y $pending]
add_cell BUFx12f_ASAP7_75t_L eco_sum_pending_long $middle [dict create A $pending Y $pending_long]

# error response
# A write to SUM_ENABLE fails only while an apply is pending and a read never fails.
# Release 1.0 answers the word as unmapped, that is with PSLVERR on every access phase.
set error_old [pin_net $error_buffer A]
set error_write [add_net eco_sum_error_write_net]
set error_new [add_net eco_sum_error_net]
add_cell AND2x2_ASAP7_75t_L eco_sum_error_write $south \
  [dict create A $port_nets(pwrite) B $pending_long Y $error_write]
add_cell OA21x2_ASAP7_75t_L eco_sum_error $south \
  [dict create A1 $select_n A2 $error_write B $error_old Y $error_new]
[$error_buffer findITerm A] connect $error_new

# register
set enable [add_net u_apb_regs.u_sum_gate.enable]
set sum_clock [add_net u_apb_regs.sum_clk]
set gate_place [location $freeze_gate]
add_cell AO21x1_ASAP7_75t_L eco_sum_enable $gate_place \
  [dict create A1 $write_long A2 $idle B $apb_reset Y $enable]
add_cell ICGx2_ASAP7_75t_L u_apb_regs.u_sum_gate.u_icg $gate_place \
  [dict create CLK $apb_clock ENA $enable SE [nearest_copy [port_net scan_en] $gate_place] GCLK $sum_clock]
$sum_clock setSigType CLOCK

# The 16 registers sit beside their TILE_ENABLE bits over 22 um, and the clock gate
# alone drove them at 69 ps of slew at TT in the first trial, so a clock buffer of the
# tree's kind drives them from their middle.
set sum_x 0
set sum_y 0
for {set bit 0} {$bit < 16} {incr bit} {
  lassign [location [find_inst "u_apb_regs.tile_enable\\\[$bit\\\]\$_SDFF_PP1_"]] x y
  set sum_x [expr {$sum_x + $x}]
  set sum_y [expr {$sum_y + $y}]
}
set register_clock [add_net eco_sum_clock_net]
add_cell $::env(LANE_CLOCK_BUFFER) eco_sum_clock [list [expr {$sum_x / 16}] [expr {$sum_y / 16}]] \
  [dict create A $sum_clock Y $register_clock]
$register_clock setSigType CLOCK

# The enable register's data is the same function of the reset and pwdata, since every
# TILE_ENABLE bit also resets to 1, so each SUM_ENABLE bit shares its input.
set scan_en [port_net scan_en]
for {set bit 0} {$bit < 16} {incr bit} {
  set neighbour [find_inst "u_apb_regs.tile_enable\\\[$bit\\\]\$_SDFF_PP1_"]
  set place [location $neighbour]
  set sum_qn($bit) [add_net "eco_sum_enable_qn_${bit}_net"]
  set sum_reg($bit) [add_cell SDFHx1_ASAP7_75t_L "u_apb_regs.sum_enable\\\[$bit\\\]\$_DFF_P_" $place \
    [dict create CLK $register_clock D [pin_net $neighbour D] SE [nearest_copy $scan_en $place] QN $sum_qn($bit)]]
}

# read data
# Each prdata bit leaves the middle channel as the read word or its inverse, and is gated
# with the access at the ports (NOR2 for the inverse, AND2 for the word).
for {set bit 0} {$bit < 16} {incr bit} {
  set port_buffer [lindex [lmap iterm [[[$block findBTerm "prdata\[$bit\]"] getNet] getITerms] {$iterm getInst}] 0]
  set gate [driver [pin_net $port_buffer A]]
  set kind [master_of $gate]
  set word_net NULL
  foreach pin {A B} {
    set net [pin_net $gate $pin]
    if {[is_buffer [driver $net]]} {
      set word_net $net
    }
  }
  if {$word_net eq "NULL" || $kind ni {NOR2x1_ASAP7_75t_L AND2x2_ASAP7_75t_L}} {
    fail "prdata\[$bit\] is not gated as expected ($kind)"
  }
  set first NULL
  while {[is_buffer [driver $word_net]]} {
    set first [driver $word_net]
    set word_net [pin_net $first A]
  }
  lassign [location $first] x y
  if {$y < 126.0} {
    fail "prdata\[$bit\] leaves the middle channel at [$first getName], $x $y"
  }
  set word_new [add_net "eco_sum_read_${bit}_net"]
  if {$kind eq "NOR2x1_ASAP7_75t_L"} {
    add_cell OA21x2_ASAP7_75t_L "eco_sum_read_$bit" [list $x $y] \
      [dict create A1 $select_long A2 $sum_qn($bit) B $word_net Y $word_new]
  } else {
    set hit [add_net "eco_sum_hit_${bit}_net"]
    add_cell NOR2x1_ASAP7_75t_L "eco_sum_hit_$bit" [list $x $y] \
      [dict create A $select_long B $sum_qn($bit) Y $hit]
    add_cell OR2x2_ASAP7_75t_L "eco_sum_read_$bit" [list $x $y] \
      [dict create A $word_net B $hit Y $word_new]
  }
  [$first findITerm A] connect $word_new
}

# configuration image
for {set bit 0} {$bit < 16} {incr bit} {
  set neighbour [find_inst "u_core_ctrl.cfg_enable\\\[$bit\\\]\$_SDFF_PP1_"]
  set place [location $neighbour]
  set load [add_net "eco_sum_image_d_${bit}_net"]
  set image_qn [add_net "eco_sum_image_qn_${bit}_net"]
  set image($bit) [add_net "eco_sum_image_${bit}_net"]
  add_cell NAND2x1_ASAP7_75t_L "eco_sum_image_d_$bit" $place \
    [dict create A $sum_qn($bit) B [nearest_copy $core_ready $place] Y $load]
  set image_reg($bit) [add_cell SDFHx1_ASAP7_75t_L "u_core_ctrl.image_sum_enable\\\[$bit\\\]\$_SDFF_PP1_" $place \
    [dict create CLK [pin_net $neighbour CLK] D $load SE [nearest_copy $scan_en $place] QN $image_qn]]
  add_cell INVx6_ASAP7_75t_L "eco_sum_image_$bit" $place [dict create A $image_qn Y $image($bit)]
}

# filter sum mask
# Tile i's term enable is AND3(effective enable, FIRST, stage-4 valid), each input
# possibly through buffers. The stage-4 valid carries the filter sum's worst path
# (+12.9 ps at SS through tile 0's gate in release 1.0, and -11.0 ps with an AND2
# after the AND3 in the first trial), so the image bit joins the effective enable in an
# AND2 ahead of the AND3, and the valid's path keeps its cells and wires.
for {set bit 0} {$bit < 16} {incr bit} {
  set enables [copies [find_net "cfg_enable\\\[$bit\\\]"]]
  set firsts [copies [find_net "cfg_first\\\[$bit\\\]"]]
  set found {}
  foreach net $firsts {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match AND3* [master_of $inst]]} {
        continue
      }
      foreach pin {A B C} {
        if {[pin_net $inst $pin] in $enables} {
          lappend found [list $inst $pin]
        }
      }
    }
  }
  set found [lsort -unique $found]
  if {[llength $found] != 1} {
    fail "tile $bit has [llength $found] sum mask gates"
  }
  lassign [lindex $found 0] gate pin
  set enable [pin_net $gate $pin]
  set masked [add_net "eco_sum_term_enable_${bit}_net"]
  [$gate findITerm $pin] disconnect
  [$gate findITerm $pin] connect $masked
  add_cell AND2x2_ASAP7_75t_L "eco_sum_mask_$bit" [location $gate] \
    [dict create A $enable B $image($bit) Y $masked]
}
utl::info FLW 801 "[llength $added] cells added"

# scan
# The new pclk flops join chain 8 ahead of the FREEZE register, the new clk_core flops
# the chain of the image's cfg_freeze register, each group in order of x.
proc splice {registers successor} {
  set si [$successor findITerm SI]
  set net [$si getNet]
  set order {}
  foreach register $registers {
    lappend order [list [lindex [$register getLocation] 0] $register]
  }
  foreach entry [lsort -integer -index 0 $order] {
    set register [lindex $entry 1]
    [$register findITerm SI] connect $net
    set net [pin_net $register QN]
  }
  $si disconnect
  $si connect $net
}
splice [lmap bit [lsort -integer [array names sum_reg]] {set sum_reg($bit)}] $freeze
splice [lmap bit [lsort -integer [array names image_reg]] {set image_reg($bit)}] $image_freeze

# hold
# The ECO's wires beside the pclk tree's delaynet_23_pclk add 3.3 fF to it, so the APB
# registers after clk_split_124347 take their clock 8 ps later at FF than in release 1.0
# (run E5). Five scan connections into them, from registers on earlier branches with no
# cell between, then missed hold at FF by 0.8 to 4.1 ps in sign-off's shift and function
# modes (runs E4 and E5; release 1.0 kept 4.4 ps on the worst). Each gets an RVT buffer
# (about 15 ps at FF) beside its register's SI pin; the scan paths have 10 ns in shift.
set hold_registers {
  {u_apb_regs.ready_seen$_DFF_P_}
  {u_apb_regs.u_apply_ack_sync.u_stage1}
  {u_apb_regs.coef_req$_SDFFE_PP0P_}
  {u_apb_regs.apply_req$_SDFFE_PP0P_}
  {u_apb_regs.u_ready_sync.u_stage2}
}
set count 0
foreach name $hold_registers {
  set register [find_inst $name]
  set si [$register findITerm SI]
  set chain [$si getNet]
  if {$chain eq "NULL"} {
    fail "$name has no scan input"
  }
  set delayed [add_net "eco_sum_hold_${count}_net"]
  $si disconnect
  $si connect $delayed
  add_cell BUFx2_ASAP7_75t_R "eco_sum_hold_$count" [location $register] [dict create A $chain Y $delayed]
  incr count
}
utl::info FLW 818 "$count scan inputs delayed for hold"

# placement
# Every cell of release 1.0 is locked, so legalization moves only the new ones.
remove_fillers
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
foreach inst $added {
  utl::info FLW 802 [format "%s %s at %.2f, %.2f um" [$inst getName] [master_of $inst] {*}[location $inst]]
}

# every net on a new cell loses its wires
set nets {}
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      dict set nets [$net getName] $net
    }
  }
}
dict for {name net} $nets {
  odb::dbWire_destroy [$net getWire]
}
utl::info FLW 803 "[dict size $nets] nets on new cells lose their wires"

# So does every net with M1 or M2 wiring over a new cell (M2 alone, in this ECO), since
# it covers the new pins' access and the routing stage reroutes no net that keeps its
# wires (route.tcl). Clock nets are no exception: kept over new cells in run E5, their
# wires shorted new cells and new wires in run E6, shorts that the detailed router does
# not see between two fixed objects.
source [file join [file dirname [info script]] wires.tcl]
set boxes {}
foreach inst $added {
  set box [$inst getBBox]
  lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set over [nets_over_boxes $block {M1 M2} $boxes]
foreach net $over {
  odb::dbWire_destroy [$net getWire]
}
utl::info FLW 816 "[llength $over] nets with M1 or M2 wiring over new cells lose their wires"

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
orfs_write_db $::env(RESULTS_DIR)/6_0_placed.odb
