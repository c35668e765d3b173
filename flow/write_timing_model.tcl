# One corner is loaded in each session, because with several loaded the fast model takes the slow
# corner's clock-to-output delays.
foreach lib $::env(CORNER_LIBS) {
  read_liberty $lib
}
read_db $::env(FINAL_DB)
read_spef $::env(CORNER_SPEF)
read_sdc $::env(MODEL_SDC)

report_checks -path_delay max -group_path_count 1 -format end
write_timing_model -library_name rudbeckia_eq_$::env(CORNER) $::env(VIEWS)/rudbeckia_eq_$::env(CORNER).lib
