# Takes the reset term out of the gate of the ck_mc configuration copies.
s/^\( *\.enable *\)(cfg_capture || !rst_n),$/\1(cfg_capture),/
