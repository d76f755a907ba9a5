# POTHOLE-MCS

POTHOLE-MCS is the retry-token request scheduler of one DDR5 channel. It takes one 112-bit request header a cycle from the mesh crosspoint, admits or refuses it against its QoS class's reserved slots, owes refused requesters a token that it grants when a slot frees, and issues one column command per subchannel every two cycles to the DDR5 command sequencer. It is a flat ASAP7 block with about 50,000 cells, 16 SRAM macros, memory BIST on every macro and 16 scan chains. One layout serves two speed grades: DDR5-6800, with `ck_mc` at 850 MHz, and DDR5-8000, with `ck_mc` at 1,000 MHz.

![Routed layout of release 2.2, run l13](doc/images/pothole_mcs_final.png)

The picture shows the routed block of run l13, the layout of release 2.2 (drawn 900 pixels wide by `make picture-final`): the eight retry-list macros along the north edge, four at each end, the two header-slice columns on the south edge, and the mesh, sequencer and AHB pins on their edges. The grey strip at the east end holds buffers and fill only (*Specification of POTHOLE-MCS*, Speed grades, gives the reason).

**Release 2.2** is release 2.1 with two repairs at its ports, laid out again in the same slot and signed off at both grades. A BIST start written in the first `hclk` cycle after `hresetn` alone is now judged in `ck_mc` like any other start, where release 2.1 lost it and showed the previous run's pass, and `bist_mode` reaches `mesh_req_ready` only through its synchronizer (*Specification of POTHOLE-MCS*, Modes and Resets). `make signoff SIGNOFF_ARGS=--record` from a clean checkout of commit 48867a7, the last that changes code or views, gives SIGNOFF PASS with both configurations, the checks on their results and the project's 24 checks (run w32), and both configurations pass the release bars (runs w33 and w34).

## Release 2.2

What changed since release 2.1 (run record `runs/l13_release_2_2.rst`; the review of the change is in *Design review of POTHOLE-MCS*, Release 2.2 repairs, H1 to H7):

- BIST start after `hresetn`: the `hclk` copy of the `ck_mc` reset no longer resets with `hresetn`, and a two-flop settle register keeps the link's two extra edges after `hresetn`, so the first status and configuration transfers keep their order. A start written in those edges now waits and travels with the reset values; only `hresetn` itself or a `ck_mc` reset seen in `hclk` drops a start that is not launched.
- `bist_mode` into the mesh port: ready takes the output of the pin's synchronizer in `mcs_mbist_ctrl`, the one that the start acceptance uses, so it follows a change of the pin at the third `ck_mc` edge, or the third or fourth when the change falls in the synchronizer's window (*Interface of POTHOLE-MCS*, Admission).
- Bench: test `bist_hreset`, chained into the first `mbist` run, writes BIST_START in the first `hclk` cycle after `hresetn` alone of 8 to 11 cycles with `bist_mode` 1 and 0, and sweeps `bist_mode` both ways at seven phases of `ck_mc`. Release 2.1's RTL fails it at both grades and release 2.2's passes (run b07). The bench's ready rule of every cycle now allows the synchronizer's edges, as the interface states, and no more.
- `make pin-sync`: the pin reaches no register but its synchronizer's first stage in the elaborated RTL; release 2.1's RTL and the fault case fail it (run c01). The sign-off's crossing check cannot judge the pin, since every mode holds it by case analysis (run c02).
- Layout l13: release 2.1's flow, unchanged, on the repaired RTL; the post-route ECO stage resized 178 cells.
- Documents: three false statements of release 2.1's documents corrected and twelve open points of the interface stated (the resend under another class, the age of a new head, the round-robin pointers after reset, the commit rule of P1, the spacing of commands, the crosspoint's hold of a request and a tag's lifetime, unused register bits, the status age, CFG_BUSY, the BIST drain and ERROR during `hresetn`).

