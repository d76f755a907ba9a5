# TIMING MODEL OF ONE CORNER
# One corner a session, because with several loaded every model takes the
# slow clock-to-output.
foreach lib $::env(VIEWS_LIBS) { read_liberty $lib }
read_db $::env(VIEWS_ODB)
read_spef $::env(VIEWS_SPEF)
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]

report_checks -path_delay max -format end -group_path_count 3
report_checks -path_delay min -format end -group_path_count 3

write_timing_model -library_name pothole_mcs_$::env(VIEWS_CORNER) -cell_name pothole_mcs $::env(VIEWS_LIB)
