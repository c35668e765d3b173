read_db $::env(FINAL_DB)

# abstract and netlists
# The netlists leave out fill, which has no function and no pins.
write_abstract_lef -bloat_occupied_layers $::env(VIEWS)/rudbeckia_eq.lef

set fill {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} {
    lappend fill [[$inst getMaster] getName]
  }
}
set fill [lsort -unique $fill]
if {![llength $fill]} {
  error "no fill cell in $::env(FINAL_DB)"
}
write_verilog -remove_cells $fill $::env(VIEWS)/rudbeckia_eq.v
write_verilog -remove_cells $fill -include_pwr_gnd $::env(VIEWS)/rudbeckia_eq.pg.v
