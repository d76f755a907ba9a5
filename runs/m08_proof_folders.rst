Run m08: SBY tasks in folders of their own
==========================================

``make signoff`` from a clean checkout of commit 25beeec gave SIGNOFF PASS on both configurations but failed one project check, ``mutant-proofs-deep``. That target ran the seven occupancy tasks side by side (``make -j $(THREADS)``), each as ``sby -f occupancy.sby TASK`` in the same folder. This SBY keeps one status database for each .sby file, in a folder named after it, and every task opens it as it starts. Task ``class2`` stopped in ``setup_status_db`` with ``sqlite3.OperationalError: disk I/O error`` and wrote no status file, so the check failed. Run w26 had passed the same target, so the outcome depended on how the starts interleaved.

Commit 748f394 gives every task a folder and a copy of the .sby file of its own: the generated sources of the occupancy proof are written once into ``occupancy/generated/``, and each task runs in ``occupancy/TASK/``. The fault cases of mutant 98 and of the uncounted accept get their own folders too (``idle_m98_unassumed``, ``occupancy/accept_uncounted``), so that no folder holds two tasks even when ``mutant-proofs-fault`` and ``mutant-proofs-deep`` run together. A task's old work folder is removed before it runs, so a task that cannot start leaves no status file and its check fails. No task is run again. The retry-list proofs (``m25``, ``m95``) and the equivalence cases already ran one task a folder.

Each run below started from an empty build folder in a fresh clone of 748f394, with an empty home, one after another on the same machine.

.. list-table::
   :header-rows: 1

   * - run
     - command
     - result
     - time
   * - t8a
     - ``make mutant-proofs-deep THREADS=8``
     - pass: idle proofs of m17 and m98, all eight occupancy tasks PASS
     - 1,043 s
   * - t8b
     - the same
     - pass
     - 1,126 s
   * - t15a
     - ``make mutant-proofs-deep THREADS=15``
     - pass
     - 1,023 s
   * - t15b
     - the same
     - pass
     - 1,019 s
   * - fault
     - ``make mutant-proofs-fault THREADS=8``
     - pass: the proofs of m95, of m98 without the front-end guarantee and of the uncounted accept each end FAIL
     - 31 s

The occupancy tasks took, in seconds (run t8a, t8b, t15a, t15b): places 22, 30, 26, 21; class0 315, 350, 341, 324; class1 375, 419, 422, 364; class2 751, 841, 775, 745; class3 183, 197, 193, 176; totals 14, 17, 16, 14; vector 1,025, 1,109, 1,001, 1,004; guarantee 7, 9, 8, 7. The vector task sets the wall time.

Four runs are not a proof that no other shared state is left; they show that the start order no longer matters to the status database, which was the cause seen.
