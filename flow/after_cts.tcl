# clock arrivals and port budgets after the tree, then timing repair
set ::clock_tree_built 1
source /opt/signoff/sdc.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clk_mean [mean_clock_arrival clk slow]

# clock arrival of clk at a pin, at the slow corner, and the buffered nets above a clock pin
proc clock_arrival_at {pin_name} {
  set vertex [lindex [[get_pins $pin_name] vertices] 0]
  set arrivals [::clock_arrival::at_vertex $vertex rise]
  if {![dict exists $arrivals clk]} {
    return ""
  }
  return [expr {[dict get [dict get $arrivals clk] slow] * 1e9}]
}

proc branch_nets {iterm} {
  set nets {}
  set net [$iterm getNet]
  while {1} {
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { set driver $other }
    }
    if {$driver eq ""} break
    set inst [$driver getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} break
    lappend nets [list $net "[$inst getName]/X"]
    set net [[$inst findITerm A] getNet]
  }
  return $nets
}

# clock gates on the register tree, with their branches to the registers' mean
# The tree builder hangs the clock gates on the SRAMs' tree, which shares only the clock port with
# the register tree. A path from a register into a gated branch then has no common clock path to
# credit, and the 5% derates count against the whole insertion delay at both ends: the DFE's tap
# updates lost 0.24 ns so at sign-off (run 17, reconvergence credit 0). Each gate therefore moves
# onto the register tree, on the branch of the ungated register nearest to it, at the deepest
# buffer output that leaves its own branch room to reach its target. A buffer that the move leaves
# without load goes. The tree builder also balances gated branches coarsely (0.1 to 0.3 ns early,
# run 14), so buffers ahead of each gate's clock pin then bring its registers to their target.
proc gated_leaves {net} {
  set pins {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        set output [[$inst findITerm X] getNet]
        if {$output ne "NULL"} { lappend nets $output }
      } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
        lappend pins "[$inst getName]/CLK"
      }
    }
  }
  return $pins
}

proc mean_arrival {pins} {
  sta::worst_slack_cmd max
  set sum 0.0
  set count 0
  foreach pin $pins {
    set arrival [clock_arrival_at $pin]
    if {$arrival eq ""} continue
    set sum [expr {$sum + $arrival}]
    incr count
  }
  if {$count == 0} { return "" }
  return [expr {$sum / $count}]
}

proc net_loads {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { incr loads }
  }
  return $loads
}

# Each gate's registers are brought to the mean of the other registers of the same unit (the name
# up to its first dot), since moving the gates loads the unit's branches of the tree and moves all
# its registers a little.
proc unit_of {name} {
  return [lindex [split $name .] 0]
}

proc unit_reference {unit gated} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[unit_of $name] ne $unit} continue
    if {![string match sg13g2_*df* [[$inst getMaster] getName]]} continue
    if {[dict exists $gated $name]} continue
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    if {[clock_arrival_at "$name/CLK"] eq ""} continue
    lappend pins "$name/CLK"
  }
  set mean [mean_arrival $pins]
  if {$mean eq ""} {
    error "unit $unit has no free register of clk to count from"
  }
  return $mean
}

set gates {}
set gated {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
  set leaves [gated_leaves [[$inst findITerm GCLK] getNet]]
  lappend gates $inst $leaves
  foreach pin $leaves { dict set gated [file dirname $pin] 1 }
}

# ungated registers on a buffered clock net, with their places
set free_registers {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_*df* [[$inst getMaster] getName]]} continue
  if {[dict exists $gated [$inst getName]]} continue
  set iterm [$inst findITerm CLK]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
  lassign [$inst getLocation] x y
  lappend free_registers [list $iterm $x $y]
}

set gate_index 0
foreach {inst leaves} $gates {
  set mean [mean_arrival $leaves]
  if {$mean eq ""} continue
  set name [$inst getName]
  set target $clk_mean
  set clock_iterm [$inst findITerm CLK]
  set insertion [expr {$mean - [clock_arrival_at "$name/CLK"]}]
  lassign [$inst getLocation] gate_x gate_y

  # the nearest register of clk (a register of clk_reg has no arrival of clk)
  set ranked {}
  foreach entry $free_registers {
    lassign $entry iterm x y
    lappend ranked [list [expr {abs($x - $gate_x) + abs($y - $gate_y)}] $iterm]
  }
  set nearest ""
  foreach entry [lsort -real -index 0 $ranked] {
    set iterm [lindex $entry 1]
    if {[clock_arrival_at "[[$iterm getInst] getName]/CLK"] ne ""} {
      set nearest $iterm
      break
    }
  }
  # Candidates run from the leaf up. The wire to the gate and the added load can make the branch
  # later than its insertion before the move suggests, so a candidate that leaves the registers
  # more than 0.05 ns past the target gives way to the next one up.
  set candidates {}
  if {$nearest ne ""} {
    foreach entry [branch_nets $nearest] {
      lassign $entry net driver
      set arrival [clock_arrival_at $driver]
      if {$arrival eq ""} continue
      if {$arrival + $insertion <= $target && [net_loads $net] < 8} {
        lappend candidates $net
      }
    }
  }
  set old_net [$clock_iterm getNet]
  set chosen ""
  foreach net $candidates {
    $clock_iterm disconnect
    $clock_iterm connect $net
    estimate_parasitics -placement
    set mean [mean_arrival $leaves]
    set chosen $net
    if {$mean <= $target + 0.05} break
  }
  if {$chosen ne ""} {
    set removed 0
    while {[net_loads $old_net] == 0} {
      set driver ""
      foreach other [$old_net getITerms] {
        if {[$other isOutputSignal]} { set driver [$other getInst] }
      }
      if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} break
      set input_net [[$driver findITerm A] getNet]
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $old_net
      incr removed
      set old_net $input_net
    }
    estimate_parasitics -placement
    puts [format "%s: moved to %s on the register tree, %d buffers left without load removed" \
      $name [$chosen getName] $removed]
    set mean [mean_arrival $leaves]
  } else {
    puts "$name: no net of the register tree leaves room, the gate stays on its tree"
  }

  set target [unit_reference [unit_of $name] $gated]
  set start $mean
  set added 0
  set step 0.1
  while {$target - $mean > $step / 2.0 && $added < 8} {
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [get_pins "$name/CLK"] \
      -location [list [expr {$gate_x / double($dbu) - 5.0 * ($added + 1)}] [expr {$gate_y / double($dbu)}]] \
      -buffer_name gate_delay_${gate_index}_$added -net_name gate_delayed_${gate_index}_$added
    incr added
    estimate_parasitics -placement
    set previous $mean
    set mean [mean_arrival $leaves]
    set step [expr {$mean - $previous}]
  }
  puts [format "%s: %d registers, mean %.3f ns, %.3f ns after %d buffers, target %.3f ns" $name \
    [llength $leaves] $start $mean $added $target]
  incr gate_index
}

