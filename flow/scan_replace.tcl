# full scan: every flop becomes its scan twin before the power grid is built
set_dft_config -max_chains 8 -clock_mixing no_mix
scan_replace

set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_enable] getNet]
set scan_flops 0
foreach inst [$block getInsts] {
  # clock gates have an SCE pin too, which stays on test_mode
  if {[$inst findITerm SCD] eq "NULL"} continue
  [$inst findITerm SCE] connect $scan_enable
  incr scan_flops
}
if {$scan_flops == 0} {
  error "scan_replace left no scan flop"
}
puts "scan flops: $scan_flops"

# The timing-driven placer's rebuffering stops on a net of this size (RSZ-2008), so the scan enable
# is held until global placement has ended. It then gets its input buffer, and repair builds its tree.
$scan_enable setDoNotTouch 1
