run,date,commit,stage,queue_depth,cells,flops,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,figures,note
s01,2026-12-24,6c5ebe5,synthesis,64,54579,9628,-20,,,,,10820,"wns is the synthesis estimate of the layout at SS, area is cells and macros by Liberty area, cells include the 16 macros",first full synthesis; flops over the chain room of 9600
s02,2026-12-24,6c5ebe5,synthesis,56,50629,9052,-23,,,,,10300,as s01,depth trial
s03,2026-12-24,6c5ebe5,synthesis,55,50330,8980,-24,,,,,10238,as s01,depth trial
s04,2026-12-24,6c5ebe5,synthesis,54,49739,8908,-20,,,,,10160,as s01,depth trial; nearest 50000 cells; chosen
s05,2026-12-24,6c5ebe5,synthesis,52,48771,8764,-24,,,,,10042,as s01,depth trial
p01,2026-12-24,7085580,detailed placement and repair,54,50072,8844,0,0,0.6,,,11450,"cells and flops of its synthesis, wns tns and hold at SS with ideal clocks and placement parasitics after repair (worst setup slack +111.5), area is the placed design area with macros",first placement; check_setup clean after the constraints fix; not routed
