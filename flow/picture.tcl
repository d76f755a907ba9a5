foreach lef $::env(FLOW_LEFS) {
  read_lef $lef
}
read_def $::env(FLOW_DEF)

# Cells, macros and pin channels only: the supply grid would cover them.
save_image -resolution 0.2 \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Blockages/Placement true} $::env(FLOW_IMAGE)
