# Via resistance for extraction
# The technology LEF gives the cut layers no resistance, so OpenRCX extracts every via at
# 0 ohm. The platform's RC table (setRC.tcl) gives each cut's resistance in kilo-ohms for
# the estimates before routing; the same values go on the cut layers here, so that the
# extracted parasitics count the vias. Sourced after read_db, before extract_parasitics.
set stream [open [file join $::env(PLATFORM_DIR) setRC.tcl]]
set via_count 0
foreach line [split [read $stream] "\n"] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> name kohm]} {
    set layer [[ord::get_db_tech] findLayer $name]
    if {$layer eq "NULL"} {
      utl::error FLW 780 "setRC.tcl names cut layer $name, which the technology lacks"
    }
    $layer setResistance [expr {$kohm * 1000.0}]
    incr via_count
  }
}
close $stream
if {!$via_count} {
  utl::error FLW 781 "no via resistance in [file join $::env(PLATFORM_DIR) setRC.tcl]"
}
utl::info FLW 782 "$via_count cut layers take their resistance from the platform's RC table"
