# The mesh port's ready takes bist_mode straight from the pin.
s/^\( *\.bist_mode_synced *\)(bist_mode_synced),$/\1(bist_mode),/
