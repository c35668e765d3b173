# rebuffer chains
# Each chain of rebuffer cells in series that starts at a cell driven by no rebuffer cell, as a list
# {driver cells loads}: the driving instance ("" for a port), the chain's instances in order, and
# the input pins on the last cell's output net.
proc rebuffer_chains {} {
  set block [ord::get_db_block]
  set found {}
  foreach inst [$block getInsts] {
    if {![string match rebuffer* [$inst getName]]} continue
    set input_driver ""
    foreach iterm [[[$inst findITerm A] getNet] getITerms] {
      if {[$iterm isOutputSignal]} { set input_driver [$iterm getInst] }
    }
    if {$input_driver ne "" && [string match rebuffer* [$input_driver getName]]} continue
    set chain [list $inst]
    set current $inst
    while {1} {
      set loads {}
      foreach iterm [[[$current findITerm X] getNet] getITerms] {
        if {[$iterm isInputSignal]} { lappend loads $iterm }
      }
      if {[llength $loads] != 1 || ![string match rebuffer* [[[lindex $loads 0] getInst] getName]]} break
      set current [[lindex $loads 0] getInst]
      lappend chain $current
    }
    lappend found [list $input_driver $chain $loads]
  }
  return $found
}

# Setup repair strings single-drive buffers in series and does not see their delay in its own
# figures: one run reported -0.15 ns with a chain of 50 buffers on the DFE's next_q (-1.20 ns),
# and at sign-off a chain of 15 cost 1.4 ns on the symbol counter (runs 11 and 13). Chains of
# three or more go, and sizing alone finishes the repair.
proc remove_rebuffer_chains {} {
  set chained {}
  foreach found [rebuffer_chains] {
    lassign $found input_driver chain loads
    if {[llength $chain] < 3} continue
    foreach inst $chain { lappend chained [$inst getName] }
  }
  puts "rebuffer chains: [llength $chained] buffers removed"
  if {[llength $chained] > 0} {
    remove_buffers {*}$chained
  }
  return [llength $chained]
}

# Repair at global route, isolating a scan data input from a critical net, can leave a chain of
# drive-1 buffers that carries only the scan shift: 50 of them, 6.6 ns, on one scan path of the
# reduced outline (run 29, variant grt29r, -0.549 ns at sign-off). Such a chain of three or more
# goes but for its head, which keeps the scan input off the critical net: with the whole chain
# gone, a fresh global route read that net's path at -0.13 ns (probe g30r). Chains that end at
# functional loads are left: with every chain of three or more removed after global routing, the
# incremental route's parasitics read -3.16 and -3.29 ns, and sizing did not move them (probes
# g30, g30r).
proc remove_scan_rebuffer_chains {} {
  set chained {}
  set chains 0
  foreach found [rebuffer_chains] {
    lassign $found input_driver chain loads
    set scan_only [expr {[llength $loads] > 0}]
    foreach load $loads {
      if {[[$load getMTerm] getName] ne "SCD"} { set scan_only 0 }
    }
    if {$scan_only && [llength $chain] >= 3} {
      foreach inst [lrange $chain 1 end] { lappend chained [$inst getName] }
      incr chains
    }
  }
  puts "scan rebuffer chains: $chains chains, [llength $chained] buffers removed, the head of each kept"
  if {[llength $chained] > 0} {
    remove_buffers {*}$chained
  }
  return [llength $chained]
}
