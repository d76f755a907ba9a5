# POTHOLE-MCS

POTHOLE-MCS is the retry-token request scheduler of one DDR5 channel. It takes one 112-bit request header a cycle from the mesh crosspoint, admits or refuses it against its QoS class's reserved slots, owes refused requesters a token that it grants when a slot frees, and issues one column command per subchannel every two cycles to the DDR5 command sequencer. It is a flat ASAP7 block with about 50,000 cells, 16 SRAM macros, memory BIST on every macro and 16 scan chains. One layout serves two speed grades: DDR5-6800, with `ck_mc` at 850 MHz, and DDR5-8000, with `ck_mc` at 1,000 MHz.

![Routed layout of release 2.1, run l12](doc/images/pothole_mcs_final.png)

The picture shows the routed block of run l12, the layout of release 2.1 (drawn 900 pixels wide by `make picture-final`): the eight retry-list macros along the north edge, four at each end, the two header-slice columns on the south edge, and the mesh, sequencer and AHB pins on their edges. The grey strip at the east end holds buffers and fill only (*Specification of POTHOLE-MCS*, Speed grades, gives the reason).

**Release 2.1** is release 2.0's function at about 30% less power, in the same slot, signed off at both grades. Clock gates stop the retry-list macros and the registers that hold in most cycles, and a stronger grid over the two header columns brings the worst static drop from 20.1 to 8.3 mV (*Specification of POTHOLE-MCS*, Power recovery). `make signoff` from a clean checkout of commit 93502a6, the last that changes code, gives SIGNOFF PASS with both configurations and the project's 22 checks (run w31), and both pass the release bars (runs w29 and w30).

## Release 2.1

What changed since release 2.0:

- Power report: `scripts/power_report.py` (`make power-report`) splits a sign-off run's power by group, unit, register bank and macro, with the drop at each macro. Run q01 gave release 2.0's figures, the reason for each change below (`runs/q01_power_of_release_2_0.rst`).
- Clock gates, reviewed before the RTL changed (*Design review of POTHOLE-MCS*, Power recovery, P1 to P10): one in each SRAM wrapper, open in access cycles and during the reset (the retry-list macros drew 21.5 mW from their clock pins at DDR5-8000 with no access); one per bank of each open-row table and one for its open flags; one for each retry list's 149 registers, open while the list holds anything, for a request of its subchannel and class in T1 or for a change of the BIST broadcast; four in the crossing. 202 gates in all, 108 before. Enables out of the admission loop and the pickers stay mux enables. `make gate-proofs` proves the gated retry list equal to the list clocked in every cycle, `make gate-reset` resets each gated unit while it holds state, and both see their faults fail.
- Grid: M7 straps at a quarter of the core's pitch over each header column and three M6 straps of each net per slice, with M8, M9 and the supply pins kept; the LEF abstract stays byte-equal to release 1.0's.
- Layout l12 (`runs/l12_release_2_1_layout.rst`): gated macros stay on the tree, which balances them; M6 keeps 10% of its tracks; a full reroute where the reroutes after the repairs leave an edge over; SLVT cells with over 40 ps of setup slack go back to LVT (8,035 of 9,930); the post-route ECO aims at +25 ps; the die is taken from release 1.0's layout.
- SBY tasks run in folders of their own, so `make signoff` no longer depends on the order in which the deep proofs start (run m08).

| run | command | verdict |
|---|---|---|
| w27 | `signoff run signoff/pothole_mcs_8000.toml --record -j 14` on layout l12 (commit 6623a35) | SIGNOFF PASS, 30 passed, record written; 24 min |
| w28 | `signoff run signoff/pothole_mcs.toml --record -j 14` on layout l12 | SIGNOFF PASS, 30 passed, record written; 25 min |
| pre2 | `make final views THREADS=4` in a clean checkout of commit 93502a6 | final DEF byte-equal to l12 (sha256 43ddd6db...); 16 min |
| w29 | `signoff run signoff/pothole_mcs_8000.toml --release -j 14` in that checkout | SIGNOFF PASS under the release bars, 30 passed (rebuilt 4 of 4, record 29 of 29; the lock was not applicable in that folder, and `signoff lock` passes in the work tree); 26 min |
| w30 | `signoff run signoff/pothole_mcs.toml --release -j 14` in the same checkout | SIGNOFF PASS under the release bars, 31 passed (lock 3 of 3, rebuilt 4 of 4, record 29 of 29); 56 min, about 25 of them waiting for the lock |
| w31 | `make signoff THREADS=4 SIGNOFF_JOBS=14` on commit 93502a6, sharing the lock of w29 and w30 | pothole_mcs: SIGNOFF PASS, 30 passed; pothole_mcs_8000: SIGNOFF PASS, 31 passed (lock 3 of 3); the exception count (5,653 endpoints), the view reads (17 reads, six faults seen) and the power report with its fault case, 7 of 7; project checks 22 of 22; final DEF byte-equal to l12; make exit 0 after 120 min, part of it waiting for the lock of w29 and w30 |
| ci09 | `.ci/run` on commit 93502a6 in a fresh clone with an empty home | 24 of 24 checks passed in 4,174 s, beside the sign-off runs |

