# POTHOLE-MCS

POTHOLE-MCS is the retry-token request scheduler of one DDR5 channel. It takes one 112-bit request header a cycle from the mesh crosspoint, admits or refuses it against its QoS class's reserved slots, owes refused requesters a token that it grants when a slot frees, and issues one column command per subchannel every two cycles to the DDR5 command sequencer. It is a flat ASAP7 block with about 50,000 cells, 16 SRAM macros, memory BIST on every macro and 16 scan chains. One layout serves two speed grades: DDR5-6800, with `ck_mc` at 850 MHz, and DDR5-8000, with `ck_mc` at 1,000 MHz.

![Routed layout of release 2.0, run g05](doc/images/pothole_mcs_final.png)

The picture shows the routed block of run g05, the layout of release 2.0 (drawn 900 pixels wide by `make picture-final`): the eight retry-list macros along the north edge, four at each end, the two header-slice columns on the south edge, and the mesh, sequencer and AHB pins on their edges. The grey strip at the east end holds buffers and fill only (*Specification of POTHOLE-MCS*, Speed grades, gives the reason).

**Release 2.0** is one layout (run g05) in release 1.0's slot with release 1.1's function, made at the DDR5-8000 grade with release 1.1's RTL unchanged, and signed off at both grades. `make signoff` from a clean checkout of commit 229f80c gives SIGNOFF PASS with `signoff/pothole_mcs.toml` (DDR5-6800) and with `signoff/pothole_mcs_8000.toml` (DDR5-8000), with the project's 18 checks passing and the final DEF byte-equal to g05 (run w26), and both pass the release bars (runs w24 and w25). The bench now judges each grade from the `ck_mc` period it runs at (*Release 2.0* below).

## Release 2.0

What changed since release 1.1:

- ECO 1 is part of the main line: its RTL change is in `rtl/mcs_cfg_cdc.sv`, its bench tests in `tb/` and its runs in `design.json`. The ECO's patches, its layout stage, its configuration and its views are gone from the main line; releases 1.0 and 1.1 build from their commits (below).
- The DDR5-8000 grade: *Specification of POTHOLE-MCS*, Speed grades, says where the 1,000 ps go in each path class, how SLVT cells and the tree serve the shorter period, what the grid carries at the scaled macro power, and the crossing bounds at the new clock ratio. *Interface of POTHOLE-MCS* gives both grades' figures. A reviewer who saw only the requirements, the specification and the grade's limits found G1 to G6 before the constraints changed (*Design review of POTHOLE-MCS*, Speed grades).
- The constraints read the grade from `SPEED_GRADE` (6800 or 8000) and stop without it. The layout is made at the DDR5-8000 grade, the tighter for every path. `signoff/pothole_mcs_8000.toml` signs off that grade with its locked limits and `design_8000.json` (the design description at 1.000 ns, written by `scripts/grade_design.py`); `signoff/pothole_mcs.toml` signs off the DDR5-6800 grade with its locked limits, unchanged. Both take their shared settings from `signoff/pothole_mcs.common.toml`.
- A new layout (run g05) from the same RTL, with no new stage: layout h01b of release 1.0, timed at 1,000 ps, missed by 79.2 ps on 625 endpoints in the pickers and the admission loop (run g00); the new one meets 1,000 ps by sizing and SLVT cells (11.6% of the cells against 3.7%). The outline, the pins and both pin orders of release 1.0 stay, and the sign-off's frozen check compares them with release 1.0's final layout (`views/release_1_0/`). The LEF abstract came out byte-equal to release 1.0's.
- The bench judges each grade from its period (run record `runs/b02_bench_at_both_grades.rst`). The storm run's age bursts start on chosen stamps, so that every word bit of every retry list takes both values by construction at either period; release 1.1's bench met that goal by chance of the seed and the clock ratio and failed its own stimulus check at 1,000 ps. The BIST bounds, the wait with no transfer under way and the status age come from the specification's phase counts at the run's periods: 31, 8, 88 and 65 cycles and a status age of 33 at 1,176.5 ps, 33, 8, 98 and 73 and 37 at 1,000 ps. The picks test adds a pick whose header is still in the write buffer, which no run had reached at 1,000 ps. A reviewer who saw only the requirements, the specification, the interface and the bench's diff found B1 to B3, all fixed (*Design review of POTHOLE-MCS*, Bench at both speed grades). The interface now states the 33 and 37 cycles for every status copy.
- The views hold one SDC for each mode and grade, written side by side; the Liberty models are new.

