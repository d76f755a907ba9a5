Runs w08 to w10: make signoff from a clean checkout, the record and the release bars on f22
===========================================================================================

Run w08 is ``make signoff THREADS=4`` in a fresh clone of commit 3eb1014 with an
empty HOME and a new build folder. It rebuilt synthesis and the f22 layout
(the ECO stage found nothing to repair), built the views, ran the whole sign-off
run and then the project's 19 checks of the final layout. It took about 95
minutes.

The sign-off run passed 28 checks and failed one::

    FAIL  record       22 of 25 items passed, 0 s
            fail excepted_endpoints: 5469, recorded as 5463 (within 0.02)
            fail setup_slack_ns: 0.10405, recorded as 0.072948 (within 0.0235)
            fail wire_length_um: 3.6983e+05, recorded as 4.0263e+05 (within 8.05e+03)
    SIGNOFF FAIL pothole_mcs (not signed off): 28 passed; failed: record; not applicable: lock, frozen, antenna, levels, faults

``runs/signoff.csv`` still held the figures of the f16 run w04, and the layout
had changed. The lock was not compared, since the clone had no copy of the
locked limits beside it; the record and release runs below had one.

Of the project's checks, 18 passed and two failed: ``signoff-run`` (the record
above) and ``views-read``. The SPEF read script of ``views-read`` queried the
net of an unconnected full-adder output, which the f16 netlist did not have,
and failed on its own query's warning. Commit ec91cdf counts such a pin as a
driver without a load; ``views-read`` (15 reads) and ``views-read-fault`` then
passed on the same views in the same checkout. ``eco-fault`` planted 13 setup and
6 hold misses in a copy of the f22 routed database and saw none after the stage.
``mutant-proofs-deep`` passed every occupancy task and both idle proofs.

The sign-off refuses ``--release`` together with ``--record`` ("CI and releases
compare figures with the record; write it in a run of your own"), so the record
was written by a run of its own.

Run w09 is ``signoff run signoff/pothole_mcs.toml --record -j 6`` in the same
checkout, brought to commit ec91cdf (the views-read fix only; the layout and
views were not rebuilt), with the locked limits beside it::

    SIGNOFF PASS pothole_mcs: 29 passed; not applicable: frozen, antenna, levels, faults, record

It took 42 minutes and wrote ``runs/signoff.csv`` with the figures of f22
(setup slack 0.10405 ns, hold slack 0.008714 ns, 73.23 mW, 5,469 excepted
endpoints, 369,832 um of wire), committed as c23ddbd.

Run w10 is ``signoff run signoff/pothole_mcs.toml --release -j 12`` in the same
checkout, against that record. It passed::

    SIGNOFF PASS pothole_mcs: 30 passed; not applicable: frozen, antenna, levels, faults

in 23 minutes, with the record of w09 and the locked limits compared and the
committed views equal to the built ones (rebuilt 4 of 4).

Not run: ``make signoff`` on a clean checkout of the commit that holds the
renewed record, which would compare the record and pass it if the layout repeats
(the flow at 4 threads repeated f22 byte for byte in the main work tree's build, in a
trial clone and in w08).

