# shared sram enables
# The tap banks' read enable is one net for three banks, constant in every mode, so repair
# passes over it and its slew reached 3.9 ns against the pins' 0.6 ns (run 11). Each bank gets
# a buffer beside its pin, and the driver a strong buffer for the span. The span itself runs
# across the block to other gates too (1.96 ns at placement on the reduced outline, run 27), so
# repair then builds its tree with test_mode's case analysis lifted, as for test_mode itself.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set shared [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin {A_MEN B_MEN} {
    set net [[$inst findITerm $pin] getNet]
    set banks 0
    foreach other [$net getITerms] {
      if {[[[$other getInst] getMaster] isBlock]} { incr banks }
    }
    if {$banks > 1} { dict lappend shared [$net getName] [list $inst $pin] }
  }
}

set added 0
dict for {net_name pins} $shared {
  foreach entry $pins {
    lassign $entry inst pin
    set box [[$inst findITerm $pin] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set macro_box [$inst getBBox]
    if {abs([$box yMin] - [$macro_box yMin]) < abs([$box yMax] - [$macro_box yMax])} {
      set y [expr {[$macro_box yMin] / double($dbu) - 3.0}]
    } else {
      set y [expr {[$macro_box yMax] / double($dbu) + 3.0}]
    }
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [get_pins "[$inst getName]/$pin"] -location [list $x $y] \
      -buffer_name sram_enable_$added -net_name sram_enable_net_$added
    incr added
  }
  set net [$block findNet $net_name]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  lassign [$driver getLocation] x y
  insert_buffer -buffer_cell sg13g2_buf_16 -net [get_nets $net_name] \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name sram_enable_root_$added -net_name sram_enable_root_net_$added
  incr added
}

if {[dict size $shared] > 0} {
  unset_case_analysis [get_ports test_mode]
  estimate_parasitics -placement
  dict for {net_name pins} $shared {
    rsz::repair_net_cmd [get_nets $net_name] 0 $::env(SLEW_MARGIN) $::env(CAP_MARGIN)
  }
  set_case_analysis 0 [get_ports test_mode]
  estimate_parasitics -placement
}
puts "sram enables: [dict size $shared] shared nets, $added buffers"
