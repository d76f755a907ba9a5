Release 2.0 signed off at both speed grades
===========================================

With the bench judging each grade from its period (run record ``runs/b02_bench_at_both_grades.rst``), layout g05 was signed off again at both grades. No RTL, constraint or layout file changed since release 2.0's layout was made (commit 69a4259). The code commits after it change the bench, its fault cases and scripts, the views' make rules and the sorting of the SDC views' derates.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - command
     - verdict
   * - pre
     - 046637e
     - ``make final views THREADS=8`` in a fresh clone with an empty build folder
     - final DEF sha256 79496a83..., byte-equal to g05; 11 min
   * - w23
     - fd14bfa (the checkout of pre)
     - ``make signoff-run-8000 THREADS=8 SIGNOFF_JOBS=8``
     - SIGNOFF PASS pothole_mcs_8000, 31 passed (bench 16 of 16, gatesim 24 of 24, coverage 3 of 3, mutants 2 of 2, record 29 of 29); 34 min
   * - w24
     - 229f80c (the checkout of pre)
     - ``signoff run signoff/pothole_mcs_8000.toml --release -j 7``
     - SIGNOFF PASS under the release bars, 31 passed (lock 2 of 2, rebuilt 4 of 4, record 29 of 29); 41 min
   * - w25
     - 229f80c (the checkout of pre)
     - ``signoff run signoff/pothole_mcs.toml --release -j 7``
     - SIGNOFF PASS under the release bars, 31 passed (lock 2 of 2, rebuilt 4 of 4, record 29 of 29); 33 min, after 22 min waiting for the lock
   * - w26
     - 229f80c
     - ``make signoff THREADS=8 SIGNOFF_JOBS=10`` in a fresh clone with an empty home, sharing a lock with w24 and w25
     - pothole_mcs: SIGNOFF PASS, 31 passed; pothole_mcs_8000: SIGNOFF PASS, 31 passed; record 29 of 29 at both; the exception count and the view reads 3 of 3; project checks 18 of 18; final DEF sha256 79496a83..., byte-equal to g05; make exit 0 after 129 min, about an hour of it waiting for the lock
   * - ci08
     - 229f80c
     - ``.ci/run`` in a fresh clone with an empty home
     - 20 of 20 checks passed in 1,716 s, while w24 and w26 ran

The release runs w24 and w25 ran in the checkout of run pre, moved to commit 229f80c. Its layout and views had been made from 046637e, and every input of them is the same at 229f80c, as the sign-off's rebuilt check (4 of 4) and w26's byte-equal final DEF show.

No figure of the records moved: the DDR5-8000 figures of w24 equal those that w17 recorded, apart from the digits that the record rounds, and DDR5-6800 figures of w25 equal w18's in the same way. The records were therefore not written again.

Sign-off at the two grades
--------------------------

From the report of w24::

    PASS  bench        16 of 16 items passed, 1172 s
    PASS  coverage     3 of 3 items passed, 1175 s
    PASS  gatesim      24 of 24 items passed, 2206 s
    PASS  mutants      2 of 2 items passed, 2463 s
    PASS  record       29 of 29 items passed, 0 s
    SIGNOFF PASS pothole_mcs_8000: 31 passed; not applicable: antenna, levels, faults

From the report of w25::

    PASS  coverage     3 of 3 items passed, 1174 s
    PASS  bench        16 of 16 items passed, 1192 s
    PASS  gatesim      24 of 24 items passed, 1786 s
    PASS  mutants      2 of 2 items passed, 2002 s
    PASS  record       29 of 29 items passed, 0 s
    SIGNOFF PASS pothole_mcs: 31 passed; not applicable: antenna, levels, faults

.. list-table::
   :header-rows: 1

   * - figure
     - DDR5-8000 (w24)
     - DDR5-6800 (w25)
   * - bench
     - 16 of 16 (twelve runs, lock and three design items)
     - 16 of 16
   * - coverage
     - 99.741% of lines (770 of 772), 98.476% of branches (323 of 328)
     - 99.741% of lines (770 of 772), 98.476% of branches (323 of 328)
   * - mutants
     - 28 of 30 and 19 of 20 caught; survivors 17, 25 and 98
     - 28 of 30 and 19 of 20 caught; survivors 17, 25 and 98
   * - gate-level simulation
     - 24 of 24 (twelve runs on the synthesized and the final netlist, from three random starts and all ones)
     - 24 of 24
   * - worst setup at SS, worst hold at FF
     - +39.7 ps, +8.9 ps
     - +186.7 ps, +8.9 ps
   * - power, static IR drop on VDD
     - 86.25 mW, 2.87%
     - 73.60 mW, 2.45%

What stays uncovered is the same at both grades: the case items 3'b110 and 3'b111 of ``rtl/mcs_admit.sv`` (lines 153 and 154) and the else arm of the index guard of ``rtl/mcs_entry_array.sv`` (line 116).

Project checks
--------------

From w26::

    SIGNOFF PASS pothole_mcs: 31 passed; not applicable: antenna, levels, faults
    5469 endpoints over 3 modes, sign-off figure 5469
    views-read: 17 reads passed
    views-read-fault: all six faults seen
    SIGNOFF PASS pothole_mcs_8000: 31 passed; not applicable: antenna, levels, faults
    sign-off runs and the checks on their results: 5 passed, 0 failed
    project checks: 18 passed, 0 failed
    sign-off list exit 0, project checks exit 0

Every project check passed on the rebuilt layout: ``make check-layout`` 23 (SLVT 6,766 of 58,196 standard cells, 11.6%), ``make check-own-faults`` 29, the clock report and its fault case, the lockup hops and their fault case, ``make eco-fault`` (14 setup and 3 hold misses planted, none after the stage, 0 router violations), the scan shift (16 chains, every flop at its position) with its fault and order cases, the four-state check and its fault case, the reference model's cases, its compare on four runs and four planted model faults, and the mutant proofs of 25, 17 and 98 with their fault cases.

The views of w26 were written side by side (five jobs). Their SDC files hold the same lines as those of w22, which were written one after another; the bytes differ only in the order of the macros' derates, which the writer now sorts, and in the path of the DEF.
