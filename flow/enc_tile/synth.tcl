source $::env(FLOW_COMMON)/checks.tcl

# The SDC is read once more to catch names that match nothing, which OpenSTA only warns about.
with_output_to_variable warnings {read_sdc $::env(TILE_SDC)}
if {[regexp -line {^.*not found\.$} $warnings line]} {
  puts $warnings
  utl::error FLW 741 "the SDC names an object that does not exist: $line"
}
checks::constrained
