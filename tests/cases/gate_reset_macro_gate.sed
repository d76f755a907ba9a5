# Keeps the macro clock gate of the 256x32 wrapper open in every cycle.
s/^\( *\.enable *\)(macro_ce || !rst_n),$/\1(1'b1),/
