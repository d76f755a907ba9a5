# POTHOLE-MCS

POTHOLE-MCS is the retry-token request scheduler of one DDR5 channel. It takes one 112-bit request header a cycle from the mesh crosspoint, admits or refuses it against its QoS class's reserved slots, owes refused requesters a token that it grants when a slot frees, and issues one column command per subchannel every two cycles to the DDR5 command sequencer. It is a flat ASAP7 block with about 50,000 cells, 16 SRAM macros, memory BIST on every macro and 16 scan chains. One layout serves two speed grades: DDR5-6800, with `ck_mc` at 850 MHz, and DDR5-8000, with `ck_mc` at 1,000 MHz.

![Routed layout of release 2.3, run l14](doc/images/pothole_mcs_final.png)

The picture shows the routed block of run l14, the layout of release 2.3 (drawn 900 pixels wide by `make picture-final`): the eight retry-list macros along the north edge, four at each end, the two header-slice columns on the south edge, and the mesh, sequencer and AHB pins on their edges. The grey strip at the east end holds buffers and fill only (*Specification of POTHOLE-MCS*, Speed grades, gives the reason).

**Release 2.3** is release 2.2 with one repair of the BIST start, laid out again in the same slot and signed off at both grades. A start is now judged only once the mesh port has closed, and a header taken at the port's last open edge is counted, so a start judged while that header is on its way is refused; release 2.2 accepted such a start and the run overwrote that request's header (*Specification of POTHOLE-MCS*, Memory BIST). A run also holds the port closed whatever `bist_mode` does. `make signoff SIGNOFF_ARGS=--record` from a clean checkout of commit 1f96bb8, the last that changes code or views, gives SIGNOFF PASS with both configurations, the checks on their results and the project's 24 checks (run w36), and both configurations pass the release bars (runs w37 and w38).

## Release 2.3

What changed since release 2.2 (run record `runs/l14_release_2_3.rst`; the review of the change is in *Design review of POTHOLE-MCS*, Release 2.3 repair, J1 to J6):

- BIST start: `mcs_mbist_ctrl` accepts a start only with `mode_synced` = 1, `mesh_req_ready` already low, no header in T1 to T3 (`pipe_busy`) and both idle registers high, so every header taken up to the port's last open edge is counted when the start is judged. `mcs_ingress` holds ready low while the run is busy. A start that keeps the entry order is judged more than 4 `ck_mc` cycles after the port has closed, so it is not refused for the port.
- Bench: test `bist_take`, chained into the first `mbist` run, races 78 starts and two resends against a header taken at the port's last open edge, with `bist_mode` rising from 3 cycles before to 9 after the write at three phases, on both subchannels; each start must be refused and each command must leave with its own header. In every run, ready must be low and nothing taken from the fall of `bist_done` through its rise, and one run drops `bist_mode` halfway. Release 2.2's RTL fails it at both grades, release 2.3's passes (run b08).
- Class report: the paths that the repair adds across the strip without a register are the class `bist_start` of `make timing-classes`, +181.9 ps of setup at SS at DDR5-8000 on l14.
- Layout check: its scan-chain trace passes through CKINV cells, which the repairs put on chain 13's path to `scan_out[13]` in l14 (run w35).
- Layout l14: the flow of release 2.2, unchanged; it met +39.3 ps of setup and +9.9 ps of hold at route, so the post-route ECO stage changed nothing.
- Documents: the interface states the port closed during a run, the acceptance's count and the owed token of a refused late header; the specification's Modes section no longer relies on the entry order; the integration notes gain a Release 2.3 section, and step 2 of their BIST sequence says what a late header does.

