run,date,commit,stage,queue_depth,cells,flops,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,note
s01,2026-12-24,6c5ebe5,synthesis,64,54579,9628,-20,,,,,10820,first full synthesis; layout estimate of slack; flops over chain room
s02,2026-12-24,6c5ebe5,synthesis,56,50629,9052,-36,,,,,10300,depth trial
s03,2026-12-24,6c5ebe5,synthesis,55,50330,8980,-97,,,,,10238,depth trial
s04,2026-12-24,6c5ebe5,synthesis,54,49739,8908,,,,,,,depth trial; nearest 50000
s05,2026-12-24,6c5ebe5,synthesis,52,48771,8764,-88,,,,,10042,depth trial
