set block [ord::get_db_block]
set db [ord::get_db]

# cell area once every flop is a scan flop
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFFHQNx([123])_(ASAP7_75t_[A-Z]+)$} [$master getName] -> drive flavour]} {
    set master [$db findMaster SDFHx${drive}_$flavour]
  }
  set area [expr {$area + [$master getWidth] * [$master getHeight]}]
}
set area [expr {$area / [$block getDbUnitsPerMicron] ** 2}]

# Width and height are odd multiples of 24 nm, so that a tile turned by 180 degrees keeps
# its pins on the top's M4 and M5 tracks, and multiples of the site (54 nm) and row (270 nm).
# That leaves widths in steps of 432 nm from 216 nm and heights in steps of 2160 nm from 1080 nm.
# The core stays one row clear of the north and south edges, because rails on the die edge
# lose their vias, and four sites clear of the east and west edges, where pdngen would
# turn the rail ends into M1 and M2 pins. Taps, an end cap at each end of a row and about one more in each
# row, are counted with the cells.

# The top is planned around a fixed tile outline, so TILE_OUTLINE holds it and the
# utilization follows the cells. Without it the outline nearest TILE_UTILIZATION is searched.
if {[info exists ::env(TILE_OUTLINE)]} {
  lassign $::env(TILE_OUTLINE) width height
  set width [expr {round($width * 1000)}]
  set height [expr {round($height * 1000)}]
  if {$width % 54 || $height % 270 || $width % 48 != 24 || $height % 48 != 24} {
    utl::error FLW 723 "tile outline $::env(TILE_OUTLINE) um is off the site, row or track grid"
  }
  set rows [expr {$height / 270}]
  set taps [expr {($rows - 2) * 3 * 0.108 * 0.27}]
  set utilization [expr {($area + $taps) * 1e6 / (($width - 2 * 216) * ($height - 2 * 270))}]
} else {
  set target [expr {$::env(TILE_UTILIZATION) / 100.0}]
  set aspect $::env(TILE_ASPECT)
  set best {}
  for {set rows 4} {$rows <= 1200} {incr rows 8} {
    set height [expr {$rows * 270}]
    set core_height [expr {$height - 2 * 270}]
    set taps [expr {($rows - 2) * 3 * 0.108 * 0.27}]
    set sites [expr {round(($area + $taps) / $target * 1e3 / $core_height * 1e3 / 54) + 8}]
    foreach columns [list [expr {$sites - $sites % 8 + 4}] [expr {$sites - $sites % 8 - 4}]] {
      set width [expr {$columns * 54}]
      set utilization [expr {($area + $taps) * 1e6 / (($width - 2 * 216) * $core_height)}]
      if {abs($height / double($width) / $aspect - 1) > 0.05} {
        continue
      }
      set miss [expr {abs($utilization - $target)}]
      if {$best eq "" || $miss < [lindex $best 0]} {
        set best [list $miss $width $height $utilization]
      }
    }
  }
  lassign $best miss width height utilization
}
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" [expr {$width / 1e3}] [expr {$height / 1e3}]]
set ::env(CORE_AREA) [format "0.216 0.27 %.3f %.3f" [expr {$width / 1e3 - 0.216}] [expr {$height / 1e3 - 0.27}]]
utl::info FLW 721 [format "tile %s um for %.1f um2 of cells at %.1f%%" $::env(DIE_AREA) $area [expr {$utilization * 100}]]