| run | command | verdict |
|---|---|---|
| b08 | the bench built with the sign-off's simulator options on release 2.2's and release 2.3's RTL, at both grades' periods | release 2.2: run 2 fails at both periods at `bist_take`, the other eleven pass; release 2.3: all twelve pass at both |
| l14 | `make final views THREADS=4` on commit f890366's RTL, then `make timing-classes` | flow setup +39.3 ps, hold +9.9 ps; final DEF sha256 42148c48...; LEF abstract byte-equal to release 1.0's; `bist_start` +181.9 ps setup, +43.9 ps hold |
| w35 | `make signoff THREADS=4 SIGNOFF_JOBS=14 SIGNOFF_ARGS=--record` on commit 7c3c2fd | both configurations SIGNOFF PASS; project checks 23 of 24: the layout check's chain trace stopped at a CKINV cell on chain 13 |
| w36 | the same on commit 1f96bb8 | pothole_mcs: SIGNOFF PASS, 30 passed; pothole_mcs_8000: SIGNOFF PASS, 30 passed; records written; the exception count (5,653 endpoints), the view reads with their six faults and the power report with its fault case, 7 of 7; project checks 24 of 24; final DEF byte-equal to l14; make exit 0 after 59 min |
| pre4 | `make final views THREADS=4` in a clean checkout of commit 1f96bb8, then a checkout of 61fba56 | final DEF byte-equal to l14; 953 s, and nothing rebuilt after the checkout of 61fba56 |
| w37 | `signoff run signoff/pothole_mcs_8000.toml --release -j 14` in that checkout | SIGNOFF PASS under the release bars, 31 passed (lock 2 of 2, rebuilt 4 of 4, record 29 of 29); 19 min |
| w38 | `signoff run signoff/pothole_mcs.toml --release -j 14` in the same checkout | SIGNOFF PASS under the release bars, 31 passed (lock 2 of 2, rebuilt 4 of 4, record 29 of 29); 17 min |
| ci12 | `.ci/run` on commit 067fdc3 in a fresh clone with an empty home | 26 of 26 checks passed in 1,444 s, beside run w35 |
| ci13 | `.ci/run` on commit 0a28fcc, which adds the records and the documents | 26 of 26 checks passed in 1,198 s |

## Targets and results of release 2.3

Figures of run w36 at each grade, with release 2.2's (run w32) in parentheses where they differ.

