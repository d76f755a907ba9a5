# POTHOLE-MCS

POTHOLE-MCS is the retry-token request scheduler of one DDR5 channel. It takes one 112-bit request header a cycle from the mesh crosspoint, admits or refuses it against its QoS class's reserved slots, owes refused requesters a token that it grants when a slot frees, and issues one column command per subchannel every two cycles to the DDR5 command sequencer. It is a flat ASAP7 block at 850 MHz with about 50,000 cells, 16 SRAM macros, memory BIST on every macro and 16 scan chains.

![Placed layout, run p01](doc/images/pothole_mcs_place.png)

The picture shows the placed block (run p01): the eight retry-list macros along the north edge, the two header-slice columns on the south edge, and the mesh, sequencer and AHB pins on their edges.

**The design is not signed off.** Layout has reached detailed placement. Clock tree, routing, GDS and a whole sign-off run are still to come.

## Targets and results

| target | specification | result | run, commit | state |
|---|---|---|---|---|
| cells | about 50,000 | 49,739 at QUEUE_DEPTH = 54 | s04, 51b743b | met |
| first synthesis at QUEUE_DEPTH = 64 | counted | 54,579 cells, 9,628 flops | s01, 6c5ebe5 | recorded |
| ck_mc at SS, 0.63 V, 100 C | 850 MHz, WNS within about 5% after placement | WNS 0 ps (worst +111 ps), ideal clocks, scan flops, OCV | p01, 7085580 | met at placement; routed timing open |
| hclk | 400 MHz | met at placement (in p01) | p01, 7085580 | routed timing open |
| scan chains | 16 of at most 600 flops | 16 of 552 to 553 | p01, 7085580 | met |
| starting utilization | 52% | 52.9% | p01, 7085580 | met |
| outline | 5:1 | 337.5 x 67.5 um | p01, 7085580 | met |
| SLVT share | at most 35% | 5.0% of cells at synthesis | s04 | met at synthesis |
| ingress rate | at least 1,000 headers per 1,000 cycles | 1000 | bench workload | see the bench row |
| issue rate | at least 1,000 commands per 1,000 cycles | 1000 | bench workload | see the bench row |
| admission latency | at most 4 cycles | 3 | bench | |
| grant latency | at most 5 cycles | 4 | bench | |
| MBIST | all 16 macros, at most 12,000 cycles | 16 passed in 5,132 cycles | bench mbist | |
| static IR drop | at most 3% per rail | hand estimate 1.0% | plan, Power grid | not measured on a layout |
| setup and hold in every mode, slow and fast corners | no violation | not run | | open |
| DRC, LVS, antennas | clean | not run | | open |

Figures from the bench are from the run of the twelve bench runs named in `signoff/pending` and `runs/`. Each row names its run in `runs/runs.csv`.

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off checks of the design and bench, the reference model's cases, synthesis and the flow through global placement with its checks, the floorplan check and its fault case, equivalence of the placed netlist, and the early sign-off run on the placed database |
| `make synth` | synthesis to `build/synth/pothole_mcs.v` |
| `make place`, `make place-full` | the layout through global placement, and through detailed placement with repair |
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
