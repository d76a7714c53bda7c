set block [ord::get_db_block]
set um [expr {1.0 / [$block getDbUnitsPerMicron]}]
set die [$block getDieArea]
set die_west [expr {[$die xMin] * $um}]
set die_east [expr {[$die xMax] * $um}]
set centre [expr {($die_west + $die_east) / 2}]

# middle channel and the column gap at the centre, from the placed tiles
set channel_bottom [expr {[$die yMin] * $um}]
set channel_top [expr {[$die yMax] * $um}]
set tiles_west $die_east
set gap_west $die_west
set gap_east $die_east
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "enc_tile"} {
    continue
  }
  set box [$inst getBBox]
  set west [expr {[$box xMin] * $um}]
  set east [expr {[$box xMax] * $um}]
  set tiles_west [expr {min($tiles_west, $west)}]
  if {[$inst getOrient] eq "R0"} {
    set channel_bottom [expr {max($channel_bottom, [$box yMax] * $um)}]
    if {$east <= $centre} {
      set gap_west [expr {max($gap_west, $east)}]
    }
    if {$west >= $centre} {
      set gap_east [expr {min($gap_east, $west)}]
    }
  } else {
    set channel_top [expr {min($channel_top, [$box yMin] * $um)}]
  }
}
set channel_middle [expr {($channel_bottom + $channel_top) / 2}]

# west edge
set_io_pin_constraint -pin_names [get_ports {tx_sym* rx_sample*}] \
  -region [format "left:%.3f-%.3f" [expr {$channel_middle + 1}] [expr {$channel_top - 1}]]
set_io_pin_constraint -pin_names [get_ports {scan_en test_mode scan_in* scan_out*}] \
  -region [format "left:%.3f-%.3f" [expr {$channel_bottom + 1}] [expr {$channel_middle - 1}]]

# east edge
set_io_pin_constraint -pin_names [get_ports {err_* out_sample*}] \
  -region [format "right:%.3f-%.3f" [expr {$channel_middle + 1}] [expr {$channel_top - 1}]]

# south edge
set_io_pin_constraint -pin_names [get_ports {pclk presetn paddr* psel penable pwrite pwdata* prdata* pready pslverr}] \
  -region [format "bottom:%.3f-%.3f" $gap_west $gap_east]

# The clock and its reset enter in the west strip, at the lower-left corner.
set_io_pin_constraint -pin_names [get_ports {clk_core rst_core_n}] \
  -region [format "bottom:%.3f-%.3f" [expr {$die_west + 1}] [expr {$tiles_west - 1}]]
