# The per-tile reset copies, the top's own reset and the spine valids of each quarter are equal
# registers by design. Flat synthesis would merge each group into one flop that drives the
# whole die, so they are split into single-bit flops here and kept. rtop also names the
# core-ready source of the synchronizer crossing.
opt_clean
select -set copy_flops w:rtop w:rtile w:spine_*_valid %u %u %ci1 t:\$*dff* %i
techmap @copy_flops
select -set copy_bits w:rtop w:rtile w:spine_*_valid %u %u %ci1 t:\$_*DFF* %i
setattr -set keep 1 @copy_bits
set count [llength [tee -q -s result.string select -list @copy_bits]]
if {$count != 29} {
  error "expected 29 copied flops (16 tile resets, rtop, 12 spine valids), found $count"
}
