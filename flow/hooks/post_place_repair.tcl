source [file join [file dirname [info script]] channels_release.tcl]
source [file join [file dirname [info script]] checks.tcl]

check_placement -verbose
flow_check_supplies
flow_check_macros

# TIMING REPORTS
set folder [file dirname $::env(SCAN_REPORT)]
with_output_to_variable text {
  report_tns
  report_wns
  report_worst_slack -max
  report_worst_slack -min
  report_checks -path_delay max -group_path_count 20 -format end
}
set file [open [file join $folder place_timing.rpt] w]
puts $file $text
close $file
with_output_to_variable text {
  report_checks -path_delay max -group_path_count 300 -endpoint_path_count 1 -fields {fanout cap slew input_pins} -digits 1
}
set file [open [file join $folder place_paths.rpt] w]
puts $file $text
close $file
