# LAYER RESERVE
# The platform holds back a quarter of every layer. Under the retry lists and
# at the mouths of their pin channels the east-west traffic then overflows M4
# and M6 by a few tracks that detailed routing can use, so the horizontal
# layers above M2 hold back less. M2 holds back a fifth, for the gated
# clock leaves of the entry array, which meet the AHB read data west of the
# first header slice.
set_global_routing_layer_adjustment M2 0.20
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4 0.10
set_global_routing_layer_adjustment M5 0.25
set_global_routing_layer_adjustment M6 0.10
set_global_routing_layer_adjustment M7 0.25

# PIN CHANNELS
# Repair at global route legalizes again, so the pin channels stay hard until
# global routing ends.
source [file join [file dirname [info script]] channels_hold.tcl]
