source [file join [file dirname [info script]] geometry.tcl]

# supply nets
# The sram array supply VDDARRAY! joins VDD, as the block has a single supply.
add_global_connection -net VDD -power -pin_pattern {^VDD$}
add_global_connection -net VDD -power -pin_pattern {^VDD!$}
add_global_connection -net VDD -power -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -ground -pin_pattern {^VSS$}
add_global_connection -net VSS -ground -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -power VDD -ground VSS

# cell rails and topmetal1 stripes, which are the block's supply pins
define_pdn_grid -name core_grid -voltage_domains Core -pins TopMetal1
add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core_grid -layer TopMetal1 -width 2.2 -spacing 4.0 -pitch 50.4 -offset 12.0 \
  -extend_to_boundary
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}

# sram rows
# The supply pins of the macros run north-south on Metal4. VDD! fills the third of a bank nearest
# its pin edge and VDDARRAY! the rest, with their ends 47.0 and 53.4 um from that edge. Metal5
# straps every 20 um cross both parts, and the offset keeps every VDD strap clear of those ends
# in both orientations, where a strap would touch a pin without room for a via.
define_pdn_grid -name sram_grid -macro -cells [$sram_master getName] -voltage_domains Core \
  -halo {0 0 0 0}
add_pdn_stripe -grid sram_grid -layer Metal5 -width 3.0 -spacing 5.0 -pitch 20.0 -offset 5.3 \
  -starts_with POWER
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}
