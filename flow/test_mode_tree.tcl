# test_mode input buffer and tree
# The flow holds test_mode at 0, and repair passes over a constant net, so the port drove its
# loads across the block unbuffered and its 2 ns edge carried through the gates that force the
# sram enables off into the enable pins (run 25). Repair builds the tree with the case analysis
# lifted for this one net, which is then held again, so that timing repair never chases the
# reset bypass. The tree stays constant in the flow and no later repair revisits it.
set test_block [ord::get_db_block]
set test_dbu [$test_block getDbUnitsPerMicron]
set test_port [$test_block findBTerm test_mode]
set test_net [$test_port getNet]
$test_net setDoNotTouch 0

# root buffer 5 um inside the core from the pin
set pin_box [$test_port getBBox]
set core [$test_block getCoreArea]
set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
set inset [expr {5 * $test_dbu}]
set x [expr {min(max($x, [$core xMin] + $inset), [$core xMax] - $inset)}]
set y [expr {min(max($y, [$core yMin] + $inset), [$core yMax] - $inset)}]
insert_buffer -buffer_cell sg13g2_buf_8 -net [$test_net getName] -buffer_name test_mode_root \
  -location [list [expr {$x / double($test_dbu)}] [expr {$y / double($test_dbu)}]]

set root [[lindex [$test_net getITerms] 0] getInst]
set root_net [[$root findITerm X] getNet]
set loads {}
foreach iterm [$root_net getITerms] {
  if {[$iterm isInputSignal]} { dict set loads [[$iterm getInst] getName] 1 }
}
unset_case_analysis [get_ports test_mode]
estimate_parasitics -placement
rsz::repair_net_cmd [get_nets [$root_net getName]] 0 $::env(SLEW_MARGIN) $::env(CAP_MARGIN)
set_case_analysis 0 [get_ports test_mode]

# names that scripts and reports find
# Repair puts its buffers between the root and the loads that the net had before.
set tree [list $root]
set index 0
while {$index < [llength $tree]} {
  set output [[lindex $tree $index] findITerm X]
  foreach iterm [[$output getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[dict exists $loads [$inst getName]] || [lsearch -exact $tree $inst] >= 0} continue
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      lappend tree $inst
    }
  }
  incr index
}
set index 0
foreach inst $tree {
  $inst rename test_mode_$index
  [[$inst findITerm X] getNet] rename test_mode_net_$index
  incr index
}
estimate_parasitics -placement
puts "test_mode tree: [llength $tree] buffers"
