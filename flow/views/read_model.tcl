# BLOCK MODEL OF ONE CORNER IN A WRAPPER
read_liberty $::env(VIEWS_READ_LIB)
read_verilog $::env(VIEWS_READ_WRAPPER)
link_design pothole_mcs_wrapper
read_sdc $::env(VIEWS_READ_SDC)
report_units

# PORT TIMING
report_checks -path_delay max -format end -group_path_count 4
report_checks -path_delay min -format end -group_path_count 4
report_checks -path_delay max -through [get_pins u_block/bist_done] -fields {slew cap}
report_checks -path_delay max -to [get_pins u_block/mesh_req_valid]

# ARCS OF THE BLOCK
# One line an arc, with its least and greatest value at the wrapper's
# slews and loads.
set roles {}
set out [open $::env(VIEWS_READ_ARCS) w]
foreach edge [lindex [get_timing_edges -of_objects [get_cells u_block]] 0] {
  set role [$edge role]
  dict incr roles $role
  set values {}
  foreach arc [$edge timing_arcs] {
    foreach value [$edge arc_delay_strings $arc 0 3] { lappend values {*}[split $value :] }
  }
  puts $out [format "%s|%s|%s|%s|%s" [string map {" " _} $role] [[$edge from_pin] port_name] \
    [[$edge to_pin] port_name] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}
close $out
puts "arcs $::env(VIEWS_CORNER): [join [lmap {role count} $roles { format "%s %d" $role $count }] {, }]"

# PORTS WITHOUT AN ARC
set timed {}
foreach edge [lindex [get_timing_edges -of_objects [get_cells u_block]] 0] {
  dict set timed [[$edge to_pin] port_name] 1
}
set untimed [lmap pin [get_pins u_block/*] {
  set name [get_property $pin lib_pin_name]
  expr {[dict exists $timed $name] || [get_property $pin direction] eq "input" && [regexp {^(ck_mc|hclk)$} $name] ? [continue] : $name}
}]
puts "ports without an arc $::env(VIEWS_CORNER): [llength $untimed] ([join $untimed { }])"
