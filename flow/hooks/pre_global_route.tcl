# LAYER RESERVE
# The platform holds back a quarter of every layer. Under the retry lists and
# at the mouths of their pin channels the east-west traffic then overflows M4
# and M6 by a few tracks that detailed routing can use, so the horizontal
# layers above M2 hold back less. With the channels hard during the repair
# at global route, the repaired logic crowds the channel mouths, and M4
# holds back a twentieth. Over the macros M6 is the only horizontal layer,
# and it holds back nothing. M2 holds back a tenth, for the gated clock
# leaves of the entry array, which meet the AHB read data west of the first
# header slice, and the wires that turn into the channels.
set_global_routing_layer_adjustment M2 0.10
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4 0.05
set_global_routing_layer_adjustment M5 0.25
set_global_routing_layer_adjustment M6 0.00
set_global_routing_layer_adjustment M7 0.25

# PIN CHANNELS
# Repair at global route legalizes again, so the pin channels stay hard until
# global routing ends.
source [file join [file dirname [info script]] channels_hold.tcl]
