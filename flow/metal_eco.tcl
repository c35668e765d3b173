# metal-only change on the signed-off database
# Every cell stays as it stands. The change rewires spare cells that are already placed, only the
# nets whose pins change are routed again, and every instance is compared with the start before
# the result is written.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram RM_IHPSG13_2P_256x32_c2_bm_bist
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set change $::env(METAL_ECO_CHANGE)
set results $::env(METAL_ECO_RESULTS)
set reports $::env(METAL_ECO_REPORTS)
file mkdir $results $reports

# Hold is checked at the fast corner only. Setup of the result is left to sign-off.
read_liberty $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty $sram_lib/${sram}_fast_1p32V_m55C.lib
read_db $::env(METAL_ECO_START)
set ::clock_tree_built 1
read_sdc $::env(METAL_ECO_SDC)
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
read_spef $::env(METAL_ECO_PARASITICS)/fast_1p32V_m40C.spef
set block [ord::get_db_block]

# spent roles
set roles {flop buf delay mux aoi oai xor nand nor inv0 inv1}
set spent {}
set text [open $change/spent.txt]
set number 0
while {[gets $text line] >= 0} {
  incr number
  set words [regexp -all -inline {\S+} [lindex [split $line "#"] 0]]
  if {![llength $words]} continue
  lassign $words group role
  if {[llength $words] != 2 || ![regexp {^spare_\d+$} $group] || $role ni $roles} {
    error "metal_eco: spent.txt line $number: expected a group and a role, read '$line'"
  }
  if {[$block findInst ${group}_$role] eq "NULL"} {
    error "metal_eco: spent.txt line $number: no instance ${group}_$role"
  }
  lappend spent ${group}_$role
}
close $text
if {![llength $spent]} {
  error "metal_eco: $change/spent.txt lists no spare role"
}

# start state
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins "PIN/[$bterm getName]"
  }
  return [lsort $pins]
}

proc placement {inst} {
  return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}

# every instance against the start: name, master, location, orientation and placement status
proc compare_instances {block start_insts} {
  set differences 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_insts $name]} {
      puts "metal_eco: $name ([[$inst getMaster] getName]) is new"
      incr differences
      continue
    }
    set now [placement $inst]
    if {$now ne [dict get $start_insts $name]} {
      puts "metal_eco: $name was [dict get $start_insts $name], is $now"
      incr differences
    }
    dict unset start_insts $name
  }
  dict for {name start} $start_insts {
    puts "metal_eco: $name ([lindex $start 0]) is gone"
    incr differences
  }
  puts "metal_eco: [llength [$block getInsts]] instances, $differences differ from the start"
  return $differences
}

proc inst_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set net [$iterm getNet]
    lappend nets [[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "" : [$net getName]}]
  }
  return $nets
}

set start_nets [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set start_nets [$net getName] [net_pins $net]
}
set start_insts [dict create]
set start_spares [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  dict set start_insts $name [placement $inst]
  if {[string match spare_* $name]} {
    dict set start_spares $name [inst_nets $inst]
  }
}

# the change
# OpenROAD refuses to connect or disconnect a pin of a dont_touch instance (ODB-0369, ODB-0370).
# Only the listed gates lose it, and they get it back after the change, so that later repair
# passes them by. Ties keep it throughout.
source $::env(FASTROUTE_TCL)
set_global_routing_layer_adjustment Metal2 0.6
set_global_routing_layer_adjustment Metal3 0.25
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
global_route -start_incremental
set held {}
foreach name $spent {
  set inst [$block findInst $name]
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend held $inst
  }
}
source $change/change.tcl
foreach inst $held {
  $inst setDoNotTouch 1
}

# A change that moves, swaps, adds or removes a cell stops here, before any routing.
if {[compare_instances $block $start_insts]} {
  error "metal_eco: the change moved, swapped, added or removed cells"
}

