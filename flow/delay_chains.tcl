# delay chains
# Setup repair at global route can string dozens of drive-1 rebuffer cells in series on one net,
# each driving the next, in a box of a few tens of um: run 36 left five such chains of 3 to 46
# buffers on the base outline and three of 11 to 25 on the reduced one, and the longest put
# lane[0].unit.ffe_im[2] at -0.44 ns on global-route parasitics and -0.94 ns after antenna repair.
# A chain that spans no wire repeats none, so only its delay is left. A chain of three or more
# rebuffer cells that drives one load, and whose driver, cells and load lie in a box of less than
# MAX_SPAN um of half-perimeter, goes but for its head, which keeps the load off the driver's
# other loads as the repair meant. The cells are taken out and the load joined to the head's net
# in the database, as a metal-only change joins spares, between the start and the end of an
# incremental global route: remove_buffers stopped there with GRT-0703 (run 36).
source [file join [file dirname [info script]] rebuffer_chains.tcl]

proc remove_delay_chains {{max_span 100.0}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set found {}
  foreach entry [rebuffer_chains] {
    lassign $entry input_driver chain loads
    if {$input_driver eq "" || [llength $chain] < 3 || [llength $loads] != 1} continue
    set xs {}
    set ys {}
    foreach member [concat [list $input_driver] $chain [list [[lindex $loads 0] getInst]]] {
      set box [$member getBBox]
      lappend xs [$box xMin] [$box xMax]
      lappend ys [$box yMin] [$box yMax]
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set span [expr {double([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / $dbu}]
    if {$span >= $max_span} continue
    puts [format "delay chain: %d buffers in %.1f um from %s to %s/%s" [llength $chain] $span \
      [$input_driver getName] [[[lindex $loads 0] getInst] getName] [[[lindex $loads 0] getMTerm] getName]]
    lappend found [list $chain [lindex $loads 0]]
  }
  set removed 0
  foreach entry $found {
    lassign $entry chain load
    set head_net [[[lindex $chain 0] findITerm X] getNet]
    set nets {}
    foreach member [lrange $chain 1 end] {
      lappend nets [[$member findITerm X] getNet]
    }
    $load disconnect
    foreach member [lrange $chain 1 end] {
      odb::dbInst_destroy $member
      incr removed
    }
    foreach net $nets {
      if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
      }
    }
    $load connect $head_net
  }
  puts "delay chains: [llength $found] chains, $removed buffers removed, the head of each kept"
  return $removed
}
