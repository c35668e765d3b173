# outline and sram slots, shared by the floorplan, pin and grid scripts
# ORFS sources hooks inside a procedure, so the shared values are made global.
global block dbu die_xl die_yl die_xh die_yh core_xl core_yl core_xh core_yh
global sram_master sram_width sram_height site_width lane_gap lane_pitch
global tap_banks history_banks lanes band_yl band_yh east_xl base_core_yh reduced_band_yh
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set die [$block getDieArea]
set die_xl [expr {[$die xMin] / double($dbu)}]
set die_yl [expr {[$die yMin] / double($dbu)}]
set die_xh [expr {[$die xMax] / double($dbu)}]
set die_yh [expr {[$die yMax] / double($dbu)}]

set core [$block getCoreArea]
set core_xl [expr {[$core xMin] / double($dbu)}]
set core_yl [expr {[$core yMin] / double($dbu)}]
set core_xh [expr {[$core xMax] / double($dbu)}]
set core_yh [expr {[$core yMax] / double($dbu)}]

set sram_master [[ord::get_db] findMaster RM_IHPSG13_2P_256x32_c2_bm_bist]
set sram_width [expr {[$sram_master getWidth] / double($dbu)}]
set sram_height [expr {[$sram_master getHeight] / double($dbu)}]

# banks of one lane share an x; lanes stand west to east, 30 um apart, on the site grid
set site_width 0.48
set lane_gap 30.0
set lane_pitch [expr {ceil(($sram_width + $lane_gap) / $site_width) * $site_width}]

set tap_banks {}
set history_banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne [$sram_master getName]} continue
  set name [$inst getName]
  if {![regexp {lane\D*(\d+)} $name -> lane]} {
    error "sram $name belongs to no lane"
  }
  if {[string match *tap_bank* $name]} {
    dict set tap_banks $lane $inst
  } elseif {[string match *history_bank* $name]} {
    dict set history_banks $lane $inst
  } else {
    error "sram $name is neither a tap bank nor a history bank"
  }
}
set lanes [dict size $tap_banks]
if {$lanes == 0 || $lanes != [dict size $history_banks]} {
  error "found $lanes tap banks and [dict size $history_banks] history banks"
}

proc lane_x {lane} {
  return [expr {$::core_xl + $lane * $::lane_pitch}]
}

# middle band between the two sram rows, and the east region beside the last lane
set band_yl [expr {$core_yl + $sram_height}]
set band_yh [expr {$core_yh - $sram_height}]
set east_xl [expr {[lane_x [expr {$lanes - 1}]] + $sram_width}]

# The reduced outline holds this netlist at 56% in place of 50%, so its north edge comes down by
# about 9% of the core height (87 um). West and east pins stay below its tap row with 63 um to
# spare, and both outlines place them from the base outline's core.
set base_core_yh [lindex $::env(BASE_CORE_AREA) 3]
set reduced_band_yh [expr {$base_core_yh - $sram_height - 150.0}]
