run,date,commit,stage,queue_depth,cells,flops,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,figures,note
s01,2026-12-24,6c5ebe5,synthesis,64,54579,9628,-20,,,,,10820,"wns is the synthesis estimate of the layout at SS, area is cells and macros by Liberty area, cells include the 16 macros",first full synthesis; flops over the chain room of 9600
s02,2026-12-24,6c5ebe5,synthesis,56,50629,9052,-23,,,,,10300,as s01,depth trial
s03,2026-12-24,6c5ebe5,synthesis,55,50330,8980,-24,,,,,10238,as s01,depth trial
s04,2026-12-24,6c5ebe5,synthesis,54,49739,8908,-20,,,,,10160,as s01,depth trial; nearest 50000 cells; chosen
s05,2026-12-24,6c5ebe5,synthesis,52,48771,8764,-24,,,,,10042,as s01,depth trial
p01,2026-12-24,7085580,detailed placement and repair,54,50072,8844,0,0,0.6,,,11450,"cells and flops of its synthesis, wns tns and hold at SS with ideal clocks and placement parasitics after repair (worst setup slack +111.5), area is the placed design area with macros",first placement; check_setup clean after the constraints fix; not routed
c01,2026-12-24,51b743b,clock tree and repair,54,61483,8844,0,0,10.0,,,11814,"cells and area from the DEF: cells, taps, clock and repair buffers and the 16 macros, no fill; wns tns and hold at SS and FF with propagated clocks and placement parasitics after repair (worst setup slack +86.8)",ck_mc latency 252.8 to 268.7 ps and skew 15.9 ps by the tree builder at SS before the SRAMs were hung on it (30.1 ps after); hclk 181.9 to 185.7 ps and 3.8 ps; 2353 hold buffers
r01,2026-12-24,51b743b,global and detailed route,54,62531,8844,0,0,10.0,0,0,11894,"as c01, with global-route parasitics after its repair (worst setup slack +59.9); overflow in tracks of the last congestion table; drc is the router's markers",third attempt; the first overflowed 47 tracks and left 6 markers at the header slices; the second stopped at an overflow of 1; 0 antenna violations
f01,2026-12-24,51b743b,final report and GDS,54,62531,8844,0,0,9.1,0,0,11894,"as c01, with extracted parasitics read for each corner (worst setup slack +66.5)",signoff slack passed 54 of 54; electrical failed port_buffers on 4 ports; clocks stopped unfinished when f02 replaced the layout; ck_mc latency 215 to 289 ps at SS with derates
c02,2026-12-24,51b743b,clock tree and repair,54,61492,8844,0,0,10.0,,,11816,as c01,c01 with a dont_touch buffer on each of 15 ports that had lost theirs; clock figures as c01; 2347 hold buffers
r02,2026-12-24,51b743b,global and detailed route,54,62551,8844,0,0,10.0,0,0,11908,"as r01 (worst setup slack +54.1)",0 antenna violations; 1058 hold buffers at global route
f02,2026-12-24,51b743b,final report and GDS,54,62551,8844,0,0,9.2,0,0,11908,"as f01 (worst setup slack +71.0)",signoff slack 54 of 54 and electrical 19 of 19 passed; clocks unfinished; func SS ck_mc latency 215.2 to 290.8 ps and skew 45.3 ps with derates; port registers within 13.0 ps of the mean; clock slew 46.1 ps at TT; check-clocks fails in shift on a pin without arrival; SLVT 1.1% of cells
m01,2026-12-24,4511540,bench and mutants,54,,,,,,,,,"sign-off bench and mutants checks","all 12 bench runs pass; mutants 24 of 30 (bar 26) and 10 of 20 in control (bar 14) caught; 7 min at -j 8"
