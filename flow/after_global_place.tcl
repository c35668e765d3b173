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
