# decap in free sites, ahead of detailed routing
# The decaps' Metal1 supply fingers reach to within 0.18 um of the cell edge. Placed after routing
# they can break Metal1 spacing, so the router has to see them.
# The placer stops on a gap that no decap fits (DPL-0002), so fill cells take the leftovers here and
# go again, and the fill step after routing puts them back.
set block [ord::get_db_block]
filler_placement -prefix DECAP_ {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}
set leftovers {}
foreach inst [$block getInsts] {
  if {[string match DECAP_* [$inst getName]] && [string match sg13g2_fill_* [[$inst getMaster] getName]]} {
    lappend leftovers $inst
  }
}
foreach inst $leftovers {
  odb::dbInst_destroy $inst
}
global_connect

# A later filler_placement in the same session overlapped these decaps (DPL-0033) until a check
# had read the placement again.
check_placement

set decaps 0
set decap_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match sg13g2_decap_* [$master getName]]} continue
  incr decaps
  set decap_area [expr {$decap_area + [$master getWidth] * [$master getHeight]}]
}
set dbu [$block getDbUnitsPerMicron]
puts [format "decap: %d cells, %.0f um2" $decaps [expr {$decap_area / double($dbu) / $dbu}]]
