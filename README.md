# POTHOLE-MCS

POTHOLE-MCS is the retry-token request scheduler of one DDR5 channel. It takes one 112-bit request header a cycle from the mesh crosspoint, admits or refuses it against its QoS class's reserved slots, owes refused requesters a token that it grants when a slot frees, and issues one column command per subchannel every two cycles to the DDR5 command sequencer. It is a flat ASAP7 block at 850 MHz with about 50,000 cells, 16 SRAM macros, memory BIST on every macro and 16 scan chains.

![Placed layout, run p01](doc/images/pothole_mcs_place.png)

The picture shows the placed block (run p01, commit 7085580): the eight retry-list macros along the north edge, the two header-slice columns on the south edge, and the mesh, sequencer and AHB pins on their edges.

**The design is not signed off.** A first pass has reached GDS (run f02), but on a netlist synthesized before the last front-end changes, and no whole sign-off run has been made yet. The RTL is not frozen.

## Targets and results

| target | specification | result | run, commit | state |
|---|---|---|---|---|
| cells | about 50,000 | 49,739 at QUEUE_DEPTH = 54 | s04, 51b743b | met at synthesis |
| first synthesis at QUEUE_DEPTH = 64 | counted, then depth set | 54,579 cells, 9,628 flops | s01, 6c5ebe5 | QUEUE_DEPTH = 54 chosen |
| ck_mc at SS, 0.63 V, 100 C, after placement | within about 5% of 850 MHz | WNS 0 ps (worst +111 ps), scan flops, OCV, ideal clocks | p01, 7085580 | met |
| ck_mc and hclk, routed, sign-off slack at SS and FF | no violation in any mode | 54 of 54 items pass, worst setup +163 ps, worst hold +7.0 ps | f02 (`--only slack,electrical`), 51b743b | met on the earlier netlist; to redo on 4511540 |
| slew, capacitance, fanout, port buffers | sign-off electrical | 19 of 19 items pass | f02, 51b743b | met on the earlier netlist |
| router markers, overflow | none | 0 markers, 0 overflow | f02, 51b743b | met on the earlier netlist; DRC and LVS decks not run |
| clock skew at port registers, clock slew | 5% or 30 ps, 60 ps at typical | func and mbist met (skew 45.3 ps at SS, port registers 13.0 ps from the mean); shift mode fails in the project's clock report on a pin without arrival | f02, 51b743b | open |
| scan chains | 16 of at most 600 flops | 16 of 544 to 553 | p01 and the CI placement | met |
| starting utilization | 52% | 52.9% | p01, 7085580 | met |
| outline | 5:1 | 337.5 x 67.5 um | p01, 7085580 | met |
| SLVT share | at most 35% | 5.0% at synthesis, 1.1% after routing | s04, f02 | met |
| ingress rate | at least 1,000 headers per 1,000 cycles | 1000 | bench workload, 4511540 | met |
| issue rate | at least 1,000 commands per 1,000 cycles | 1000 | bench workload, 4511540 | met |
| admission latency | at most 4 cycles | 3 | bench, 4511540 | met |
| grant latency | at most 5 cycles | 4 | bench, 4511540 | met |
| MBIST | all 16 macros in at most 12,000 cycles | 16 passed in 5,132 cycles; a planted fault in macro 10 is reported | bench mbist, 4511540 | met |
| static IR drop | at most 3% per rail | hand estimate 1.0% | plan, Power grid | not measured on a layout |
| DRC, LVS, IR, power, coverage, gate-level simulation | sign-off | not run | | open |

The bench figures come from the sign-off command's bench check (`signoff run --only lock,design,bench`) at commit 4511540, where all twelve runs pass. `runs/runs.csv` lists every run, and `runs/` holds a record of each run that decided something. `signoff/pending` lists what is known to miss.

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off checks of the design and bench, the reference model's cases, synthesis and the flow through global placement with its checks, the floorplan check and its fault case, equivalence of the placed netlist, and the early sign-off run on the placed database |
| `make synth` | synthesis to `build/synth/pothole_mcs.v` |
| `make place`, `make place-full` | the layout through global placement, and through detailed placement with repair |
| `make cts`, `make route`, `make final` | clock tree, routing, and the final report with `build/flow/final.def` and `final.gds` |
| `make equiv`, `make equiv-fault` | equivalence of the placed netlist with the RTL, and its fault case |
| `make picture` | the layout picture |
| `make model` | the Murphi models (outside CI) |

Build results go to `build/`, which may be a link to a cache folder.

## Tools

The project needs the installed `signoff` command (its sign-off), OpenROAD-flow-scripts with the ASAP7 platform, OpenROAD, Yosys, Verilator, KLayout, and the synthesis, layout, simulation and equivalence tools listed with their versions in `tools/README.rst`. Rumur is installed by `make model-tools` for the models.

## Documents

- `doc/plan.rst`: the specification, with its floorplan, clocking and budgets.
- `doc/interface.rst`: ports, header and command formats, the register map and the outcome wherever requests meet.
- `doc/integration.rst`: what the neighbours and software must do, pin orders and hand-off views.
- `doc/design_review.rst`: the faults found in the plan, their fixes and the test or run that covers each.
- `runs/`: the table of runs and a record of each run that decided something.
