# rebuffer chains
# Setup repair strings single-drive buffers in series and does not see their delay in its own
# figures: one run reported -0.15 ns with a chain of 50 buffers on the DFE's next_q (-1.20 ns),
# and at sign-off a chain of 15 cost 1.4 ns on the symbol counter (runs 11 and 13). Chains of
# three or more go, and sizing alone finishes the repair.
proc remove_rebuffer_chains {} {
  set block [ord::get_db_block]
  set chained {}
  foreach inst [$block getInsts] {
    if {![string match rebuffer* [$inst getName]]} continue
    set input_driver ""
    foreach iterm [[[$inst findITerm A] getNet] getITerms] {
      if {[$iterm isOutputSignal]} { set input_driver [$iterm getInst] }
    }
    if {$input_driver ne "" && [string match rebuffer* [$input_driver getName]]} continue
    set chain [list [$inst getName]]
    set current $inst
    while {1} {
      set loads {}
      foreach iterm [[[$current findITerm X] getNet] getITerms] {
        if {[$iterm isInputSignal]} { lappend loads [$iterm getInst] }
      }
      if {[llength $loads] != 1 || ![string match rebuffer* [[lindex $loads 0] getName]]} break
      set current [lindex $loads 0]
      lappend chain [$current getName]
    }
    if {[llength $chain] >= 3} { lappend chained {*}$chain }
  }
  puts "rebuffer chains: [llength $chained] buffers removed"
  if {[llength $chained] > 0} {
    remove_buffers {*}$chained
  }
  return [llength $chained]
}
