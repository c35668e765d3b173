# register paths between clk and clk_reg at one corner, and how late or early clk_reg can reach
# its pin against clk
set corner $::env(CORNER)

# sign-off's extracted parasitics only
if {![info exists ::env(SPEF)] || $::env(SPEF) eq ""} {
  puts "crossing report: FAIL, no SPEF given for the $corner corner"
  exit 1
}
if {![file readable $::env(SPEF)]} {
  puts "crossing report: FAIL, SPEF $::env(SPEF) can't be read"
  exit 1
}

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram RM_IHPSG13_2P_256x32_c2_bm_bist
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set liberty [dict create \
  slow [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib $sram_lib/${sram}_slow_1p08V_125C.lib] \
  fast [list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $sram_lib/${sram}_fast_1p32V_m55C.lib]]
foreach file [dict get $liberty $corner] {
  read_liberty $file
}
read_db $::env(DB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)
puts "corner $corner, parasitics $::env(SPEF)"

# worst path of each direction and check
# Paths start at the register clock pins of the launching clock, so that a port path to the same
# endpoint can't hide a register path, and every endpoint keeps its worst path. Output ports are
# dropped afterwards, since the top level times the port paths against its own clocks.
proc worst_path {from to check} {
  global corner
  set starts [all_registers -clock $from -clock_pins]
  if {![llength $starts]} {
    puts "crossing report: FAIL, no register of $from"
    exit 1
  }
  set delay [dict get {setup max hold min} $check]
  set ends [find_timing_paths -from $starts -to [get_clocks $to] -path_delay $delay \
    -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
  set count 0
  set worst ""
  foreach end $ends {
    set endpoint [get_property $end endpoint]
    if {[get_property $endpoint is_port]} continue
    if {[get_name [get_property $end startpoint_clock]] ne $from} continue
    incr count
    if {$worst eq ""} { set worst $end }
  }
  if {$worst eq ""} {
    puts "crossing report: FAIL, no $check path from a $from register to a $to register"
    exit 1
  }
  set slack [get_property $worst slack]
  if {![regexp {^-?[0-9]+(\.[0-9]+)?([eE][-+]?[0-9]+)?$} $slack]} {
    puts "crossing report: FAIL, $check slack of $from to $to reads '$slack'"
    exit 1
  }
  set startpoint [get_full_name [get_property $worst startpoint]]
  set endpoint [get_full_name [get_property $worst endpoint]]
  puts [format "crossing %s %s %s->%s slack %+.3f ns endpoints %d worst %s to %s" \
    $corner $check $from $to $slack $count $startpoint $endpoint]
  return $slack
}

set forward_setup [worst_path clk clk_reg setup]
set forward_hold [worst_path clk clk_reg hold]
set backward_setup [worst_path clk_reg clk setup]
set backward_hold [worst_path clk_reg clk hold]

# tolerated skew of clk_reg against clk at the pins
# A late clk_reg takes its delay from the hold slack of clk to clk_reg and from the setup slack of
# clk_reg to clk, and gives it to the other two. An early one does the opposite.
set late [expr {min($forward_hold, $backward_setup)}]
set early [expr {min($forward_setup, $backward_hold)}]
puts [format "crossing %s tolerated clk_reg late %+.3f ns early %+.3f ns" $corner $late $early]
