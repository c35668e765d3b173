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
# After synthesis only the flops carry their unit's name, and the placer keeps every cell outside
# a group out of its region. The group therefore takes the whole logic cone in front of the
# loop's flops, except cells that also feed other units, and the region is sized for it at 50%.
proc is_register {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [regexp {^sg13g2_(s?df|dll|dlh|s?lgcp)} [$master getName]]}]
}

proc fan_in_cones {starts} {
  set marked [dict create]
  set seen_nets [dict create]
  set queue $starts
  while {[llength $queue]} {
    set next {}
    foreach inst $queue {
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [dict exists $seen_nets $net]} continue
        dict set seen_nets $net 1
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        set source [$driver getInst]
        if {[is_register $source] || [dict exists $marked $source]} continue
        dict set marked $source 1
        lappend next $source
      }
    }
    set queue $next
  }
  return $marked
}

set loop_flops {}
set other_ends {}
foreach inst [$block getInsts] {
  if {![is_register $inst]} continue
  if {[regexp {^(feedback|error_gen|mode_ctrl)\.} [$inst getName]]} {
    lappend loop_flops $inst
  } else {
    lappend other_ends $inst
  }
}
set loop_cone [fan_in_cones $loop_flops]
set other_cone [fan_in_cones $other_ends]
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT"} continue
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isOutputSignal] && ![is_register [$iterm getInst]]} {
      dict set other_cone [$iterm getInst] 1
    }
  }
}

set loop_cells $loop_flops
set loop_area 0.0
foreach inst [dict keys $loop_cone] {
  if {![dict exists $other_cone $inst]} { lappend loop_cells $inst }
}
foreach inst $loop_cells {
  set master [$inst getMaster]
  set loop_area [expr {$loop_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set decision_width [expr {ceil($loop_area / 0.5 / ($core_yh - $core_yl) / 10.0) * 10.0}]
set decision_xl [expr {$core_xh - $decision_width}]
set region [odb::dbRegion_create $block decision]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [expr {round($decision_xl * $dbu)}] [expr {round($core_yl * $dbu)}] \
  [expr {round($core_xh * $dbu)}] [expr {round($core_yh * $dbu)}]
set group [odb::dbGroup_create $region decision]
foreach inst $loop_cells {
  $group addInst $inst
}
puts [format "region decision: %d instances, %.0f um2, %.0f um wide" [llength $loop_cells] $loop_area $decision_width]

source [file join [file dirname [info script]] pins.tcl]
