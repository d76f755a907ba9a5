source [file join [file dirname [info script]] channels_release.tcl]

# REROUTE AFTER THE REPAIRS
# The reroutes after each repair take only the changed nets, and can leave a
# few edges over where the header columns carry the west half's wires on M6.
# If any of their reports is not empty, the whole design is routed again with
# the same settings, and that route's own report is the one judged.
set reports $::env(REPORTS_DIR)
set over {}
foreach report [lsort [glob -nocomplain [file join $reports congestion_post_*.rpt]]] {
  if {[file size $report] > 0} {
    lappend over [file tail $report]
  }
}
if {[llength $over] > 0} {
  puts "Edges over after the repairs in $over: routing the whole design again"
  global_route -congestion_report_file [file join $reports congestion_reroute.rpt] {*}$::env(GLOBAL_ROUTE_ARGS)
  estimate_parasitics -global_routing
  write_guides [file join $::env(RESULTS_DIR) route.guide]
  report_worst_slack -max
  report_worst_slack -min
}
