source [file join [file dirname [info script]] geometry.tcl]

# macro placement
# Tap banks sit flush with the north core edge with their pins facing south, history banks flush
# with the south edge, mirrored so that their pins face north into the lane's middle band. The
# slots lie on the site grid, so the banks are placed exactly rather than snapped by place_macro.
proc place_bank {inst x y orient} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
}
dict for {lane inst} $tap_banks {
  place_bank $inst [lane_x $lane] [expr {$core_yh - $sram_height}] R0
}
dict for {lane inst} $history_banks {
  place_bank $inst [lane_x $lane] $core_yl MX
}

# keep-outs between the banks of neighbouring lanes, from the placed banks
foreach row [list $tap_banks $history_banks] {
  for {set lane 1} {$lane < $lanes} {incr lane} {
    set west [[dict get $row [expr {$lane - 1}]] getBBox]
    set east [[dict get $row $lane] getBBox]
    odb::dbBlockage_create $block [$west xMax] [$east yMin] [$east xMin] [$east yMax]
  }
}

# unit regions
proc unit_region {name xl yl xh yh patterns} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region \
    [expr {round($xl * $dbu)}] [expr {round($yl * $dbu)}] \
    [expr {round($xh * $dbu)}] [expr {round($yh * $dbu)}]
  set group [odb::dbGroup_create $region $name]
  set count 0
  foreach inst [$block getInsts] {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        $group addInst $inst
        incr count
        break
      }
    }
  }
  if {$count == 0} {
    error "region $name: no instance matches $patterns"
  }
  puts "region $name: $count instances"
}

# The register bank and the modulus estimator are outside the six-clock loop, so they take the
# east end of the last lane's band and leave the east region to the loop.
set east_band_xl [expr {$east_xl - 200.0}]
unit_region registers $east_band_xl $band_yl $east_xl $band_yh {reg_bank.* modulus.*}
unit_region input_fifo [lane_x 0] $band_yl [expr {[lane_x 0] + 120.0}] $band_yh {input_fifo.*}
# The loop's logic sits at the east edge, beside the symbol pins that its output registers drive,
# so the long transfers are the running sum and the error broadcast, each a full clock between registers.
set decision_xl [expr {$core_xh - 600.0}]
unit_region decision $decision_xl $core_yl $core_xh $core_yh {feedback.* error_gen.* mode_ctrl.*}

source [file join [file dirname [info script]] pins.tcl]