# changed nets
set changed {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {[dict exists $start_nets $name] && [dict get $start_nets $name] eq [net_pins $net]} continue
  lappend changed $net
}
set removed {}
foreach name [dict keys $start_nets] {
  if {[$block findNet $name] eq "NULL"} { lappend removed $name }
}
puts "metal_eco: [llength $changed] nets changed or new, [llength $removed] removed"
foreach net $changed {
  puts "  [$net getName]: [join [net_pins $net] { }]"
}
foreach name $removed {
  puts "  $name removed"
}

# spares used against the list
# The spare check on the result reads the same list, so a spare in use that the list leaves out,
# or a listed role whose pins did not change, is stopped here.
set faults 0
dict for {name nets} $start_spares {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [inst_nets $inst] eq $nets} {
    if {$name in $spent} {
      puts "metal_eco: spent.txt lists $name, but none of its pins changed"
      incr faults
    }
    continue
  }
  if {[string match *_tie_* $name]} {
    puts "metal_eco: tie $name changed its output net"
    incr faults
  } elseif {$name ni $spent} {
    puts "metal_eco: $name changed, but spent.txt does not list it"
    incr faults
  }
}
if {$faults} {
  error "metal_eco: the change and spent.txt disagree on $faults spare cells"
}
puts "metal_eco: spares used as listed: [join $spent {, }]"

# hold at the fast corner
# The extracted parasitics of a changed net no longer match its pins, so each changed net gets an
# estimate from its pin positions: a star from the driver with the kit's signal wire resistance,
# and the wire capacitance of the pins' half perimeter, the least that routing can use. Every
# other net keeps its extracted parasitics.
proc spef_name {name} {
  set escaped ""
  set quoted 0
  foreach char [split $name ""] {
    if {$quoted} {
      set quoted 0
    } elseif {$char eq "\\"} {
      set quoted 1
    } elseif {![string is alnum $char] && $char ne "_"} {
      append escaped "\\"
    }
    append escaped $char
  }
  return $escaped
}

proc spef_pin {iterm} {
  return "[spef_name [[$iterm getInst] getName]]:[[$iterm getMTerm] getName]"
}

set dbu [$block getDbUnitsPerMicron]
set ohm_per_um [expr {[est::wire_signal_resistance [sta::cmd_scene]] * 1e-6}]
set pf_per_um [expr {[est::wire_signal_capacitance [sta::cmd_scene]] * 1e6}]
set estimate [open $reports/metal_eco_changed.spef w]
puts $estimate "*SPEF \"ieee 1481-1999\"\n*DESIGN \"[$block getName]\"\n*DATE \"\"\n*VENDOR \"\""
puts $estimate "*PROGRAM \"flow/metal_eco.tcl\"\n*VERSION \"\"\n*DESIGN_FLOW \"NAME_SCOPE LOCAL\" \"PIN_CAP NONE\""
puts $estimate "*DIVIDER /\n*DELIMITER :\n*BUS_DELIMITER \[\]\n*T_UNIT 1 NS\n*C_UNIT 1 PF\n*R_UNIT 1 OHM\n*L_UNIT 1 HENRY\n"
set timed {}
set open_nets {}
foreach net $changed {
  set drivers {}
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers $iterm
    } elseif {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $drivers] != 1 || ![llength $loads] || [llength [$net getBTerms]]} {
    lappend open_nets $net
    continue
  }
  set driver [lindex $drivers 0]
  lassign [$driver getAvgXY] found driver_x driver_y
  set xs [list $driver_x]
  set ys [list $driver_y]
  set branches {}
  set star 0.0
  foreach load $loads {
    lassign [$load getAvgXY] found x y
    lappend xs $x
    lappend ys $y
    set length [expr {(abs($x - $driver_x) + abs($y - $driver_y)) / double($dbu)}]
    lappend branches [list $load $length]
    set star [expr {$star + $length}]
  }
  set perimeter [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
  puts $estimate "*D_NET [spef_name [$net getName]] [expr {$perimeter * $pf_per_um}]\n*CONN"
  puts $estimate "*I [spef_pin $driver] O *D [[[$driver getInst] getMaster] getName]"
  foreach load $loads {
    puts $estimate "*I [spef_pin $load] I *D [[[$load getInst] getMaster] getName]"
  }
  puts $estimate "*CAP"
  set index 0
  foreach branch $branches {
    lassign $branch load length
    set share [expr {$star > 0 ? $length / $star : 1.0 / [llength $branches]}]
    puts $estimate "[incr index] [spef_pin $load] [expr {$perimeter * $pf_per_um * $share}]"
  }
  puts $estimate "*RES"
  set index 0
  foreach branch $branches {
    lassign $branch load length
    puts $estimate "[incr index] [spef_pin $driver] [spef_pin $load] [expr {max($length, 0.01) * $ohm_per_um}]"
  }
  puts $estimate "*END\n"
  lappend timed $net
}
close $estimate
if {[llength $timed]} {
  read_spef $reports/metal_eco_changed.spef
}

