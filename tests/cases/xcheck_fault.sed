# Drops the reset of the command valid register, which holds its own value
# until a command lands, so it stays unknown on an idle port.
0,/^\( *\)seq_cmd_valid <= 1'b0;$/{//d;}
