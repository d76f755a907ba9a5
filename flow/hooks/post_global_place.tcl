source [file join [file dirname [info script]] channels_release.tcl]
source [file join [file dirname [info script]] scan_stitch.tcl]
source [file join [file dirname [info script]] checks.tcl]

flow_check_supplies
flow_check_macros
estimate_parasitics -placement
flow_check_setup
