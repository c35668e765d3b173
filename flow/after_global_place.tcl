# scan enable input buffer, held back during global placement
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_enable] getNet]
$scan_enable setDoNotTouch 0
set pin_box [[$block findBTerm scan_enable] getBBox]
set dbu [$block getDbUnitsPerMicron]
insert_buffer -buffer_cell sg13g2_buf_8 -net [$scan_enable getName] -buffer_name scan_enable_buffer \
  -location [list [expr {[$pin_box xMin] / double($dbu)}] [expr {[$pin_box yMax] / double($dbu) + 5.0}]]

source [file join [file dirname [info script]] scan_stitch.tcl]

# unit regions guide global placement only
# After synthesis only the flops carry their unit's name, so each group holds flops alone. The
# detailed placer keeps every cell outside a group out of its region, which would push the units'
# logic and the repair buffers out of the east region, so the regions go before legalization.
set block [ord::get_db_block]
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}
