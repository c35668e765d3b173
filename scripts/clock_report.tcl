# clock tree figures at one corner: insertion delay and skew of each clock at its registers,
# the sram clock pins against the core clock, and the offset between clk and clk_reg
set corner $::env(CORNER)

# sign-off's extracted parasitics only
# Placement estimates put clk's mean about 0.25 ns later than extraction does, which is more
# than the offset limit below, so a missing SPEF fails the report.
if {![info exists ::env(SPEF)] || $::env(SPEF) eq ""} {
  puts "clock report: FAIL, no SPEF given for the $corner corner"
  exit 1
}
if {![file readable $::env(SPEF)]} {
  puts "clock report: FAIL, SPEF $::env(SPEF) can't be read"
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
report_worst_slack -max

proc latency {pin} {
  set vertex [lindex [$pin vertices] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
  if {$path eq "NULL"} { return "" }
  return [expr {[$path arrival] * 1e9}]
}

# registers of each clock, srams apart
set failures {}
set sram_pins {}
foreach clock {clk clk_reg} {
  set times {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set cell [get_property [$pin instance] ref_name]
    if {$cell eq $sram} {
      if {$clock eq "clk"} { lappend sram_pins $pin }
      continue
    }
    set time [latency $pin]
    if {$time eq ""} {
      lappend failures "[get_full_name $pin] has no clock arrival"
      continue
    }
    lappend times $time
  }
  if {![llength $times]} {
    error "no register of $clock has a clock arrival"
  }
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set sorted [lsort -real $times]
  set count [llength $sorted]
  set low [lindex $sorted [expr {$count / 100}]]
  set high [lindex $sorted [expr {$count - 1 - $count / 100}]]
  dict set means $clock $mean
  puts [format "%-8s registers %6d  insertion min %.3f mean %.3f max %.3f ns  skew %.3f ns (%.3f ns between the 1st and 99th percentiles)" \
    $clock $count [lindex $sorted 0] $mean [lindex $sorted end] \
    [expr {[lindex $sorted end] - [lindex $sorted 0]}] [expr {$high - $low}]]
}

set offset [expr {[dict get $means clk_reg] - [dict get $means clk]}]
puts [format "clk_reg mean minus clk mean: %+.3f ns (limit 0.200)" $offset]
if {abs($offset) > 0.2} {
  lappend failures [format "clk_reg and clk means differ by %.3f ns" $offset]
}

# sram clock pins
# The lead of about 0.5 ns is planned at the slow corner, where it covers the macros' input hold.
# At the fast corner every delay is about half as long, and the lead is only reported.
foreach pin $sram_pins {
  set lead [expr {[dict get $means clk] - [latency $pin]}]
  puts [format "  %-45s ahead of the clk mean by %.3f ns" [get_full_name $pin] $lead]
  if {$corner eq "slow" && ($lead < 0.3 || $lead > 0.8)} {
    lappend failures [format "%s is %.3f ns ahead of the clk mean, outside 0.3 to 0.8 ns" [get_full_name $pin] $lead]
  }
}

if {[llength $failures]} {
  puts "clock report: FAIL"
  puts [join $failures "\n"]
  exit 1
}
puts "clock report: PASS"
