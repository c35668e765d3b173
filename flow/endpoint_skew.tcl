# useful skew at the endpoints that repair leaves short
# Sizing and buffering stop on some deep paths, and the tree itself can clock a capture register
# early against its launch register (run 18 after the tree: error_gen.err_q 0.27 ns early against
# error_gen.part_low_q, -0.43 ns). Where such a register has time to spare on all its own outgoing
# paths, a buffer ahead of its clock pin lends some of that time to its incoming paths. Each round
# takes every register of clk whose data input misses the setup margin, adds one buffer at its
# clock pin if its outgoing paths keep the margin plus the buffer's delay, and times again. Hold
# repair afterwards covers the incoming paths that the later clock makes short. A register whose
# outgoing paths have no room stays as it is, and the miss is left to sizing. On a routed database
# with parasitics read from a file, estimate is 0, and the new nets are timed by wire-load models.
# A later call names its buffers by a prefix of its own.
proc skew_late_endpoints {margin rounds {estimate 1} {prefix endpoint_skew}} {
  set block [ord::get_db_block]
  set step 0.12
  set total 0
  for {set round 0} {$round < $rounds} {incr round} {
    # A later search frees the paths of an earlier one, so the endpoints are taken first.
    set ends {}
    foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
        -slack_max $margin] {
      set end [get_property $path endpoint]
      if {[get_property $end lib_pin_name] ne "D"} continue
      if {[get_property $path endpoint_clock] ne [get_clocks clk]} continue
      lappend ends $end
    }
    set chosen {}
    foreach end $ends {
      set inst [$end instance]
      set clock_pin ""
      foreach pin [get_pins -of_objects $inst] {
        if {[get_property $pin lib_pin_name] eq "CLK"} { set clock_pin $pin }
      }
      if {$clock_pin eq ""} continue
      set out [find_timing_paths -path_delay max -from $clock_pin -group_path_count 1]
      if {[llength $out] == 0} continue
      set room [get_property [lindex $out 0] slack]
      if {$room - $step < $margin} continue
      lappend chosen $clock_pin [sta::sta_to_db_inst $inst]
    }
    if {[llength $chosen] == 0} break
    set index 0
    foreach {clock_pin db_inst} $chosen {
      lassign [$db_inst getLocation] x y
      set dbu [$block getDbUnitsPerMicron]
      insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [list $clock_pin] \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu) + 3.78}]] \
        -buffer_name ${prefix}_${round}_$index -net_name ${prefix}ed_${round}_$index
      incr index
    }
    incr total $index
    if {$estimate} {
      estimate_parasitics -placement
    }
    puts "endpoint skew round $round: $index registers clocked later"
    report_worst_slack -max
  }
  return $total
}
