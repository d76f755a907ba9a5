source [file join [file dirname [info script]] channels_release.tcl]

# LEAKAGE
# The repairs swap cells to SLVT on the way and leave them there once their
# paths have slack again, and an SLVT cell leaks about seven times as much as
# its LVT twin, which has the same footprint. Each SLVT cell whose worst setup
# slack is over 40 ps goes back to LVT, and comes back to SLVT if that leaves
# less than 40 ps; the post-route ECO aims at 25 ps.
set reports $::env(REPORTS_DIR)
set leakage_margin 40
set kept 0
set swapped 0
foreach cell [get_cells -filter "ref_name =~ *_ASAP7_75t_SL"] {
  set slvt [get_property $cell ref_name]
  set outputs [get_pins -of_objects $cell -filter "direction == output"]
  set slack [tcl::mathfunc::min {*}[lmap pin $outputs { get_property $pin slack_max }]]
  if {$slack <= $leakage_margin} {
    incr kept
    continue
  }
  replace_cell $cell [string map {_ASAP7_75t_SL _ASAP7_75t_L} $slvt]
  set slack [tcl::mathfunc::min {*}[lmap pin $outputs { get_property $pin slack_max }]]
  if {$slack < $leakage_margin} {
    replace_cell $cell $slvt
    incr kept
  } else {
    incr swapped
  }
}
puts "Leakage: $swapped SLVT cells back to LVT, $kept kept"
report_worst_slack -max
report_worst_slack -min

# REROUTE AFTER THE REPAIRS
# The reroutes after each repair take only the changed nets, and can leave a
# few edges over where the header columns carry the west half's wires on M6.
# If any of their reports is not empty, the whole design is routed again with
# the same settings, and that route's own report is the one judged.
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
