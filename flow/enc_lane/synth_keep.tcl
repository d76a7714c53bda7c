# The per-tile reset copies and the spine valids of each half are equal registers by design.
# Flat synthesis would merge each group into one flop that drives the whole die, so they are
# split into single-bit flops here and kept.
opt_clean
select -set copy_flops w:rtile w:spine_*_valid %u %ci1 t:\$*dff* %i
techmap @copy_flops
select -set copy_bits w:rtile w:spine_*_valid %u %ci1 t:\$_*DFF* %i
setattr -set keep 1 @copy_bits
set count [llength [tee -q -s result.string select -list @copy_bits]]
if {$count != 22} {
  error "expected 22 copied flops (16 tile resets, 6 spine valids), found $count"
}
