# POTHOLE-MCS

POTHOLE-MCS is the retry-token request scheduler of one DDR5 channel. It takes one 112-bit request header a cycle from the mesh crosspoint, admits or refuses it against its QoS class's reserved slots, owes refused requesters a token that it grants when a slot frees, and issues one column command per subchannel every two cycles to the DDR5 command sequencer. It is a flat ASAP7 block at 850 MHz with about 50,000 cells, 16 SRAM macros, memory BIST on every macro and 16 scan chains.

![Routed layout, run f16](doc/images/pothole_mcs_final.png)

The picture shows the routed block of run f16 (layout of commit e4b4c77, drawn by `make picture-final`): the eight retry-list macros along the north edge, the two header-slice columns on the south edge, and the mesh, sequencer and AHB pins on their edges. The placed layout of run p01 is in `doc/images/pothole_mcs_place.png`.

**SIGNOFF PASS.** The whole sign-off run w04 (`signoff run signoff/pothole_mcs.toml --record`, every check, modes func, shift and mbist at SS, TT and FF) passed 28 checks with none failed or open, on the routed layout of run f16 at commit f05b101, and record wrote `runs/signoff.csv` in that run. `make signoff` from a fresh clone of commit 701ead5 (run w05) rebuilt the same layout, passed the whole run again with record compared (29 checks) and passed the project's 10 checks of the final layout. With the outline goal added to the locked limits and nothing pending, the release bars (`signoff run signoff/pothole_mcs.toml --release`, run w06 at commit a52831b on the same layout) also passed: SIGNOFF PASS, 29 checks. Run w07 at commit 82f6ab2 repeated the release run with the LEF and Liberty views of f16 committed in `views/`: SIGNOFF PASS, 30 checks, the rebuilt check among them. Frozen, antenna, levels and faults had nothing to judge.

The layout of record is still f16, and the closure of that layout is not finished: with the routing reserves restored it overflows (run f17), and the clock tree, the post-route ECO stage, the stricter equivalence and the reference model have not changed yet. The section *Open* lists them. Release 1.0 has not been made.

The RTL is frozen at commit 8eeaeae (see *Specification of POTHOLE-MCS*, RTL freeze). From there on an RTL change needs a reason from a report, a review or a failing test.

## Targets and results

Figures of the layout come from the whole sign-off run w04 on the layout of run f16 (commit e4b4c77, RTL 8eeaeae); the bench, coverage and mutant figures from the same run at commit f05b101. `runs/runs.csv` lists every run, and `runs/` holds a record of each run that decided something.

