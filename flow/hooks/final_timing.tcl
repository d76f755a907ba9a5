# TIMING PER CORNER
# The final report reads the extracted parasitics once, for every corner.
# Each corner reads them again on its own, as sign-off does.
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

set folder $::env(FLOW_REPORTS)
with_output_to_variable text {
  report_tns
  report_wns
  report_worst_slack -max
  report_worst_slack -min
  foreach corner {slow fast} {
    puts "corner $corner"
    report_checks -path_delay max -corner $corner -group_path_count 5 -format end
    report_checks -path_delay min -corner $corner -group_path_count 5 -format end
    report_clock_skew -corner $corner
    report_clock_latency -corner $corner
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}
set file [open [file join $folder final_timing.rpt] w]
puts $file $text
close $file
