# POTHOLE-MCS

POTHOLE-MCS is the retry-token request scheduler of one DDR5 channel. It takes one 112-bit request header a cycle from the mesh crosspoint, admits or refuses it against its QoS class's reserved slots, owes refused requesters a token that it grants when a slot frees, and issues one column command per subchannel every two cycles to the DDR5 command sequencer. It is a flat ASAP7 block at 850 MHz with about 50,000 cells, 16 SRAM macros, memory BIST on every macro and 16 scan chains.

![Routed layout, run h01b](doc/images/pothole_mcs_final.png)

The picture shows the routed block of run h01b (layout of commit 6dd5333, drawn by `make picture-final`): the eight retry-list macros along the north edge, four at each end, the two header-slice columns on the south edge, and the mesh, sequencer and AHB pins on their edges. The grey strip at the east end holds buffers and fill only. The placed layout of run p01 is in `doc/images/pothole_mcs_place.png`.

**Release 1.1: SIGNOFF PASS on layout h01b and on its ECO 1 layout.** Release 1.1 is release 1.0 with ECO 1, a functional change made on the routed layout of release 1.0: STATUS and BIST_RESULT read as a run in progress from the write of BIST_START until a status taken after the start has landed, so software can poll BIST_DONE alone (*Interface of POTHOLE-MCS*, Memory BIST). `make signoff` from a clean checkout of commit 0a3c2b8 (run w15) rebuilt layout h01b byte for byte and the ECO layout from it, and gave SIGNOFF PASS on both configurations, with the project's own checks passing on both layouts. The release bars pass on the ECO layout (run w16). The section *Open* lists the limits of the checks that we found and left.

![ECO 1 at the west end, run x02](doc/images/pothole_mcs_eco1_west.png)

The close-up shows the west end of the ECO layout (0 to 20 um by 25 to 45 um, drawn by `make eco1-picture` without signal wires), with the ECO's 40 new cells highlighted among the AHB, crossing and BIST cells of release 1.0; `doc/images/pothole_mcs_eco1_final.png` is the whole ECO layout.

The RTL was frozen at commit 8eeaeae (see *Specification of POTHOLE-MCS*, RTL freeze). Two changes were made to the release's RTL since, each with its reason: e477fd9 bounds the reads of the picked entry at the queue depth (the equivalence tool's reference found an x there), and 7c1a1ca counts the header in admission toward request ready whether or not it is accepted (the reference model compare failed on it, run m04). ECO 1 changes the RTL only as a patch in `eco/`, applied to a copy.

## Release 1.1 and ECO 1

ECO 1 was asked by firmware bring-up. Its design:

- *Specification of POTHOLE-MCS* and *Interface of POTHOLE-MCS* (Memory BIST, BIST registers, Resets) give the rule, the cases (a start during a run, refused, dropped by a reset, a second start) and the bounds: `bist_done` falls at most 32 `ck_mc` cycles after the write, and the wait ends within 90.
- The amended documents were reviewed before the RTL patch by a reviewer who saw only the requirements and those documents (*Design review of POTHOLE-MCS*, items E1 to E5, each with the test that covers it).
- `eco/eco1_rtl.patch` adds two `hclk` flops to the crossing (`start_acked`, `start_landed`) that hold the BIST fields until the second status capture after the start's acknowledge. `eco/eco1_bench.patch` and `eco/eco1_design.patch` add the bench's new tests, written from the amended interface without reading the patch; they fail on release 1.0's RTL and pass on the patched RTL (run b01).
- `make eco1-final` applies the patches to a copy in `build/eco1/src/`, synthesizes it for the sign-off's function and equivalence checks, and makes the layout change by script on the final database of release 1.0 (`flow/eco1.tcl`, run x02): 40 new cells in sites freed of fill, no release cell moved, 75 nets routed again, the two new scan flops in chain 0 on the nearest `hclk` leaf. The release's post-route ECO stage, fill, final report and GDS follow. The block has no spare cells, so it is an all-layer ECO.
- `signoff/pothole_mcs_eco1.toml` signs it off with the same locked limits (shared with `signoff/pothole_mcs.toml` through `signoff/pothole_mcs.common.toml`), the patched RTL, and a frozen table that keeps ports, pins, pin order, outline, placement and the clock trees of release 1.0's final layout, with the two new flops excepted as new `hclk` sinks.

