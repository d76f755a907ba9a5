# Takes the reset term out of the gate of the open-bank flags.
s/^\( *\.enable *\)(evt_valid || !rst_n),$/\1(evt_valid),/
