# Turns the first retry list that faces east (FN) to face west (N), so its
# pins point away from the centre and out of their channel.
0,/\(fakeram7_256x32 + [A-Z]* ( [0-9]* [0-9]* )\) FN ;/s//\1 N ;/
