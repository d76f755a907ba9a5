Release 2.0: make signoff at both speed grades
==============================================

Release 2.0 is one layout (g05) of release 1.1's function in release 1.0's slot, signed off with ``signoff/pothole_mcs.toml`` at the DDR5-6800 grade and ``signoff/pothole_mcs_8000.toml`` at the DDR5-8000 grade. Each ``make signoff`` below ran in a fresh clone with an empty build folder and an empty home, outside the main work tree, at 8 threads for the layout and 10 jobs for the sign-off.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - command
     - verdict
   * - w19
     - 9a5b532
     - ``make signoff THREADS=8 SIGNOFF_JOBS=10``
     - pothole_mcs: SIGNOFF PASS, 31 passed (record 29 of 29); pothole_mcs_8000: SIGNOFF OPEN, 27 passed, open bench, coverage, mutants and gatesim (the five rows of ``tb/pending``), record 29 of 29; the exception count and the view reads 3 of 3; project checks 16 of 18, ``eco-fault`` and ``check-clocks-fault`` failed; final DEF byte-equal to g05; 101 min
   * - w20
     - 9a5b532 (the checkout of w19)
     - ``signoff run signoff/pothole_mcs.toml --release -j 10``
     - SIGNOFF PASS under the release bars, 31 passed (lock 3 of 3, rebuilt 4 of 4, record 29 of 29); 30 min at 10 jobs
   * - w21
     - 69a4259's two fault cases on w19's layout
     - ``make eco-fault``, ``make check-clocks-fault``
     - both pass: 14 setup and 3 hold misses planted and all repaired; the shrunk leaf buffer reads 161.3 ps of clock slew at TT
   * - w22
     - 69a4259
     - ``make signoff THREADS=8 SIGNOFF_JOBS=10``
     - pothole_mcs: SIGNOFF PASS, 31 passed (record 29 of 29); pothole_mcs_8000: SIGNOFF OPEN, 27 passed, open bench, coverage, mutants, gatesim (the five rows of ``tb/pending``), record 29 of 29; the exception count and the view reads 3 of 3; project checks 18 of 18; final DEF byte-equal to g05; make exit 0; 108 min
   * - ci07
     - 9a5b532
     - ``.ci/run`` in a fresh clone with an empty home
     - 20 of 20 checks passed in 1,348 s

Layout
------

``make signoff`` rebuilt synthesis (50,946 cells, 9,154 registers) and the layout of g05 byte for byte (final DEF sha256 79496a83...), and ``make views`` wrote a LEF abstract byte-equal to release 1.0's and the Liberty models committed in 8c593c6 (rebuilt 4 of 4 at both grades).

While w19's list ran, a second ``make eco-fault`` was started by hand in the same checkout at another thread count. It rewrote the stage keys, and the list's next step (``views-read-fault``) rebuilt the floorplan, global placement and placement at 8 threads before it ran. The placement came out byte-equal (3_place.def sha256 6c4ae827...), so the keys of the tree and later stages did not change and nothing after placement was redone; the final DEF, the views and the sign-off runs are those of the list. The hand-started make failed and wrote nothing that the list read. w22 ran without such a second make.

Sign-off at the two grades
--------------------------

From the reports of w19::

    SIGNOFF PASS pothole_mcs: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF OPEN pothole_mcs_8000 (not signed off): 27 passed; open: bench, coverage, mutants, gatesim; not applicable: antenna, levels, faults

Under the release bars in the same checkout (w20)::

    PASS  lock         3 of 3 items passed, 1 s
    PASS  rebuilt      4 of 4 items passed, 4 s
    PASS  record       29 of 29 items passed, 0 s
    SIGNOFF PASS pothole_mcs: 31 passed; not applicable: antenna, levels, faults

The release bars were not run for ``pothole_mcs_8000``: an open item fails them, and five stand.

The five open rows of the DDR5-8000 grade all come from one run, ``test=storm,seed=4``, which stops at 1,000 ps on the bench's own check that its age bursts set every word bit of the retry lists both ways. Coverage and the mutant draw need every run to pass, and gate-level simulation runs the same stimulus on both netlists. The reason is in ``tb/pending`` and in ``runs/g02_speed_grade_trial.rst`` (run g06). Every other check passed at both grades, the figures within 2% of the records written by w17 and w18.

