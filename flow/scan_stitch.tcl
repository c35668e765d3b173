# scan stitching by location, after global placement
# Chains 0 to 6 take the clk flops in strips from west to east, so that each chain serves one
# stretch of the lanes. Chain 7 takes the clk_reg flops. Within a chain the flops are visited in
# columns 40 um wide, up one column and down the next.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_chains 7

# the clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_source {net} {
  while {1} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { return "" }
    set input ""
    foreach pin {CLK A} {
      set iterm [$driver findITerm $pin]
      if {$iterm ne "NULL"} { set input $iterm; break }
    }
    if {$input eq "" || [$input getNet] eq "NULL"} { return "" }
    set net [$input getNet]
  }
}

set flops [dict create clk {} clk_reg {}]
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} continue
  set clock [clock_source [[$inst findITerm CLK] getNet]]
  if {![dict exists $flops $clock]} {
    error "scan flop [$inst getName] is clocked from '$clock'"
  }
  dict lappend flops $clock $inst
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Each reset synchronizer's second stage follows its first, so that no chain ends on a first
# stage and the first stage drives nothing but its own second stage.
proc scan_units {insts} {
  set second_stage {}
  foreach inst $insts {
    if {[regexp {^(.*reset_sync)\.held} [$inst getName] -> prefix]} {
      dict set second_stage $prefix $inst
    }
  }
  set units {}
  foreach inst $insts {
    set name [$inst getName]
    if {[regexp {reset_sync\.held} $name]} continue
    if {[regexp {^(.*reset_sync)\.meta} $name -> prefix]} {
      lappend units [list $inst [dict get $second_stage $prefix]]
    } else {
      lappend units [list $inst]
    }
  }
  return $units
}

proc serpentine {units column_width} {
  set keyed {}
  foreach unit $units {
    lassign [centre [lindex $unit 0]] x y
    set column [expr {$x / $column_width}]
    lappend keyed [list $column [expr {$column % 2 ? -$y : $y}] $unit]
  }
  set order {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend order {*}[lindex $entry 2]
  }
  return $order
}

proc stitch {chain insts} {
  set block [ord::get_db_block]
  set buffer_master [[ord::get_db] findMaster sg13g2_buf_4]

  # scan_in is read by nothing in the RTL, so it gets its input buffer here
  set port [$block findBTerm "scan_in\[$chain\]"]
  set net [odb::dbNet_create $block "scan_in${chain}_buffered"]
  set buffer [odb::dbInst_create $block $buffer_master "scan_in${chain}_buffer"]
  [$buffer findITerm A] connect [$port getNet]
  [$buffer findITerm X] connect $net
  set box [$port getBBox]
  $buffer setLocation [$box xMin] [$box yMax]
  $buffer setPlacementStatus PLACED

  foreach inst $insts {
    [$inst findITerm SCD] connect $net
    set net [[$inst findITerm Q] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_chain${chain}_[$inst getName]"]
      [$inst findITerm Q] connect $net
    }
  }

  # scan_out is tied low in the RTL. The tie goes, and a buffer at the last flop drives the port.
  set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  foreach iterm [$port_net getITerms] {
    if {![$iterm isOutputSignal]} {
      error "scan_out\[$chain\] also drives [[$iterm getInst] getName]"
    }
    set driver [$iterm getInst]
    $iterm disconnect
    set driven 0
    foreach other [$driver getITerms] {
      if {[$other isOutputSignal] && [$other getNet] ne "NULL"} { incr driven }
    }
    if {!$driven} { odb::dbInst_destroy $driver }
  }
  set buffer [odb::dbInst_create $block $buffer_master "scan_out${chain}_buffer"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $port_net
  set box [[lindex $insts end] getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  puts "scan chain $chain: [llength $insts] flops"
}

set column_width [expr {40 * $dbu}]
set core_units {}
foreach unit [scan_units [dict get $flops clk]] {
  lappend core_units [list [lindex [centre [lindex $unit 0]] 0] $unit]
}
set core_units [lmap entry [lsort -integer -index 0 $core_units] { lindex $entry 1 }]

set count [llength $core_units]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * $count / $core_chains}]
  set last [expr {($chain + 1) * $count / $core_chains - 1}]
  stitch $chain [serpentine [lrange $core_units $first $last] $column_width]
}
stitch $core_chains [serpentine [scan_units [dict get $flops clk_reg]] $column_width]

global_connect
estimate_parasitics -placement
