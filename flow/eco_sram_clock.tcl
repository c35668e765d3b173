# sram clock pins in the ECO stage
# The useful skew of the third round raised the clock of many registers, and on the reduced
# outline one sram clock pin then led the core clock's registers by more than the planned window
# (run 21). Each pin that leads by more than the limit gets a buffer of its own at the pin, which
# delays it by about 0.1 ns at the slow corner.
proc clock_arrival {pin} {
  set vertex [lindex [$pin vertices] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
  if {$path eq "NULL"} {
    error "[get_full_name $pin] has no clock arrival"
  }
  return [expr {[$path arrival] * 1e9}]
}

proc delay_leading_sram_clocks {lead_max} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set sram RM_IHPSG13_2P_256x32_c2_bm_bist
  set times {}
  set sram_pins {}
  foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
    if {[get_property [$pin instance] ref_name] eq $sram} {
      lappend sram_pins $pin
    } else {
      lappend times [clock_arrival $pin]
    }
  }
  if {![llength $times] || ![llength $sram_pins]} {
    error "no register or sram on clk"
  }
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]

  set index 0
  foreach pin $sram_pins {
    set lead [expr {$mean - [clock_arrival $pin]}]
    if {$lead <= $lead_max} continue
    set iterm [sta::sta_to_db_pin $pin]
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    insert_buffer -buffer_cell sg13g2_buf_1 -load_pins [list $pin] -location [list $x $y] \
      -buffer_name sram_clock_delay_$index -net_name sram_clock_delayed_$index
    puts [format "sram clock %s: %.3f ns ahead of the clk mean, buffer sram_clock_delay_%d added" \
      [get_full_name $pin] $lead $index]
    incr index
  }
  puts "sram clocks: $index pins delayed"
  return $index
}