Power by group at TT on the workload window (`make power-report`), release 2.0 (run q01) against release 2.1 (runs w27 and w28), in mW:

| group | DDR5-8000, 2.0 | DDR5-8000, 2.1 | DDR5-6800, 2.0 | DDR5-6800, 2.1 |
|---|---|---|---|---|
| macros, the specification's figure | 21.76 | 21.76 | 18.40 | 18.40 |
| macros, clock pins | 43.04 | 21.51 | 36.60 | 18.29 |
| macros, other pins and leakage | 2.19 | 2.19 | 2.17 | 2.17 |
| registers clocked in every cycle | 8.83 (6,456) | 5.40 (3,687) | 7.54 | 4.60 |
| registers behind gates, and the gates | 0.36 (2,700, 108 gates) | 0.80 (5,469, 202 gates) | 0.31 | 0.68 |
| clock tree buffers | 4.12 | 3.14 | 3.52 | 2.68 |
| other logic | 5.94 | 5.77 | 5.07 | 4.91 |
| `power_mw` | 86.25 | 60.56 (-29.8%) | 73.60 | 51.74 (-29.7%) |
| outside the macros | 19.26 | 15.10 (-21.6%) | 16.43 | 12.87 (-21.7%) |
| `leakage_power_mw` | 2.215 | 2.162 | 2.215 | 2.162 |

Drop at the header columns at DDR5-8000: 6.6 to 8.3 mV on VDD and at most 8.1 mV on VSS (release 2.0: 12.2 to 20.1 mV and 18.6 mV); at DDR5-6800, 7.1 and 6.9 mV (17.2 mV on VDD before). Maps of both releases are in the run record.

## Targets and results of release 2.1

The power targets are those of *Specification of POTHOLE-MCS*, Power recovery; every other target of release 2.0 stands at both grades. Figures come from runs w27 (DDR5-8000) and w28 (DDR5-6800), whole sign-offs with record on layout l12, compared again by the release runs and by `make signoff` from a clean checkout (runs w29, w30 and w31).