In clean checkouts of the release commits (229f80c is the last that changes code; the commits after it change only documents and run records):

| run | command | verdict |
|---|---|---|
| w23 | `make signoff-run-8000 THREADS=8 SIGNOFF_JOBS=8` on commit fd14bfa, on the layout of a fresh `make final views` (run pre, byte-equal to g05) | pothole_mcs_8000: SIGNOFF PASS, 31 passed (bench 16 of 16, coverage, mutants and gate-level simulation 24 of 24, record 29 of 29); 34 min |
| w24 | `signoff run signoff/pothole_mcs_8000.toml --release -j 7` on commit 229f80c, in the checkout of w23 | SIGNOFF PASS under the release bars, 31 passed (lock 2 of 2, rebuilt 4 of 4, record 29 of 29); 41 min |
| w25 | `signoff run signoff/pothole_mcs.toml --release -j 7` on commit 229f80c, in the same checkout | SIGNOFF PASS under the release bars, 31 passed (lock 2 of 2, rebuilt 4 of 4, record 29 of 29); 33 min after 22 min waiting for the lock |
| w26 | `make signoff THREADS=8 SIGNOFF_JOBS=10` on commit 229f80c | pothole_mcs: SIGNOFF PASS, 31 passed (record 29 of 29); pothole_mcs_8000: SIGNOFF PASS, 31 passed (record 29 of 29); the exception count (5,469 endpoints) and the view reads (17 reads, six faults seen) 3 of 3; project checks 18 of 18; final DEF byte-equal to g05; make exit 0 after 129 min, of which about an hour waiting for w24's and w25's lock |
| ci08 | `.ci/run` on commit 229f80c in a fresh clone with an empty home | 20 of 20 checks passed in 1,716 s |

No figure of the records moved (w24 and w25 against the rows that w17 and w18 wrote, apart from rounded digits), so the records were not written again.

