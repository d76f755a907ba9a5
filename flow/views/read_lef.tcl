# ABSTRACT LINKED IN A WRAPPER
read_lef $::env(VIEWS_READ_TECH_LEF)
read_lef $::env(VIEWS_READ_LEF)
foreach lib $::env(VIEWS_READ_LIBS) { read_liberty $lib }
read_verilog $::env(VIEWS_READ_WRAPPER)
link_design pothole_mcs_wrapper

set master [[ord::get_db] findMaster pothole_mcs]
if {$master eq "NULL"} { error "no pothole_mcs in $::env(VIEWS_READ_LEF)" }
set micron [[ord::get_db_tech] getDbUnitsPerMicron]
puts [format "abstract: %s %s, %.3f x %.3f um, %d pins" [$master getName] [$master getType] \
  [expr {[$master getWidth] / double($micron)}] [expr {[$master getHeight] / double($micron)}] [llength [$master getMTerms]]]

# PINS AGAINST EACH MODEL
set signals {}
foreach term [$master getMTerms] {
  if {[$term getSigType] ni {POWER GROUND}} { lappend signals [$term getName] }
}
set layers {}
foreach term [$master getMTerms] {
  foreach pin [$term getMPins] {
    foreach box [$pin getGeometry] { dict incr layers [[$box getTechLayer] getName] }
  }
}
puts "pin shapes by layer: $layers"
foreach lib [get_libs *] {
  set ports [lmap port [get_lib_pins [get_name $lib]/pothole_mcs/*] { get_name $port }]
  set missing [lmap name $signals { expr {$name in $ports ? [continue] : $name} }]
  set extra [lmap name $ports { expr {$name in $signals ? [continue] : $name} }]
  puts "[get_name $lib]: [llength $ports] model pins, [llength $missing] LEF pins missing, [llength $extra] model pins not in the LEF"
  if {[llength $missing] || [llength $extra]} {
    error "[get_name $lib] and the abstract differ: [lrange [concat $missing $extra] 0 5]"
  }
}

# CONNECTED INSTANCE
set inst [[ord::get_db_block] findInst u_block]
set open [lmap term [$inst getITerms] {
  expr {[$term getNet] ne "NULL" || [[$term getMTerm] getSigType] in {POWER GROUND} ? [continue] : [[$term getMTerm] getName]}
}]
puts "u_block: [llength [$inst getITerms]] pins, [llength $open] signal pins unconnected"
if {[llength $open]} { error "signal pins of u_block left open: [lrange $open 0 5]" }
