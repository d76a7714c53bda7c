namespace eval lane {
  set stream [open $::env(TILE_LEF)]
  set text [read $stream]
  close $stream
  if {![regexp {MACRO\s+enc_tile\M.*?SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} $text -> width height]} {
    error "no enc_tile size in $::env(TILE_LEF)"
  }

  # lengths in nm
  set tile_width [expr {round($width * 1000)}]
  set tile_height [expr {round($height * 1000)}]

  # Tile corners go on a common multiple of the site (54) and M5 pitch (48) across, and of the
  # row (270) and M4 pitch (48) up, so that both orientations keep the pins on the top's tracks.
  set grid_x 432
  set grid_y 2160

  proc snap {value grid} {
    expr {(($value + $grid - 1) / $grid) * $grid}
  }

  set west_strip [snap 15000 $grid_x]
  set column_pitch [snap [expr {$tile_width + 10000}] $grid_x]
  set channel [expr {$column_pitch - $tile_width}]
  set edge_margin [snap 4000 $grid_y]
  set row_y [list $edge_margin [snap [expr {$edge_margin + $tile_height + 20000}] $grid_y]]
  set middle_channel [expr {[lindex $row_y 1] - [lindex $row_y 0] - $tile_height}]
  set tiles_east [expr {$west_strip + 7 * $column_pitch + $tile_width}]
  set die_width [snap [expr {$tiles_east + 15000}] 54]
  set die_height [snap [expr {[lindex $row_y 1] + $tile_height + $edge_margin}] 270]
  set east_strip [expr {$die_width - $tiles_east}]

  # tile i in row i/8, row 1 runs east to west and is turned to face row 0
  proc tile_place {index} {
    variable west_strip
    variable column_pitch
    variable row_y
    set row [expr {$index / 8}]
    set column [expr {$row == 0 ? $index : 15 - $index}]
    set x [expr {$west_strip + $column * $column_pitch}]
    list [expr {$x / 1000.0}] [expr {[lindex $row_y $row] / 1000.0}] [expr {$row == 0 ? "R0" : "R180"}]
  }
}

if {[info exists ::argv0] && $::argv0 eq [info script]} {
  set um [expr {1 / 1000.0}]
  switch [lindex $::argv 0] {
    die {
      puts [format "0 0 %.3f %.3f" [expr {$lane::die_width * $um}] [expr {$lane::die_height * $um}]]
    }
    core {
      # Rows stop two sites and two rows inside the die, so that the outer rails and their vias stay inside it.
      puts [format "0.108 0.540 %.3f %.3f" [expr {($lane::die_width - 108) * $um}] [expr {($lane::die_height - 540) * $um}]]
    }
    default {
      foreach {label value} [list tile_width $lane::tile_width tile_height $lane::tile_height \
          column_pitch $lane::column_pitch channel $lane::channel west_strip $lane::west_strip \
          east_strip $lane::east_strip edge_margin $lane::edge_margin middle_channel $lane::middle_channel \
          row_0_y [lindex $lane::row_y 0] row_1_y [lindex $lane::row_y 1] \
          die_width $lane::die_width die_height $lane::die_height] {
        puts [format "%-15s %9.3f um" $label [expr {$value * $um}]]
      }
    }
  }
}
