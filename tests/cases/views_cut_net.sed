# The first A pin of the netlist is moved onto a net of its own
0,/\.A(\([^()]*\))/s//.A(\1_cut)/
