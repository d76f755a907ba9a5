# LAYER RESERVE
# The vertical layers keep the platform's quarter. The horizontal layers keep
# back 15% of their tracks for the detours that detailed routing makes around
# vias and pins, which global routing does not count, and M2 keeps 20%, since
# most of the pin access to the cells is made on it.
set_global_routing_layer_adjustment M2 0.20
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4 0.15
set_global_routing_layer_adjustment M5 0.25
set_global_routing_layer_adjustment M6 0.15
set_global_routing_layer_adjustment M7 0.25

# PIN CHANNELS
# Repair at global route legalizes again, so the pin channels stay hard until
# global routing ends.
source [file join [file dirname [info script]] channels_hold.tcl]
