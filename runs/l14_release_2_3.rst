Run l14: release 2.3, the BIST start against the last header at the port
========================================================================

Release 2.3 is release 2.2 (commit f0b18b9, layout l13) with one defect repaired. The repair is described in *Specification of POTHOLE-MCS*, Memory BIST, and reviewed in *Design review of POTHOLE-MCS*, Release 2.3 repair (J1 to J6).

Cause
-----

A BIST start judged in the three cycles after a header was taken at the mesh port's last open edge was accepted. ``mcs_mbist_ctrl`` accepted ``start & ~busy & mode_synced & idle``, where ``idle`` is a register of ``fe_idle`` (``mcs_admit``) and both ``be_idle``, and ``fe_idle`` a register of ``pipe_busy``, which begins at the T1 port register. A header taken at the end of cycle T therefore showed in ``idle`` only in T+3. Since release 2.2 the port closes one edge after the same ``mode_synced`` that the acceptance reads, so with ``bist_mode`` rising in the cycles around a write of BIST_START, a start could be judged with ``mode_synced`` = 1 while the last header taken was still uncounted. The run then took over the header slices while that header's entry was picked, and its command left with the opcode, column, source, tag and sideband that the BIST had left in the slice (the tag of an earlier request). Release 2.1 had the same window for one cycle. The entry order (traffic drained, then the pin, then the start) avoided it; the interface does not make that order a condition for the queues to stay intact, only for the start not to be refused.

Fix
---

The start is now judged only in a cycle in which ``mesh_req_ready`` is already low, so no header is taken at that edge, and the acceptance reads ``pipe_busy`` and ``fe_idle`` beside ``idle``. The three signals cover the headers taken one, two and three or more edges back. ``mcs_ingress`` also holds ready low while ``busy`` is set, so a run meets no header if ``bist_mode`` falls before ``bist_done`` rises. The port's timing after a change of ``bist_mode`` is that of release 2.2. A start that keeps the entry order is judged more than 4 ``ck_mc`` cycles after ready has closed, so it is never refused for the port.

Checks
------

Run b08 is the bench, built with the sign-off's simulator options (``scripts/bench_build.sh``), on release 2.2's RTL and on release 2.3's at both grades' periods. The new test ``bist_take`` is chained into the first ``mbist`` run. After an accepted run it makes 78 starts, each raced against a new header that the port takes at its last open edge: ``bist_mode`` rises from 3 cycles before to 9 after the write, at 0.15, 0.50 and 0.85 of a ``ck_mc`` cycle, on both subchannels, and two more cases send a resend with a token. The sequencer holds the header's command until the start has been answered, so every start is judged while the header is inside and must be refused, and the command must then leave with its own fields. A new check of every cycle of every run wants ready low and no header taken from the fall of ``bist_done`` through its rise. At the end, ``bist_mode`` falls in the middle of a run with a header waiting at the port.

.. code-block:: text

   release 2.2, run 2, both periods (then BENCH FAIL 20 errors, stopped; the other eleven runs pass)
     bist_done fell in cycle 191989 after a BIST start written in cycle 191983, with tag 2 taken at the end of
       cycle 191986: a start judged while that header is on its way must be refused
     tag 2 accepted into empty subchannel 0 in cycle 191986, not at the idle port by T0 + 9
   release 2.2, with the error limit raised: 21 of 80 starts accepted, judged in take+0, take+1 and take+2;
     with bist_mode falling during a run:
     mesh_req_ready high in cycle 7895 of a BIST run, which began in cycle 5338, with bist_mode = 0
     header with tag 0 taken at the end of cycle 7900 of a BIST run, which began in cycle 5338
   release 2.3, run 2, both periods
     NOTE 80 BIST starts raced against a header at the closing port, by the cycle in which they were judged,
       about: take-6 6 ... take+0 7 take+1 7 take+2 6 ... take+6 6
     NOTE bist_mode fell in cycle 2560 of a BIST run, bist_done fell in cycle 6 and rose in cycle 5131,
       the header offered from cycle 2568 was taken at the end of cycle 5132
     12 of 12 runs BENCH PASS at 1.1765 ns and at 1.0 ns

The runs with the error limit raised used copies of the bench outside the repository. The first run's late fault moved from 225,900 to 247,450 ns, so that it still falls between the two runs of ``bist_rerun`` after the new test: the first of them ends at 246,413 ns at DDR5-6800, which keeps release 2.2's margin of about 1,040 ns.

The idle and occupancy proofs of the surviving mutants take the new ports of ``mcs_mbist_ctrl`` and ``mcs_ingress`` as free inputs, and pass on release 2.3's RTL (``make mutant-proofs mutant-proofs-deep``, 1,491 s). ``make pin-sync`` passes, and its fault case now finds the ready register under the name of its net in the acceptance (``u_mbist_ctrl.port_ready``), which the case accepts beside the old one.

No proof covers the acceptance itself. The bench's sweep judges it at the ports.

Layout l14
----------

l14 is ``make final views THREADS=4`` on the repaired RTL with the flow of releases 2.1 and 2.2 unchanged, on the same die. Synthesis gave 49,003 cells (48,965 in release 2.2). Global routing ended with 1 track over on 1 gcell edge, and the detailed router left no violation. The repairs at global route resized 5,025 cells. The flow then read +39.3 ps of setup and +9.9 ps of hold, so the post-route ECO stage passed the routed database on unchanged. The final DEF's sha256 begins 42148c48, and the LEF abstract stays byte-equal to release 1.0's. 2,525 of 58,096 standard cells are SLVT (4.3%; 3,527 on l13).

