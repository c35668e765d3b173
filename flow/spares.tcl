# spare cell groups for metal-only changes
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]

# every flop within this distance (um) of a whole group
# Gates and ties are fixed, but legalization still moves the flop (up to 20.6 um at the first
# detailed placement), so the margin is 25 um.
set spare_radius 150.0
set spare_margin 25.0

# content, one list for each row of a group: role, master
set spare_rows {
  {{flop sg13g2_sdfrbpq_1} {buf sg13g2_buf_4} {delay sg13g2_dlygate4sd3_1}}
  {{mux sg13g2_mux2_2} {aoi sg13g2_a21oi_1} {oai sg13g2_o21ai_1}}
  {{xor sg13g2_xor2_1} {nand sg13g2_nand2_2} {nor sg13g2_nor2_2} {inv0 sg13g2_inv_2} {inv1 sg13g2_inv_2}}
}
set tie_low [$db findMaster sg13g2_tielo]
set tie_high [$db findMaster sg13g2_tiehi]

proc input_pins {master} {
  set pins {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL" || [$mterm getIoType] ne "INPUT"} continue
    lappend pins [$mterm getName]
  }
  return $pins
}

# flop pins that are not tied
set flop_wired {CLK SCD SCE}

# group size
set group_width 0
foreach row $spare_rows {
  set width 0
  foreach entry $row {
    set master [$db findMaster [lindex $entry 1]]
    set ties 0
    foreach pin [input_pins $master] {
      if {[lindex $entry 0] ne "flop" || $pin ni $flop_wired} { incr ties }
    }
    incr width [expr {[$master getWidth] + $ties * [$tie_low getWidth]}]
  }
  set group_width [expr {max($group_width, $width)}]
}
set group_height [expr {[llength $spare_rows] * $row_height}]
set half_x [expr {$group_width / 2.0 / $dbu}]
set half_y [expr {$group_height / 2.0 / $dbu}]

# placeable rectangles: the band between the sram rows over the lanes, and the region east of them
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend srams [$inst getBBox] }
}
if {![llength $srams]} {
  error "spares: no sram found"
}
set core_middle [expr {([$core yMin] + [$core yMax]) / 2}]
set band_bottom [$core yMin]
set band_top [$core yMax]
set sram_east [$core xMin]
foreach box $srams {
  if {[$box yMax] < $core_middle} {
    set band_bottom [expr {max($band_bottom, [$box yMax])}]
  } else {
    set band_top [expr {min($band_top, [$box yMin])}]
  }
  set sram_east [expr {max($sram_east, [$box xMax])}]
}
set rectangles [list \
  [list [$core xMin] $band_bottom $sram_east $band_top] \
  [list $sram_east [$core yMin] [$core xMax] [$core yMax]]]

# Rows are the pitch apart and columns twice the pitch, every other row shifted by the pitch, so
# every point of a rectangle lies within the pitch of a group centre. Centres keep half a group
# inside the rectangle, which costs half a group height along the long edges, and the farthest cell
# of a group lies another half width and half height away.
set pitch_max [expr {$spare_radius - $spare_margin - $half_x - 2 * $half_y}]
proc lattice {rectangles pitch_max half_x half_y dbu} {
  set centres {}
  foreach rectangle $rectangles {
    lassign [lmap value $rectangle { expr {$value / double($dbu)} }] x_low y_low x_high y_high
    set x_low [expr {$x_low + $half_x}]
    set x_high [expr {$x_high - $half_x}]
    set y_low [expr {$y_low + $half_y}]
    set y_high [expr {$y_high - $half_y}]
    if {$x_high < $x_low || $y_high < $y_low} continue
    set intervals [expr {max(1, int(ceil(($y_high - $y_low) / $pitch_max)))}]
    set pitch [expr {($y_high - $y_low) / $intervals}]
    for {set row 0} {$row <= $intervals} {incr row} {
      set y [expr {$y_low + $row * $pitch}]
      set seen {}
      for {set column -1} {1} {incr column} {
        set x [expr {$x_low + ($row % 2) * $pitch + 2 * $column * $pitch}]
        if {$x > $x_high + $pitch} break
        if {$x < $x_low - $pitch} continue
        set x [expr {min(max($x, $x_low), $x_high)}]
        if {[lsearch -exact $seen $x] >= 0} continue
        lappend seen $x
        lappend centres [list $x $y $rectangle]
      }
    }
  }
  return $centres
}

# functional flops, for the clock and scan enable of each group's flop
proc clock_port {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      return $bterm
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { return "" }
    set input ""
    foreach pin {CLK A} {
      set iterm [$driver findITerm $pin]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} { set input $iterm; break }
    }
    if {$input eq ""} { return "" }
    set net [$input getNet]
  }
  return ""
}