# A changed net with a driver and loads but no constrained path is a miss too, since its new
# paths would go unchecked.
set hold_report $reports/metal_eco_hold.rpt
set hold [open $hold_report w]
puts $hold "Worst hold path through each changed net, fast corner, changed nets estimated from their pins"
puts $hold "(flow/metal_eco.tcl on [file tail $::env(METAL_ECO_START)], change [file tail $change])\n"
puts $hold [format "%9s  %-44s %-44s %s" slack net startpoint endpoint]
set misses 0
foreach net $timed {
  set name [$net getName]
  if {![llength [get_nets -quiet $name]]} {
    error "metal_eco: timing finds no net $name"
  }
  set paths [find_timing_paths -through [get_nets $name] -path_delay min]
  if {![llength $paths]} {
    puts $hold [format "%9s  %-44s no constrained path" - $name]
    incr misses
    continue
  }
  set path [lindex $paths 0]
  set slack [get_property $path slack]
  puts $hold [format "%9.3f  %-44s %-44s %s" $slack $name [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]]]
  if {$slack < 0} { incr misses }
}
foreach net $open_nets {
  puts $hold [format "%9s  %-44s not timed: [llength [$net getITerms]] pins, [llength [$net getBTerms]] ports" - \
    [$net getName]]
}
puts $hold ""
close $hold
foreach net $timed {
  report_checks -path_delay min -through [get_nets [$net getName]] -format full_clock_expanded \
    -fields {capacitance slew net} -digits 3 >> $hold_report
}
puts [exec cat $hold_report]
if {$misses} {
  error "metal_eco: $misses of [llength $timed] changed nets have a hold miss or no constrained path"
}

# Changed nets lose their wires. Every net on an SRAM does too, since their pin access jogs read
# back as non-orthogonal wires, which stopped detailed routing (DRT-1010, run 09).
set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set reroute [expr {$net in $changed}]
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} { set reroute 1 }
  }
  if {!$reroute} continue
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted
}
puts "metal_eco: $rerouted nets to route again"

global_route -end_incremental
detailed_route -output_drc $reports/metal_eco_route_drc.rpt -verbose 1
set violations [drt::detailed_route_num_drvs]

# antennas
# Diodes would add cells and change base layers, so only jumpers may repair, and the router then
# runs again. A violation that jumpers cannot clear rules out a metal-only change. On a database
# routed in detail the installed OpenROAD reports the violations (GRT-0012) but inserts no jumper,
# so the last check_antennas decides.
set antennas [check_antennas]
if {$antennas} {
  repair_antennas -jumper_only
  detailed_route -output_drc $reports/metal_eco_route_drc.rpt -verbose 1
  set violations [drt::detailed_route_num_drvs]
} else {
  puts "metal_eco: no antenna violation after routing, no jumper repair"
}
set antennas [check_antennas -report_file $reports/metal_eco_antennas.rpt]

set differences [compare_instances $block $start_insts]

set unrouted 0
foreach net $changed {
  if {[llength [net_pins $net]] > 1 && [$net getWire] eq "NULL"} {
    puts "metal_eco: [$net getName] has no wire"
    incr unrouted
  }
}

if {$differences || $violations || $antennas || $unrouted} {
  error "metal_eco: $differences instances differ from the start, $violations routing violations,\
    $antennas antenna violations, $unrouted changed nets without wires"
}
write_db $results/6_1_fill.odb
write_sdc -no_timestamp $results/6_1_fill.sdc
