# repeaters moved towards a weak driver in the ECO stage
# After three rounds the last setup miss of run 20 lay on a net where an AOI cell of the smallest
# drive (sg13g2_a22oi_1) drove 38 fF of wire, 120 um long, to a buffer that stood beside the
# register it fed: 0.47 ns in the AOI cell, with a slew of 0.53 ns into the buffer. A buffer on a
# failing path whose input slew exceeds the limit below and whose input net has no other load is
# moved to the middle of that net, so that the weak driver sees half the wire and the buffer the
# other half. The round runs it first, while every net has sign-off's parasitics, and reports
# its own timing after detailed placement.
proc pin_location {pin} {
  set inst [sta::sta_to_db_inst [$pin instance]]
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc center_repeaters {slew_limit} {
  set block [ord::get_db_block]
  set moved {}
  set seen [dict create]
  foreach path [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
      -slack_max 0] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "input"} continue
      set inst [$pin instance]
      if {$inst eq "NULL" || $inst eq ""} continue
      set cell [get_property $inst ref_name]
      if {![string match sg13g2_buf_* $cell]} continue
      if {[dict exists $seen [get_full_name $inst]]} continue
      set slew [get_property $pin slew_max]
      if {$slew <= $slew_limit} continue
      set net [get_nets -of_objects $pin]
      set loads [get_pins -of_objects $net -filter "direction == input"]
      if {[llength $loads] != 1} continue
      set drivers [get_pins -of_objects $net -filter "direction == output"]
      if {[llength $drivers] != 1} continue
      lassign [pin_location [lindex $drivers 0]] dx dy
      set db_inst [sta::sta_to_db_inst $inst]
      lassign [$db_inst getLocation] x y
      set mx [expr {($dx + $x) / 2}]
      set my [expr {($dy + $y) / 2}]
      $db_inst setLocation $mx $my
      dict set seen [get_full_name $inst] 1
      lappend moved $db_inst
      set dbu [expr {double([$block getDbUnitsPerMicron])}]
      puts [format "repeater %s: input slew %.3f ns, moved from (%.1f, %.1f) to (%.1f, %.1f) um" \
        [get_full_name $inst] $slew [expr {$x / $dbu}] [expr {$y / $dbu}] \
        [expr {$mx / $dbu}] [expr {$my / $dbu}]]
    }
  }
  puts "center repeaters: [llength $moved] buffers moved"
  return $moved
}