set flops {}
set flop_count [dict create]
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} continue
  set port [clock_port [[$inst findITerm CLK] getNet]]
  if {$port eq ""} {
    error "spares: no clock port behind [$inst getName]"
  }
  lassign [$inst getLocation] x y
  lappend flops [list $inst $x $y $port]
  dict incr flop_count [$port getName]
}

# The main clock's lattice covers the whole placeable area. Each other clock gets the same lattice
# over the box of its own flops, kept where one of them is in reach, since a new register must be
# on its neighbours' clock and chain. A centre that would overlap a group already placed moves up
# or down by a group height.
set counts {}
dict for {name count} $flop_count {
  lappend counts [list $name $count]
}
set clocks [lmap pair [lsort -integer -decreasing -index 1 $counts] { lindex $pair 0 }]
set centres {}
foreach centre [lattice $rectangles $pitch_max $half_x $half_y $dbu] {
  lappend centres [concat $centre [lindex $clocks 0]]
}
foreach clock [lrange $clocks 1 end] {
  set box {}
  foreach flop $flops {
    if {[[lindex $flop 3] getName] ne $clock} continue
    lassign $flop inst x y
    if {![llength $box]} { set box [list $x $y $x $y] }
    set box [list [expr {min([lindex $box 0], $x)}] [expr {min([lindex $box 1], $y)}] \
      [expr {max([lindex $box 2], $x)}] [expr {max([lindex $box 3], $y)}]]
  }
  set clipped {}
  foreach rectangle $rectangles {
    set low_x [expr {max([lindex $rectangle 0], [lindex $box 0] - $group_width)}]
    set low_y [expr {max([lindex $rectangle 1], [lindex $box 1] - $group_height)}]
    set high_x [expr {min([lindex $rectangle 2], [lindex $box 2] + $group_width)}]
    set high_y [expr {min([lindex $rectangle 3], [lindex $box 3] + $group_height)}]
    if {$high_x > $low_x && $high_y > $low_y} { lappend clipped [list $low_x $low_y $high_x $high_y] }
  }
  set reach [expr {($pitch_max + $half_x + 2 * $half_y) * $dbu}]
  foreach centre [lattice $clipped $pitch_max $half_x $half_y $dbu] {
    lassign $centre centre_x centre_y rectangle
    set near 0
    foreach flop $flops {
      if {[[lindex $flop 3] getName] ne $clock} continue
      if {abs([lindex $flop 1] - $centre_x * $dbu) + abs([lindex $flop 2] - $centre_y * $dbu) <= $reach} {
        set near 1
        break
      }
    }
    if {!$near} continue
    set clear 0
    foreach step {0 1 -1 2 -2} {
      set y [expr {$centre_y + $step * 2 * $half_y}]
      if {$y < [lindex $rectangle 1] / double($dbu) + $half_y || $y > [lindex $rectangle 3] / double($dbu) - $half_y} continue
      set clear 1
      foreach other $centres {
        if {abs([lindex $other 0] - $centre_x) < 2 * $half_x && abs([lindex $other 1] - $y) < 2 * $half_y} {
          set clear 0
          break
        }
      }
      if {$clear} break
    }
    if {!$clear} {
      puts "spares: no room for a $clock group near ($centre_x, $centre_y)"
      continue
    }
    lappend centres [list $centre_x $y $rectangle $clock]
  }
}

set ::spare_row_orient [dict create]
foreach row [$block getRows] {
  dict set ::spare_row_orient [lindex [$row getOrigin] 1] [$row getOrient]
}

proc place_cell {inst x y {status FIRM}} {
  if {[dict exists $::spare_row_orient $y]} {
    $inst setOrient [dict get $::spare_row_orient $y]
  }
  $inst setLocation $x $y
  $inst setPlacementStatus $status
}

# nearest grid point, kept between low and high
proc on_grid {value origin step low high} {
  set first [expr {$origin + int(ceil(($low - $origin) / double($step))) * $step}]
  set last [expr {$origin + int(floor(($high - $origin) / double($step))) * $step}]
  set value [expr {$origin + int(round(($value - $origin) / double($step))) * $step}]
  return [expr {min(max($value, $first), $last)}]
}

# each input on a tie cell and a net of its own, so that a change can cut it free alone
proc tie_input {block inst pin master prefix x y} {
  set tie [odb::dbInst_create $block $master "${prefix}_tie_$pin"]
  set net [odb::dbNet_create $block "${prefix}_$pin"]
  [$tie findITerm [expr {[$master getName] eq "sg13g2_tiehi" ? "L_HI" : "L_LO"}]] connect $net
  [$inst findITerm $pin] connect $net
  place_cell $tie $x $y
  return [$master getWidth]
}

