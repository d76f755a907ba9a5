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
s06,2026-12-24,065b09a,synthesis,54,50628,9152,-24,,,,,10220,as s01,the current RTL; hresetn into the configuration crossing is the latest path
f03,2026-12-24,065b09a,global route,54,,9152,,,,1,,,overflow in tracks of the last congestion table,stopped before detailed routing: one M2 edge at (61.6 22.8) where the entry array's gated clock leaves meet the AHB read data
f04,2026-12-24,16cc17c,final report and GDS,54,58257,9152,0,0,4.7,0,0,11729,"cells from sign-off without fill; wns tns and hold from the flow's final report (worst setup slack +42.4); area is cells and macros",M2 reserve 0.20; whole run w01 on it
w01,2026-12-24,16cc17c,whole sign-off,54,58257,9152,0,0,6.5,0,0,11729,"sign-off figures: worst setup +62.9 ps, hold +6.5 ps; drc is the deck's violations","19 checks passed; the final netlist could not be read (a buffer and its net had one name), power and IR did not find the workload run, crossings not run"
s07,2026-12-24,b5da0d2,synthesis,54,50673,9152,-24,,,,,10229,as s01,reset bypass written as two named terms that synthesis keeps
f05,2026-12-24,b5da0d2,final report and GDS,54,,9152,0,0,6.6,0,0,,as f04 (worst setup slack +74.4),crossings (--only) failed a chain ending on a synchronizer's first stage; 10 logic cells in pin channels
f06,2026-12-24,74d7176,global route,54,,9152,,,,1,,,as f03,channels hard in the tree and at global route; one M2 edge at the south-east corner of u_retry_list_s1c3
f07,2026-12-24,74d7176 with the stitch's name rule,global placement,54,,9152,,,,,,,,the stitch stopped: chain 1 could end only on a first stage
f08,2026-12-24,74d7176 with channel copies cut by row,global route,54,,9152,,,,2,,,as f03,M4 and M6 over by one track each at the same corner; no logic in channels after the tree
f09,2026-12-24,f08 with M4 and M6 reserve 0.05,global route,54,,9152,,,,1,,,as f03,M6 over by one track at the same corner
f10,2026-12-24,f09 with M6 reserve 0,global route,54,,9152,,,,1,,,as f03,M2 over by one track at the same corner
f11,2026-12-24,f10 with half-density bands at the channel mouths,detailed placement,54,,9152,,,,,,,,stopped in detailed placement (DPL-0033): taps and row-end cells lay under the bands
f12,2026-12-24,c2af205,final report and GDS,54,58388,9152,0,0,7.0,0,0,11777,as f04 (worst setup slack +75.0),M2 reserve 0.10 M4 0.05 M6 0; no logic in channels; whole run w02 on it
w02,2026-12-24,c2af205,whole sign-off,54,58388,9152,0,0,7.3,0,0,11777,"as w01: worst setup +89.3 ps, hold +7.3 ps; power 73.1 mW, IR drop 2.44%",28 checks passed; crossings failed a first stage that fed a lockup latch; mutants open; record had no row
f13,2026-12-24,c2af205 with the stitch of f0c9189 and the channels soft in the tree step and -distance_between_buffers 60,global route,54,,9152,,,,1,,,as f03,914 tree buffers and ck_mc latency 280 to 290 ps at the tree; M2 over by one track at the same corner
f14,2026-12-24,c2af205 with the stitch of f0c9189 and -distance_between_buffers 100,global route,54,,9152,,,,1,,,as f03,896 tree buffers; the same edge
f15,2026-12-24,f0c9189,global route,54,,9152,,,,1,,,as f03,channels hard in the tree step; the same edge; also with M2 reserve 0.05
f16,2026-12-24,e4b4c77,final report and GDS,54,58738,9152,0,0,8.7,0,0,11790,as f04 (worst setup slack +58.2),4 threads; first stages before their second stages; channels soft in the tree step; all 23 layout checks pass; clock report passes (worst slew 55.1 ps at TT)
w03,2026-12-24,e4b4c77,whole sign-off,54,58738,9152,0,0,8.5,0,0,11790,"as w01: worst setup +72.9 ps, hold +8.5 ps; power 73.1 mW, IR drop 2.44%",27 checks passed; mutants open on the bench before f05b101; record had no row
w04,2026-12-24,f05b101,whole sign-off,54,58738,9152,0,0,8.5,0,0,11790,"as w03; mutants 28 of 30 and 19 of 20, coverage 99.7% lines and 99.4% branches",SIGNOFF PASS with --record: 28 checks passed; frozen antenna rebuilt levels and faults had nothing to judge
w05,2026-12-24,701ead5,make signoff from a fresh clone,54,58738,9152,0,0,8.5,0,0,11790,"as w03; the flow at 4 threads repeated f16 (final report +58.16 ps setup, +8.68 ps hold, overflow 0)","SIGNOFF PASS, 29 checks passed with record compared against runs/signoff.csv (25 of 25 items); the project's 10 checks of the final layout passed (layout 23 items, 29 fault cases, clock report in 18 clock, corner and mode combinations, scan shift, reset check and their fault cases, reference model)"
w06,2026-12-24,a52831b,whole sign-off with the release bars,54,58738,9152,0,0,8.5,0,0,11790,"as w04 (layout f16)","SIGNOFF PASS under --release: 29 checks passed; die-area goal 23,147 of at most 23,150 um2; rebuilt had no view listed"
f17,2026-12-24,f16 with M2 0.20 M4 0.15 M6 0.15 at global route,global route,54,,9152,,,,20,,,overflow in tracks of the last congestion table,stopped before detailed routing: 20 edges over by one track each (all with free tracks); 11 of 18 reported edges in the column at x 266.8 um below and over the south-east corner of u_retry_list_s1c3
w07,2026-12-24,82f6ab2,whole sign-off with the release bars and the committed views,54,58738,9152,0,0,8.5,0,0,11790,"as w04 (layout f16)","SIGNOFF PASS under --release: 30 checks passed, rebuilt among them (the LEF and three Liberty models in views/ equal those built from f16); 40 min at 6 threads"
f18,2026-12-24,f16 routed again at 8 threads,detailed route,54,,9152,,,,0,0,,as f03,"the f16 tree database routed at 8 threads with the committed reserves (M2 0.10, M4 0.05, M6 0): overflow 0 and an empty router marker report; the tightest area (264.5 30.8) at 120%"
d01,2026-12-24,940dbfc,scan description and chain order,54,,9152,,,,,,,"scan-shift on the final netlist of f16","all 9,152 flops hold the code of their position in the traced description; scan-order-fault fails on exactly the two swapped positions of chain 9; 9,395 cycles simulated, 20 s"
m03,2026-12-24,940dbfc,mutant proofs,54,,,,,,,,,"SBY abc pdr, unbounded","mutant 25 proved unobservable in 18 s; the fault case on caught mutant 95 fails after 18 steps; mutants 17 and 98 open; sign-off mutants 28 of 30 and 19 of 20"
f19,2026-12-24,c1c3bb9 with the east retry-list regions and the east end blockage,final report and GDS,54,57978,9152,0,0,8.5,0,0,,"final report: worst setup +41.02 ps (SS), hold +8.53 ps","reserves M2 0.20 M4 0.15 M6 0.15; overflow 0 and 0 markers at 4 and 8 threads (same final DEF); worst corner edges 21 to 3 and 22 to 2 tracks"
c03,2026-12-24,c1c3bb9 (netlist of e477fd9),final report and GDS,54,58031,9152,0,0,7.7,0,0,,"final report: worst setup +32.1 ps","check-clocks failed: 65.5 ps at TT at sram_clkbuf_11/A; ck_mc SS 150.2 to 275.6 ps (skew 105.8); hold buffers 2468 at the tree and 866 at global route"
c04,2026-12-24,c1c3bb9 with the clock tree changes,final report and GDS,54,58832,9152,0,0,7.5,0,0,,"final report: worst setup +67.1 ps","check-clocks 18 of 18: ck_mc skew 41.2 ps at SS, TT slew 46.9 ps, port registers 13.7 ps from the mean at SS; hold buffers 2761 and 1012"
f20,2026-12-24,777862e,final report and GDS,54,,9152,0,0,7.9,0,0,,"final report: worst setup +80.25 ps, hold +7.92 ps","f19 floorplan, ready fix, 50 ps setup margin; ECO stage found nothing; check-clocks failed: 82.0 ps at TT at sram_clkbuf_9/A"
f21,2026-12-24,902521c,final report and GDS,54,,9152,0,0,7.0,0,0,,"final report: worst setup +80.89 ps, hold +7.02 ps","f20 with the tree of c04; ck_mc skew 20.0 ps at SS, port registers 7.9 ps from the mean, TT slew 58.2 ps at the far end of the root net; hold buffers 2201 and 946"
f22,2026-12-24,aef2985,final report and GDS,54,57946,9152,0,0,8.9,0,0,,"final report: worst setup +84.10 ps (SS), hold +8.91 ps (FF); standard cells without fill and taps","trunk buffers every 60 um; overflow 0 and 0 markers at 4 and 8 threads (byte-equal routed DEF); ck_mc skew 25.7 ps at SS, TT slew 40.3 ps, port registers 9.9 ps from the mean; hold buffers 2425 and 944; ECO stage passed the routed database on unchanged"
m04,2026-12-24,07d43a6,reference model compare,54,,,,,,,,,"4 traced runs compared edge by edge","0 mismatches in ready, responses, grants and commands after the ready fix 7c1a1ca (18 and 10 ready mismatches before); 4 planted model faults caught"
v01,2026-12-24,f16 views,views read,54,,,,,,,,,"987 arcs per corner; FF clock-to-output below SS on all 229 outputs","views-read 15 reads passed on the f16 views; views-read-fault 6 planted views each failed"
x01,2026-12-24,f16 routed database,post-route ECO stage,54,,,,,,,0,,"planted: 15 setup and 3 hold misses before, none after","clean f16: nothing to repair, database passed on byte-equal; planted run 2 min 38 s to 2 min 52 s"
e01,2026-12-24,c1c3bb9,equivalence with x held free,54,50871,9152,,,,,,,"make equiv equivalent in 32 s; equiv-fault not equivalent in 122 s","deep case port_gate found at 621 s; first_and2 undecided at 1200 s and 2400 s"
w08,2026-12-24,3eb1014,make signoff from a clean checkout,54,57946,9152,0,0,8.7,0,0,11748,"sign-off: setup +104.05 ps, hold +8.71 ps, 73.23 mW, IR 2.45%, 5,469 excepted endpoints","SIGNOFF FAIL on record only (28 passed; the record held f16's figures); project checks 18 of 20, views-read failed on its SPEF script (fixed in ec91cdf, then passed with views-read-fault); about 95 min"
w09,2026-12-24,ec91cdf,whole sign-off with record,54,57946,9152,0,0,8.7,0,0,11748,"as w08","SIGNOFF PASS, 29 checks; wrote runs/signoff.csv; 42 min at 6 threads"
w10,2026-12-24,ec91cdf with the record of w09,whole sign-off with the release bars,54,57946,9152,0,0,8.7,0,0,11748,"as w08","SIGNOFF PASS under --release: 30 checks, record and lock compared, rebuilt 4 of 4; 23 min at 12 threads"
h01a,2026-12-24,52aec4e with the scan reorder (walk without 2-opt),final report and GDS from the f22 placement,54,56341,9152,0,0,9.3,0,0,,"final report: worst setup +81.97 ps (SS), hold +9.26 ps (FF); standard cells without fill and taps","chains ordered along the ck_mc tree after the balance; hold buffers 1294 at the tree and 441 at global route; scan length flop to flop 19.2 mm (f22 13.9 mm); ECO stage passed the routed database on unchanged"
h01b,2026-12-24,52aec4e with the scan reorder and 2-opt,final report and GDS,54,56355,9152,0,0,4.2,0,0,,"final report: worst setup +72.35 ps (SS), hold +4.15 ps (FF); standard cells without fill and taps","hold buffers 1312 at the tree and 437 at global route (aim under 1857 met); overflow 0 and 0 markers at 4 and 8 threads (byte-equal routed DEF); worst hold is scan_in[10] to the first flop of chain 10 (+18.56 ps at global route); scan length flop to flop 17.3 mm; check-clocks 18 of 18; ECO stage passed the routed database on unchanged"
h01t,2026-12-24,52aec4e with the scan reorder and 2-opt (layout h01b),sign-off timing group only,54,56355,9152,0,0,8.7,,,,"sign-off: setup +97.33 ps, hold +8.70 ps, 5,469 excepted endpoints","SIGNOFF PARTIAL (--only timing): 8 checks passed (slack 54 of 54, clocks 24 of 24); other checks not run; 38 min at 4 jobs"
m06,2026-12-24,45817e8 (bench),mutant check on the RTL,54,,,,,,,,,"signoff --only mutants: all 28 of 30, control 19 of 20; survivors 17 and 25 (all), 98 (control), all proved unobservable (m03, m05)","list_ages and depth_bursts in the storm run catch mutants 18 and 90; 12 bench runs 143,158 cycles; 8 min 31 s at 3 jobs"
e02,2026-12-24,c06823b,deep equivalence fault cases,54,50584,9152,,,,,,,"make equiv-deep-faults: port_gate not equivalent at 582 s, first_and2 (43 input bits held) not equivalent at 111 s","first_and2 is now an AND2 of the open-row table of subchannel 0; the free job of the same fault has no answer after 1,902 s"
w11,2026-12-24,52aec4e (layout f22),make signoff from a clean checkout,54,57946,9152,0,0,8.7,0,0,11748,"as w08; record 25 of 25 against the record of w09","SIGNOFF PASS, 30 checks; project checks 20 of 20; 124 min at 4 threads beside other runs"
w12,2026-12-25,34927fd (layout h01b),whole sign-off with record,54,56355,9152,0,0,8.7,0,0,11632,"setup +97.33 ps, hold +8.70 ps, power 73.18 mW, wire 374,396 um, 5,469 excepted endpoints","SIGNOFF PASS, 29 checks; wrote runs/signoff.csv; 27 min at 10 jobs"
w13,2026-12-25,0531334 (layout h01b),make signoff from a clean checkout,54,56355,9152,0,0,8.7,0,0,11632,"setup +97.33 ps, hold +8.70 ps; record 25 of 25 against w12","SIGNOFF PASS, 30 checks; project checks 22 of 22; final DEF byte-equal to h01b; 98 min"
w14,2026-12-25,0531334 with the w12 record,whole sign-off with the release bars and make views,54,56355,9152,0,0,8.7,0,0,11632,"as w13","SIGNOFF PASS under --release: 30 checks, lock and record compared, rebuilt 4 of 4; 21 min at 12 jobs; make views exit 0"
ci05,2026-12-25,0531334,CI dry run in a fresh clone with an empty home,54,,,,,,,,,"17 of 17 checks passed","936 s"
m07,2026-12-25,745b96b with this bench,bench grant check and mutant check on the RTL,54,,,,,,,,,"signoff --only bench,coverage,mutants: bench 16 of 16, lines 99.736%, branches 98.457%, mutants all 28 of 30, control 19 of 20; survivors 17 and 25 (all), 98 (control)","exact grant check from the head counters; 512 of 512 retry-list read stuck-ats fail the storm run (508 before); 12 bench runs 143,158 cycles, 6.866 s; 7 min 36 s at 4 jobs"
b01,2026-12-25,adf9244 with the ECO 1 patches,new bench tests of the BIST status wait,54,,,,,,,,,"release 1.0 RTL: all new runs fail (3 to 272 stale reads a run); patched RTL: 27 of 27 runs pass, stale_bist_reads 0, wait at most 61 cycles, bist_done fall at most 21","five tests from the amended interface; later folded into the two mbist runs to keep twelve runs"
t3,2026-12-25,79de8eb (ECO layout without the D buffers),whole sign-off trial of the ECO configuration,54,56393,9154,0,0,0.96,0,0,,"setup +97.33 ps, hold +0.96 ps (hresetn to start_acked, FF); cells added 38, nets rerouted 73","28 passed; failed rebuilt (no views yet), goals (bench figures not in the design), record (no row)"
x02,2026-12-25,979172d,ECO 1 stage on release 1.0's final database,54,56395,9154,0,0,4.2,0,0,,"40 new cells, 271 fill and decap cells removed, 75 nets routed again, 0 router violations; post-route ECO stage found no miss","chain 0 takes the two new flops (573); clkbuf_leaf_3_hclk 2.6 um away; stage 9 s, final and GDS about 3 min"
y01,2026-12-25,14d4b72 (layout of x02),ECO 1 sign-off with record,54,56395,9154,0,0,8.5,0,0,11636,"setup +97.33 ps, hold +8.47 ps, power 73.18 mW, wire 374,611 um; cells added 40, removed 0, moved 0, resized 0, nets rerouted 76","29 passed; design failed on 18 bench runs (at most 12), mended by the +then runs; wrote 27 figures of pothole_mcs_eco1 to runs/signoff.csv; 32 min at 10 jobs"
y02,2026-12-25,5d9cf36 (bench of twelve runs),ECO 1 function checks with record,54,,,,,,,,,"design 14 of 14 (12 runs), bench 16 of 16, coverage 3 of 3, mutants 2 of 2 (survivors 17, 25, 98), gatesim 24 of 24; bench_stale_bist_reads 0, bench_bist_polls 14683","renewed the 14 bench figures of pothole_mcs_eco1 in runs/signoff.csv"
ci06,2026-12-25,5d9cf36,CI dry run in a fresh clone with an empty home,54,,,,,,,,,"18 of 18 checks passed, both configurations' function checks included","1545 s"
w15,2026-12-25,0a3c2b8 (layouts h01b and ECO 1),make signoff from a clean checkout on both configurations,54,56395,9154,0,0,8.5,0,0,11636,"h01b: setup +97.33 ps, hold +8.70 ps, record 25 figures compared; ECO 1: setup +97.33 ps, hold +8.47 ps, cells added 40, nets rerouted 76, record 29 of 29","SIGNOFF PASS pothole_mcs (30) and pothole_mcs_eco1 (31); project checks 22 of 22 and 9 of 9; h01b final DEF byte-equal to release 1.0; 95 min at 4 threads and 10 jobs"
w16,2026-12-25,0a3c2b8 (ECO 1 layout of w15),whole sign-off of the ECO configuration with the release bars and make eco1-views,54,56395,9154,0,0,8.5,0,0,11636,"as w15","SIGNOFF PASS under --release: 31 checks, lock, rebuilt 4 of 4 and record 29 of 29 compared; 25 min at 8 jobs; make eco1-views exit 0 (nothing to redo)"
g00,2026-12-25,6b6926f (layout h01b),sign-off slack and class report of layout h01b at the DDR5-8000 grade's constraints,54,56355,9152,-79.2,-19890,4.4,,,,"625 of 19008 endpoints miss, worst u_picker_s0.class_rank to group_key; classes: admission -70.1 ps (368), pickers -93.4 ps (267), grant +19.5, macro reads +134.4, mesh inputs +85.6","signoff --only slack on pothole_mcs_8000; make timing-classes on the flow's parasitics"
g01,2026-12-25,6b6926f with ECO 1 merged and the constraints at 1000 ps,trial synthesis and placement at the DDR5-8000 grade,54,50962,9154,49.0,0,,,,,"synthesis 7.8% SLVT, estimate 23 ps short of 1000 ps; placed with ideal clocks: free list +49.0, pickers +57.6, retry heads to admission +59.2 ps","scratch copy; RTL unchanged"
g02,2026-12-25,as g01,trial layout at the DDR5-8000 grade to GDS and its sign-off at that grade,54,58196,9154,39.7,0,8.9,0,0,23147,"flow final report setup +24.29 ps, hold +7.91 ps; sign-off slack 54 of 54, clocks 24 of 24, electrical 19 of 19, power 86.25 mW, IR 2.87% VDD and 2.65% VSS; SLVT 11.6%; hold buffers 79 + 1308 + 441; frozen 4 of 4 against release 1.0's outline and pins","signoff --only slack,clocks,electrical,power,ir; 8 threads"
g03,2026-12-25,60b6f3d (merged RTL and bench),function checks at both grades,54,,,,,,,,,"1176.5 ps: lock 3 of 3, design 14 of 14, bench 16 of 16; 1000 ps: bench 15 of 16, storm run fails on the bench's own age-burst stimulus check (stamp bit 5 of lists (0,1) and (1,1)); bist wait 70 and done fall 7 cycles at 1000 ps","signoff --only lock,design,bench on both configurations"
g05,2026-12-25,e7a6601 (flow and constraints of the release),layout of release 2.0 by make final views at 8 threads,54,58196,9154,24.29,0,7.91,0,0,23147,"final DEF byte-equal to g02 (sha256 79496a83...); LEF abstract byte-equal to release 1.0; Liberty at SS, TT and FF committed in 8c593c6","flow final report figures"
g06,2026-12-25,8c593c6 (bench of w17),storm run alone at both periods and six seeds,54,,,,,,,,,"stimulus check at 1000 ps: seeds 4, 5, 7, 9 fail (2, 2, 12, 4 bits), 6 and 8 pass; at 1176.5 ps: seeds 4 to 7 pass, 8 and 9 fail (16, 8 bits); every check of the design passes in each","the sign-off's bench binary, run by hand"
w17,2026-12-25,8c593c6 (layout g05),whole sign-off of the DDR5-8000 grade with record,54,58196,9154,39.7,0,8.9,0,0,23147,"26 passed; open bench (storm stimulus check); coverage, mutants and gatesim fail on that run only; power 86.25 mW, IR 2.87% VDD; frozen 4 of 4; wrote 27 figures of pothole_mcs_8000","SIGNOFF FAIL before the pending rows for coverage, mutants and gatesim; 25 min at 12 jobs"
w18,2026-12-25,8c593c6 (layout g05),whole sign-off of the DDR5-6800 grade with record,54,58196,9154,186.7,0,8.9,0,0,23147,"30 passed; setup +186.7 ps, hold +8.9 ps, power 73.60 mW, IR 2.45% VDD; mutants 2 of 2 with survivors 17, 25, 98; wrote 27 figures of pothole_mcs","SIGNOFF PASS; 29 min at 12 jobs"
w19,2026-12-25,9a5b532,make signoff from a clean checkout at both grades,54,58196,9154,39.7,0,8.9,0,0,23147,"pothole_mcs SIGNOFF PASS 31 (record 29 of 29); pothole_mcs_8000 SIGNOFF OPEN 27, open bench, coverage, mutants, gatesim (tb/pending), record 29 of 29; exception count, view reads 17 and their faults passed; project checks 16 of 18 (eco-fault planted no hold miss, check-clocks-fault tripped the port-register rule, not slew); final DEF byte-equal to g05","101 min at 8 threads and 10 jobs; a second make started by hand in the same checkout rewrote the stage keys and the list rebuilt floorplan to placement byte-equal (runs/w19_release_2_0.rst)"
w20,2026-12-25,9a5b532 (checkout of w19),whole sign-off of the DDR5-6800 grade under the release bars,54,58196,9154,186.7,0,8.9,0,0,23147,"lock 3 of 3, rebuilt 4 of 4, record 29 of 29","SIGNOFF PASS, 31 passed; 30 min at 10 jobs"
w21,2026-12-25,2fe6947 and 69a4259 fault cases on the layout of w19,make eco-fault and make check-clocks-fault with the mended cases,54,,,,,,,,,"eco-fault: 3 hold and 14 setup misses planted, none after the stage; clock fault: leaf with 64 sinks as BUFx2 gives 161.3 ps clock slew at TT","both pass; in a copy of w19's build"
ci07,2026-12-25,9a5b532,CI dry run in a fresh clone with an empty home,54,,,,,,,,,"20 of 20 checks passed, both grades' function checks, the grade design description and the grade check of the constraints included","1348 s"
w22,2026-12-25,69a4259,make signoff from a clean checkout at both grades,54,58196,9154,39.7,0,8.9,0,0,23147,"pothole_mcs SIGNOFF PASS 31 (record 29 of 29); pothole_mcs_8000 SIGNOFF OPEN 27, open bench, coverage, mutants, gatesim (tb/pending), record 29 of 29; exception count 5469, view reads 17 and all six faults; project checks 18 of 18; final DEF byte-equal to g05","make exit 0 after 6492 s at 8 threads and 10 jobs; waited for w20's lock"
b02,2026-12-25,c9c60f2 with the bench change of b02 uncommitted,storm run with seeds 1 to 16 at 1.1765 and 1.000 ns (make storm-seeds),54,,,,,,,,,"new start rule of the age bursts: 32 of 32 pass, 0 of 256 word bits at one value in each, 64 to 2240 cycles added; old rule in a patched copy: 19 of 32 fail on the stimulus check alone","runs/b02_bench_at_both_grades.rst"
b03,2026-12-25,c9c60f2 with the bench change of b02 uncommitted,planted late BIST and status timings (make bench-faults),54,,,,,,,,,"design as it is 12 of 12 at both periods; bist_start 2 and 12 cycles late, end of the wait 10 and 16 hclk late, status copy 6 hclk late and the old age-burst rule all caught with their bounds' messages; release 1.1's bench passes the late status copy","416 s at 4 threads"
b04,2026-12-25,c9c60f2 with the bench change of b02 uncommitted,signoff run --only lock design bench coverage mutants at both grades,54,,,,,,,,,"pothole_mcs: bench 16 of 16, lines 99.741% branches 98.476%, mutants 28 of 30 and 19 of 20; pothole_mcs_8000: bench 16 of 16, lines 99.482% branches 97.866%, mutants 28 of 30 and 19 of 20; survivors 17 25 98 at both","10 min each at 4 jobs; header store forwarding not reached at 1.000 ns"
b05,2026-12-25,fd14bfa with the bench change of b05 uncommitted,signoff run --only lock design bench coverage mutants at both grades with the buffered pick step in the picks test,54,,,,,,,,,"pothole_mcs_8000: lines 99.741% branches 98.476% (99.482% and 97.866% before), mutants 28 of 30 and 19 of 20; pothole_mcs: lines 99.741% branches 98.476% as in b04, mutants 28 of 30 and 19 of 20; survivors 17 25 98 at both; header store forwarding reached at both periods","runs/b02_bench_at_both_grades.rst; bench 16 of 16 at both; a copy with the burst one cycle late fails the step's check at both periods"
b06,2026-12-25,fd14bfa with the review fixes B1 to B3 uncommitted,both mbist runs at 1.1765 and 1.000 ns and the quiet-start fault case (bench_faults.py --only no_quiet_start),54,,,,,,,,,"4 of 4 runs pass with every bound that a BIST test names judged at least once; quiet refused starts 29 and 38 in the first run, falls of bist_done on the idle bound 27 and 11 in the two runs, STATUS held at most 22 and 26 cycles after bist_done rose (bounds 33 and 37), reset hold at most 16 and 19 cycles (bound 88); with no start counted quiet bist_cases fails at both periods","89 s for the fault case at 2 jobs"
pre,2026-12-25,046637e,make final views from a clean checkout at 8 threads,54,58196,9154,,,,0,0,23147,"final DEF sha256 79496a83..., byte-equal to g05; the five SDC views written side by side","684 s"
w23,2026-12-25,fd14bfa (checkout of pre),whole sign-off of the DDR5-8000 grade with the new bench,54,58196,9154,39.7,0,8.9,0,0,23147,"bench 16 of 16, coverage 3 of 3, gatesim 24 of 24, mutants 2 of 2, record 29 of 29","SIGNOFF PASS, 31 passed; 34 min at 8 jobs"
w24,2026-12-25,229f80c (checkout of pre),whole sign-off of the DDR5-8000 grade under the release bars,54,58196,9154,39.7,0,8.9,0,0,23147,"lock 2 of 2, rebuilt 4 of 4, record 29 of 29; lines 99.741% branches 98.476%; mutants 28 of 30 and 19 of 20; gatesim 24 of 24","SIGNOFF PASS, 31 passed; 41 min at 7 jobs"
w25,2026-12-25,229f80c (checkout of pre),whole sign-off of the DDR5-6800 grade under the release bars,54,58196,9154,186.7,0,8.9,0,0,23147,"lock 2 of 2, rebuilt 4 of 4, record 29 of 29; lines 99.741% branches 98.476%; mutants 28 of 30 and 19 of 20; gatesim 24 of 24","SIGNOFF PASS, 31 passed; 33 min at 7 jobs after 22 min waiting for the lock"
ci08,2026-12-25,229f80c,CI dry run in a fresh clone with an empty home,54,,,,,,,,,"20 of 20 checks passed","1716 s, beside w24 and w26"
w26,2026-12-25,229f80c,make signoff from a clean checkout at both grades,54,58196,9154,39.7,0,8.9,0,0,23147,"pothole_mcs SIGNOFF PASS 31 (record 29 of 29); pothole_mcs_8000 SIGNOFF PASS 31 (record 29 of 29); exception count 5469, view reads 17 and all six faults; project checks 18 of 18; final DEF byte-equal to g05","make exit 0 after 7753 s at 8 threads and 10 jobs; about an hour of it waiting for the lock of w24 and w25"
q01,2026-12-25,229f80c (run w26's sign-off folders),power report of layout g05 at both grades,54,58196,9154,,,,,,23147,"DDR5-8000: 86.25 mW (macros 66.99: specification 21.76, clock pins 43.04, leakage 2.06), registers every cycle 8.83, clock tree 4.12, other logic 5.94, outside the macros 19.26; DDR5-6800: 73.60, outside 16.43; worst drop 20.1 mV VDD at u_header_store_s1.u_slice0","scripts/power_report.py; the reasons of release 2.1's gates and grid"
m08,2026-12-25,748f394,mutant-proofs-deep at THREADS 8 and 15 twice each and mutant-proofs-fault from empty build folders,54,,,,,,,,,"deep 4 of 4 passed (1043, 1126, 1023, 1019 s); fault cases 3 of 3 failed as they must (31 s)","each SBY task in a folder of its own"
l04,2026-12-26,e284fd9 (RTL; flow of an uncommitted trial),layout of the gated RTL with M6 keeping 10% and macros hung by hand,54,,9154,0.8,,,0,,,"flow setup +0.8 ps; check-clocks fails: skew 60.4 ps at SS, 61.5 ps slew at TT","die sized from the cell area (337.5 x 67.5 um), which the slot forbids"
l05,2026-12-26,e284fd9 (RTL; flow of an uncommitted trial),gated macros left on the tree,54,,9154,24.0,,9.5,0,,,"sign-off slack only (so05): setup +24.0 ps, hold +9.5 ps; skew 25.7 ps at SS","smaller die as l04"
l07,2026-12-26,e284fd9 (RTL; flow of an uncommitted trial),with the header-column grid and the ECO aim of 25 ps,54,,9154,43.4,,9.1,0,,,"flow setup +43.4 ps; sign-off power and IR (so07_pw): 61.21 mW, 8.3 mV, leakage 2.229 mW over 2.21","smaller die as l04"
l12,2026-12-26,6623a35,release 2.1 layout on release 1.0's die,54,56448,9154,35.4,,8.2,0,0,23147,"flow setup +35.4 ps, hold +8.2 ps; 8035 of 9930 SLVT cells back to LVT; LEF byte-equal to release 1.0's","make final at 4 threads"
w27,2026-12-26,6623a35,whole sign-off of the DDR5-8000 grade with record,54,56448,9154,42.6,0,8.5,0,0,23147,"power 60.56 mW, outside the macros 15.10, leakage 2.162, drop 8.3 mV; lines 99.743% branches 97.554%; mutants 28 of 30 and 19 of 20","SIGNOFF PASS, 30 passed; 24 min at 14 jobs; record written"
w28,2026-12-26,6623a35,whole sign-off of the DDR5-6800 grade with record,54,56448,9154,170.3,0,8.5,0,0,23147,"power 51.74 mW, outside the macros 12.87, leakage 2.162, drop 7.1 mV","SIGNOFF PASS, 30 passed; 25 min at 14 jobs; record written"
pre2,2026-12-26,93502a6,make final views at 4 threads in a clean checkout,54,56448,9154,,,,0,,23147,"final DEF byte-equal to l12 (sha256 43ddd6db...)","951 s"
w29,2026-12-26,93502a6 (checkout of pre2),whole sign-off of the DDR5-8000 grade under the release bars,54,56448,9154,42.6,0,8.5,0,0,23147,"rebuilt 4 of 4, record 29 of 29; lock not applicable in that folder","SIGNOFF PASS, 30 passed; 1536 s at 14 jobs"
w30,2026-12-26,93502a6 (checkout of pre2),whole sign-off of the DDR5-6800 grade under the release bars,54,56448,9154,170.3,0,8.5,0,0,23147,"lock 3 of 3, rebuilt 4 of 4, record 29 of 29","SIGNOFF PASS, 31 passed; 3333 s including about 25 min waiting for the lock"
w31,2026-12-26,93502a6,make signoff from a clean checkout at both grades,54,56448,9154,42.6,0,8.5,0,0,23147,"pothole_mcs SIGNOFF PASS 30; pothole_mcs_8000 SIGNOFF PASS 31; exception count 5653, view reads 17 and all six faults, power report and its fault; project checks 22 of 22; final DEF byte-equal to l12","make exit 0 after 7209 s at 4 threads and 14 jobs, sharing the lock of w29 and w30"
ci09,2026-12-26,93502a6,CI dry run in a fresh clone with an empty home,54,,,,,,,,,"24 of 24 checks passed","4174 s, beside the sign-off runs"
b07,2026-12-26,ad3fdff and b88d6fe (RTL),bench with the sign-off's simulator options on release 2.1's and release 2.2's RTL at both grades' periods,54,,,,,,,,,"release 2.1: run 2 fails with 20 errors at both periods, eleven pass; release 2.2: twelve of twelve pass at both","new test bist_hreset chained into the first mbist run"
c01,2026-12-26,9eaebea,make pin-sync and make pin-sync-fault on the elaborated RTL,54,,,,,,,,,"release 2.2: bist_mode reaches only u_mode_sync.sync_stage1; release 2.1's RTL and the fault case also reach u_ingress.mesh_req_ready and fail",
r21,2026-12-26,ad3fdff,make final views at 4 threads in a clean checkout of release 2.1,54,56448,9154,,,,0,,23147,"final DEF byte-equal to l12 (sha256 43ddd6db...)","560 s; the layout for run c02"
c02,2026-12-26,ad3fdff (checkout of r21),crossings check with one more entry naming bist_mode as a synchroniser,54,,,,,,,,,"fail: the entry matches no crossing, since every mode holds the pin by case analysis","81 s at 4 jobs; the entry is not committed"
l13,2026-12-26,b88d6fe,make final views at 4 threads in the work tree,54,57713,9156,26.7,0,9.5,0,0,23147,"first global routes 2 tracks over on 2 edges, none reported after the repairs; flow figures after the post-route ECO stage, which resized 178 cells; 3527 SLVT cells kept; final DEF sha256 b9feed20...","layout of release 2.2"
w32,2026-12-26,48867a7,make signoff with record from a clean checkout at both grades,54,57713,9156,38.7,0,9.2,0,0,23147,"pothole_mcs SIGNOFF PASS 30; pothole_mcs_8000 SIGNOFF PASS 30; records written; exception count 5653, view reads and their six faults, power report and its fault; project checks 24 of 24; final DEF byte-equal to l13","make exit 0 after 3121 s at 4 threads and 14 jobs"
pre3,2026-12-26,48867a7 then f13382b,make final views at 4 threads in a clean checkout,54,57713,9156,,,,0,,23147,"final DEF byte-equal to l13 (sha256 b9feed20...); nothing rebuilt after the checkout of f13382b","909 s"
ci10,2026-12-26,48867a7,CI dry run in a fresh clone with an empty home,54,,,,,,,,,"26 of 26 checks passed","1307 s, beside the sign-off runs"
w33,2026-12-26,f13382b (checkout of pre3),whole sign-off of the DDR5-8000 grade under the release bars,54,57713,9156,38.7,0,9.2,0,0,23147,"lock 2 of 2, rebuilt 4 of 4, record 29 of 29","SIGNOFF PASS, 31 passed; 833 s at 14 jobs"
w34,2026-12-26,f13382b (checkout of pre3),whole sign-off of the DDR5-6800 grade under the release bars,54,57713,9156,162.7,0,9.2,0,0,23147,"lock 2 of 2, rebuilt 4 of 4, record 29 of 29","SIGNOFF PASS, 31 passed; 817 s at 14 jobs"
ci11,2026-12-26,9e5351f,CI dry run in a fresh clone with an empty home,54,,,,,,,,,"26 of 26 checks passed","1125 s"
b08,2026-12-26,f0b18b9 and f890366 (RTL) with the bench of 7c3c2fd,bench with the sign-off's simulator options on release 2.2's and release 2.3's RTL at both grades' periods,54,,,,,,,,,"release 2.2: run 2 fails at bist_take at both periods (start accepted with a header taken at the last open edge), eleven pass; with the error limit raised 21 of 80 starts accepted, judged in take+0 to take+2; release 2.3: twelve of twelve pass at both","new test bist_take chained into the first mbist run, and the port's check in every cycle of a run"
l14,2026-12-26,f890366,make final views at 4 threads in the work tree,54,58096,9156,39.3,0,9.9,0,0,23147,"global routing ended 1 track over on 1 edge, no router violation; the repairs at global route resized 5025 cells; post-route ECO stage passed the database on unchanged; 2525 SLVT cells kept; final DEF sha256 42148c48...; class bist_start +181.9 ps setup at SS at DDR5-8000 and +43.9 ps hold (make timing-classes)","layout of release 2.3, 678 s"
w35,2026-12-26,7c3c2fd,make signoff with record from a clean checkout at both grades,54,58096,9156,48.0,0,9.2,0,0,23147,"pothole_mcs SIGNOFF PASS 30; pothole_mcs_8000 SIGNOFF PASS 30; checks on results 7 of 7; project checks 23 of 24: check-layout's chain trace stopped at a CKINV cell on chain 13","make exit 2 after 3321 s; fixed by 1f96bb8"
w36,2026-12-26,1f96bb8,make signoff with record from a clean checkout at both grades,54,58096,9156,48.0,0,9.2,0,0,23147,"pothole_mcs SIGNOFF PASS 30; pothole_mcs_8000 SIGNOFF PASS 30; records written; exception count 5653, view reads and their six faults, power report and its fault; project checks 24 of 24; final DEF byte-equal to l14","make exit 0 after 3533 s at 4 threads and 14 jobs"
ci12,2026-12-26,067fdc3,CI dry run in a fresh clone with an empty home,54,,,,,,,,,"26 of 26 checks passed","1444 s, beside run w35"
pre4,2026-12-26,1f96bb8 then 61fba56,make final views at 4 threads in a clean checkout,54,58096,9156,,,,0,,23147,"final DEF byte-equal to l14 (sha256 42148c48...); nothing rebuilt after the checkout of 61fba56","953 s"
w37,2026-12-26,61fba56 (checkout of pre4),whole sign-off of the DDR5-8000 grade under the release bars,54,58096,9156,48.0,0,9.2,0,0,23147,"lock 2 of 2, rebuilt 4 of 4, record 29 of 29","SIGNOFF PASS, 31 passed; 1119 s at 14 jobs"
w38,2026-12-26,61fba56 (checkout of pre4),whole sign-off of the DDR5-6800 grade under the release bars,54,58096,9156,219.3,0,9.2,0,0,23147,"lock 2 of 2, rebuilt 4 of 4, record 29 of 29","SIGNOFF PASS, 31 passed; 1025 s at 14 jobs"
ci13,2026-12-26,0a28fcc,CI dry run in a fresh clone with an empty home,54,,,,,,,,,"26 of 26 checks passed","1198 s"
