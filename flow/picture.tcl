foreach lef $::env(FLOW_LEFS) {
  read_lef $lef
}
read_def $::env(FLOW_DEF)

# Cells, macros and pin channels only: the supply grid would cover them. A
# close-up takes an area in microns, leaves the signal wires out and
# highlights the cells whose names match FLOW_IMAGE_CELLS.
set options [list -resolution 0.2]
if {[info exists ::env(FLOW_IMAGE_WIDTH)]} {
  set die [[ord::get_db_block] getDieArea]
  set microns [expr {double([$die dx]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
  set options [list -resolution [expr {$microns / $::env(FLOW_IMAGE_WIDTH)}]]
}
if {[info exists ::env(FLOW_IMAGE_AREA)]} {
  set options [list -resolution 0.02 -area $::env(FLOW_IMAGE_AREA) \
    -display_option {Nets/Signal false} -display_option {Nets/Clock false}]
  foreach pattern $::env(FLOW_IMAGE_CELLS) {
    select -type Inst -name $pattern -highlight 0
  }
}
save_image {*}$options \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Blockages/Placement true} $::env(FLOW_IMAGE)
