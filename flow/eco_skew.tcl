# useful skew in the ECO stage
# On the routed database the setup misses after two rounds of sizing lay at registers whose own
# outgoing paths had no room for a later clock, since the register after them was just as short:
# the DFE's scaled update into the next taps (run 19). Each round therefore first clocks later
# the register that limits such a register's room, where that one has room itself, and then
# gives every register that misses setup and has room a buffer at its clock pin
# (skew_late_endpoints). Parasitics come from sign-off's files, so nothing is estimated, and the
# nets that change are timed by wire-load models until sign-off extracts them.
source [file join [file dirname [info script]] endpoint_skew.tcl]

# worst slack of the paths that start at a register's clock pin, or "" when none starts there
proc outgoing_room {clock_pin} {
  set out [find_timing_paths -path_delay max -from $clock_pin -group_path_count 1]
  if {[llength $out] == 0} { return "" }
  return [get_property [lindex $out 0] slack]
}

proc clock_pin_of {inst} {
  foreach pin [get_pins -of_objects $inst] {
    if {[get_property $pin lib_pin_name] eq "CLK"} { return $pin }
  }
  return ""
}

proc skew_limiting_successors {margin step} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set clk [get_clocks clk]
  set ends {}
  foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
      -slack_max $margin] {
    set end [get_property $path endpoint]
    if {[get_property $end lib_pin_name] ne "D"} continue
    if {[get_property $path endpoint_clock] ne $clk} continue
    lappend ends $end
  }
  set chosen [dict create]
  foreach end $ends {
    set clock_pin [clock_pin_of [$end instance]]
    if {$clock_pin eq ""} continue
    set out [find_timing_paths -path_delay max -from $clock_pin -group_path_count 1]
    if {[llength $out] == 0} continue
    if {[get_property [lindex $out 0] slack] - $step >= $margin} continue
    set next [get_property [lindex $out 0] endpoint]
    if {[get_property $next lib_pin_name] ne "D"} continue
    if {[get_property [lindex $out 0] endpoint_clock] ne $clk} continue
    set next_clock_pin [clock_pin_of [$next instance]]
    if {$next_clock_pin eq ""} continue
    set room [outgoing_room $next_clock_pin]
    if {$room eq "" || $room - $step < $margin} continue
    dict set chosen [sta::sta_to_db_inst [$next instance]] $next_clock_pin
  }
  set index 0
  dict for {db_inst clock_pin} $chosen {
    lassign [$db_inst getLocation] x y
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [list $clock_pin] \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu) + 3.78}]] \
      -buffer_name successor_skew_$::successor_skew_round\_$index \
      -net_name successor_skewed_$::successor_skew_round\_$index
    incr index
  }
  incr ::successor_skew_round
  puts "successor skew: $index registers clocked later"
  return $index
}

proc eco_skew {margin rounds} {
  set ::successor_skew_round 0
  set total 0
  for {set round 0} {$round < $rounds} {incr round} {
    incr total [skew_limiting_successors $margin 0.12]
    incr total [skew_late_endpoints $margin 1 0 eco_skew$round]
  }
  puts "eco skew: $total clock buffers added"
  report_worst_slack -max
  report_tns
  return $total
}
