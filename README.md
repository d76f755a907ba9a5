# POTHOLE-MCS

POTHOLE-MCS is the retry-token request scheduler of one DDR5 channel. It takes one 112-bit request header a cycle from the mesh crosspoint, admits or refuses it against its QoS class's reserved slots, owes refused requesters a token that it grants when a slot frees, and issues one column command per subchannel every two cycles to the DDR5 command sequencer. It is a flat ASAP7 block at 850 MHz with about 50,000 cells, 16 SRAM macros, memory BIST on every macro and 16 scan chains.

![Routed layout, run f22](doc/images/pothole_mcs_final.png)

The picture shows the routed block of run f22 (layout of commit aef2985, drawn by `make picture-final`): the eight retry-list macros along the north edge, four at each end, the two header-slice columns on the south edge, and the mesh, sequencer and AHB pins on their edges. The grey strip at the east end holds buffers and fill only. The placed layout of run p01 is in `doc/images/pothole_mcs_place.png`.

**SIGNOFF PASS under the release bars (run w10); not yet released.** Layout f22 (commit aef2985, RTL of commit 7c1a1ca) is the closed layout. `make signoff` from a clean checkout of commit 3eb1014 (run w08) rebuilt it and ran the whole sign-off: 28 checks passed and one failed, `record`, because `runs/signoff.csv` still held the figures of the old layout f16 (setup slack, wire length and excepted endpoints moved by more than 2%). In the project's checks of that run, `views-read` failed on a fault of its own SPEF read script (an unconnected output pin), fixed in commit ec91cdf, after which `views-read` and `views-read-fault` passed on the same layout. The record run w09 then passed with SIGNOFF PASS (29 checks) and renewed `runs/signoff.csv`; the section *Release 1.0* gives the release run. The section *Open* lists what is not closed.

