# sram pins in the ECO stage
# test_mode runs unbuffered over the whole block, since it is held by case analysis and repair
# passes over it, and its 2 ns edge reaches the sram enables through the gates that force them off
# in test mode. STA carries that edge into the enable pins, which then exceed the sram's slew limit
# (run 25). Each such gate gets test_mode through a buffer of its own.
proc buffer_test_mode_at_sram_gates {} {
  set sram RM_IHPSG13_2P_256x32_c2_bm_bist
  set block [ord::get_db_block]
  set test_net [$block findNet test_mode]
  if {$test_net eq "NULL"} {
    error "no net test_mode"
  }
  set gates {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} continue
        set gate [$driver getInst]
        foreach gate_input [$gate getITerms] {
          if {[$gate_input isInputSignal] && [$gate_input getNet] eq $test_net} {
            dict set gates [$gate getName] $gate_input
          }
        }
      }
    }
  }

  set dbu [$block getDbUnitsPerMicron]
  set index 0
  dict for {name gate_input} $gates {
    lassign [[$gate_input getInst] getLocation] x y
    insert_buffer -buffer_cell sg13g2_buf_1 -load_pins [get_pins $name/[[$gate_input getMTerm] getName]] \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name sram_test_mode_$index -net_name sram_test_mode_net_$index
    incr index
  }
  puts "sram gates: test_mode buffered at $index gates"
  return $index
}

# total capacitance of a net at the slow corner, in pF
proc net_load {net} {
  set scene [sta::find_scene slow]
  if {$scene eq "NULL" || $scene eq ""} {
    error "no slow corner"
  }
  return [expr {[$net capacitance $scene max] * 1e12}]
}

# A sram output whose first repeater was placed far from it drives more wire than its 64 fF
# limit allows (run 25). Each output pin whose load exceeds the limit less the margin gets a
# buffer beside the pin that drives the net's loads.
proc buffer_loaded_sram_outputs {limit_pf margin_percent} {
  set sram RM_IHPSG13_2P_256x32_c2_bm_bist
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set bound [expr {$limit_pf * (1.0 - $margin_percent / 100.0)}]
  set index 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram} continue
    set macro_box [$inst getBBox]
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} continue
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      set sta_net [get_nets -of_objects $pin]
      set load [net_load $sta_net]
      if {$load <= $bound} continue
      set box [$iterm getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      if {abs([$box yMin] - [$macro_box yMin]) < abs([$box yMax] - [$macro_box yMax])} {
        set y [expr {[$macro_box yMin] / double($dbu) - 3.0}]
      } else {
        set y [expr {[$macro_box yMax] / double($dbu) + 3.0}]
      }
      puts [format "sram output %s/%s: %.1f fF, buffer sram_output_%d added" [$inst getName] \
        [[$iterm getMTerm] getName] [expr {$load * 1000.0}] $index]
      insert_buffer -buffer_cell sg13g2_buf_4 -net $sta_net -location [list $x $y] \
        -buffer_name sram_output_$index -net_name sram_output_net_$index
      incr index
    }
  }
  puts "sram outputs: $index pins buffered"
  return $index
}
