set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [$die xMax]
set height [$die yMax]

proc tracks {layer direction} {
  set grid [[ord::get_db_block] findTrackGrid [[[ord::get_db] getTech] findLayer $layer]]
  if {$direction eq "x"} {
    return [$grid getGridX]
  }
  return [$grid getGridY]
}

# bits of the ports that match a pattern, lowest bit first
proc bits {pattern} {
  set names {}
  foreach port [get_ports $pattern] {
    set name [get_full_name $port]
    regexp {\[(\d+)\]$} $name -> index
    lappend names [list [expr {[info exists index] ? $index : 0}] $name]
    unset -nocomplain index
  }
  if {![llength $names]} {
    utl::error FLW 731 "no port matches $pattern"
  }
  lmap entry [lsort -integer -index 0 $names] {lindex $entry 1}
}

# north edge on M5
# The history starts at the north-west corner, so the delayed symbol enters there, and
# the clock enters in the middle of the edge.
set north {}
foreach pattern {dsym_in_valid dsym_in[*] cfg_first cfg_pair[*] cfg_last cfg_enable rst_n
                 sym_in_valid sym_in[*] clk_core scan_en err_in_valid err_in_sign cfg_freeze
                 cfg_step[*] coef_sel coef_wr coef_tap[*] coef_wdata[*] coef_rdata[*]} {
  lappend north {*}[bits $pattern]
}

# Each scan chain fills one eighth of the tile from west to east, so its two pins sit
# above the middle of its strip.
set scan_in [bits {scan_in[*]}]
set scan_out [bits {scan_out[*]}]
set chains [llength $scan_in]
set data_count [llength $north]
for {set chain [expr {$chains - 1}]} {$chain >= 0} {incr chain -1} {
  set index [expr {round(($chain + 0.5) * $data_count / $chains)}]
  set north [linsert $north $index [lindex $scan_in $chain] [lindex $scan_out $chain]]
}

# M5 tracks clear of the power straps
lassign $::env(TILE_M5_STRAPS) strap_width strap_spacing strap_pitch strap_offset
set span [expr {round((2 * $strap_width + $strap_spacing) * $dbu)}]
set pitch [expr {round($strap_pitch * $dbu)}]
set offset [expr {round($strap_offset * $dbu)}]
set clearance [expr {round(0.072 * $dbu)}]
set margin [expr {round(2.0 * $dbu)}]
set free {}
foreach x [tracks M5 x] {
  set phase [expr {($x - $offset) % $pitch}]
  if {$x < $margin || $x > $width - $margin ||
      $phase > $pitch - $clearance || $phase < $span + $clearance} {
    continue
  }
  lappend free $x
}
if {[llength $free] < [llength $north]} {
  utl::error FLW 732 "[llength $free] free M5 tracks for [llength $north] north pins"
}

# spread evenly, each pin on the nearest free track
set step [expr {double([llength $free]) / [llength $north]}]
set index 0
foreach name $north {
  set x [lindex $free [expr {int(($index + 0.5) * $step)}]]
  place_pin -pin_name $name -layer M5 -location [list [expr {double($x) / $dbu}] [expr {double($height) / $dbu - 0.096}]] \
    -pin_size {0.024 0.192} -force_to_die_boundary
  incr index
}

# chain pins on M4
# A bit leaves the west edge at the same height as it enters the east edge, so the
# chains between neighbouring tiles of a row cross the channel straight.
set west [concat [bits {hist_in[*]}] [bits {psum_out[*]}]]
set east [concat [bits {hist_out[*]}] [bits {psum_in[*]}]]
set rows [lsort -integer -decreasing [tracks M4 y]]
set first [lsearch -integer -sorted -decreasing -bisect $rows [expr {$height - $margin}]]
foreach west_name $west east_name $east {
  set y [expr {double([lindex $rows [incr first 4]]) / $dbu}]
  place_pin -pin_name $west_name -layer M4 -location [list 0.096 $y] -pin_size {0.192 0.024} -force_to_die_boundary
  place_pin -pin_name $east_name -layer M4 -location [list [expr {double($width) / $dbu - 0.096}] $y] \
    -pin_size {0.192 0.024} -force_to_die_boundary
}
