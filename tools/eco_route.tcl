# MARKERS
# The router counts its violations without routing and keeps them as
# markers of the category DRC.
proc eco_markers {report} {
  detailed_route -check_only -output_drc $report
  set category [[ord::get_db_block] findMarkerCategory DRC]
  if {$category eq "NULL"} {
    error "eco: the router left no DRC markers to count"
  }
  return [$category getMarkerCount]
}

# Markers left after the incremental route are mended by the router's own
# command, which routes only around them.
proc eco_mend {report} {
  puts "eco: finish_route leaves [finish_route] markers"
  return [eco_markers $report]
}

# WIRING
# Opens, dead ends and rings, found in the metal alone.
proc eco_wiring_faults {} {
  return [check_wiring]
}