| target | specification | DDR5-8000 | DDR5-6800 | run | state |
|---|---|---|---|---|---|
| `power_mw` | at most 69.0 and 58.9 mW | 61.20 mW (60.99) | 52.28 mW (52.10) | w36 | met |
| `power_mw` less `macro_power_mw` | at most 17.3 and 14.8 mW | 15.73 mW (15.52) | 13.42 mW (13.24) | w36 | met |
| `leakage_power_mw` | at most 2.21 mW | 2.178 mW (2.182) | 2.178 mW | w36 | met |
| static drop, each rail | at most 18.9 and 17.2 mV (3% of 0.7 V in the sign-off) | 8.3 mV VDD (1.19%), 8.1 mV VSS | 7.1 mV VDD (1.02%), 6.9 mV VSS | w36, `make power-report` | met |
| timing, every mode at SS and FF, extracted, 5% OCV, port budgets | no violation; setup at least +25 ps at SS at DDR5-8000 | setup +48.0 ps (+38.7), hold +9.2 ps; 54 of 54 slack items | setup +219.3 ps (+162.7), hold +9.2 ps | w36 | met |
| gate enables (class report, flow parasitics) | timed at the gate | setup +106.6 ps at SS (+120.1), hold +105.0 ps at FF (+101.7), over all 202 gates | setup +283.1 ps, hold +105.0 ps | `make timing-classes` on l14 | met |
| BIST start's paths across the strip (class report) | timed in one cycle | setup +181.9 ps at SS, hold +43.9 ps at FF | setup +358.4 ps | `make timing-classes` on l14 | met |
| electrical, clock tree, port registers | sign-off's electrical and clocks | 19 of 19 and 24 of 24; `ck_mc` arrival 259.1 ps at SS (270.2), skew 18.1 ps, port registers within 8.1 ps, clock-pin slew 28.7 ps at TT | as at DDR5-8000 | w36 | met |
| clock slew at every pin of the tree, the gates' nets included | 60 ps at TT (`make check-clocks`) | worst 45.4 ps at TT (44.1) and 56.0 ps at SS; `ck_mc` 229.6 to 292.0 ps at SS (skew 25.8 ps over 8,908 sinks), port registers within 9.8 ps in every mode; 18 clocks over 9 corners and modes pass | the same tree | w36, `make check-clocks` | met |
| SLVT share | at most 35% | 4.3% (2,525 of 58,096 standard cells, 3.7% of their area; 6.1% on l13) | the same | w36, `make check-layout` | met |
| scan | 16 chains of at most 600 flops | 16 chains of 572 to 573 flops, all 9,156 scan flops on one chain each, 2 lockup latches | the same | w36, `make check-layout` | met |
| MBIST | all 16 macros within 12,000 cycles | 16 passed in 5,131 cycles | the same | w36 | met |
| rates and latencies | 1,000 per 1,000 cycles; at most 4 and 5 cycles | 1,000 and 1,000; 3 and 4 | the same | w36 | met |
| repair of release 2.3 | the new test fails on release 2.2's RTL and passes on release 2.3's | `bist_take` at both grades | the same | b08, w36 | met |
| equivalence, structure, crossings, gate-level simulation | every run on both netlists | equiv 6 of 6, rtl 6 of 6, structure 7 of 7, crossings 11 of 11, gate-level simulation 24 of 24 | the same | w36 | met |
| coverage | at least release 2.0's 99.741% of lines and 98.476% of branches, new uncovered items listed | 99.744% of lines, 97.568% of branches: the same eight uncovered branches as releases 2.1 and 2.2 (listed in `tb/pending`) | the same | w36 | missed on branches |
| mutants | 26 of 30 and 14 of 20 caught, every survivor proved or listed | 28 of 30 and 19 of 20 (29 and 19); survivors 17, 24 and 99 of the new draw, which are release 2.1's 18, 24 and 99, with their proofs (`make mutant-proofs`, `make mutant-proofs-deep`); one more of the 30 proved equivalent by the sign-off, one set aside by its rule | the same draw | w36 | met |
| outline, pins, pin orders of release 1.0 | kept | frozen 4 of 4; LEF abstract byte-equal to release 1.0's | the same | w36 | met |
| die area, cells | at most 23,150 um2; about 50,000 cells | 23,147 um2; 49,003 cells at synthesis, 9,156 registers, 58,096 placed standard cells | the same | w36 | met |
| router markers, DRC, LVS | none | 0, DRC 3 of 3, LVS 7 of 7 | the same | w36 | met |
| project checks | all pass | 24 of 24 (layout, own faults, clocks, lockup hops, ECO fault, scan shift and order, four-state check, model compare, mutant proofs and deep proofs, gate proofs, gate reset checks and the pin's synchronizer, each with its fault case); exception count 5,653 endpoints as in the sign-off; the view reads and all six of their faults seen | | w36 | met |
| record and release bars | within 2%; nothing open | records written by w36; `--release` SIGNOFF PASS on both, 29 of 29 figures compared | the same | w37, w38 | met |

## Release 2.2

What changed since release 2.1 (run record `runs/l13_release_2_2.rst`; the review of the change is in *Design review of POTHOLE-MCS*, Release 2.2 repairs, H1 to H7):

- BIST start after `hresetn`: the `hclk` copy of the `ck_mc` reset no longer resets with `hresetn`, and a two-flop settle register keeps the link's two extra edges after `hresetn`, so the first status and configuration transfers keep their order. A start written in those edges now waits and travels with the reset values; only `hresetn` itself or a `ck_mc` reset seen in `hclk` drops a start that is not launched.
- `bist_mode` into the mesh port: ready takes the output of the pin's synchronizer in `mcs_mbist_ctrl`, the one that the start acceptance uses, so it follows a change of the pin at the third `ck_mc` edge, or the third or fourth when the change falls in the synchronizer's window (*Interface of POTHOLE-MCS*, Admission).
- Bench: test `bist_hreset`, chained into the first `mbist` run, writes BIST_START in the first `hclk` cycle after `hresetn` alone of 8 to 11 cycles with `bist_mode` 1 and 0, and sweeps `bist_mode` both ways at seven phases of `ck_mc`. Release 2.1's RTL fails it at both grades and release 2.2's passes (run b07). The bench's ready rule of every cycle now allows the synchronizer's edges, as the interface states, and no more.
- `make pin-sync`: the pin reaches no register but its synchronizer's first stage in the elaborated RTL; release 2.1's RTL and the fault case fail it (run c01). The sign-off's crossing check cannot judge the pin, since every mode holds it by case analysis (run c02).
- Layout l13: release 2.1's flow, unchanged, on the repaired RTL; the post-route ECO stage resized 178 cells.
- Documents: three false statements of release 2.1's documents corrected and twelve open points of the interface stated (the resend under another class, the age of a new head, the round-robin pointers after reset, the commit rule of P1, the spacing of commands, the crosspoint's hold of a request and a tag's lifetime, unused register bits, the status age, CFG_BUSY, the BIST drain and ERROR during `hresetn`).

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

Releases 1.0 and 1.1 are layout h01b in the same slot, at the DDR5-6800 grade only; release 2.0 is layout g05, release 2.1 layout l12 and release 2.2 layout l13, each signed off at both grades. Each builds and signs off from its own commit: `git checkout COMMIT` in a clean clone, then `make signoff` (about 95 minutes at 4 threads for 1.0 and 1.1, about 130 minutes at 8 threads for 2.0, about 120 minutes at 4 threads for 2.1, and about 55 minutes at 4 threads for 2.2). Their README gives their targets tables and runs.

| release | commit | layout | what it is | runs |
|---|---|---|---|---|
| 1.0 | 0531334 | h01b (final DEF sha256 b013a4b7...) | the first release | w13: `make signoff` SIGNOFF PASS (30 checks, project checks 22 of 22); w14: `--release` SIGNOFF PASS |
| 1.1 | 0a3c2b8 | h01b and the ECO 1 layout on it (final DEF sha256 f9ebc1a9...) | release 1.0 with ECO 1, made by a scripted stage on the routed layout | w15: `make signoff` SIGNOFF PASS on both configurations (30 and 31 checks, project checks 22 of 22 and 9 of 9); w16: `--release` SIGNOFF PASS |
| 2.0 | 229f80c (README of 25beeec) | g05 (final DEF sha256 79496a83...) | release 1.1's function at both grades, made at the DDR5-8000 grade | w26: `make signoff` SIGNOFF PASS on both configurations (31 each, project checks 18 of 18); w24, w25: `--release` SIGNOFF PASS. `make signoff` on 229f80c can fail in its project checks on a race of the deep proofs' SBY tasks, which shared one status database; the sign-off runs and their figures do not depend on it, and 748f394 fixes it (run m08) |
| 2.1 | 93502a6 (README of ad3fdff) | l12 (final DEF sha256 43ddd6db...) | release 2.0's function at about 30% less power, with clock gates and a stronger grid over the header columns | w31: `make signoff` SIGNOFF PASS on both configurations (30 and 31, project checks 22 of 22); w29, w30: `--release` SIGNOFF PASS; w27, w28 wrote its records |
| 2.2 | 48867a7 (README of 9e5351f) | l13 (final DEF sha256 b9feed20...) | release 2.1 with two repairs at its ports: a BIST start after `hresetn` alone, and `bist_mode` through its synchronizer into `mesh_req_ready` | w32: `make signoff SIGNOFF_ARGS=--record` SIGNOFF PASS on both configurations (30 each, project checks 24 of 24); w33, w34: `--release` SIGNOFF PASS |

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

`make views-read` reads each of them with the tool that would consume it, and the sign-off's rebuilt check compares the committed LEF and Liberty copies with a fresh build. `doc/integration.rst` gives the integrator the rest, and its section *Release 2.3* says what to take again.

## Open

Both sign-off configurations pass. One target of release 2.1, kept by releases 2.2 and 2.3, is missed and stands in `tb/pending`:

- Branch coverage is 97.568% at both grades against release 2.0's 98.476% (run w36, as in release 2.2; 97.554% in release 2.1). The three uncovered branches that release 2.1 added are the hold branches of the `ck_mc` configuration copies, of the `hclk` status copy and of the open-bank flags: their gates open only at a load or during the reset, so the hold branch left in the RTL cannot be reached. Loading those registers at every edge of their gate removes the branches; releases 2.2 and 2.3 repair defects only and do not make that change. Lines are 99.744%.

Found in release 2.3 and left:

- No proof covers the start's acceptance: the bench judges it at the ports with `bist_take`, whose starts are all judged while the raced header is still inside (the sequencer holds its command), so a start judged in the 5 cycles after a drain's last command, which must still be refused, is not probed. The judging cycle of a refused start is not visible at the pins, and the bench places it from an accepted start's delay, to within a cycle. Rises of `bist_mode` within 20 ps of an edge are not swept, the new headers are of class 1 only, and the two resends are refused on release 2.2 as well, so they do not tell the releases apart (run b08).
- The bench's check that ready stays low during a run starts at the fall of `bist_done`; after a `ck_mc` reset `bist_done` does not fall, so the check starts at the latest fall the bench allows and the first cycles of such a run are not judged. No run resets `ck_mc` during a run with `bist_mode` low. Ready may reopen from the edge after `bist_done` rises; the bench allows two cycles more (review item J3).
- With the error limit of the sign-off's bench, release 2.2's failure shows only its first case; the list of all 21 accepted starts came from copies of the bench outside the repository (run b08).

Found in release 2.2 and left:

- After `hresetn` the first status transfer lands before the first configuration transfer because of the two settle edges and the clock ratio, not a handshake; the specification does not derive that margin (review item H5). No bench run overlaps the two resets with `hresetn` held past the release of `mc_rst_n` and a start written then (H6).
- The sign-off's crossing check cannot judge `bist_mode`, since every mode holds it by case analysis: an entry naming it matches no crossing (run c02). `make pin-sync` on the elaborated RTL and the bench's check of the delay of ready stand in for it.
- The bench's check of the delay of ready never changes `bist_mode` within 20 ps of an edge, so the fourth-edge allowance is not exercised; ready reopening after `bist_mode` falls is judged only by that sweep; the refused start's ERROR read would miss a BIST_REFUSED set up to about two `hclk` cycles after the wait ends; the new and the previous pass have the same value, told apart only by the `bist_done` pin; and only the four `hresetn` lengths move the release against `ck_mc` (run b07).
- `make bench-faults` stops at its first case since release 2.1: the planted late start edits a block of `mcs_cfg_cdc` that release 2.1's gates rewrote, and the script fails where the text to replace is not found. It runs outside CI and `make signoff`, and its other cases were not run.

Limits of the checks and margins that we found and left:

- The power figures are those of the sign-off's workload, which refuses no request, so the retry-list macros and their lists are stopped in it. A workload with refusals clocks them again; the chip's peak budget should keep release 2.0's figures (`doc/integration.rst`, Release 2.1).
- The header slices are read or written in every cycle, so their gates are open throughout the workload and save nothing there; they draw 2.69 mW each from their clock pins at DDR5-8000.
- Without its reset term the retry-list gate still resets the list's outputs, because a list that holds anything keeps its gate open; only the check at the gate's output sees that fault (`make gate-reset-fault`). The reset checks run on the RTL units, not on the netlist, and do not apply both resets together or carry a BIST start through the crossing under reset.
- The proof of mutant 18 (17 in the draws of releases 2.2 and 2.3) and the retry-list proofs take the macro as cut out and rely on it doing nothing at an edge with its chip enable low, as its model and Liberty say.
- The flow gives SLVT cells with over 40 ps of setup slack back to LVT after the repairs at global route; on l14 2,525 stay SLVT (4.3% of the cells; 3,527 on l13). The post-route ECO aims at +25 ps; on l13 it resized 178 cells, on l12 and l14 it had nothing to do. Global routing keeps 10% of M6, and the whole design is routed again where the reroutes after the repairs leave an edge over; on l12, l13 and l14 the full reroute did not run.
- Layouts l01 to l11 sized the die from the cell area and were smaller than the slot; their findings were repeated on l12, but their figures are not figures of the slot (run record l12).
- Setup at DDR5-8000 keeps +48.0 ps at SS (the free list of subchannel 1, in the grant class); hold keeps +9.2 ps at FF at both grades (run w36). `make timing-classes` reads the flow's parasitics: on l14 the worst `ck_mc` path is +40.1 ps there against +48.0 ps in the sign-off.
- Equivalence: the deep case `first_and2` is decided only with 43 input bits held at 0 (run e02); with every input free it has no answer after 1,902 s.
- Bench: the four stamp-bit-1 faults of lists (0, 1) and (1, 1) are caught only because `list_ages` starts its rounds on chosen stamps (run m07). No run brings a head wait to 255.
- The mutant proofs of 17 and 98 (99 in release 2.1's draw) assume resets of at least two cycles and leave the mesh, sequencer and retry-list inputs free of protocol rules (run m05); they pass again on release 2.3's RTL in `make signoff` (run w36), with the new ports of the BIST controller and of the ingress left free.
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
| `make timing-classes` | the worst setup and hold slack of each path class of the specification's budget table at both grades, with the SLVT share of each class's worst paths, and of the BIST start's paths across the strip (`bist_start`) |
| `make signoff` | from a clean checkout: synthesis, the layout to GDS with the post-route ECO stage, the hand-off views, the whole sign-off run at each grade with one sign-off run at a time, and the project's own checks of the final layout and its views; at 4 threads it repeats layout l14 of release 2.3, whose views are committed (the thread count is part of each stage's key, so another count may build another layout), `SIGNOFF_JOBS` sets the sign-off runs' job count apart from the layout's threads, and `SIGNOFF_ARGS=--record` writes both runs' records |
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