| run | command | verdict |
|---|---|---|
| b07 | the bench built with the sign-off's simulator options on release 2.1's and release 2.2's RTL, at both grades' periods | release 2.1: run 2 fails with 20 errors at both periods, the other eleven pass; release 2.2: all twelve pass at both |
| c01 | `make pin-sync` and `make pin-sync-fault` | release 2.2: the pin reaches only `u_mode_sync.sync_stage1`; release 2.1's RTL and the fault case also reach `u_ingress.mesh_req_ready` and fail |
| c02 | `signoff run signoff/pothole_mcs.toml --only crossings` on release 2.1's layout, with an entry naming `bist_mode` | the entry matches no crossing, since every mode holds the pin |
| l13 | `make final views THREADS=4` on commit b88d6fe's RTL | flow setup +26.7 ps, hold +9.5 ps after the ECO stage; final DEF sha256 b9feed20...; LEF abstract byte-equal to release 1.0's |
| w32 | `make signoff THREADS=4 SIGNOFF_JOBS=14 SIGNOFF_ARGS=--record` on commit 48867a7 | pothole_mcs: SIGNOFF PASS, 30 passed; pothole_mcs_8000: SIGNOFF PASS, 30 passed; records written; the exception count (5,653 endpoints), the view reads with their six faults and the power report with its fault case, 7 of 7; project checks 24 of 24; final DEF byte-equal to l13; make exit 0 after 52 min |
| pre3 | `make final views THREADS=4` in a clean checkout of commit 48867a7, then a checkout of f13382b | final DEF byte-equal to l13; 15 min |
| w33 | `signoff run signoff/pothole_mcs_8000.toml --release -j 14` in that checkout | SIGNOFF PASS under the release bars, 31 passed (lock 2 of 2, rebuilt 4 of 4, record 29 of 29); 14 min |
| w34 | `signoff run signoff/pothole_mcs.toml --release -j 14` in the same checkout | SIGNOFF PASS under the release bars, 31 passed (lock 2 of 2, rebuilt 4 of 4, record 29 of 29); 14 min |
| ci10 | `.ci/run` on commit 48867a7 in a fresh clone with an empty home | 26 of 26 checks passed in 1,307 s, beside the sign-off runs |
| ci11 | `.ci/run` on commit 9e5351f, which adds the records, the pending row and the documents | 26 of 26 checks passed in 1,125 s |

## Targets and results of release 2.2

Every target of release 2.1 stands at both grades. Figures come from run w32, `make signoff` from a clean checkout with record, on layout l13, and release 2.1's figures (runs w27 and w28, layout l12) are given where they moved.