What the integrator takes again is in `doc/integration.rst`, Release 1.1: the GDS, DEF, netlist, SPEF, Liberty and SDC views and the chain description; the LEF abstract is byte-equal to release 1.0's.

In a clean checkout of commit 0a3c2b8:

| run | command | verdict |
|---|---|---|
| w15 | `make signoff THREADS=4 SIGNOFF_JOBS=10` | SIGNOFF PASS on both configurations (pothole_mcs: 30 passed; pothole_mcs_eco1: 31 passed, record 29 of 29); project checks 22 of 22 on layout h01b and 9 of 9 on the ECO layout; final DEF of h01b byte-equal to release 1.0; 95 min |
| w16 | `signoff run signoff/pothole_mcs_eco1.toml --release` | SIGNOFF PASS under the release bars on the ECO layout, 31 checks (lock, rebuilt 4 of 4 and record 29 of 29 compared); 25 min at 8 jobs after waiting for the lock |
| w16 | `make eco1-views` | the views of the ECO layout, as built by `make signoff` (nothing to redo) |

The ECO's record was written by run y01 (`signoff run signoff/pothole_mcs_eco1.toml --record`, commit 14d4b72), and the CI command passed 18 of 18 checks in 1,545 s (run ci06) on commit 5d9cf36 in a fresh clone with an empty home. Record: `runs/w15_release_1_1.rst`.

## Release 1.0

Release 1.0 is commit 0531334, holding layout h01b (flow of commit 6dd5333, RTL of commit 7c1a1ca), its committed views and its sign-off record. The commits after it up to 745b96b change only documents and run records; later ones add ECO 1 and release 1.1, and rebuild layout h01b unchanged. In a clean checkout of 0531334:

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

## Targets and results of release 1.1

The ECO layout's figures come from run y01 (`signoff run signoff/pothole_mcs_eco1.toml --record` on commit 14d4b72) and run x02 (the ECO stage), and are compared again by the whole sign-off of run w15. Its bench figures come from run y02, which renewed the function checks' figures with the final bench. The release's layout h01b is unchanged, and its figures below stand.

| target | specification | result | run, commit | state |
|---|---|---|---|---|
| no stale BIST read | every read of STATUS and BIST_RESULT after a start shows the held values or the new run | 0 stale reads in 28,121 (14,683 and 13,438 in the two runs that hold the new tests) judged reads; the new tests fail on release 1.0's RTL (b01) | y02, w15 | met |
| `bist_done` fall and the end of the wait | at most 32 and 90 `ck_mc` cycles after the write | at most 21 and 58 cycles measured (the bench checks 31 and 88) | y02, b01 | met |
| ECO size | 40 to 50 cells added, none removed or moved, at most 10 resized, at most 90 nets routed again | 40 added, 0 removed, 0 moved, 0 resized, 76 nets rerouted by the sign-off's count (the stage routed 75 again) | y01, x02 | met |
| frozen against release 1.0's final layout | ports, pins, pin order, outline, placement and clock trees kept | 7 of 7 items; the two new flops are the excepted `hclk` sinks | y01 | met |
| equivalence | the ECO netlist equals the patched RTL and its synthesis | equiv 6 of 6, rtl 6 of 6 items | y01 | met |
| ck_mc at 850 MHz, hclk at 400 MHz, every mode at SS and FF | no violation | worst setup +97.3 ps (SS), worst hold +8.5 ps (FF); 54 of 54 slack items | y01 | met |
| power, static IR drop | at most 3% per rail | 73.18 mW, 2.45% on VDD | y01 | met |
| scan chains | at most 600 flops, lockups between clocks | 16 chains of 572 to 573 flops (chain 0: 573), 2 lockup latches; shift through every chain passes on the ECO layout | w15 | met |
| bench, coverage, mutants, gate-level simulation | as for release 1.0 | design 14 of 14 (12 runs), bench 16 of 16, coverage 3 of 3, mutants 2 of 2 with the survivors 17, 25 and 98 of release 1.0 (proved unobservable), gate-level simulation 24 of 24 | y02, w15 | met |
| record | within 2% of `runs/signoff.csv` | written by y01 and y02 | w15 | met |

