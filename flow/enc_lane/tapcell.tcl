set block [ord::get_db_block]

cut_rows -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) -halo_width_y $::env(MACRO_ROWS_HALO_Y)

# The channels between tiles of a row carry routing only. Their rows are removed and a
# hard blockage is left over them, so the chain wires between tiles stay short and straight.
set rows {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "enc_tile"} {
    dict lappend rows [[$inst getBBox] yMin] $inst
  }
}
set channels {}
dict for {row_y tiles} $rows {
  set tiles [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $tiles]
  foreach west [lrange $tiles 0 end-1] east [lrange $tiles 1 end] {
    set west_box [$west getBBox]
    set east_box [$east getBBox]
    set channel [list [$west_box xMax] [$west_box yMin] [$east_box xMin] [$west_box yMax]]
    odb::dbBlockage_create $block {*}$channel
    lappend channels $channel
  }
}
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach channel $channels {
    lassign $channel x0 y0 x1 y1
    if {[$box xMin] >= $x0 && [$box xMax] <= $x1 && [$box yMin] >= $y0 && [$box yMax] <= $y1} {
      odb::dbRow_destroy $row
      break
    }
  }
}

tapcell -distance 25 -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) -halo_width_y $::env(MACRO_ROWS_HALO_Y)
