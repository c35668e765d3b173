# routing capacity by layer
# Metal2 carries most pin access, so it is kept the emptiest to shorten detailed routing. Metal3
# keeps more of its tracks, as the decision logic at the east edge is short of horizontal ones.
set_global_routing_layer_adjustment Metal2 0.6
set_global_routing_layer_adjustment Metal3 0.25
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# antenna diodes at the srams
# The sram abstract carries no antenna areas, so check_antennas sees no gate behind its inputs
# and no diffusion behind its outputs. A diode goes beside each input pin, and beside each gate
# that an output drives.
set block [ord::get_db_block]
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set row_height [[lindex [$block getRows] 0] getSite]
set row_height [$row_height getHeight]
set diodes 0

proc place_diode {block diode net x y} {
  upvar diodes count
  set inst [odb::dbInst_create $block $diode "sram_antenna_$count"]
  [$inst findITerm A] connect $net
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr count
}

foreach sram [$block getInsts] {
  if {![[$sram getMaster] isBlock]} continue
  set sram_box [$sram getBBox]
  foreach iterm [$sram getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[$iterm isInputSignal]} {
      set tied 0
      foreach other [$net getITerms] {
        if {[string match sg13g2_tie* [[[$other getInst] getMaster] getName]]} { set tied 1 }
      }
      if {$tied} continue
      set pin_box [$iterm getBBox]
      set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
      if {[$pin_box yMin] - [$sram_box yMin] < [$sram_box yMax] - [$pin_box yMax]} {
        set y [expr {[$sram_box yMin] - $row_height}]
      } else {
        set y [$sram_box yMax]
      }
      place_diode $block $diode $net $x $y
    } elseif {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        if {$load eq $iterm || ![$load isInputSignal]} continue
        set load_box [[$load getInst] getBBox]
        place_diode $block $diode $net [$load_box xMin] [$load_box yMin]
      }
    }
  }
}
puts "sram antenna diodes: $diodes"

global_connect
detailed_placement
check_placement -verbose