## Targets and results of release 1.0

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
- Bench: the general grant check is exact since run m07, and all 512 single-bit stuck-ats on the retry-list read data fail the storm run, but the four stamp-bit-1 faults of lists (0, 1) and (1, 1) are caught only because `list_ages` now starts its rounds on stamps whose low bits are 3, 3 and 0; the exact check alone still missed them, since no grant decision depended on the wrong head wait. No run brings a head wait to 255, so the saturation and the wrap are modelled but never exercised. Two points of the specification stay open in the bench: whether a refusal into a list that was just emptied takes the 255 of the last head popped (the bench starts a fresh wait, as the reference model does), and the round-robin pointer's value after reset (the bench allows any until the first grant).
- The mutant proofs of 17 and 98 assume resets of at least two cycles (the interface asks for 16) and leave the mesh, sequencer and retry-list inputs free of protocol rules; `be_idle[1]` being read only by the BIST controller was read from the RTL, not checked by a tool (run m05).
- The reference model matches the RTL edge by edge on four runs (run m04), but two rules were never decisive in them: a head wait that saturates and then decides a grant (checked only by a hand-derived case), and a write-buffer drop from its second place. Two questions on the specification stay open: whether a pick commits when P2 empties in the same cycle ("if P2 will be free"), and when a PRIO or SHIFT transfer counts for the picker. The model follows the RTL on both.
- The ECO stage makes one repair round; if its second session still finds a miss, the stage fails instead of repairing again. Its hand hold buffering and the router's mending of left markers never ran (run x01).
- The flow's own final report reads hold +4.15 ps at FF on one port path (`scan_in[10]` to the first flop of chain 10), where the sign-off's extraction reads +19.7 ps at SS on it and +8.7 ps as the worst hold. The flow's 10 ps margin does not cover that long port net after detailed routing (run h01).
- The tree-aware scan order makes the scan wire 25% longer from flop to flop (17.3 mm against 13.9 mm) and the routed wire 1.2% longer. CI's equivalence and scan checks run on the placed design, before the reorder, so the new order is checked only by `make signoff` on the final layout.
- The crossing exceptions hold in shift mode too, so the sign-off does not time the hops through the lockup latches. `make check-lockup-hops` times them without the exceptions (run s02), with no skew between the tester's two clocks.
- The Liberty models time hold at the block's pins including its clock insertion; a wrapper that clocks the block's neighbours at the block's clock pin reads hold up to 174.5 ps short at SS (run w13). The chip's tree must account for the block's latency (`doc/integration.rst`).
- Stages are keyed on content for synthesis, the layout, the ECO and the views, but the chain description, the views' reads and the run-time copies of the flop libraries still follow dates (their outputs come out the same, so nothing after them is redone). Every make that reaches a stage hashes its inputs again, about 4 s for the layout and 17 s for the views.
- ECO 1 bench: for an accepted start the end of the wait is not visible at the ports, since the held values look like a run in progress, so the 90-cycle bound is checked on refused starts only. The bench checks the interface's earlier, tighter bounds (88 and 31 cycles), and a second write while the first start is pending is judged only by the wait ending in time. The new tests run after the two mbist runs to keep the sign-off's twelve runs; the twelve take 20 s on a quiet machine and up to 38 s at a load of 14, against 40 s for all runs (run b01).
- ECO 1 stage: it places each new cell at the mean place of the release cells on its nets without timing the placement, and it finds the read loads of the copy by tracing forward from each load, which would leave a load that also fed the flop's own hold path unmasked (none does here, and the equivalence check would find one). After `hresetn` the interface lets STATUS show the `ck_mc` state, which holds the previous run's results when the reset dropped the start; software writes the start again after a reset.

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off checks of the design, bench, coverage and mutants of both configurations, the reference model's cases and its compare with the RTL, synthesis and the flow through global placement with its checks, the floorplan check and its fault case, equivalence of the placed netlist, the early sign-off run on the placed database, the scan shift with its order and fault cases, the reset check and its fault case, and the mutant proofs with their fault case |
| `make synth` | synthesis to `build/synth/pothole_mcs.v` |
| `make place`, `make place-full` | the layout through global placement, and through detailed placement with repair |
| `make cts`, `make route`, `make eco`, `make final` | clock tree, routing, the post-route ECO stage (which passes a clean routed database on unchanged), and the final report with `build/flow/final.def` and `final.gds` |
| `make eco-fault` | the ECO stage on a copy of the routed database with planted setup and hold misses, which must all be gone after it |
| `make equiv`, `make equiv-fault` | equivalence of the placed netlist with the RTL, every x of the reference held free, and its fault case |
| `make equiv-deep-faults`, `make equiv-deep-fault-sim` | two single-gate fault cases that need more than the 600 s wall, with 1,200 s each and the inputs each case holds (outside CI), and the side-by-side simulation of a case's fault copy |
| `make picture`, `make picture-final` | the placed and the routed layout pictures |
| `make signoff` | from a clean checkout: synthesis, the layout to GDS with the post-route ECO stage, the hand-off views, the whole sign-off run and the project's own checks of the final layout and its views, and the same for the ECO 1 layout on its own configuration, the two lists side by side with one sign-off run at a time; at the default of 4 threads it repeats the layout of run h01b, and `SIGNOFF_JOBS` sets the sign-off runs' job count apart from the layout's threads |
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
| `make eco1-sources`, `make eco1-synth` | the patches of `eco/` applied to a copy in `build/eco1/src/` with its design description, and the synthesis of the copy |
| `make eco1-final` | ECO 1 on release 1.0's final database (`flow/eco1.tcl`), then the post-route ECO stage, final report and GDS in `build/eco1/flow/` |
| `make eco1-views`, `make eco1-views-commit`, `make eco1-picture` | the hand-off views of the ECO layout into `build/eco1/views/`, their committed LEF and Liberty copies in `views/eco1/`, and its pictures |
| `make eco1-signoff-run`, `make eco1-check-NAME` | the sign-off of `signoff/pothole_mcs_eco1.toml`, and a project check (for example `scan-shift` or `check-layout`) on the ECO layout |
| `make eco1-check-function` | the sign-off's function checks of the patched RTL and bench, in CI |

Build results go to `build/`, which may be a link to a cache folder.

## Tools

The project needs the installed `signoff` command (its sign-off), OpenROAD-flow-scripts with the ASAP7 platform, OpenROAD, Yosys, Verilator, KLayout, and the synthesis, layout, simulation and equivalence tools listed with their versions in `tools/README.rst`. SymbiYosys (`sby`) runs the mutant proofs, and `make signoff` takes its lock with `flock` (util-linux) and applies the ECO patches with `patch`. Rumur is installed by `make model-tools` for the models.

## Documents

- `doc/plan.rst`: the specification, with its floorplan, clocking and budgets.
- `doc/interface.rst`: ports, header and command formats, the register map and the outcome wherever requests meet.
- `doc/integration.rst`: what the neighbours and software must do, pin orders and hand-off views.
- `doc/design_review.rst`: the faults found in the plan, their fixes and the test or run that covers each.
- `runs/`: the table of runs and a record of each run that decided something.
