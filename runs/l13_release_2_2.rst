Run l13: release 2.2, two repairs at the ports of release 2.1
=============================================================

Release 2.2 is release 2.1 with two defects repaired. Both were found at the ports of release 2.1 (commit ad3fdff) and are described in *Specification of POTHOLE-MCS*, Modes and Resets, and in *Design review of POTHOLE-MCS*, Release 2.2 repairs (H1 to H7).

BIST start after hresetn
------------------------

A BIST start written in the first ``hclk`` cycle after ``hresetn`` alone was lost. The hclk copy of the ``ck_mc`` reset (``u_mc_reset_sync`` in ``mcs_cfg_cdc``) was reset by ``hresetn``, so after ``hresetn`` alone the link stayed in reset for two more ``hclk`` edges although ``ck_mc`` had never been reset. In those edges the link-reset branch cleared ``start_pending`` while ``start_landed`` was set, so the wait ended at the first status capture with the results that ``hresetn`` had left in ``ck_mc``: STATUS read 0x5 with the previous run's BIST_RESULT, ``bist_done`` never fell, and with ``bist_mode`` = 0 no BIST_REFUSED was set.

The synchronizer now runs without a reset, so it shows only a ``ck_mc`` reset. A two-flop settle register, held by ``hresetn``, keeps the two extra edges of link reset after ``hresetn``, so the link's timing and the order of the first status and configuration transfers are those of release 2.1. Taking ``hresetn`` off the synchronizer alone would have let the configuration transfer land first at one clock phase, so that STATUS read 0x00 after ``hresetn``. In the link-reset branch a pending start is now kept unless ``hresetn`` is low or the ``ck_mc`` reset is seen in ``hclk``, so a start written in the settle edges launches with the reset values and is judged in ``ck_mc``.

The same cause on the ``ck_mc`` side (its copy of ``hresetn`` is reset by the ``ck_mc`` reset, so the ``ck_mc`` side of the link stays in reset two more ``ck_mc`` edges after ``mc_rst_n`` alone) loses nothing: those edges clear only handshake levels, and the status events raised in them are collected by a register that only the ``ck_mc`` reset clears. We read this from the RTL, and the reviewer found the same.

bist_mode into mesh_req_ready
-----------------------------

``ready_next`` in ``mcs_ingress`` took the raw ``bist_mode`` pin, which is asynchronous to ``ck_mc``, so a change of the pin near a ``ck_mc`` edge could leave the ready register metastable while it drives the port, the T1 valid register and the enable of the port header register. No check saw the path: every sign-off mode holds ``bist_mode`` by case analysis. Ready now takes ``mode_synced``, the output of the pin's one synchronizer in ``mcs_mbist_ctrl``, which also feeds the start acceptance. Ready therefore follows a change of the pin at the third ``ck_mc`` edge, or the fourth when the change falls in the synchronizer's window. The pin reaches no other register.

Checks
------

Run b07 is the bench on release 2.1's RTL and on the repaired RTL, built with the sign-off's simulator options (``scripts/bench_build.sh``) at both grades' periods. The new test ``bist_hreset`` is chained into the first ``mbist`` run. It writes BIST_START in the first ``hclk`` cycle after ``hresetn`` alone of 8, 9, 10 and 11 ``hclk`` cycles, after a passing run, with ``bist_mode`` 1 and 0, and it sweeps ``bist_mode`` both ways at seven phases of ``ck_mc`` with ready sampled after each of the next three edges.

.. code-block:: text

   release 2.1, run 2, both periods: BENCH FAIL 20 errors, stopped (the other eleven runs pass)
     mesh_req_ready took bist_mode = 1 at rising edge 1 of ck_mc after the change, 0.10 of a cycle past an edge, expected the third
     STATUS.BIST_DONE read 1 9 ck_mc cycles after a BIST start written in the first hclk cycle after hresetn of 8 hclk cycles
       with bist_mode = 1, before the run ended: the previous run's pass
     STATUS.BIST_DONE read 1 with the previous values 9 ck_mc cycles after a BIST start written in the first hclk cycle after
       hresetn of 8 hclk cycles with bist_mode = 0, and ERROR.BIST_REFUSED was clear
   release 2.2, run 2 (1.1765 ns; 1.0 ns the same or as given)
     NOTE mesh_req_ready after 7 rises and 7 falls of bist_mode, 0.1 to 0.9 of a ck_mc cycle past an edge: 0 and 0 missed the third edge
     bist_mode = 1, hresetn of 8 to 11 cycles: bist_done fell after 6 to 7 cycles, BIST_DONE read 1 after 5,140 to 5,150 cycles,
       ERROR 00000000, BIST_RESULT ffff0000
     bist_mode = 0: bist_done stayed high, BIST_DONE read 1 after 42 to 43 cycles (50 at 1.0 ns), ERROR 00000010, BIST_RESULT ffff0000
     BENCH PASS, all twelve runs at both periods

The bench's ready rule of every cycle expected ready low from the first edge after ``bist_mode`` rose. It now allows the synchronizer's edges, as the interface states, and no more: ready must be low from the third edge after the synchronizer takes the rise (one more for a rise within 20 ps of an edge). With an extra flop planted on ready, both this rule and the sweep fail. The first run's late fault moved from 194,500 to 225,900 ns, which keeps its margin after ``bist_rerun`` starts (7,265 ns against 7,208 ns).