| target | specification | DDR5-8000 | DDR5-6800 | run | state |
|---|---|---|---|---|---|
| `power_mw` | at most 69.0 and 58.9 mW | 60.56 mW (-29.8%) | 51.74 mW (-29.7%) | w27, w28 | met |
| `power_mw` less `macro_power_mw` | at most 17.3 and 14.8 mW | 15.10 mW (-21.6%) | 12.87 mW (-21.7%) | w27, w28 | met |
| `leakage_power_mw` | at most 2.21 mW | 2.162 mW | 2.162 mW | w27, w28 | met |
| static drop, each rail | at most 18.9 and 17.2 mV (3% of 0.7 V in the sign-off) | 8.3 mV VDD (1.19%), 8.1 mV VSS | 7.1 mV VDD (1.01%), 6.9 mV VSS | w27, w28 | met |
| timing, every mode at SS and FF, extracted, 5% OCV, port budgets | no violation; setup at least +25 ps at SS at DDR5-8000 | setup +42.6 ps, hold +8.5 ps; 54 of 54 slack items | setup +170.3 ps, hold +8.5 ps | w27, w28 | met |
| gate enables (class report, flow parasitics) | timed at the gate | setup +128.2 ps at SS, hold +79.9 ps at FF, over all 202 gates | setup +304.7 ps, hold +79.9 ps | `make timing-classes` on l12 | met |
| electrical, clock tree, port registers | sign-off's electrical and clocks | 19 of 19 and 24 of 24; `ck_mc` arrival 258.7 ps at SS, skew 19.5 ps, port registers within 7.9 ps, clock-pin slew 28.4 ps at TT | as at DDR5-8000 | w27, w28 | met |
| clock slew at every pin of the tree, the gates' nets included | 60 ps at TT (`make check-clocks`) | worst 41.2 ps at TT and 45.1 ps at SS; `ck_mc` 226.1 to 293.8 ps at SS (skew 31.7 ps over 8,908 sinks), port registers within 8.6 ps (9.2 ps in shift); 18 clocks over 9 corners and modes pass | the same tree | w31, `make check-clocks` | met |
| SLVT share | at most 35% | 3.4% (1,895 of 56,448 standard cells, 2.6% of their area) | the same | w31, `make check-layout` | met |
| scan | 16 chains of at most 600 flops | 16 chains of 572 to 573 flops, every scan flop on one chain, 2 lockup latches | the same | w31, `make check-layout` | met |
| MBIST | all 16 macros within 12,000 cycles | 16 passed in 5,131 cycles | the same | w27, w28 | met |
| rates and latencies | 1,000 per 1,000 cycles; at most 4 and 5 cycles | 1,000 and 1,000; 3 and 4 | the same | w27, w28 | met |
| equivalence, structure, crossings, gate-level simulation | every run on both netlists | equiv 6 of 6, rtl 6 of 6, structure 7 of 7, crossings 11 of 11, gate-level simulation 24 of 24 | the same | w27, w28 | met |
| coverage | at least release 2.0's 99.741% of lines and 98.476% of branches, new uncovered items listed | 99.743% of lines, 97.554% of branches: three new uncovered branches, each the hold branch of a register behind a new gate that opens only at its load or in the reset (listed in `tb/pending` and the run record) | the same | w27, w28 | missed on branches |
| mutants | 26 of 30 and 14 of 20 caught, every survivor proved or listed | 28 of 30 and 19 of 20; survivors 18, 24 and 99; 24 and 99 are release 2.0's 25 and 98, and 18 (a macro gate's reset term inverted) is proved to change no output (`make mutant-proofs`) | the same draw | w27, w28 | met |
| outline, pins, pin orders of release 1.0 | kept | frozen 4 of 4; LEF abstract byte-equal to release 1.0's | the same | w27, w28 | met |
| die area, cells | at most 23,150 um2; about 50,000 cells | 23,147 um2; 48,606 cells at synthesis, 9,154 registers, 56,448 placed standard cells | the same | w27 | met |
| router markers, DRC, LVS | none | 0, DRC 3 of 3, LVS 7 of 7 | the same | w27, w28 | met |
| project checks | all pass | 22 of 22 (layout, own faults, clocks, lockup hops, ECO fault, scan shift and order, four-state check, model compare, mutant proofs and deep proofs, gate proofs, gate reset checks, each with its fault case); exception count 5,653 endpoints as in the sign-off; 17 view reads and all six faults seen | | w31 | met |
| record and release bars | within 2%; nothing open | records written by w27 and w28; `--release` SIGNOFF PASS on both, 29 of 29 figures compared | the same | w29, w30 | met |

## Earlier releases

Releases 1.0 and 1.1 are layout h01b in the same slot, at the DDR5-6800 grade only; release 2.0 is layout g05, signed off at both grades. Each builds and signs off from its own commit: `git checkout COMMIT` in a clean clone, then `make signoff` (about 95 minutes at 4 threads for 1.0 and 1.1, and about 130 minutes at 8 threads for 2.0). Their README gives their targets tables and runs.

| release | commit | layout | what it is | runs |
|---|---|---|---|---|
| 1.0 | 0531334 | h01b (final DEF sha256 b013a4b7...) | the first release | w13: `make signoff` SIGNOFF PASS (30 checks, project checks 22 of 22); w14: `--release` SIGNOFF PASS |
| 1.1 | 0a3c2b8 | h01b and the ECO 1 layout on it (final DEF sha256 f9ebc1a9...) | release 1.0 with ECO 1, made by a scripted stage on the routed layout | w15: `make signoff` SIGNOFF PASS on both configurations (30 and 31 checks, project checks 22 of 22 and 9 of 9); w16: `--release` SIGNOFF PASS |
| 2.0 | 229f80c (README of 25beeec) | g05 (final DEF sha256 79496a83...) | release 1.1's function at both grades, made at the DDR5-8000 grade | w26: `make signoff` SIGNOFF PASS on both configurations (31 each, project checks 18 of 18); w24, w25: `--release` SIGNOFF PASS. `make signoff` on 229f80c can fail in its project checks on a race of the deep proofs' SBY tasks, which shared one status database; the sign-off runs and their figures do not depend on it, and 748f394 fixes it (run m08) |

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

`make views-read` reads each of them with the tool that would consume it, and the sign-off's rebuilt check compares the committed LEF and Liberty copies with a fresh build. `doc/integration.rst` gives the integrator the rest, and its section *Release 2.1* says what to take again.

## Open

Both sign-off configurations pass. One target of release 2.1 is missed and stands in `tb/pending`:

