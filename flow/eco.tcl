# timing repair on the routed database
# Timing is read with the sign-off run's parasitics, so that repair sees the slack that sign-off
# reports (the flow's own extraction read +0.34 ns where sign-off read -1.75 ns, run 09). Only
# new and resized cells move, and only nets whose pins changed or moved are routed again.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram RM_IHPSG13_2P_256x32_c2_bm_bist
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow $sram_lib/${sram}_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner fast $sram_lib/${sram}_fast_1p32V_m55C.lib
read_db $::env(ECO_START)
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
read_spef -corner slow $::env(ECO_PARASITICS)/slow_1p08V_125C.spef
read_spef -corner fast $::env(ECO_PARASITICS)/fast_1p32V_m40C.spef
puts "before the ECO:"
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -violators

# each net's pins as routed
proc net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
      [$inst getLocation] [$inst getOrient]]
  }
  return [lsort $pins]
}

set block [ord::get_db_block]
set before [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set before [$net getName] [net_signature $net]
}
set masters [dict create]
set spares {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
  if {[string match spare_* [$inst getName]]} { lappend spares [$inst getName] }
}

# repair
# Fill and decap go, so that sizing and new buffers find free sites. Spare gates are dont_touch,
# so repair passes them by.
remove_fillers
set_dont_use $::env(DONT_USE_CELLS)
source $::env(FASTROUTE_TCL)
set_global_routing_layer_adjustment Metal2 0.6
set_global_routing_layer_adjustment Metal3 0.25
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
global_route -start_incremental
# delay chains that setup repair at global route left go first (flow/delay_chains.tcl)
source [file join [file dirname [info script]] delay_chains.tcl]
remove_delay_chains
repair_design -slew_margin 10 -cap_margin 10
# Nets that repair changes lose their parasitics and fall back to wire-load models (EST-0027),
# which read 0.26 to 0.29 ns optimistic on the worst paths (runs 14 and 15), so setup repair keeps
# 0.3 ns of margin. Placement estimates cannot stand in, since they clash with the parasitics read
# from a file (EST-0104).
repair_timing -setup -repair_tns 100 -setup_margin 0.3 -sequence $::env(ECO_SEQUENCE) -verbose
repair_timing -hold -hold_margin 0.03 -verbose

# only new and resized cells move
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  if {![dict exists $masters $name]} continue
  if {[dict get $masters $name] ne [[$inst getMaster] getName]} continue
  $inst setPlacementStatus LOCKED
  lappend held $inst
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# decap back in the free sites before routing, so that the router sees it
source [file join [file dirname [info script]] decap.tcl]

# spares kept
# Repair may size a spare flop, which leaves it as useful, so a flop still counts while it is a scan
# flop of the same function. Gates and ties are dont_touch and keep their cell.
set lost 0
foreach name $spares {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    set master [[$inst getMaster] getName]
    if {$master eq [dict get $masters $name]} continue
    if {[string match spare_*_flop $name] && [regexp {^sg13g2_sdfrbpq_\d+$} $master]} continue
  }
  puts "eco: spare $name removed or changed in function"
  incr lost
}
if {$lost} {
  error "eco: $lost of [llength $spares] spare cells removed or changed in function"
}
puts "eco: [llength $spares] spare cells kept"

# nets to route again
# Besides the nets whose pins changed or moved, every net on an SRAM loses its wires. Their pin
# access jogs read back as non-orthogonal wires, which stopped detailed routing (DRT-1010, run 09).
set touched 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  set reroute [expr {![dict exists $before $name] || [dict get $before $name] ne [net_signature $net]}]
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} { set reroute 1 }
  }
  if {!$reroute} continue
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr touched
}
puts "eco: $touched nets to route again"

global_route -end_incremental
detailed_route -output_drc $::env(ECO_REPORTS)/eco_route_drc.rpt -verbose 1

# rerouted nets can break antenna rules again
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas
  detailed_route -output_drc $::env(ECO_REPORTS)/eco_route_drc.rpt -verbose 1
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $::env(ECO_RESULT).odb
write_sdc -no_timestamp $::env(ECO_RESULT).sdc