| target | specification | DDR5-8000 | DDR5-6800 | run | state |
|---|---|---|---|---|---|
| `power_mw` | at most 69.0 and 58.9 mW | 60.99 mW (60.56 in release 2.1) | 52.10 mW (51.74) | w32 | met |
| `power_mw` less `macro_power_mw` | at most 17.3 and 14.8 mW | 15.52 mW (15.10) | 13.24 mW (12.87) | w32 | met |
| `leakage_power_mw` | at most 2.21 mW | 2.182 mW (2.162) | 2.182 mW | w32 | met |
| static drop, each rail | at most 18.9 and 17.2 mV (3% of 0.7 V in the sign-off) | 8.3 mV VDD (1.19%), 8.1 mV VSS | 7.1 mV VDD (1.01%), 6.9 mV VSS | w32, `make power-report` | met |
| timing, every mode at SS and FF, extracted, 5% OCV, port budgets | no violation; setup at least +25 ps at SS at DDR5-8000 | setup +38.7 ps (+42.6), hold +9.2 ps (+8.5); 54 of 54 slack items | setup +162.7 ps (+170.3), hold +9.2 ps | w32 | met |
| gate enables (class report, flow parasitics) | timed at the gate | setup +120.1 ps at SS, hold +101.7 ps at FF, over all 202 gates | setup +296.6 ps, hold +101.7 ps | `make timing-classes` on l13 | met |
| electrical, clock tree, port registers | sign-off's electrical and clocks | 19 of 19 and 24 of 24; `ck_mc` arrival 270.2 ps at SS, skew 31.4 ps, port registers within 23.1 ps, clock-pin slew 26.8 ps at TT | as at DDR5-8000 | w32 | met |
| clock slew at every pin of the tree, the gates' nets included | 60 ps at TT (`make check-clocks`) | worst 44.1 ps at TT and 47.9 ps at SS; `ck_mc` 238.5 to 307.0 ps at SS (skew 32.2 ps over 8,908 sinks), port registers within 19.8 ps in every mode; 18 clocks over 9 corners and modes pass | the same tree | w32, `make check-clocks` | met |
| SLVT share | at most 35% | 6.1% (3,527 of 57,713 standard cells, 4.6% of their area; 3.4% on l12) | the same | w32, `make check-layout` | met |
| scan | 16 chains of at most 600 flops | 16 chains of 572 to 573 flops, all 9,156 scan flops on one chain each, 2 lockup latches | the same | w32, `make check-layout` | met |
| MBIST | all 16 macros within 12,000 cycles | 16 passed in 5,131 cycles | the same | w32 | met |
| rates and latencies | 1,000 per 1,000 cycles; at most 4 and 5 cycles | 1,000 and 1,000; 3 and 4 | the same | w32 | met |
| repairs of release 2.2 | the new tests fail on release 2.1's RTL and pass on release 2.2's | `bist_hreset` at both grades; `make pin-sync` | the same | b07, c01, w32 | met |
| equivalence, structure, crossings, gate-level simulation | every run on both netlists | equiv 6 of 6, rtl 6 of 6, structure 7 of 7, crossings 11 of 11, gate-level simulation 24 of 24 | the same | w32 | met |
| coverage | at least release 2.0's 99.741% of lines and 98.476% of branches, new uncovered items listed | 99.744% of lines, 97.568% of branches: the same eight uncovered branches as release 2.1, three of them the hold branches of registers behind release 2.1's gates (listed in `tb/pending`) | the same | w32 | missed on branches |
| mutants | 26 of 30 and 14 of 20 caught, every survivor proved or listed | 29 of 30 and 19 of 20; survivors 17 and 99 of the new draw, which are release 2.1's 18 and 99, with their proofs (`make mutant-proofs`, `make mutant-proofs-deep`); release 2.1's survivor 24 is drawn again as 24 and set aside by the sign-off's rule, and its proof still runs | the same draw | w32 | met |
| outline, pins, pin orders of release 1.0 | kept | frozen 4 of 4; LEF abstract byte-equal to release 1.0's | the same | w32 | met |
| die area, cells | at most 23,150 um2; about 50,000 cells | 23,147 um2; 48,965 cells at synthesis, 9,156 registers, 57,713 placed standard cells | the same | w32 | met |
| router markers, DRC, LVS | none | 0, DRC 3 of 3, LVS 7 of 7 | the same | w32 | met |
| project checks | all pass | 24 of 24 (layout, own faults, clocks, lockup hops, ECO fault, scan shift and order, four-state check, model compare, mutant proofs and deep proofs, gate proofs, gate reset checks and the pin's synchronizer, each with its fault case); exception count 5,653 endpoints as in the sign-off; the view reads and all six of their faults seen | | w32 | met |
| record and release bars | within 2%; nothing open | records written by w32; `--release` SIGNOFF PASS on both, 29 of 29 figures compared | the same | w33, w34 | met |

## Release 2.1

Release 2.1 is release 2.0's function at about 30% less power. What changed since release 2.0:

- Power report: `scripts/power_report.py` (`make power-report`) splits a sign-off run's power by group, unit, register bank and macro, with the drop at each macro. Run q01 gave release 2.0's figures, the reason for each change below (`runs/q01_power_of_release_2_0.rst`).
- Clock gates, reviewed before the RTL changed (*Design review of POTHOLE-MCS*, Power recovery, P1 to P10): one in each SRAM wrapper, open in access cycles and during the reset (the retry-list macros drew 21.5 mW from their clock pins at DDR5-8000 with no access); one per bank of each open-row table and one for its open flags; one for each retry list's 149 registers, open while the list holds anything, for a request of its subchannel and class in T1 or for a change of the BIST broadcast; four in the crossing. 202 gates in all, 108 before. Enables out of the admission loop and the pickers stay mux enables. `make gate-proofs` proves the gated retry list equal to the list clocked in every cycle, `make gate-reset` resets each gated unit while it holds state, and both see their faults fail.
- Grid: M7 straps at a quarter of the core's pitch over each header column and three M6 straps of each net per slice, with M8, M9 and the supply pins kept; the LEF abstract stays byte-equal to release 1.0's.
- Layout l12 (`runs/l12_release_2_1_layout.rst`): gated macros stay on the tree, which balances them; M6 keeps 10% of its tracks; a full reroute where the reroutes after the repairs leave an edge over; SLVT cells with over 40 ps of setup slack go back to LVT (8,035 of 9,930); the post-route ECO aims at +25 ps; the die is taken from release 1.0's layout.
- SBY tasks run in folders of their own, so `make signoff` no longer depends on the order in which the deep proofs start (run m08).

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

## Earlier releases

Releases 1.0 and 1.1 are layout h01b in the same slot, at the DDR5-6800 grade only; release 2.0 is layout g05 and release 2.1 layout l12, both signed off at both grades. Each builds and signs off from its own commit: `git checkout COMMIT` in a clean clone, then `make signoff` (about 95 minutes at 4 threads for 1.0 and 1.1, about 130 minutes at 8 threads for 2.0, and about 120 minutes at 4 threads for 2.1). Their README gives their targets tables and runs.

| release | commit | layout | what it is | runs |
|---|---|---|---|---|
| 1.0 | 0531334 | h01b (final DEF sha256 b013a4b7...) | the first release | w13: `make signoff` SIGNOFF PASS (30 checks, project checks 22 of 22); w14: `--release` SIGNOFF PASS |
| 1.1 | 0a3c2b8 | h01b and the ECO 1 layout on it (final DEF sha256 f9ebc1a9...) | release 1.0 with ECO 1, made by a scripted stage on the routed layout | w15: `make signoff` SIGNOFF PASS on both configurations (30 and 31 checks, project checks 22 of 22 and 9 of 9); w16: `--release` SIGNOFF PASS |
| 2.0 | 229f80c (README of 25beeec) | g05 (final DEF sha256 79496a83...) | release 1.1's function at both grades, made at the DDR5-8000 grade | w26: `make signoff` SIGNOFF PASS on both configurations (31 each, project checks 18 of 18); w24, w25: `--release` SIGNOFF PASS. `make signoff` on 229f80c can fail in its project checks on a race of the deep proofs' SBY tasks, which shared one status database; the sign-off runs and their figures do not depend on it, and 748f394 fixes it (run m08) |
| 2.1 | 93502a6 (README of ad3fdff) | l12 (final DEF sha256 43ddd6db...) | release 2.0's function at about 30% less power, with clock gates and a stronger grid over the header columns | w31: `make signoff` SIGNOFF PASS on both configurations (30 and 31, project checks 22 of 22); w29, w30: `--release` SIGNOFF PASS; w27, w28 wrote its records |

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

`make views-read` reads each of them with the tool that would consume it, and the sign-off's rebuilt check compares the committed LEF and Liberty copies with a fresh build. `doc/integration.rst` gives the integrator the rest, and its section *Release 2.2* says what to take again.

## Open

Both sign-off configurations pass. One target of release 2.1, kept by release 2.2, is missed and stands in `tb/pending`:

- Branch coverage is 97.568% at both grades against release 2.0's 98.476% (run w32; 97.554% in release 2.1). The three uncovered branches that release 2.1 added are the hold branches of the `ck_mc` configuration copies, of the `hclk` status copy and of the open-bank flags: their gates open only at a load or during the reset, so the hold branch left in the RTL cannot be reached. Loading those registers at every edge of their gate removes the branches; release 2.2 repairs two defects only and does not make that change. Lines are 99.744%.

Found in release 2.2 and left:

- The start acceptance reads an idle signal that is two registers behind the mesh port, so a header taken in the last cycles before the port closes is not yet counted when a start is judged: three cycles now, one in release 2.1. The entry order of the integration notes, which drains the traffic before `bist_mode` is set, is what excludes it; no run breaks that order (review item H1).
- After `hresetn` the first status transfer lands before the first configuration transfer because of the two settle edges and the clock ratio, not a handshake; the specification does not derive that margin (review item H5). No bench run overlaps the two resets with `hresetn` held past the release of `mc_rst_n` and a start written then (H6).
- The sign-off's crossing check cannot judge `bist_mode`, since every mode holds it by case analysis: an entry naming it matches no crossing (run c02). `make pin-sync` on the elaborated RTL and the bench's check of the delay of ready stand in for it.
- The bench's check of the delay of ready never changes `bist_mode` within 20 ps of an edge, so the fourth-edge allowance is not exercised; ready reopening after `bist_mode` falls is judged only by that sweep; the refused start's ERROR read would miss a BIST_REFUSED set up to about two `hclk` cycles after the wait ends; the new and the previous pass have the same value, told apart only by the `bist_done` pin; and only the four `hresetn` lengths move the release against `ck_mc` (run b07).
- `make bench-faults` stops at its first case since release 2.1: the planted late start edits a block of `mcs_cfg_cdc` that release 2.1's gates rewrote, and the script fails where the text to replace is not found. It runs outside CI and `make signoff`, and its other cases were not run.

Limits of the checks and margins that we found and left:

- The power figures are those of the sign-off's workload, which refuses no request, so the retry-list macros and their lists are stopped in it. A workload with refusals clocks them again; the chip's peak budget should keep release 2.0's figures (`doc/integration.rst`, Release 2.1).
- The header slices are read or written in every cycle, so their gates are open throughout the workload and save nothing there; they draw 2.69 mW each from their clock pins at DDR5-8000.
- Without its reset term the retry-list gate still resets the list's outputs, because a list that holds anything keeps its gate open; only the check at the gate's output sees that fault (`make gate-reset-fault`). The reset checks run on the RTL units, not on the netlist, and do not apply both resets together or carry a BIST start through the crossing under reset.
- The proof of mutant 18 (17 in release 2.2's draw) and the retry-list proofs take the macro as cut out and rely on it doing nothing at an edge with its chip enable low, as its model and Liberty say.
- The flow gives SLVT cells with over 40 ps of setup slack back to LVT after the repairs at global route; on l13 3,527 stay SLVT (6.1% of the cells; 1,895 on l12). The post-route ECO aims at +25 ps; on l13 it resized 178 cells, on l12 it had nothing to do. Global routing keeps 10% of M6, and the whole design is routed again where the reroutes after the repairs leave an edge over; on l12 and l13 the full reroute did not run.
- Layouts l01 to l11 sized the die from the cell area and were smaller than the slot; their findings were repeated on l12, but their figures are not figures of the slot (run record l12).
- Setup at DDR5-8000 keeps +38.7 ps at SS (admission loop and pickers); hold keeps +9.2 ps at FF at both grades (run w32). `make timing-classes` reads the flow's parasitics: on l13 the worst `ck_mc` path is +33.4 ps there against +38.7 ps in the sign-off.
- Equivalence: the deep case `first_and2` is decided only with 43 input bits held at 0 (run e02); with every input free it has no answer after 1,902 s.
- Bench: the four stamp-bit-1 faults of lists (0, 1) and (1, 1) are caught only because `list_ages` starts its rounds on chosen stamps (run m07). No run brings a head wait to 255.
- The mutant proofs of 17 and 98 (99 in release 2.1's draw) assume resets of at least two cycles and leave the mesh, sequencer and retry-list inputs free of protocol rules (run m05); they pass again on release 2.2's RTL in `make signoff` (run w32).
- The reference model matches the RTL edge by edge on four runs, but a saturated head wait that decides a grant and a write-buffer drop from its second place were never decisive in them (run m04).
- The post-route ECO stage makes one repair round (run x01).
- The tree-aware scan order lengthens the scan wire (run h01). CI's equivalence and scan checks run on the placed design, before the reorder; `make signoff` checks the final order.
- `make check-lockup-hops` assumes no skew between the tester's two clocks (run s02).
- The Liberty models time hold at the block's pins including its clock insertion, so a wrapper that clocks the neighbours at the block's pin reads hold up to 181.2 ps short at SS on g05 (run w19; 174.5 ps on h01b). The chip's tree must allow for the block's latency (`doc/integration.rst`).
- The chain description, the views' reads and the run-time copies of the flop libraries still follow dates, and each make hashes the stage inputs again. The SDC views are compared with earlier ones line for line, not byte for byte: the timer writes the macros' derates in an order of its own, which the views now sort, and each view names the path of the DEF it was written from.
- The bench's crossing bounds round the phase counts up to whole `ck_mc` edges and leave out the `hclk` cycle between the registers a read shows and the edge at which the bench counts it. That rests on every synchronizer passing within two receiving cycles in simulation, where the counts allow three, so it is an argument from the simulation and not a proof; a bench that modelled metastability would need the stated figures (run b02). At the DDR5-8000 grade the wait bound of 98 cycles is looser than release 1.1's 88, which a correct design could exceed at 1,000 ps, and the hold of STATUS after the release of `mc_rst_n` keeps release 1.1's 88 cycles at both grades with no phase count of its own in the specification (review item B1).
- A start counts as written with no configuration transfer under way by the bench's own rule (64 cycles since the last configuration write, start or reset), not by what the crossing shows; each BIST test fails if a bound it names judged no sample (review item B2).
- The pick from the write buffer in the picks test relies on the pipeline's fixed timing and on class 0 winning at the reset priorities; a change there makes its own check fail rather than pass (run b05). What no run reaches is the same at both grades: the occupancy updates of `rtl/mcs_admit.sv` for a new request accepted in the cycle of a grant to the same class (with and without a release there), and the else arm of the entry array's guard on the picked index.
- The BIST status rules of release 1.1: for an accepted start the end of the wait is not visible at the ports, so the wait bound is checked on refused starts only; after `hresetn` the previous run's results can show if the reset dropped a start written before it (specified); the twelve bench runs took 20 s quiet and up to 38 s at a load of 14, against 40 s (run b01).

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off checks of the design, bench, coverage and mutants at both grades, the design description of the DDR5-8000 grade and the grade check of the constraints with their fault cases, the reference model's cases and its compare with the RTL, synthesis and the flow through global placement with its checks, the floorplan check and its fault case, equivalence of the placed netlist, the early sign-off run on the placed database, the scan shift with its order and fault cases, the reset check and its fault case, the mutant proofs with their fault case, and the check that `bist_mode` reaches only its synchronizer with its fault case |
| `make synth` | synthesis to `build/synth/pothole_mcs.v`, at the DDR5-8000 grade |
| `make place`, `make place-full` | the layout through global placement, and through detailed placement with repair |
| `make cts`, `make route`, `make eco`, `make final` | clock tree, routing, the post-route ECO stage (which passes a clean routed database on unchanged), and the final report with `build/flow/final.def` and `final.gds` |
| `make eco-fault` | the ECO stage on a copy of the routed database with planted setup and hold misses, which must all be gone after it |
| `make equiv`, `make equiv-fault` | equivalence of the placed netlist with the RTL, every x of the reference held free, and its fault case |
| `make equiv-deep-faults`, `make equiv-deep-fault-sim` | two single-gate fault cases that need more than the 600 s wall, with 1,200 s each and the inputs each case holds (outside CI), and the side-by-side simulation of a case's fault copy |
| `make picture`, `make picture-final`, `make picture-slvt` | the placed and the routed layout pictures, and the macros and SLVT cells of the routed layout |
| `make timing-classes` | the worst setup and hold slack of each path class of the specification's budget table at both grades, with the SLVT share of each class's worst paths |
| `make signoff` | from a clean checkout: synthesis, the layout to GDS with the post-route ECO stage, the hand-off views, the whole sign-off run at each grade with one sign-off run at a time, and the project's own checks of the final layout and its views; at 4 threads it repeats layout l13 of release 2.2, whose views are committed (the thread count is part of each stage's key, so another count may build another layout), `SIGNOFF_JOBS` sets the sign-off runs' job count apart from the layout's threads, and `SIGNOFF_ARGS=--record` writes both runs' records |
| `make check-layout`, `make check-own-faults` | the floorplan, scan, pin, layer and SLVT checks on the final layout, and a fault case for each |
| `make check-clocks`, `make check-clocks-fault` | skew, insertion delay and clock-network slew at every corner and mode, and its fault case |
| `make check-lockup-hops`, `make check-lockup-hops-fault` | the shift hops through the lockup latches timed at SS and FF without the crossing exceptions, and its fault case |
| `make scan-description` | the scan chains traced in the final DEF, written to `build/flow/scan_description.txt` |
| `make scan-shift`, `make scan-order-fault`, `make xcheck` and their `-fault` targets | the shift through every chain with every flop read at its position, the same against a description with two flops swapped, and the four-state check after reset |
| `make mutant-proofs`, `make mutant-proofs-fault` | the formal proof that mutant 25 changes no output of its retry list, and the fault cases of all mutant proofs |
| `make mutant-proofs-deep` | the idle and occupancy proofs that mutants 17 and 98 of release 2.0's draw (99 of release 2.1's) change no output, each SBY task in a folder of its own (in `make signoff`, not in CI) |
| `make gate-proofs`, `make gate-reset` and their `-fault` targets | the proof that the gated retry list equals the list clocked in every cycle, and the reset checks of the gated units (in CI) |
| `make pin-sync`, `make pin-sync-fault` | the elaborated RTL walked from `bist_mode` through logic to every register, memory and black-box input, which must be the first stage of its synchronizer alone, and the same with ready wired to the pin, which must fail |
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
