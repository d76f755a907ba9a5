# PARASITICS OF ONE CORNER ON THE FINAL NETLIST
foreach lib $::env(VIEWS_READ_LIBS) { read_liberty $lib }
read_verilog $::env(VIEWS_READ_NETLIST)
link_design pothole_mcs
read_spef $::env(VIEWS_READ_SPEF)

sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set counts [regexp -all -inline {Found (\d+) (partially )?unannotated drivers} $annotation]
if {[llength $counts] != 6} { error "unparsed parasitic annotation report" }
lassign $counts - unannotated - - partial -
puts "unannotated drivers: $unannotated, partially unannotated: $partial"
if {$partial != 0} { error "SPEF $::env(VIEWS_READ_SPEF): $partial drivers partially annotated" }

# DRIVERS WITHOUT A LOAD
# A net of its driver alone has no wire, and the extraction writes nothing
# for it. Every other unannotated driver fails the read.
set section [lindex [split [string map {"Found 0 partially" "\x01"} $annotation] \x01] 0]
set names [lrange [split [string trim [lindex [split $section .] end]]] 0 end]
set unloaded {ports 0 cells 0}
set loaded {}
foreach name [lsearch -all -inline -not $names {}] {
  set net [expr {[string first / $name] < 0 ? [get_nets $name] : [get_nets -quiet -of_objects [get_pins $name]]}]
  # An output pin left unconnected has no net at all.
  if {$net eq "" || $net eq "NULL"} {
    dict incr unloaded cells
    continue
  }
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  set outputs [get_ports -quiet -of_objects $net -filter "direction == output"]
  if {[llength $loads] || [llength $outputs]} {
    lappend loaded $name
  } else {
    dict incr unloaded [expr {[string first / $name] < 0 ? "ports" : "cells"}]
  }
}
puts "unannotated drivers without a load: [dict get $unloaded ports] input ports, [dict get $unloaded cells] cell outputs"
if {[dict get $unloaded ports] + [dict get $unloaded cells] + [llength $loaded] != $unannotated} {
  error "listed [llength $names] unannotated drivers of $unannotated"
}
if {[llength $loaded]} {
  error "SPEF $::env(VIEWS_READ_SPEF): [llength $loaded] unannotated drivers have loads, such as [lrange $loaded 0 4]"
}