``make timing-classes`` gains a class ``bist_start`` for the paths that the repair adds across the strip without a register: ``mesh_req_ready`` and the T1 to T3 valid registers into ``mcs_mbist_ctrl``, and ``busy`` into the ready register. On l14, with the flow's parasitics:

.. code-block:: text

   class          setup at SS   hold at FF   worst setup endpoint
   bist_start        181.9         43.9      u_mbist_ctrl.cycles[6]   (DDR5-8000)
   bist_start        358.4         43.9      u_mbist_ctrl.cycles[6]   (DDR5-6800)
   gate_enables      106.6        105.0      u_retry_list_s1c0.u_list_gate.u_icg/ENA (DDR5-8000)
   ck_mc              40.1          9.9      u_free_list_s1.free_vector[39] (DDR5-8000)

Sign-off of l14
---------------

Run w35 was ``make signoff THREADS=4 SIGNOFF_JOBS=14 SIGNOFF_ARGS=--record`` from a clean checkout of commit 7c3c2fd. Both sign-off configurations passed, but one of the project's 24 checks failed: the layout check traced chain 13 to its last flop and stopped there (``chain count: chain 13 forks or stops after 573 flops``). The timing repair had put a CKINVDCx20 on the net from that flop toward ``scan_out[13]``, and the trace followed only cells named BUF, HB or INV. The chain description and the shift simulation already took CKINV as an inverter, and the shift of chain 13 passed in the same run. Commit 1f96bb8 lets the layout check's trace pass through CKINV cells too; its fault cases still fail, 29 of 29.

Run w36 is the same command from a clean checkout of commit 1f96bb8. It rebuilt l14 byte for byte, gave SIGNOFF PASS on both configurations with their records written, passed the 7 checks on their results and the project's 24 checks, and exited 0 after 59 minutes.

.. code-block:: text

   pothole_mcs_8000  setup_slack_ns=0.04797 hold_slack_ns=0.009155 power_mw=61.200 ir_drop_mv=8.331 leakage_power_mw=2.178
                     lines_percent=99.744 branches_percent=97.568 mutants 93.3% and 95.0% clock_skew_ns=0.0181
   pothole_mcs       setup_slack_ns=0.219327 hold_slack_ns=0.009155 power_mw=52.284 ir_drop_mv=7.109 leakage_power_mw=2.178
   setup/func/SS 0.04797 ns (at least 0), u_free_list_s1.free_vector[62]$_DFF_P_/QN to u_free_list_s1.free_vector[39]$_DFF_P_/D
   survivor 17 (all): rtl/mcs_sram_256x32.sv:49: '!rst_n' inverted in 'macro_ce || !rst_n'
   survivor 24 (all): rtl/mcs_retry_list.sv:162: 'landing | word_in_if[p]' inverted
   survivor 99 (control): rtl/mcs_cmd_out.sv:119: '!entries_waiting' stuck at 1
   SIGNOFF PASS pothole_mcs: 30 passed; not applicable: antenna, levels, faults, record
   SIGNOFF PASS pothole_mcs_8000: 30 passed; not applicable: antenna, levels, faults, record
   sign-off runs and the checks on their results: 7 passed, 0 failed
   project checks: 24 passed, 0 failed

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.2 (w32)
     - release 2.3 (w36)
   * - setup at SS, DDR5-8000 and DDR5-6800
     - +38.7 and +162.7 ps
     - +48.0 and +219.3 ps
   * - hold at FF
     - +9.2 ps
     - +9.2 ps
   * - power, DDR5-8000 and DDR5-6800
     - 60.99 and 52.10 mW
     - 61.20 and 52.28 mW
   * - outside the macros
     - 15.52 and 13.24 mW
     - 15.73 and 13.42 mW
   * - leakage
     - 2.182 mW
     - 2.178 mW
   * - SLVT cells kept
     - 3,527 (6.1%)
     - 2,525 (4.3%)
   * - cells at synthesis, placed standard cells
     - 48,965 and 57,713
     - 49,003 and 58,096
   * - ``ck_mc`` arrival at the port registers at SS, skew
     - 270.2 ps, 31.4 ps
     - 259.1 ps, 18.1 ps
   * - branch coverage
     - 97.568%
     - 97.568%, the same eight branches uncovered
   * - mutants
     - 29 of 30 and 19 of 20, survivors 17 and 99; 24 set aside by the sign-off's rule
     - 28 of 30 and 19 of 20, survivors 17, 24 and 99 (release 2.1's 18, 24 and 99); one more proved equivalent by the sign-off and one set aside

The survivors are the three of release 2.1's draw, and each has its proof in ``make mutant-proofs`` (24 as release 2.0's 25, 17 as release 2.1's 18) or ``make mutant-proofs-deep`` (99), which passed in w36. The power rose by 0.2 mW at both grades, outside the macros: at DDR5-8000 the other logic draws 6.20 mW and the clock tree buffers 3.30 mW (``make power-report``). The records of w36 equal those of w35 line for line.

The release bars were applied in a second clean checkout (pre4): ``make final views THREADS=4`` on 1f96bb8 rebuilt l14 byte for byte in 953 s, and after a checkout of 61fba56, which adds the records, nothing was rebuilt. ``signoff run signoff/pothole_mcs_8000.toml --release -j 14`` (w37) and the same for ``signoff/pothole_mcs.toml`` (w38) gave SIGNOFF PASS, 31 passed each, with lock 2 of 2, rebuilt 4 of 4 and record 29 of 29. The CI dry run ci12 on 067fdc3 in a fresh clone with an empty home passed 26 of 26 checks in 1,444 s.

Not checked: no proof covers the acceptance; no run resets ``ck_mc`` during a run with ``bist_mode`` low; the bench's raced starts are all judged while the header is still inside, so a start in the 5 cycles after a drain's last command is not probed (README, Open).