| target | specification | result | run, commit | state |
|---|---|---|---|---|
| cells | about 50,000 | 50,657 at synthesis (50,576 logic cells), 9,152 registers, QUEUE_DEPTH = 54 | w04, 8eeaeae | met; the locked bar of 100,000 is a ceiling against synthesis drift |
| ck_mc at 850 MHz, hclk at 400 MHz, every mode at SS and FF with extracted parasitics and OCV | no violation | worst setup +73 ps (func, SS), worst hold +8.5 ps (FF); 54 of 54 slack items | w04, e4b4c77 | met |
| slew, capacitance, fanout, port buffers | sign-off electrical | 19 of 19 items | w04, e4b4c77 | met |
| clock tree, port registers near the mean arrival | 5% of the period or 30 ps | ck_mc latency 246 ps at SS, port registers within 9.4 ps of the mean; clock-pin slew 34.9 ps at TT (limit 60) | w04, e4b4c77 | met |
| clock slew at every pin of the tree, skew, insertion delay (project's clock report) | 60 ps at TT | worst 55.1 ps at TT; ck_mc 144 to 287 ps at SS (skew 125 ps over all sinks), port registers within 9.7 ps | f16, `make check-clocks` | met |
| crossings, structure, equivalence to synthesis and RTL | sign-off logic checks | 11 of 11, 7 of 7, 6 of 6 and 6 of 6 items | w04, e4b4c77 | met |
| gate-level simulation | every run on both netlists from four starts | 24 of 24 items | w04, e4b4c77 | met |
| router markers, DRC, LVS, antennas | none | 0 markers, 0 DRC violations, LVS 7 of 7 (kit has no LVS deck: metal traced to pins), no antenna rules in the kit | w04, e4b4c77 | met |
| power, static IR drop | at most 3% per rail | 73.1 mW on the workload (57.2 mW of it in the macros, an estimate from their typical views), 2.44% (17.1 mV) | w04, e4b4c77 | met |
| global route overflow | none | 0 with reserves M2 0.10, M4 0.05, M6 0; 20 tracks with M2 0.20, M4 0.15, M6 0.15 | f16, e4b4c77; f17 | met only with the lowered reserves (see `runs/w06_release_and_reserves.rst`) |
| scan chains | 16 of at most 600 flops, by location, lockups between clocks, no chain ending on a synchronizer's first stage | 16 of 571 to 573, 1 lockup latch; every one of the 9,152 flops holds the code of its position in the scan description after a load in the four-state simulation | f16, `make check-layout`, `make scan-shift` (run d01) | met |
| no control output unknown after reset | four-state simulation | none unknown in 300 cycles, on RTL and netlist | `make xcheck`, 8eeaeae | met |
| starting utilization | 52% | 52.2% at the floorplan, 55.7% placed and routed | f16 | met |
| outline | 5:1 | 340.2 x 68.04 um, 23,147 um2 die, 21,402 um2 core | f16, e4b4c77 | met; frozen with the RTL |
| SLVT share | at most 35% | 1.1% of the standard cells | f16, `make check-layout` | met |
| ingress and issue rate | at least 1,000 per 1,000 cycles | 1,000 and 1,000 | w04 | met |
| admission and grant latency | at most 4 and 5 cycles | 3 and 4 | w04 | met |
| MBIST | all 16 macros in at most 12,000 cycles | 16 passed in 5,131 cycles; a planted fault in macro 10 is reported | w04 | met |
| coverage | 90% of lines and branches | 99.7% of lines, 99.4% of branches, no exclusions | w04 | met |
| mutants | 26 of 30 and 14 of 20 caught | 28 of 30 and 19 of 20; of the three survivors, mutant 25 is proved unobservable (`make mutant-proofs`), 17 and 98 stay open | w04, w06; run m03 | met; two survivors open |
| record of the main figures | within 2% of `runs/signoff.csv` | 23 figures written by w04 | w04 | recorded; later runs are compared |

`signoff/pending` is empty.

## Open

- Routing margin: f16 routes with no overflow only with the M2, M4 and M6 reserves lowered. Restored to 0.20, 0.15 and 0.15 it overflows 20 tracks, most of them in the column at the south-east corner of `u_retry_list_s1c3` where east-west nets of the entry array, its gated clock leaves and repair buffers meet under the lists (run f17). Not fixed.
- The ck_mc tree spreads 144 to 287 ps at SS over all sinks (skew 125 ps), the tree step inserts 2,537 hold buffers, and the clock-network slew at TT is 55.1 ps against 60 (f16). Not changed.
- There is no post-route ECO stage yet.
- Equivalence still takes an x of the RTL as either value. The reads of the picked entry past entry 53 can be bounded in three RTL lines (bench passes, 50,871 cells), but that change is not taken in, since it needs a new layout and whole run, and the stricter equivalence was not run.
- The Python reference model still caps the aged terms at 15 and lacks the round-robin order and the one-copy rule, and it is not compared with the RTL cycle by cycle.
- Mutants 17 and 98 (`be_idle` of subchannel 1 without its entries term) survive with neither a test nor a proof.
- The hand-off views are built by `make views` (below), and the LEF abstract and the three Liberty models of the f16 layout are committed in `views/`. The sign-off's rebuilt check compares them with a fresh build and passed in the release run w07 (4 of 4 items). No view has yet been read by the tool that would consume it (a black-box wrapper timed at its ports, each SDC against the final netlist, the GDS in KLayout).

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off checks of the design, bench, coverage and mutants, the reference model's cases, synthesis and the flow through global placement with its checks, the floorplan check and its fault case, equivalence of the placed netlist, the early sign-off run on the placed database, the scan shift with its order and fault cases, the reset check and its fault case, and the mutant proofs with their fault case |
| `make synth` | synthesis to `build/synth/pothole_mcs.v` |
| `make place`, `make place-full` | the layout through global placement, and through detailed placement with repair |
| `make cts`, `make route`, `make final` | clock tree, routing, and the final report with `build/flow/final.def` and `final.gds` |
| `make equiv`, `make equiv-fault` | equivalence of the placed netlist with the RTL, and its fault case |
| `make picture`, `make picture-final` | the placed and the routed layout pictures |
| `make signoff` | from a clean checkout: synthesis, the layout to GDS, the whole sign-off run, and the project's own checks of the final layout; at the default of 4 threads it repeats the layout of run f16 |
| `make check-layout`, `make check-own-faults` | the floorplan, scan, pin, layer and SLVT checks on the final layout, and a fault case for each |
| `make check-clocks`, `make check-clocks-fault` | skew, insertion delay and clock-network slew at every corner and mode, and its fault case |
| `make scan-description` | the scan chains traced in the final DEF, written to `build/flow/scan_description.txt` |
| `make scan-shift`, `make scan-order-fault`, `make xcheck` and their `-fault` targets | the shift through every chain with every flop read at its position, the same against a description with two flops swapped, and the four-state check after reset |
| `make mutant-proofs`, `make mutant-proofs-fault` | the formal proof that mutant 25 changes no output of its retry list, and the same proof failing on a caught mutant |
| `make count-exceptions` | the endpoints of each timing exception per mode, counted on the sign-off run's netlist and parasitics, against that run's excepted-endpoint figure |
| `make views` | the hand-off views of the final layout into `build/views/`: GDS, DEF, LEF abstract, netlist, SPEF per corner, one SDC per mode, Liberty models at SS, TT and FF, and the scan description |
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
