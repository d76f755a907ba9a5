Runs w11 to w14: make signoff, the record and the release bars on layout h01b
=============================================================================

Layout h01b is layout f22 with the chains ordered along the ``ck_mc`` tree (run h01, commit 6dd5333). The runs below were made from clean checkouts, with an empty home folder, at 4 threads for the layout.

==========  ==========================================================  =========  ================================================================
run         command                                                     commit     verdict
==========  ==========================================================  =========  ================================================================
w11         ``make signoff THREADS=4`` (layout f22)                     52aec4e    SIGNOFF PASS, 30 checks, record 25 of 25 against the w09 record; project checks 20 of 20; 124 min beside other runs
w12         ``signoff run signoff/pothole_mcs.toml --record -j 10``     34927fd    SIGNOFF PASS, 29 checks; wrote ``runs/signoff.csv`` for h01b (commit 0531334); 27 min
w13         ``make signoff THREADS=4 SIGNOFF_JOBS=8``                   0531334    SIGNOFF PASS, 30 checks, record 25 of 25; project checks 22 of 22; 98 min
w14         ``signoff run signoff/pothole_mcs.toml --release -j 12``    0531334    SIGNOFF PASS under the release bars, 30 checks; 21 min
CI          ``.ci/run`` in a fresh clone, empty home                    0531334    17 of 17 checks passed in 936 s
==========  ==========================================================  =========  ================================================================

w12 ran in the main build folder on the layout and views that commit ae17a94 built, after the views of h01b were committed. w13 rebuilt synthesis and the layout in its own checkout, and its final DEF is byte-equal to that of h01b (sha256 b013a4b7...). The verdict lines of w13's sign-off run::

    PASS  record       25 of 25 items passed, 0 s
    SIGNOFF PASS pothole_mcs: 30 passed; not applicable: frozen, antenna, levels, faults

The project's checks of w13, in this order, all passed: signoff-run, count-exceptions, views-read (15 reads), views-read-fault (all six faults seen), check-layout (23 passed), check-own-faults (29 passed), check-clocks (18 clocks over 9 corners and modes), check-clocks-fault, check-lockup-hops, check-lockup-hops-fault, eco-fault, scan-shift (16 chains, every flop at its position), scan-shift-fault, scan-order-fault, xcheck, xcheck-fault, model-py, model-compare, model-compare-fault (4 of 4 planted faults), mutant-proofs, mutant-proofs-fault and mutant-proofs-deep::

    22 passed, 0 failed
    make signoff exit 0 after 5883 s

Against the record of f22 (w09), the record of h01b moved setup slack from +104.05 to +97.33 ps, hold slack from +8.71 to +8.70 ps, wire length from 369,832 to 374,396 um, cell area from 8,237.15 to 8,120.65 um2 and power from 73.23 to 73.18 mW. The bench figures, the exceptions and the excepted endpoints did not move.

w14 ran in the checkout of w13 after ``make signoff``. Its report gives release = true and verdict PASS, with the lock compared ("0 of 1 locked files are missing or changed"), rebuilt 4 of 4 and the record 25 of 25. Its verdict lines::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  record       25 of 25 items passed, 0 s
    SIGNOFF PASS pothole_mcs: 30 passed; not applicable: frozen, antenna, levels, faults
    release exit 0 after 1265 s

``make views`` in the same checkout then ended in 1 s (exit 0), refreshing only the copy of the chain description, since ``make signoff`` had built the views.

What was not run: ``make views`` of w14 found the views that ``make signoff`` had built and rebuilt none of them. The chip-level reads of the views are those of ``make views-read`` in w13.
