# pin placement, anchored to the south-west corner so that the reduced outline keeps every west,
# east and south pin where it is

# ports whose names match, in bus order
proc ports_matching {patterns} {
  set names {}
  foreach pattern $patterns {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      set name [$bterm getName]
      if {![string match $pattern $name]} continue
      regexp {\[(\d+)\]$} $name -> bit
      if {![info exists bit]} { set bit -1 }
      lappend found [list $name $bit]
      unset bit
    }
    if {![llength $found]} {
      error "no port matches $pattern"
    }
    foreach entry [lsort -integer -index 1 [lsort -index 0 $found]] {
      lappend names [lindex $entry 0]
    }
  }
  return $names
}

# Each pin lies on a routing track of its layer, at a fixed pitch along its edge.
proc place_pin_row {names side start step} {
  set count [llength $names]
  for {set index 0} {$index < $count} {incr index} {
    set along [expr {$start + $index * $step}]
    switch $side {
      west  { set layer Metal3; set location [list $::die_xl [snap $along 0.42]]; set size {0.8 0.2} }
      east  { set layer Metal3; set location [list $::die_xh [snap $along 0.42]]; set size {0.8 0.2} }
      north { set layer Metal4; set location [list [snap $along 0.48] $::die_yh]; set size {0.2 0.8} }
      south { set layer Metal4; set location [list [snap $along 0.48] $::die_yl]; set size {0.2 0.8} }
    }
    place_pin -pin_name [lindex $names $index] -layer $layer -location $location -pin_size $size \
      -force_to_die_boundary
  }
}

proc snap {value pitch} {
  return [expr {round($value / $pitch) * $pitch}]
}

# samples on the west edge and symbols on the east edge, centred in the reduced middle band
set band_centre [expr {($band_yl + $reduced_band_yh) / 2.0}]
set side_pitch 8.4

set samples [ports_matching {sample_valid sample_i* sample_q*}]
set samples_start [expr {$band_centre - ([llength $samples] - 1) * $side_pitch / 2.0}]
place_pin_row $samples west $samples_start $side_pitch

set symbols [ports_matching {symbol_valid symbol_soft_i* symbol_soft_q* symbol_hard_i* symbol_hard_q* symbol_mode* symbol_lock}]
set symbols_start [expr {$band_centre - ([llength $symbols] - 1) * $side_pitch / 2.0}]
place_pin_row $symbols east $symbols_start $side_pitch

# status to the decoder over the east region
set status [ports_matching {status_lock status_mode* status_mse*}]
place_pin_row $status north [expr {$east_xl + 40.0}] 4.8

# core clock and reset in the gap west of the lane that holds the middle of the span, or its
# east half for an odd lane count, which lies nearer the flops of the east region
set middle_lane [expr {($lanes + 1) / 2}]
set middle_gap [expr {[lane_x $middle_lane] - $lane_gap / 2.0}]
place_pin_row {clk rst_n} south [expr {$middle_gap - 2.4}] 4.8

# register interface, register clock and test ports along the south edge of the east region
set south_ports [ports_matching {
  s_axi_awvalid s_axi_awready s_axi_awaddr* s_axi_wvalid s_axi_wready s_axi_wdata* s_axi_wstrb*
  s_axi_bvalid s_axi_bready s_axi_bresp* s_axi_arvalid s_axi_arready s_axi_araddr*
  s_axi_rvalid s_axi_rready s_axi_rdata* s_axi_rresp*
  clk_reg reg_rst_n test_mode scan_enable scan_in* scan_out*
}]
place_pin_row $south_ports south [expr {$east_xl + 20.0}] 2.88

foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "port [$bterm getName] has no place"
  }
}