The RTL was frozen at commit 8eeaeae (see *Specification of POTHOLE-MCS*, RTL freeze). Two changes were made since, each with its reason: e477fd9 bounds the reads of the picked entry at the queue depth (the equivalence tool's reference found an x there), and 7c1a1ca counts the header in admission toward request ready whether or not it is accepted (the reference model compare failed on it, run m04).

## Release 1.0

The release bars pass on f22 (run w10), but release 1.0 is not declared: the `make signoff` of the same checkout failed its record before the record was renewed, and it was not run again on the commit with the renewed record. Commit ec91cdf holds the closed layout f22 and its committed views, and commit c23ddbd adds the sign-off record of f22. In a clean checkout, three runs have been made:

| run | command | commit | verdict |
|---|---|---|---|
| w08 | `make signoff THREADS=4` | 3eb1014 | sign-off run: 28 passed, `record` failed against the f16 record; project checks 18 of 20, `views-read` failed on its own script (fixed in ec91cdf, then passed with `views-read-fault`) |
| w09 | `signoff run signoff/pothole_mcs.toml --record` | ec91cdf | SIGNOFF PASS, 29 checks; wrote `runs/signoff.csv` |
| w10 | `signoff run signoff/pothole_mcs.toml --release` | ec91cdf with the w09 record | SIGNOFF PASS under the release bars, 30 checks (record and lock compared, rebuilt 4 of 4); 23 min at 12 threads |

`make signoff` on a clean checkout of the commit that holds the renewed record has not been run. Record: `runs/w08_release_runs.rst`.

The hand-off views are built, not committed, by `make views` into `build/views/` from the final layout:

| view | file in `build/views/` | what it is |
|---|---|---|
| GDS | `pothole_mcs.gds` | the merged layout as signed off; the 16 macros are empty cells, since the kit ships no layout for them |
| DEF | `pothole_mcs.def` | the final routed DEF |
| LEF abstract | `pothole_mcs.lef` | size, every signal pin with its layer, obstructions on M1 to M8, supply pins on M9 (committed copy in `views/`) |
| Liberty | `pothole_mcs_SS.lib`, `_TT.lib`, `_FF.lib` | timing models from the final database with extracted parasitics, each corner written in a session of its own (committed copies in `views/`) |
| netlist | `pothole_mcs.v` | the final netlist with scan flops, lockup latch, chains, BIST controller and collars and the macros as instances; equal line for line to the netlist the sign-off reads of the layout |
| SPEF | `pothole_mcs_SS.spef`, `_TT.spef`, `_FF.spef` | the sign-off's extraction run again on the layout (one rules model, so the three files are equal) |
| SDC | `pothole_mcs_func.sdc`, `_shift.sdc`, `_mbist.sdc` | one stand-alone SDC per mode with the layout's clock arrival and port budgets |
| scan description | `scan_description.txt` | chain, position, flop, clock, lockup latch and ports, traced from the final DEF |

`make views-read` reads each of them with the tool that would consume it (run v01), and the sign-off's rebuilt check compares the committed LEF and Liberty copies with a fresh build. `doc/integration.rst` gives the integrator the rest.

## Targets and results

Figures of the layout come from the sign-off run of `make signoff` w08 (clean checkout of commit 3eb1014, layout f22); the clock report, hold buffers and routing figures from run f22 (`runs/f22_closed_layout.rst`). `runs/runs.csv` lists every run, and `runs/` holds a record of each run that decided something.

| target | specification | result | run, commit | state |
|---|---|---|---|---|
| cells | about 50,000 | 50,584 at synthesis (50,512 logic cells), 9,152 registers, QUEUE_DEPTH = 54; 57,946 placed standard cells | w08, 3eb1014 | met; the locked bar of 100,000 is a ceiling against synthesis drift |
| ck_mc at 850 MHz, hclk at 400 MHz, every mode at SS and FF with extracted parasitics and OCV | no violation | worst setup +104.1 ps (func, SS), worst hold +8.7 ps (FF); 54 of 54 slack items | w08, 3eb1014 | met |
| slew, capacitance, fanout, port buffers | sign-off electrical | 19 of 19 items | w08 | met |
| clock tree, port registers near the mean arrival | 5% of the period or 30 ps | ck_mc mean arrival 217.9 ps at SS, port registers within 9.4 ps of the mean; clock-pin slew 29.2 ps at TT (limit 60) | w08 | met |
| clock slew at every pin of the tree, skew, insertion delay (project's clock report) | 60 ps at TT | worst 40.3 ps at TT; ck_mc 193.4 to 251.7 ps at SS (skew 25.7 ps over all sinks, f16: 124.7), port registers within 9.9 ps | f22, `make check-clocks` | met |
| hold buffers | aim: half of f16's 2,537 and 1,177 | 2,425 at the tree, 944 at global route | f22 | aim not met (see *Open*) |
| global route overflow, reserves M2 0.20, M4 0.15, M6 0.15 | none, at 4 and 8 threads | 0 at 4 and 8 threads, byte-equal routed DEF; worst corner edges 21 to 3 and 22 to 2 tracks | f19, f22 | met |
| post-route ECO stage | repairs later misses, changes a clean layout not at all | f22: nothing to repair, routed database passed on unchanged; planted 15 setup and 3 hold misses all repaired | f22, x01; `make eco-fault` in w08 | met |
| crossings, structure, equivalence to synthesis and RTL | sign-off logic checks | 11 of 11, 7 of 7, 6 of 6 and 6 of 6 items | w08 | met |
| equivalence of the placed netlist, x of the reference held free | equivalent; fault cases decided | equivalent in 32 s; `equiv-fault` not equivalent; deep case `port_gate` found at 621 s, `first_and2` undecided at 2,400 s | e01 | one deep case undecided |
| reference model against the RTL | cycle by cycle at the ports | 0 mismatches on workload, both random runs and a directed run | m04; `make model-compare` in w08 | met |
| gate-level simulation | every run on both netlists from four starts | 24 of 24 items | w08 | met |
| router markers, DRC, LVS, antennas | none | 0 markers, 0 DRC violations, LVS 7 of 7 (kit has no LVS deck: metal traced to pins), no antenna rules in the kit | w08 | met |
| power, static IR drop | at most 3% per rail | 73.2 mW on the workload (57.2 mW of it in the macros, an estimate from their typical views), 2.45% (17.1 mV) on VDD, 2.26% on VSS | w08 | met |
| scan chains | 16 of at most 600 flops, by location, lockups between clocks, no chain ending on a synchronizer's first stage | 16 of 571 to 573, 2 lockup latches; every flop holds the code of its position after a load in the four-state simulation | w08 (`make check-layout`, `make scan-shift`) | met |
| no control output unknown after reset | four-state simulation | none unknown, on RTL and netlist | `make xcheck` in w08 | met |
| starting utilization | 52% | 52.2% at the floorplan, 55.5% placed and routed | w08 | met |
| outline | 5:1; goal die area at most 23,150 um2 | 340.2 x 68.04 um, 23,147 um2 die, 21,402 um2 core | w08 | met; frozen with the RTL |
| SLVT share | at most 35% | 7.1% of the standard cells (5.1% of their area) | w08, `make check-layout` | met |
| ingress and issue rate | at least 1,000 per 1,000 cycles | 1,000 and 1,000 | w08 | met |
| admission and grant latency | at most 4 and 5 cycles | 3 and 4 | w08 | met |
| MBIST | all 16 macros in at most 12,000 cycles | 16 passed in 5,131 cycles; a planted fault in macro 10 is reported | w08 | met |
| coverage | 90% of lines and branches | 99.7% of lines, 98.5% of branches (the else arms of the bounded reads of e477fd9 are unreachable), no exclusions | w08 | met |
| mutants | 26 of 30 and 14 of 20 caught | 28 of 30 and 18 of 20; survivors 17, 18, 90 and 98. 17 and 98 are proved unobservable (`make mutant-proofs-deep`, run m05), 25, which the draw now sets aside, is proved unobservable (m03); 18 and 90 are new in this draw and open | w08; m03, m05 | bars met; two survivors open |
| timing exceptions | each with a reason, none blanket | 12 counted, 5,469 excepted endpoints; the per-exception count of `make count-exceptions` equals it | w08 | met |
| record of the main figures | within 2% of `runs/signoff.csv` | failed in w08 against the f16 record; renewed by run w09; 25 of 25 figures within 2% in the release run w10 | w08, w09, w10 | met |

`signoff/pending` is empty.

## Open

- Mutants 18 (`u_retry_list_s1c3.u_sram.rdata[3]` stuck at 1) and 90 (`'3'(i) == left + 3'd1'` inverted in the head-slot logic of `u_retry_list_s1c1`) survive in the draw of w08, which changed with the RTL. Neither has a test or a proof yet.
- Hold buffers: the tree step and global route insert 2,425 and 944 hold buffers (f22), against 2,537 and 1,177 on f16 and an aim of under half. Most pad scan hops from a flop's output to the next flop's scan input that lie within the flow's 10 ps hold margin, between chain neighbours on different branches of the tree (run c03). A scan stitch that follows the tree, or a smaller margin, was not tried.
- Equivalence: the deep single-gate fault case `first_and2` (an AND2 of the pick logic of subchannel 1 made an OR2) stays undecided at 1,200 s and at 2,400 s, so `make equiv-deep-faults` fails (run e01). The other deep case is found at 621 s.
- The mutant proofs of 17 and 98 assume resets of at least two cycles (the interface asks for 16) and leave the mesh, sequencer and retry-list inputs free of protocol rules; `be_idle[1]` being read only by the BIST controller was read from the RTL, not checked by a tool (run m05).
- The reference model matches the RTL edge by edge on four runs (run m04), but two rules were never decisive in them: a head wait that saturates and then decides a grant (checked only by a hand-derived case), and a write-buffer drop from its second place. Two questions on the specification stay open: whether a pick commits when P2 empties in the same cycle ("if P2 will be free"), and when a PRIO or SHIFT transfer counts for the picker. The model follows the RTL on both.
- The ECO stage makes one repair round; if its second session still finds a miss, the stage fails instead of repairing again. Its hand hold buffering and the router's mending of left markers never ran (run x01).
- The overflow gate of the flow reads the first global route only; the reroutes after repair print their own figures, which nothing checks (none was over in f22).
- The sign-off counts 12 exceptions where the constraints hold 9 exception commands; the other three were not identified.
- The liberty models time hold at the block's pins including its clock insertion; a wrapper that clocks the block's neighbours at the block's clock pin reads hold up to 194 ps short at SS (run v01). The chip's tree must account for the block's latency (`doc/integration.rst`).

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off checks of the design, bench, coverage and mutants, the reference model's cases and its compare with the RTL, synthesis and the flow through global placement with its checks, the floorplan check and its fault case, equivalence of the placed netlist, the early sign-off run on the placed database, the scan shift with its order and fault cases, the reset check and its fault case, and the mutant proofs with their fault case |
| `make synth` | synthesis to `build/synth/pothole_mcs.v` |
| `make place`, `make place-full` | the layout through global placement, and through detailed placement with repair |
| `make cts`, `make route`, `make eco`, `make final` | clock tree, routing, the post-route ECO stage (which passes a clean routed database on unchanged), and the final report with `build/flow/final.def` and `final.gds` |
| `make eco-fault` | the ECO stage on a copy of the routed database with planted setup and hold misses, which must all be gone after it |
| `make equiv`, `make equiv-fault` | equivalence of the placed netlist with the RTL, every x of the reference held free, and its fault case |
| `make equiv-deep-faults` | two single-gate fault cases that need more than the 600 s wall, with 1,200 s each (outside CI; one stays undecided, so it fails) |
| `make picture`, `make picture-final` | the placed and the routed layout pictures |
| `make signoff` | from a clean checkout: synthesis, the layout to GDS with the ECO stage, the hand-off views, the whole sign-off run, and the project's own checks of the final layout and its views; at the default of 4 threads it repeats the layout of run f22 |
| `make check-layout`, `make check-own-faults` | the floorplan, scan, pin, layer and SLVT checks on the final layout, and a fault case for each |
| `make check-clocks`, `make check-clocks-fault` | skew, insertion delay and clock-network slew at every corner and mode, and its fault case |
| `make scan-description` | the scan chains traced in the final DEF, written to `build/flow/scan_description.txt` |
| `make scan-shift`, `make scan-order-fault`, `make xcheck` and their `-fault` targets | the shift through every chain with every flop read at its position, the same against a description with two flops swapped, and the four-state check after reset |
| `make mutant-proofs`, `make mutant-proofs-fault` | the formal proof that mutant 25 changes no output of its retry list, and the fault cases of all mutant proofs |
| `make mutant-proofs-deep` | the idle and occupancy proofs that mutants 17 and 98 change no output (about 16 minutes at 4 threads; in `make signoff`, not in CI) |
| `make count-exceptions` | the endpoints of each timing exception per mode, counted on the sign-off run's netlist and parasitics, against that run's excepted-endpoint figure |
| `make views` | the hand-off views of the final layout into `build/views/`: GDS, DEF, LEF abstract, netlist, SPEF per corner, one SDC per mode, Liberty models at SS, TT and FF, and the scan description |
| `make model-compare`, `make model-compare-fault` | the reference model against the RTL, edge by edge at the ports on four traced runs, and four planted model faults that must fail it |
| `make views-read`, `make views-read-fault` | each hand-off view read by the tool that would consume it, and a planted bad copy of each that must fail its read |
| `make model` | the Murphi models (outside CI) |

Build results go to `build/`, which may be a link to a cache folder.

## Tools

The project needs the installed `signoff` command (its sign-off), OpenROAD-flow-scripts with the ASAP7 platform, OpenROAD, Yosys, Verilator, KLayout, and the synthesis, layout, simulation and equivalence tools listed with their versions in `tools/README.rst`. SymbiYosys (`sby`) runs the mutant proofs. Rumur is installed by `make model-tools` for the models.

## Documents

- `doc/plan.rst`: the specification, with its floorplan, clocking and budgets.
- `doc/interface.rst`: ports, header and command formats, the register map and the outcome wherever requests meet.
- `doc/integration.rst`: what the neighbours and software must do, pin orders and hand-off views.
- `doc/design_review.rst`: the faults found in the plan, their fixes and the test or run that covers each.
- `runs/`: the table of runs and a record of each run that decided something.
