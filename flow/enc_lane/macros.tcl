source [file join [file dirname [info script]] outline.tcl]

set block [ord::get_db_block]
set placed {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "enc_tile"} {
    continue
  }
  if {![regexp {(\d+)\D*$} [$inst getName] -> index] || $index > 15 || [dict exists $placed $index]} {
    utl::error FLW 601 "tile instance [$inst getName] has no free index from 0 to 15"
  }
  lassign [lane::tile_place $index] x y orientation
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  dict set placed $index [$inst getName]
}
if {[dict size $placed] != 16} {
  utl::error FLW 602 "found [dict size $placed] enc_tile instances, expected 16"
}
