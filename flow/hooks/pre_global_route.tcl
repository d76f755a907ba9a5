# LAYER RESERVE
# The vertical layers keep the platform's quarter. The horizontal layers keep
# back 15% of their tracks for the detours that detailed routing makes around
# vias and pins, which global routing does not count, and M2 keeps 20%, since
# most of the pin access to the cells is made on it. M6 has no cell pins and
# is the only horizontal layer over the header columns, where the west half's
# wires cross to the centre, so it keeps 10%: at 15% the gcells along the west
# edge of a column came out one track over.
set_global_routing_layer_adjustment M2 0.20
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4 0.15
set_global_routing_layer_adjustment M5 0.25
set_global_routing_layer_adjustment M6 0.10
set_global_routing_layer_adjustment M7 0.25

# PIN CHANNELS
# Repair at global route legalizes again, so the pin channels stay hard until
# global routing ends.
source [file join [file dirname [info script]] channels_hold.tcl]