- Branch coverage is 97.554% at both grades against release 2.0's 98.476% (runs w27 and w28). The three new uncovered branches are the hold branches of the `ck_mc` configuration copies, of the `hclk` status copy and of the open-bank flags: their gates open only at a load or during the reset, so the hold branch left in the RTL cannot be reached. Loading those registers at every edge of their gate removes the branches; that change of RTL was not made in this release, since it would move the layout and the mutant draw again. Lines are 99.743%.

Limits of the checks and margins that we found and left:

- The power figures are those of the sign-off's workload, which refuses no request, so the retry-list macros and their lists are stopped in it. A workload with refusals clocks them again; the chip's peak budget should keep release 2.0's figures (`doc/integration.rst`, Release 2.1).
- The header slices are read or written in every cycle, so their gates are open throughout the workload and save nothing there; they draw 2.69 mW each from their clock pins at DDR5-8000.
- Without its reset term the retry-list gate still resets the list's outputs, because a list that holds anything keeps its gate open; only the check at the gate's output sees that fault (`make gate-reset-fault`). The reset checks run on the RTL units, not on the netlist, and do not apply both resets together or carry a BIST start through the crossing under reset.
- The proof of mutant 18 and the retry-list proofs take the macro as cut out and rely on it doing nothing at an edge with its chip enable low, as its model and Liberty say.
- The flow gives SLVT cells with over 40 ps of setup slack back to LVT after the repairs at global route; 1,895 stay SLVT (3.4% of the cells). The post-route ECO aims at +25 ps and had nothing to do on l12. Global routing keeps 10% of M6, and the whole design is routed again where the reroutes after the repairs leave an edge over; on l12 neither the full reroute nor the ECO ran.
- Layouts l01 to l11 sized the die from the cell area and were smaller than the slot; their findings were repeated on l12, but their figures are not figures of the slot (run record l12).
- Setup at DDR5-8000 keeps +42.6 ps at SS (admission loop and pickers); hold keeps +8.5 ps at FF at both grades. `make timing-classes` reads the flow's parasitics: on l12 the worst `ck_mc` path is +37.7 ps there against +42.6 ps in the sign-off.
- Equivalence: the deep case `first_and2` is decided only with 43 input bits held at 0 (run e02); with every input free it has no answer after 1,902 s.
- Bench: the four stamp-bit-1 faults of lists (0, 1) and (1, 1) are caught only because `list_ages` starts its rounds on chosen stamps (run m07). No run brings a head wait to 255.
- The mutant proofs of 17 and 98 (99 in release 2.1's draw) assume resets of at least two cycles and leave the mesh, sequencer and retry-list inputs free of protocol rules (run m05); they pass again on release 2.1's RTL in `make signoff` (run w31).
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
| `make signoff` | from a clean checkout: synthesis, the layout to GDS with the post-route ECO stage, the hand-off views, the whole sign-off run at each grade with one sign-off run at a time, and the project's own checks of the final layout and its views; at 4 threads it repeats layout l12 of release 2.1, whose views are committed (the thread count is part of each stage's key, so another count may build another layout), and `SIGNOFF_JOBS` sets the sign-off runs' job count apart from the layout's threads |
| `make check-layout`, `make check-own-faults` | the floorplan, scan, pin, layer and SLVT checks on the final layout, and a fault case for each |
| `make check-clocks`, `make check-clocks-fault` | skew, insertion delay and clock-network slew at every corner and mode, and its fault case |
| `make check-lockup-hops`, `make check-lockup-hops-fault` | the shift hops through the lockup latches timed at SS and FF without the crossing exceptions, and its fault case |
| `make scan-description` | the scan chains traced in the final DEF, written to `build/flow/scan_description.txt` |
| `make scan-shift`, `make scan-order-fault`, `make xcheck` and their `-fault` targets | the shift through every chain with every flop read at its position, the same against a description with two flops swapped, and the four-state check after reset |
| `make mutant-proofs`, `make mutant-proofs-fault` | the formal proof that mutant 25 changes no output of its retry list, and the fault cases of all mutant proofs |
| `make mutant-proofs-deep` | the idle and occupancy proofs that mutants 17 and 98 of release 2.0's draw (99 of release 2.1's) change no output, each SBY task in a folder of its own (in `make signoff`, not in CI) |
| `make gate-proofs`, `make gate-reset` and their `-fault` targets | the proof that the gated retry list equals the list clocked in every cycle, and the reset checks of the gated units (in CI) |
| `make power-report` | power by group, unit, bank and macro and the drop at each macro, from the sign-off runs in `build/signoff/` |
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