`make signoff` on commit 229f80c can fail in its project checks on a race: the seven occupancy tasks of `mutant-proofs-deep` ran side by side from one .sby file in one folder, and SBY keeps one status database per .sby file, which each task opens as it starts. In a clean-checkout run of 25beeec one task stopped in the database's setup with a disk I/O error and the check failed, while both sign-off runs passed with every figure of the tables below and a byte-equal final DEF. The sign-off runs and their figures do not depend on it. Commit 748f394 gives each SBY task a folder and a .sby copy of its own (run m08, `runs/m08_proof_folders.rst`). Record: `runs/w23_release_2_0_both_grades.rst`; the bench's runs are in `runs/b02_bench_at_both_grades.rst`, the earlier runs of this release (w17 to w22, where the DDR5-8000 grade stood open on release 1.1's bench) in `runs/w19_release_2_0.rst`, and the trial runs that decided the approach in `runs/g02_speed_grade_trial.rst`.

## Targets and results of release 2.0 at the DDR5-8000 grade

Figures come from run w17 (whole sign-off of `signoff/pothole_mcs_8000.toml` with record, layout g05) and are compared again, within 2%, by the release run w24 and by w26, `make signoff` from a clean checkout, both on commit 229f80c; w26 rebuilt the layout byte for byte; the bench, coverage, mutant and gate-level figures are those of w24, and the project's checks those of w19, all 18 passing again in w26.

| target | specification | result | run | state |
|---|---|---|---|---|
| `ck_mc` at 1,000 MHz, `hclk` at 400 MHz, every mode at SS and FF with extracted parasitics, 5% OCV and the port budgets (mesh 450 ps, sequencer 400 ps, AHB 1,250 ps) | no violation | worst setup +39.7 ps (func and mbist, SS, `u_picker_s1.group_key` to `group_hold`), worst hold +8.9 ps (FF, `u_retry_list_s0c2.bist_q[7]` to its macro's address pin); 54 of 54 slack items | w17, w19 | met |
| slew, capacitance, fanout, port buffers | sign-off electrical | 19 of 19 items | w17 | met |
| clock tree, port registers near the mean arrival | 5% of the period or 30 ps | `ck_mc` mean arrival 243.9 ps at SS, port registers within 6.5 ps (7.1 ps at FF); clock-pin slew 30.1 ps at TT (limit 60); 24 of 24 items | w17 | met |
| clock slew at every pin of the tree, skew, insertion delay (project's clock report) | 60 ps at TT | worst 38.2 ps at TT and 50.3 ps at SS; `ck_mc` 215.9 to 275.7 ps at SS (skew 26.1 ps over 8,908 sinks), port registers within 8.2 ps (9.6 ps in shift) | w19, `make check-clocks` | met |
| power, static IR drop | at most 3% per rail, with 1.77 mW per 256x32 and 0.95 mW per 64x28 | 86.25 mW on the workload (67.0 mW in the macros); 2.87% (20.1 mV) on VDD, 2.65% on VSS | w17 | met, 0.13 points to spare |
| SLVT share | at most 35% | 11.6% of the standard cells (6,766 of 58,196; 8.6% of their area) | w19, `make check-layout` | met |
| ingress and issue rate, admission and grant latency | at least 1,000 per 1,000 cycles; at most 4 and 5 cycles | 1,000 and 1,000; 3 and 4 | w17 | met |
| MBIST | all 16 macros in at most 12,000 cycles | 16 passed in 5,131 cycles; the planted fault in macro 10 is reported | w17 | met |
| BIST status at 1,000 ps | `bist_done` falls within 35 cycles (9 idle), the wait ends within 100 (75 idle), status copies at most 37 cycles old, no stale read | the bench checks 33 (8 idle), 98 (73 idle) and 37 cycles, from the phase counts at the run's periods; at most 24 (7 idle), 70 (58 idle) and 29 measured; 0 stale reads in 13,079 judged; each bound fails on a planted late start, wait or status copy (`make bench-faults`) | w24, b03 | met |
| bench | twelve runs | 16 of 16 items; the storm run's age bursts set all 256 word bits of the retry lists both ways by construction (seeds 1 to 16 pass at both periods, `make storm-seeds`) | w24, b02 | met |
| coverage, mutants, gate-level simulation | 90% of lines and branches; 26 of 30 and 14 of 20 mutants caught; every run on both netlists | 99.741% of lines and 98.476% of branches, as at the DDR5-6800 grade (no exclusions); 28 of 30 and 19 of 20 caught, survivors 17, 25 and 98 as at the DDR5-6800 grade; gate-level simulation 24 of 24 | w24 | met |
| equivalence, structure, crossings | sign-off logic checks | equiv 6 of 6, rtl 6 of 6, structure 7 of 7, crossings 11 of 11 | w17 | met |
| outline, pins and pin orders of release 1.0 | kept | frozen 4 of 4 against release 1.0's final layout (ports, pins, pin order, outline); LEF abstract byte-equal to release 1.0's | w17, g05 | met |
| die area, cells | at most 23,150 um2; about 50,000 cells | 23,147 um2; 50,946 cells at synthesis (50,840 logic cells), 9,154 registers, QUEUE_DEPTH = 54; 58,196 placed standard cells | w17 | met |
| router markers, DRC, LVS, antennas | none | 0 router violations, DRC 3 of 3 (0 violations), LVS 7 of 7 (no LVS deck in the kit: metal traced to pins), no antenna rules in the kit | w17 | met |
| timing exceptions | each with a reason, none blanket | 12 counted, 5,469 excepted endpoints; `make count-exceptions` finds the same sum | w17, w19 | met |
| record | within 2% of `runs/signoff.csv` | written by w17; 29 of 29 compared, no figure moved | w17, w24, w26 | met |
| release bars | `signoff run --release`, nothing open | SIGNOFF PASS, 31 passed (lock, rebuilt and record compared) | w24 | met |

## Targets and results of release 2.0 at the DDR5-6800 grade

Figures come from run w18 (whole sign-off of `signoff/pothole_mcs.toml` with record, layout g05), compared again by the release run w25 and by w26, both on commit 229f80c; the bench, coverage and mutant figures are those of w25, and the project's checks those of w19 and w26.

| target | specification | result | run | state |
|---|---|---|---|---|
| `ck_mc` at 850 MHz, `hclk` at 400 MHz, every mode at SS and FF with extracted parasitics, 5% OCV and the port budgets (mesh 530 ps, sequencer 470 ps, AHB 1,250 ps) | no violation | worst setup +186.7 ps (func, SS, `mesh_req_valid` to `mesh_req_ready`; +216.2 ps between registers), worst hold +8.9 ps (FF); 54 of 54 slack items | w18, w19 | met |
| slew, capacitance, fanout, port buffers; clock tree and port registers | as for release 1.0 | 19 of 19 and 24 of 24 items | w18, w19 | met |
| power, static IR drop | at most 3% per rail, with 1.5 mW per 256x32 and 0.8 mW per 64x28 | 73.60 mW on the workload (57.2 mW in the macros); 2.45% (17.2 mV) on VDD, 2.27% on VSS | w18 | met |
| ingress and issue rate, admission and grant latency | at least 1,000 per 1,000 cycles; at most 4 and 5 cycles | 1,000 and 1,000; 3 and 4 | w18 | met |
| MBIST and the BIST status | all 16 macros in at most 12,000 cycles; `bist_done` within 32 cycles (9 idle), wait within 90 (65 idle), status copies at most 33 cycles old, no stale read | 16 passed in 5,131 cycles; the bench checks 31 (8 idle), 88 (65 idle) and 33 cycles; at most 21 (7 idle), 58 (49 idle) and 25 measured; 0 stale reads in 14,683 judged | w18, b03 | met |
| bench, coverage, mutants, gate-level simulation | twelve runs; 90% of lines and branches; 26 of 30 and 14 of 20 mutants caught | bench 16 of 16; 99.741% of lines and 98.476% of branches (no exclusions); 28 of 30 and 19 of 20 caught, survivors 17, 25 and 98 proved unobservable again on this RTL (`make mutant-proofs`, `make mutant-proofs-deep`); gate-level simulation 24 of 24 | w25, w26 | met |
| equivalence, structure, crossings, frozen | as above | 6 of 6, 6 of 6, 7 of 7, 11 of 11, 4 of 4 | w18 | met |
| scan chains | 16 of at most 600 flops, lockups between clocks | 16 chains of 571 to 573 flops, 2 lockup latches; every flop at its position after a load in the shift simulation of the final netlist; hops through the latches meet setup and hold in shift without the crossing exceptions (hold 20.4 ps into the latches at FF) | w19 (`make check-layout`, `make scan-shift`, `make check-lockup-hops`) | met |
| no control output unknown after reset | four-state simulation | none unknown, on RTL and netlist | w19, `make xcheck` | met |
| reference model against the RTL | cycle by cycle at the ports | 0 mismatches on workload, two random runs and a directed run | w19, `make model-compare` | met |
| hand-off views | each read by the tool that takes it; each bad copy fails | 17 reads passed; all six faults seen; the five SDC views written side by side, equal in content to those written one after another | w26, `make views-read`, `make views-read-fault` | met |
| post-route ECO stage | repairs later misses, changes a clean layout not at all | g05: nothing to repair, routed database passed on unchanged; planted setup and hold misses all repaired | g05; w21, w26 | met |
| record | within 2% of `runs/signoff.csv` | written by w18; 29 of 29 compared, no figure moved | w18, w25, w26 | met |
| release bars | `signoff run --release`, nothing open | SIGNOFF PASS, 31 passed (lock, rebuilt and record compared) | w25 | met |

Power at the two grades on the same workload (TT, func): 86.25 mW at 1,000 MHz (macros 67.0 mW, clock 4.2 mW, leakage 2.2 mW) against 73.60 mW at 850 MHz (macros 57.2 mW, clock 3.6 mW, leakage 2.2 mW); layout h01b drew 73.18 mW at 850 MHz.

## Releases 1.0 and 1.1

Both earlier releases are layout h01b in the same slot, at the DDR5-6800 grade only. Each builds and signs off from its own commit: `git checkout COMMIT` in a clean clone, then `make signoff` (about 95 minutes at 4 threads). Their README gives their targets tables and runs.

| release | commit | layout | what it is | runs |
|---|---|---|---|---|
| 1.0 | 0531334 | h01b (final DEF sha256 b013a4b7...) | the first release | w13: `make signoff` SIGNOFF PASS (30 checks, project checks 22 of 22); w14: `--release` SIGNOFF PASS |
| 1.1 | 0a3c2b8 | h01b and the ECO 1 layout on it (final DEF sha256 f9ebc1a9...) | release 1.0 with ECO 1, made by a scripted stage on the routed layout | w15: `make signoff` SIGNOFF PASS on both configurations (30 and 31 checks, project checks 22 of 22 and 9 of 9); w16: `--release` SIGNOFF PASS |

## Hand-off views

The hand-off views are built, not committed, by `make views` into `build/views/` from the final layout:

| view | file in `build/views/` | what it is |
|---|---|---|
| GDS | `pothole_mcs.gds` | the merged layout as signed off; the 16 macros are empty cells, since the kit ships no layout for them |
| DEF | `pothole_mcs.def` | the final routed DEF |
| LEF abstract | `pothole_mcs.lef` | size, every signal pin with its layer, obstructions on M1 to M8, supply pins on M9 (committed copy in `views/`, byte-equal to release 1.0's) |
| Liberty | `pothole_mcs_SS.lib`, `_TT.lib`, `_FF.lib` | timing models from the final database with extracted parasitics, each corner written in a session of its own; the arcs do not depend on the grade (committed copies in `views/`) |
| netlist | `pothole_mcs.v` | the final netlist with scan flops, lockup latches, chains, BIST controller and collars and the macros as instances; equal line for line to the netlist the sign-off reads of the layout |
| SPEF | `pothole_mcs_SS.spef`, `_TT.spef`, `_FF.spef` | the sign-off's extraction run again on the layout (one rules model, so the three files are equal) |
| SDC | `pothole_mcs_func_6800.sdc`, `_mbist_6800.sdc`, `_func_8000.sdc`, `_mbist_8000.sdc`, `_shift.sdc` | one stand-alone SDC for each mode and grade (shift mode is the same at both) with the layout's clock arrival and port budgets |
| scan description | `scan_description.txt` | chain, position, flop, clock, lockup latch and ports, traced from the final DEF |

`make views-read` reads each of them with the tool that would consume it, and the sign-off's rebuilt check compares the committed LEF and Liberty copies with a fresh build. `doc/integration.rst` gives the integrator the rest, and its section *Release 2.0* says what to take again.

## Open

Nothing is open at either grade: both sign-off configurations pass with no pending list. Limits of the checks and margins that we found and left:

- Static IR drop at the DDR5-8000 grade: 20.1 mV on VDD, 2.87% of the typical corner's 0.7 V that the sign-off applies, 0.9 mV to spare. The specification first read the limit as 3% of the slow corner's 0.63 V (18.9 mV), which this drop exceeds by 1.2 mV; *Specification of POTHOLE-MCS*, Power grid and Speed grades, gives both readings.
- Setup at the DDR5-8000 grade keeps +39.7 ps in the pickers, against the 25 ps that the design target of 780 ps leaves for skew. Hold keeps +8.9 ps at FF at both grades.
- `make timing-classes` reads the flow's parasitics, not the sign-off's extraction: on g05 the worst `ck_mc` path is +30.6 ps there and +39.7 ps in the sign-off.
- Equivalence: the deep case `first_and2` is decided only with 43 input bits held at 0 (run e02); with every input free it has no answer after 1,902 s.
- Bench: the four stamp-bit-1 faults of lists (0, 1) and (1, 1) are caught only because `list_ages` starts its rounds on chosen stamps (run m07). No run brings a head wait to 255. Two points of the specification stay open in the bench: whether a refusal into a list that was just emptied takes the 255 of the last head popped, and the round-robin pointer's value after reset.
- The mutant proofs of 17 and 98 assume resets of at least two cycles and leave the mesh, sequencer and retry-list inputs free of protocol rules (run m05); they passed again on this RTL in w19 and w26.
- The reference model matches the RTL edge by edge on four runs, but a saturated head wait that decides a grant and a write-buffer drop from its second place were never decisive in them (run m04).
- The post-route ECO stage makes one repair round (run x01).
- The tree-aware scan order lengthens the scan wire (run h01). CI's equivalence and scan checks run on the placed design, before the reorder; `make signoff` checks the final order.
- `make check-lockup-hops` assumes no skew between the tester's two clocks (run s02).
- The Liberty models time hold at the block's pins including its clock insertion, so a wrapper that clocks the neighbours at the block's pin reads hold up to 181.2 ps short at SS on g05 (run w19; 174.5 ps on h01b). The chip's tree must allow for the block's latency (`doc/integration.rst`).
- The chain description, the views' reads and the run-time copies of the flop libraries still follow dates, and each make hashes the stage inputs again. The SDC views are compared with earlier ones line for line, not byte for byte: the timer writes the macros' derates in an order of its own, which the views now sort, and each view names the path of the DEF it was written from.
- The bench's crossing bounds round the phase counts up to whole `ck_mc` edges and leave out the `hclk` cycle between the registers a read shows and the edge at which the bench counts it. That rests on every synchronizer passing within two receiving cycles in simulation, where the counts allow three, so it is an argument from the simulation and not a proof; a bench that modelled metastability would need the stated figures (run b02). At the DDR5-8000 grade the wait bound of 98 cycles is looser than release 1.1's 88, which a correct design could exceed at 1,000 ps, and the hold of STATUS after the release of `mc_rst_n` keeps release 1.1's 88 cycles at both grades with no phase count of its own in the specification (review item B1).
- A start counts as written with no configuration transfer under way by the bench's own rule (64 cycles since the last configuration write, start or reset), not by what the crossing shows; each BIST test fails if a bound it names judged no sample (review item B2).
- The pick from the write buffer in the picks test relies on the pipeline's fixed timing and on class 0 winning at the reset priorities; a change there makes its own check fail rather than pass (run b05). What no run reaches is the same at both grades: the occupancy updates of `rtl/mcs_admit.sv` for a new request accepted in the cycle of a grant to the same class (with and without a release there), and the else arm of the entry array's guard on the picked index.
- The BIST status rules of release 1.1: for an accepted start the end of the wait is not visible at the ports, so the wait bound is checked on refused starts only; after `hresetn` the previous run's results can show if the reset dropped the start (specified); the twelve bench runs took 20 s quiet and up to 38 s at a load of 14, against 40 s (run b01).

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off checks of the design, bench, coverage and mutants at both grades, the design description of the DDR5-8000 grade and the grade check of the constraints with their fault cases, the reference model's cases and its compare with the RTL, synthesis and the flow through global placement with its checks, the floorplan check and its fault case, equivalence of the placed netlist, the early sign-off run on the placed database, the scan shift with its order and fault cases, the reset check and its fault case, and the mutant proofs with their fault case |
| `make synth` | synthesis to `build/synth/pothole_mcs.v`, at the DDR5-8000 grade |
| `make place`, `make place-full` | the layout through global placement, and through detailed placement with repair |
| `make cts`, `make route`, `make eco`, `make final` | clock tree, routing, the post-route ECO stage (which passes a clean routed database on unchanged), and the final report with `build/flow/final.def` and `final.gds` |
| `make eco-fault` | the ECO stage on a copy of the routed database with planted setup and hold misses, which must all be gone after it |
| `make equiv`, `make equiv-fault` | equivalence of the placed netlist with the RTL, every x of the reference held free, and its fault case |
| `make equiv-deep-faults`, `make equiv-deep-fault-sim` | two single-gate fault cases that need more than the 600 s wall, with 1,200 s each and the inputs each case holds (outside CI), and the side-by-side simulation of a case's fault copy |
| `make picture`, `make picture-final`, `make picture-slvt` | the placed and the routed layout pictures, and the macros and SLVT cells of the routed layout |
| `make timing-classes` | the worst setup and hold slack of each path class of the specification's budget table at both grades, with the SLVT share of each class's worst paths |
| `make signoff` | from a clean checkout: synthesis, the layout to GDS with the post-route ECO stage, the hand-off views, the whole sign-off run at each grade with one sign-off run at a time, and the project's own checks of the final layout and its views; at 8 threads it repeats the layout of run g05, and `SIGNOFF_JOBS` sets the sign-off runs' job count apart from the layout's threads |
| `make check-layout`, `make check-own-faults` | the floorplan, scan, pin, layer and SLVT checks on the final layout, and a fault case for each |
| `make check-clocks`, `make check-clocks-fault` | skew, insertion delay and clock-network slew at every corner and mode, and its fault case |
| `make check-lockup-hops`, `make check-lockup-hops-fault` | the shift hops through the lockup latches timed at SS and FF without the crossing exceptions, and its fault case |
| `make scan-description` | the scan chains traced in the final DEF, written to `build/flow/scan_description.txt` |
| `make scan-shift`, `make scan-order-fault`, `make xcheck` and their `-fault` targets | the shift through every chain with every flop read at its position, the same against a description with two flops swapped, and the four-state check after reset |
| `make mutant-proofs`, `make mutant-proofs-fault` | the formal proof that mutant 25 changes no output of its retry list, and the fault cases of all mutant proofs |
| `make mutant-proofs-deep` | the idle and occupancy proofs that mutants 17 and 98 change no output (in `make signoff`, not in CI) |
| `make count-exceptions` | the endpoints of each timing exception per mode, counted on the sign-off run's netlist and parasitics, against that run's excepted-endpoint figure |
| `make views` | the hand-off views of the final layout into `build/views/`, written side by side (`VIEWS_JOBS`, 5 by default) |
| `make views-read`, `make views-read-fault` | each hand-off view read by the tool that would consume it, and a planted bad copy of each that must fail its read |
| `make model-compare`, `make model-compare-fault` | the reference model against the RTL, edge by edge at the ports on four traced runs, and four planted model faults that must fail it |
| `make design-8000`, `make check-design-8000` | write `design_8000.json` from `design.json`, and check the committed one against it (with a fault case) |
| `make storm-seeds` | the age bursts' start rule checked on every start it allows, and the storm run with seeds 1 to 16 at both grades' periods (outside CI, about 75 s) |
| `make bench-faults`, `make age-rule-fault` | the bench built on planted late BIST starts, late ends of the wait, a late status copy, a quiet-start rule that finds no start, and the age bursts' old start rule, each of which must fail with its bound's message while the design as it is passes all twelve runs at both periods (outside CI, about 7 minutes at 4 threads); and the old start rule alone |
| `make check-grade-constraints` | the constraints read at both grades, and stopped without a grade or with a wrong one |
| `make release-pins RELEASE_DEF=PATH` | write the outline, rows, pins and macros of release 1.0's final DEF to `views/release_1_0/` for the frozen check |
| `make model` | the Murphi models (outside CI) |

Build results go to `build/`, which may be a link to a cache folder. The constraints need `SPEED_GRADE`; make sets 8000 for synthesis, the layout and the project's checks, and each sign-off mode sets its own.

## Tools

The project needs the installed `signoff` command (its sign-off), OpenROAD-flow-scripts with the ASAP7 platform, OpenROAD, Yosys, Verilator, KLayout, Tcl (`tclsh`), and the synthesis, layout, simulation and equivalence tools listed with their versions in `tools/README.rst`. SymbiYosys (`sby`) runs the mutant proofs, and `make signoff` takes its lock with `flock` (util-linux). Rumur is installed by `make model-tools` for the models.

## Documents

- `doc/plan.rst`: the specification, with its floorplan, clocking, budgets and speed grades.
- `doc/interface.rst`: ports, header and command formats, the register map and the outcome wherever requests meet.
- `doc/integration.rst`: what the neighbours and software must do, pin orders and hand-off views.
- `doc/design_review.rst`: the faults found in the plan, their fixes and the test or run that covers each.
- `runs/`: the table of runs and a record of each run that decided something.