# the registers' mean, for the register clock and the SRAMs
set clk_mean [mean_clock_arrival clk slow]

# clk_reg to clk's insertion delay
# The register clock's small tree arrives far earlier than clk's. Buffers at its root add the
# difference, so that transfers between the two clocks see the same edge. Buffers track both
# corners alike, where a delay cell would not.
set root_pin [$block findBTerm clk_reg]
set root_box [$root_pin getBBox]
set root_x [expr {[$root_box xMin] / double($dbu)}]
set root_y [expr {[$root_box yMax] / double($dbu) + 10.0}]

# Placement parasitics overstate the long wires of clk's tree. After extraction its mean was
# 0.26 ns earlier at the slow corner while the short clk_reg root moved by 0.01 ns (run 09), so
# both targets below allow for that.
set extraction_offset 0.25
set reg_mean [mean_clock_arrival clk_reg slow]
puts [format "mean arrival before balancing: clk %.3f ns, clk_reg %.3f ns" $clk_mean $reg_mean]

set added 0
set step 0.0
while {$clk_mean - $extraction_offset - $reg_mean > $step / 2.0 && $added < 40} {
  set root_net [$root_pin getNet]
  insert_buffer -buffer_cell sg13g2_buf_8 -net [$root_net getName] \
    -location [list [expr {$root_x + 6.0 * $added}] $root_y] \
    -buffer_name clk_reg_delay_$added -net_name clk_reg_delayed
  incr added
  estimate_parasitics -placement
  set previous $reg_mean
  set reg_mean [mean_clock_arrival clk_reg slow]
  set step [expr {$reg_mean - $previous}]
}
puts [format "mean arrival after %d root buffers: clk %.3f ns, clk_reg %.3f ns" $added $clk_mean $reg_mean]
puts [format "fast corner: clk %.3f ns, clk_reg %.3f ns" \
  [mean_clock_arrival clk fast] [mean_clock_arrival clk_reg fast]]

# sram clock pins ahead of the register leaves
# Each sram clock pin moves up its branch of the tree, through buffers only, to the net whose
# arrival is nearest 0.5 ns before the registers' mean. This gives the read path its room and
# covers most of the macros' input hold. A net already at the fanout limit is passed over.
# all choices are made on the tree as built, and the pins move afterwards
sta::worst_slack_cmd max
set sram_target [expr {$clk_mean - 0.5 - $extraction_offset}]
set moves {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin {A_CLK B_CLK} {
    set iterm [$inst findITerm $pin]
    set best ""
    set best_error 1e9
    foreach entry [branch_nets $iterm] {
      lassign $entry net driver
      set arrival [clock_arrival_at $driver]
      if {$arrival eq ""} continue
      set error [expr {abs($arrival + 0.05 - $sram_target)}]
      set loads [expr {[llength [$net getITerms]] - 1}]
      if {$error < $best_error && ($net eq [$iterm getNet] || $loads < 8)} {
        set best $net
        set best_error $error
      }
    }
    if {$best ne "" && $best ne [$iterm getNet]} {
      lappend moves $iterm $best
    }
  }
}
foreach {iterm net} $moves {
  $iterm disconnect
  $iterm connect $net
}
estimate_parasitics -placement
sta::worst_slack_cmd max
puts [format "sram clock arrivals at the slow corner, registers' mean %.3f ns:" $clk_mean]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin {A_CLK B_CLK} {
    puts "  [$inst getName]/$pin [clock_arrival_at "[$inst getName]/$pin"] ns"
  }
}

# port budgets follow the tree
read_sdc $::env(PROJECT_SDC)
estimate_parasitics -placement
# Extraction read setup 0.14 ns worse than placement parasitics after the tree (run 14), so
# setup repair keeps that margin.
set ::env(SETUP_SLACK_MARGIN) 0.15
set ::env(HOLD_SLACK_MARGIN) 0.1
repair_timing_helper -setup

source [file join [file dirname [info script]] rebuffer_chains.tcl]
if {[remove_rebuffer_chains] > 0} {
  estimate_parasitics -placement
  repair_timing_helper -setup -sequence "unbuffer,sizeup,swap"
}

repair_timing_helper -hold
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