.. list-table::
   :header-rows: 1

   * - figure
     - DDR5-8000 (w17, compared in w19)
     - DDR5-6800 (w18, compared in w19)
   * - worst setup, SS
     - +39.7 ps, ``u_picker_s1.group_key[43]`` to ``group_hold[0]``
     - +186.7 ps, ``mesh_req_valid`` to ``mesh_req_ready`` (+216.2 ps in mbist, between registers)
   * - worst hold, FF
     - +8.9 ps, ``u_retry_list_s0c2.bist_q[7]`` to the macro's ``addr_in[7]``
     - +8.9 ps, the same path
   * - power on the workload, TT
     - 86.25 mW
     - 73.60 mW
   * - static IR drop, VDD and VSS
     - 2.87% (20.1 mV) and 2.65%
     - 2.45% (17.2 mV) and 2.27%
   * - bench figures
     - admission 3, grant 4, ingress and issue 1,000 per 1,000 cycles, MBIST 5,131 cycles, BIST wait at most 70 and ``bist_done`` fall at most 7 cycles, 0 stale BIST reads in 13,079
     - the same, with the BIST wait at most 58 cycles and 0 stale reads in 14,683

The flow's final report against the sign-off, at the DDR5-8000 grade: setup at SS reads +24.29 ps in the flow at ``u_picker_s0.group_position[0]`` and +39.7 ps in the sign-off at ``u_picker_s1.group_hold[0]``, both in the pickers, the flow 15.4 ps lower; hold at FF reads +7.91 ps in the flow and +8.9 ps in the sign-off on the same endpoint, the address pin of a retry list's macro. The other two corners agree as closely: setup at FF reads +280.39 ps in the flow and +279.0 ps in the sign-off, both at ``u_ingress.mesh_req_ready`` from ``mesh_req_valid``, and hold at SS +29.00 ps in the flow (an entry-array scan input) and +29.1 ps in the sign-off (a picker scan input). Release 1.0's gap on ``scan_in[10]`` (flow +4.15 ps, sign-off +19.7 ps) does not appear on this layout.

Project checks
--------------

``make check-layout`` 23 passed (SLVT 6,766 of 58,196 standard cells, 11.6%; chains of 571 to 573 flops), ``make check-own-faults`` 29 passed, ``make check-clocks`` 18 clocks over 9 corners and modes (``ck_mc`` 215.9 to 275.7 ps at SS, skew 26.1 ps, port registers within 8.2 ps, slew 50.3 ps at SS and 38.2 ps at TT), ``make check-lockup-hops`` and its fault case, ``make scan-shift`` (every flop at its position), its fault and order cases, ``make xcheck`` and its fault case, the reference model's cases and its compare with its fault case, the mutant proofs, their fault cases and the deep proofs of 17 and 98, ``make count-exceptions`` (5,469 endpoints, equal to the sign-off figure), ``make views-read`` (17 reads) and ``make views-read-fault`` (all six faults seen).

In w22, on commit 69a4259, all 18 project checks passed, the two mended fault cases included, and the exception count and view reads passed again (5,469 endpoints, 17 reads, all six faults seen).

Two fault cases of the project failed in w19, each on its own planted fault rather than on the layout:

- ``make eco-fault`` planted setup misses but no hold miss, since none of the worst 400 hold endpoints had a buffer ahead of it on this layout; the check then failed on its rule that planted hold misses are seen before the stage. The planter now searches 4,000 endpoints (commit 2fe6947) and in w21 planted 3 hold and 14 setup misses on w19's layout, all repaired.
- ``make check-clocks-fault`` shrank the first ``ck_mc`` leaf buffer in the DEF to BUFx2, which stayed under the slew limit and failed only the port-register rule (32.5 ps against 30). The case now shrinks the leaf with the most sinks (commit 69a4259), which read 161.3 ps of slew at TT in w21.
