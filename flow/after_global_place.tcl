# unit regions guide global placement only
# After synthesis only the flops carry their unit's name, so each group holds flops alone, and
# the placer keeps every other cell out of a region. The loop's logic is therefore packed against
# the decision region's west edge (76% in run 08, which global routing could not clear). The
# regions go, and the placer runs again from where the cells stand, spreading every area above
# SPREAD_DENSITY before the scan chains are stitched by location.
set block [ord::get_db_block]
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}
global_placement -skip_initial_place -density $::env(SPREAD_DENSITY)

# scan enable input buffer, held back during global placement
set scan_enable [[$block findBTerm scan_enable] getNet]
$scan_enable setDoNotTouch 0
set pin_box [[$block findBTerm scan_enable] getBBox]
set dbu [$block getDbUnitsPerMicron]
insert_buffer -buffer_cell sg13g2_buf_8 -net [$scan_enable getName] -buffer_name scan_enable_buffer \
  -location [list [expr {[$pin_box xMin] / double($dbu)}] [expr {[$pin_box yMax] / double($dbu) + 5.0}]]
source [file join [file dirname [info script]] test_mode_tree.tcl]

# spare groups ahead of the stitch, so that their flops join the chains
source [file join [file dirname [info script]] spares.tcl]

source [file join [file dirname [info script]] scan_stitch.tcl]
