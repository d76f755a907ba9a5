source [file join [file dirname [info script]] checks.tcl]

flow_check_supplies
flow_check_macros
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}
flow_check_sdc_matches $::env(FLOW_SDC)