Run c01 is ``make pin-sync``: the elaborated RTL, flattened, walked from ``bist_mode`` through logic to every register, memory and black-box input. On release 2.2 it reaches only ``u_mbist_ctrl.u_mode_sync.sync_stage1``. On release 2.1's RTL and on ``make pin-sync-fault`` (ready wired to the pin) it also reaches ``u_ingress.mesh_req_ready`` and fails.

.. code-block:: text

   release 2.2   ok  bist_mode -> u_mbist_ctrl.u_mode_sync.sync_stage1 ($dff, pin D)
   release 2.1   BAD bist_mode -> u_ingress.mesh_req_ready ($dff, pin D)

Run c02 asked the sign-off's crossing check to judge the pin, on release 2.1's layout rebuilt from a clean checkout of ad3fdff, with one more entry naming ``bist_mode`` as a synchroniser into ``u_mode_sync``. The check searches each mode with its case analysis, and every mode holds ``bist_mode``, so it found no crossing from the pin at all, not even the good one:

.. code-block:: text

   fail synchroniser/bist_mode: bist_mode, u_mbist_ctrl.u_mode_sync.sync_stage1: matches no crossing that an earlier entry has not taken

The entry would fail the same way on release 2.2, so it is not in the configuration. The bench's check of the delay and ``make pin-sync`` stand in for it.

Layout l13
----------

l13 is ``make final views THREADS=4`` on the repaired RTL with release 2.1's flow unchanged, on the same die (340.2 x 68.04 um, 51.2% at the floorplan). Global routing's first routes ended 2 tracks over on 2 gcell edges, and the detailed router left no violation. The repairs at global route resized 6,824 cells, and the leakage step then gave 3,751 SLVT cells back to LVT and kept 3,361 (l12 kept 1,895). The post-route ECO stage found 16 setup misses at -13.95 ps in the flow's own timing, resized 178 cells and routed 766 nets again with no violation; the flow then read +26.7 ps of setup and +9.5 ps of hold. The final DEF's sha256 begins b9feed20, and the LEF abstract stays byte-equal to release 1.0's.

Sign-off of l13
---------------

Run w32 is ``make signoff THREADS=4 SIGNOFF_JOBS=14 SIGNOFF_ARGS=--record`` from a clean checkout of commit 48867a7, which holds the views of l13. It rebuilt l13 byte for byte, gave SIGNOFF PASS on both configurations with their records written, passed the 7 checks on their results and the project's 24 checks, and exited 0 after 52 minutes.

.. code-block:: text

   pothole_mcs_8000  setup_slack_ns=0.038714 hold_slack_ns=0.009236 power_mw=60.986 ir_drop_mv=8.321 leakage_power_mw=2.182
                     lines_percent=99.744 branches_percent=97.568 mutants 96.7% and 95.0% clock_skew_ns=0.0314
   pothole_mcs       setup_slack_ns=0.162706 hold_slack_ns=0.009236 power_mw=52.101 ir_drop_mv=7.101 leakage_power_mw=2.182
   SIGNOFF PASS pothole_mcs: 30 passed; not applicable: antenna, levels, faults, record
   SIGNOFF PASS pothole_mcs_8000: 30 passed; not applicable: antenna, levels, faults, record
   sign-off runs and the checks on their results: 7 passed, 0 failed
   project checks: 24 passed, 0 failed

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.1 (w27, w28)
     - release 2.2 (w32)
   * - setup at SS, DDR5-8000 and DDR5-6800
     - +42.6 and +170.3 ps
     - +38.7 and +162.7 ps
   * - hold at FF
     - +8.5 ps
     - +9.2 ps
   * - power, DDR5-8000 and DDR5-6800
     - 60.56 and 51.74 mW
     - 60.99 and 52.10 mW
   * - outside the macros
     - 15.10 and 12.87 mW
     - 15.52 and 13.24 mW
   * - leakage
     - 2.162 mW
     - 2.182 mW
   * - SLVT cells kept
     - 1,895 (3.4%)
     - 3,527 (6.1%)
   * - cells at synthesis, placed standard cells
     - 48,606 and 56,448
     - 48,965 and 57,713
   * - branch coverage
     - 97.554%
     - 97.568%, the same eight branches uncovered
   * - mutants
     - 28 of 30 and 19 of 20, survivors 18, 24 and 99
     - 29 of 30 and 19 of 20, survivors 17 and 99 (release 2.1's 18 and 99); release 2.1's 24 is set aside by the sign-off's rule

The power rose by 0.4 mW at both grades, all of it outside the macros: at DDR5-8000 the other logic draws 0.29 mW more and the clock tree buffers 0.17 mW more, while the registers are level (``make power-report`` in w32 against release 2.1's). The leakage step kept more SLVT cells, which adds 0.02 mW of leakage; the repairs at global route met a slightly different netlist. Every target still holds. ``make timing-classes`` on l13 gives the gate enables +120.1 ps of setup at SS at DDR5-8000 and +101.7 ps of hold at FF, and the worst ``ck_mc`` path +33.4 ps in the flow's parasitics against +38.7 ps in the sign-off.

The release bars were applied in a second clean checkout (pre3): ``make final views THREADS=4`` on 48867a7 rebuilt l13 byte for byte in 909 s, and after a checkout of f13382b, which adds the records, nothing was rebuilt. ``signoff run signoff/pothole_mcs_8000.toml --release -j 14`` (w33) and the same for ``signoff/pothole_mcs.toml`` (w34) gave SIGNOFF PASS, 31 passed each, with lock 2 of 2, rebuilt 4 of 4 and record 29 of 29. The CI dry run ci10 on 48867a7 in a fresh clone with an empty home passed 26 of 26 checks in 1,307 s.