# Gates and ties are fixed from the start, so that no legalization moves them, and a group that
# a row does not cover whole (at a macro's halo) moves to the nearest place that one does.
set ::spare_row_spans [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend ::spare_row_spans [$box yMin] [list [$box xMin] [$box xMax]]
}
set ::spare_taken {}
proc group_fits {x y width height row_height} {
  for {set row_y $y} {$row_y < $y + $height} {incr row_y $row_height} {
    if {![dict exists $::spare_row_spans $row_y]} { return 0 }
    set covered 0
    foreach span [dict get $::spare_row_spans $row_y] {
      if {[lindex $span 0] <= $x && $x + $width <= [lindex $span 1]} { set covered 1 }
    }
    if {!$covered} { return 0 }
  }
  foreach box $::spare_taken {
    lassign $box x_low y_low
    if {abs($x - $x_low) < $width && abs($y - $y_low) < $height} { return 0 }
  }
  return 1
}
set offsets {}
for {set row -4} {$row <= 4} {incr row} {
  for {set column -40} {$column <= 40} {incr column} {
    lappend offsets [list [expr {abs($column * 4 * $site_width) + abs($row * $row_height)}] \
      [expr {$column * 4 * $site_width}] [expr {$row * $row_height}]]
  }
}
set offsets [lsort -integer -index 0 $offsets]

# groups
set group 0
set cells 0
set area 0
foreach centre $centres {
  lassign $centre centre_x centre_y rectangle clock
  set prefix [format "spare_%03d" $group]
  set x_origin [on_grid [expr {$centre_x * $dbu - $group_width / 2.0}] [$core xMin] $site_width \
    [lindex $rectangle 0] [expr {[lindex $rectangle 2] - $group_width}]]
  set y_origin [on_grid [expr {$centre_y * $dbu - $group_height / 2.0}] [$core yMin] $row_height \
    [lindex $rectangle 1] [expr {[lindex $rectangle 3] - $group_height}]]
  set fitted 0
  foreach offset $offsets {
    lassign $offset shift x_shift y_shift
    if {[group_fits [expr {$x_origin + $x_shift}] [expr {$y_origin + $y_shift}] $group_width $group_height \
      $row_height]} {
      set x_origin [expr {$x_origin + $x_shift}]
      set y_origin [expr {$y_origin + $y_shift}]
      set fitted 1
      break
    }
  }
  if {!$fitted} {
    error "spares: no free rows for $prefix near ($centre_x, $centre_y)"
  }
  lappend ::spare_taken [list $x_origin $y_origin]

  set nearest ""
  set best 0
  foreach flop $flops {
    if {[[lindex $flop 3] getName] ne $clock} continue
    set distance [expr {abs([lindex $flop 1] - $centre_x * $dbu) + abs([lindex $flop 2] - $centre_y * $dbu)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest [lindex $flop 0]
      set best $distance
    }
  }

  set y $y_origin
  foreach row $spare_rows {
    set x $x_origin
    foreach entry $row {
      lassign $entry role master_name
      set master [$db findMaster $master_name]
      set inst [odb::dbInst_create $block $master "${prefix}_$role"]
      place_cell $inst $x $y [expr {$role eq "flop" ? "PLACED" : "FIRM"}]
      incr x [$master getWidth]
      incr cells
      set area [expr {$area + [$master getWidth] * [$master getHeight]}]
      foreach pin [input_pins $master] {
        if {$role eq "flop" && $pin in $flop_wired} continue
        set tie_master [expr {$role eq "flop" && $pin eq "RESET_B" ? $tie_high : $tie_low}]
        incr x [tie_input $block $inst $pin $tie_master "${prefix}_$role" $x $y]
        incr cells
        set area [expr {$area + [$tie_master getWidth] * [$tie_master getHeight]}]
      }
      if {$role eq "flop"} {
        # The flop takes the group's clock port and the scan enable of the nearest flop on that
        # clock, so it is a sink of that clock's tree and the stitch puts it on that clock's chains.
        [$inst findITerm CLK] connect [[$block findBTerm $clock] getNet]
        [$inst findITerm SCE] connect [[$nearest findITerm SCE] getNet]
      }
    }
    incr y $row_height
  }
  incr group
}

# Gates and ties are dont_touch so that repair never takes them, and the flop is left free, since
# the tree builder stops on a dont_touch sink (ODB-0370). global_connect skips dont_touch cells, so
# the supplies are joined first.
global_connect
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && ![string match spare_*_flop [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
set per_clock {}
foreach clock $clocks {
  lappend per_clock "[llength [lsearch -all -index 3 $centres $clock]] on $clock"
}
puts [format "spares: %d groups (%s), %d cells, %.0f um2, %.2f x %.2f um a group, pitch at most %.1f um" \
  $group [join $per_clock ", "] $cells [expr {$area / double($dbu) / $dbu}] \
  [expr {$group_width / double($dbu)}] [expr {$group_height / double($dbu)}] $pitch_max]
