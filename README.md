# POTHOLE-MCS

POTHOLE-MCS is the retry-token request scheduler of one DDR5 channel. It takes one 112-bit request header a cycle from the mesh crosspoint, admits or refuses it against its QoS class's reserved slots, owes refused requesters a token that it grants when a slot frees, and issues one column command per subchannel every two cycles to the DDR5 command sequencer. It is a flat ASAP7 block at 850 MHz with about 50,000 cells, 16 SRAM macros, memory BIST on every macro and 16 scan chains.

![Routed layout, run h01b](doc/images/pothole_mcs_final.png)

The picture shows the routed block of run h01b (layout of commit 6dd5333, drawn by `make picture-final`): the eight retry-list macros along the north edge, four at each end, the two header-slice columns on the south edge, and the mesh, sequencer and AHB pins on their edges. The grey strip at the east end holds buffers and fill only. The placed layout of run p01 is in `doc/images/pothole_mcs_place.png`.

**Release 1.0: SIGNOFF PASS on layout h01b.** `make signoff` from a clean checkout of commit 0531334 (run w13) rebuilt layout h01b byte for byte and passed: SIGNOFF PASS with 30 checks and the record compared, and 22 of 22 of the project's own checks. The release bars pass on the same layout (run w14), and `make views` builds the hand-off views from the committed files. No target is open; the section *Open* lists the limits of the checks that we found and left.

