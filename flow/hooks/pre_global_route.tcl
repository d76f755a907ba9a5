# LAYER RESERVE
# The platform holds back a quarter of every layer. Under the retry lists and
# at the mouths of their pin channels the east-west traffic then overflows M4
# and M6 by a few tracks that detailed routing can use, so the horizontal
# layers above M2 hold back less.
set_global_routing_layer_adjustment M2 0.25
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4 0.10
set_global_routing_layer_adjustment M5 0.25
set_global_routing_layer_adjustment M6 0.10
set_global_routing_layer_adjustment M7 0.25