The RTL was frozen at commit 8eeaeae (see *Specification of POTHOLE-MCS*, RTL freeze). Two changes were made since, each with its reason: e477fd9 bounds the reads of the picked entry at the queue depth (the equivalence tool's reference found an x there), and 7c1a1ca counts the header in admission toward request ready whether or not it is accepted (the reference model compare failed on it, run m04).

## Release 1.0

Release 1.0 is commit 0531334, holding layout h01b (flow of commit 6dd5333, RTL of commit 7c1a1ca), its committed views and its sign-off record. Commits after it change only documents and run records. In a clean checkout of it:

| run | command | verdict |
|---|---|---|
| w13 | `make signoff THREADS=4 SIGNOFF_JOBS=8` | SIGNOFF PASS, 30 checks, record 25 of 25; project checks 22 of 22; 98 min |
| w14 | `signoff run signoff/pothole_mcs.toml --release` | SIGNOFF PASS under the release bars, 30 checks (lock and record 25 of 25 compared, rebuilt 4 of 4); 21 min at 12 jobs |
| w14 | `make views` | the views of the layout, as built by `make signoff` |

The record was written by run w12 (`signoff run --record` on the same layout, commit 34927fd), and the CI command passed 17 of 17 checks on commit 0531334 in a fresh clone with an empty home. Record: `runs/w13_release_1_0.rst`; the earlier release runs on f22 (w08 to w11) are in `runs/w08_release_runs.rst` and `runs/runs.csv`.

The hand-off views are built, not committed, by `make views` into `build/views/` from the final layout:

| view | file in `build/views/` | what it is |
|---|---|---|
| GDS | `pothole_mcs.gds` | the merged layout as signed off; the 16 macros are empty cells, since the kit ships no layout for them |
| DEF | `pothole_mcs.def` | the final routed DEF |
| LEF abstract | `pothole_mcs.lef` | size, every signal pin with its layer, obstructions on M1 to M8, supply pins on M9 (committed copy in `views/`) |
| Liberty | `pothole_mcs_SS.lib`, `_TT.lib`, `_FF.lib` | timing models from the final database with extracted parasitics, each corner written in a session of its own (committed copies in `views/`) |
| netlist | `pothole_mcs.v` | the final netlist with scan flops, lockup latches, chains, BIST controller and collars and the macros as instances; equal line for line to the netlist the sign-off reads of the layout |
| SPEF | `pothole_mcs_SS.spef`, `_TT.spef`, `_FF.spef` | the sign-off's extraction run again on the layout (one rules model, so the three files are equal) |
| SDC | `pothole_mcs_func.sdc`, `_shift.sdc`, `_mbist.sdc` | one stand-alone SDC per mode with the layout's clock arrival and port budgets |
| scan description | `scan_description.txt` | chain, position, flop, clock, lockup latch and ports, traced from the final DEF |

`make views-read` reads each of them with the tool that would consume it (run v01), and the sign-off's rebuilt check compares the committed LEF and Liberty copies with a fresh build. `doc/integration.rst` gives the integrator the rest.

## Targets and results

Figures of the layout come from run w13, `make signoff` from a clean checkout of commit 0531334, which rebuilt layout h01b with a byte-equal final DEF and ran the whole sign-off and the project's checks, and from the record run w12 on the same layout. The hold buffers and routing figures come from run h01b (`runs/h01_scan_order_hold.rst`). `runs/runs.csv` lists every run, and `runs/` holds a record of each run that decided something.

| target | specification | result | run, commit | state |
|---|---|---|---|---|
| cells | about 50,000 | 50,584 at synthesis (50,512 logic cells), 9,152 registers, QUEUE_DEPTH = 54; 56,355 placed standard cells | w13, 0531334 | met; the locked bar of 100,000 is a ceiling against synthesis drift |
| ck_mc at 850 MHz, hclk at 400 MHz, every mode at SS and FF with extracted parasitics and OCV | no violation | worst setup +97.3 ps (func, SS), worst hold +8.7 ps (FF); 54 of 54 slack items | w12, w13 | met |
| slew, capacitance, fanout, port buffers | sign-off electrical | 19 of 19 items | w13 | met |
| clock tree, port registers near the mean arrival | 5% of the period or 30 ps | ck_mc mean arrival 218.2 ps at SS, port registers within 8.7 ps of the mean (9.2 ps at FF); clock-pin slew 29.4 ps at TT (limit 60) | w13 | met |
| clock slew at every pin of the tree, skew, insertion delay (project's clock report) | 60 ps at TT | worst 42.8 ps at TT; ck_mc 193.2 to 251.8 ps at SS (skew 26.0 ps over all sinks, f16: 124.7), port registers within 9.6 ps at SS and 10.1 ps in shift at FF | w13, `make check-clocks` | met |
| hold buffers | aim: half of f16's 2,537 and 1,177, so under 1,857 | 1,312 at the tree and 437 at global route, 1,749 in all (f22: 3,369); the chains are ordered along the tree after it is built | h01b, 6dd5333 | met |
| global route overflow, reserves M2 0.20, M4 0.15, M6 0.15 | none, at 4 and 8 threads | 0 at 4 and 8 threads, byte-equal routed DEF; the gate also reads the reroutes after each repair | h01b | met |
| post-route ECO stage | repairs later misses, changes a clean layout not at all | h01b: nothing to repair, routed database passed on unchanged; planted 15 setup and 3 hold misses all repaired | h01b; `make eco-fault` in w13 | met |
| crossings, structure, equivalence to synthesis and RTL | sign-off logic checks | 11 of 11, 7 of 7, 6 of 6 and 6 of 6 items | w12, w13 | met |
| equivalence of the placed netlist, x of the reference held free | equivalent; fault cases decided | equivalent in CI; `equiv-fault` not equivalent; deep cases `port_gate` found at 582 s and `first_and2` at 111 s with 43 input bits held (its free job has no answer after 1,902 s) | e02, c06823b; CI dry run on 0531334 | met, with the held inputs |
| reference model against the RTL | cycle by cycle at the ports | 0 mismatches on workload, both random runs and a directed run | m04; `make model-compare` in w13 | met |
| gate-level simulation | every run on both netlists from four starts | 24 of 24 items | w13 | met |
| router markers, DRC, LVS, antennas | none | 0 markers, 0 DRC violations, LVS 7 of 7 (kit has no LVS deck: metal traced to pins), no antenna rules in the kit | w13 | met |
| power, static IR drop | at most 3% per rail | 73.2 mW on the workload (about 57 mW of it in the macros, an estimate from their typical views), 2.45% (17.1 mV) on VDD, 2.26% on VSS | w12, w13 | met |
| scan chains | 16 of at most 600 flops, lockups between clocks, no chain ending on a synchronizer's first stage | 16 of 571 to 573, 2 lockup latches; every flop holds the code of its position after a load in the four-state simulation of the final netlist; the hops through the latches meet setup and hold in shift without the crossing exceptions (hold 20.9 ps into the latches at FF) | w13 (`make check-layout`, `make scan-shift`, `make check-lockup-hops`) | met |
| no control output unknown after reset | four-state simulation | none unknown, on RTL and netlist | `make xcheck` in w13 | met |
| starting utilization | 52% | 52.2% at the floorplan, 54.9% placed and routed | w13 | met |
| outline | 5:1; goal die area at most 23,150 um2 | 340.2 x 68.04 um, 23,147 um2 die, 21,402 um2 core | w13 | met; frozen with the RTL |
| SLVT share | at most 35% | 3.7% of the standard cells (2.7% of their area) | w13, `make check-layout` | met |
| ingress and issue rate | at least 1,000 per 1,000 cycles | 1,000 and 1,000 | w13 | met |
| admission and grant latency | at most 4 and 5 cycles | 3 and 4 | w13 | met |
| MBIST | all 16 macros in at most 12,000 cycles | 16 passed in 5,131 cycles; a planted fault in macro 10 is reported | w13 | met |
| coverage | 90% of lines and branches | 99.7% of lines, 98.5% of branches (the else arms of the bounded reads of e477fd9 are unreachable), no exclusions | w13 | met |
| mutants | 26 of 30 and 14 of 20 caught | 28 of 30 and 19 of 20; survivors 17 and 25 (all) and 98 (control), each proved unobservable (`make mutant-proofs`, `make mutant-proofs-deep`, runs m03 and m05); 18 and 90 of the earlier draw are caught by the storm run's new tests (m06) | w12, w13; m06 | met |
| timing exceptions | each with a reason, none blanket | 12 counted (9 path exceptions and the 3 mode pins' case analysis), 5,469 excepted endpoints; the per-exception count of `make count-exceptions` equals it | w13 | met |
| record of the main figures | within 2% of `runs/signoff.csv` | renewed for h01b by run w12; 25 of 25 figures within 2% in w13 | w12, w13 | met |

`signoff/pending` is empty.

## Open

No target is open. These are the limits of the checks that we found and left:

- Equivalence: the deep case `first_and2` is decided only with 43 input bits held at 0 (run e02). The same fault with every input free has no answer after 1,902 s. The case picks its gate by its place in the netlist, so the gate moved with the RTL change of 7c1a1ca and may move again.
- Mutants: a probe outside the draw planted every single-bit stuck-at on the read data of the eight retry-list macros (512 faults, in a scratch copy of the RTL). 508 fail the storm run; stamp bit 1 stuck at 0 in both halves of lists (0, 1) and (1, 1) passes (run m06). The bench's general grant check still allows a wait one tick off, and only the new order check of `list_ages` is exact.
- The mutant proofs of 17 and 98 assume resets of at least two cycles (the interface asks for 16) and leave the mesh, sequencer and retry-list inputs free of protocol rules; `be_idle[1]` being read only by the BIST controller was read from the RTL, not checked by a tool (run m05).
- The reference model matches the RTL edge by edge on four runs (run m04), but two rules were never decisive in them: a head wait that saturates and then decides a grant (checked only by a hand-derived case), and a write-buffer drop from its second place. Two questions on the specification stay open: whether a pick commits when P2 empties in the same cycle ("if P2 will be free"), and when a PRIO or SHIFT transfer counts for the picker. The model follows the RTL on both.
- The ECO stage makes one repair round; if its second session still finds a miss, the stage fails instead of repairing again. Its hand hold buffering and the router's mending of left markers never ran (run x01).
- The flow's own final report reads hold +4.15 ps at FF on one port path (`scan_in[10]` to the first flop of chain 10), where the sign-off's extraction reads +19.7 ps at SS on it and +8.7 ps as the worst hold. The flow's 10 ps margin does not cover that long port net after detailed routing (run h01).
- The tree-aware scan order makes the scan wire 25% longer from flop to flop (17.3 mm against 13.9 mm) and the routed wire 1.2% longer. CI's equivalence and scan checks run on the placed design, before the reorder, so the new order is checked only by `make signoff` on the final layout.
- The crossing exceptions hold in shift mode too, so the sign-off does not time the hops through the lockup latches. `make check-lockup-hops` times them without the exceptions (run s02), with no skew between the tester's two clocks.
- The Liberty models time hold at the block's pins including its clock insertion; a wrapper that clocks the block's neighbours at the block's clock pin reads hold up to 174.5 ps short at SS (run w13). The chip's tree must account for the block's latency (`doc/integration.rst`).
- Make redoes a stage when an input's date changes, not only its content.

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off checks of the design, bench, coverage and mutants, the reference model's cases and its compare with the RTL, synthesis and the flow through global placement with its checks, the floorplan check and its fault case, equivalence of the placed netlist, the early sign-off run on the placed database, the scan shift with its order and fault cases, the reset check and its fault case, and the mutant proofs with their fault case |
| `make synth` | synthesis to `build/synth/pothole_mcs.v` |
| `make place`, `make place-full` | the layout through global placement, and through detailed placement with repair |
| `make cts`, `make route`, `make eco`, `make final` | clock tree, routing, the post-route ECO stage (which passes a clean routed database on unchanged), and the final report with `build/flow/final.def` and `final.gds` |
| `make eco-fault` | the ECO stage on a copy of the routed database with planted setup and hold misses, which must all be gone after it |
| `make equiv`, `make equiv-fault` | equivalence of the placed netlist with the RTL, every x of the reference held free, and its fault case |
| `make equiv-deep-faults`, `make equiv-deep-fault-sim` | two single-gate fault cases that need more than the 600 s wall, with 1,200 s each and the inputs each case holds (outside CI), and the side-by-side simulation of a case's fault copy |
| `make picture`, `make picture-final` | the placed and the routed layout pictures |
| `make signoff` | from a clean checkout: synthesis, the layout to GDS with the ECO stage, the hand-off views, the whole sign-off run, and the project's own checks of the final layout and its views; at the default of 4 threads it repeats the layout of run h01b, and `SIGNOFF_JOBS` sets the sign-off run's job count apart from the layout's threads |
| `make check-layout`, `make check-own-faults` | the floorplan, scan, pin, layer and SLVT checks on the final layout, and a fault case for each |
| `make check-clocks`, `make check-clocks-fault` | skew, insertion delay and clock-network slew at every corner and mode, and its fault case |
| `make check-lockup-hops`, `make check-lockup-hops-fault` | the shift hops through the lockup latches timed at SS and FF without the crossing exceptions, and its fault case |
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
