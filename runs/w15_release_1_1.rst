Release 1.1: make signoff and the release bars on both layouts
==============================================================

Release 1.1 is commit 0a3c2b8: release 1.0's RTL, flow and layout h01b, and
ECO 1 on that layout (run x02) with its patches, configuration, views and
record. Commits after it change only documents and run records.

Runs
----

Both runs used a fresh clone of commit 0a3c2b8 with an empty build folder and
an empty home, outside the main work tree.

.. list-table::
   :header-rows: 1

   * - run
     - command
     - verdict
   * - w15
     - ``make signoff THREADS=4 SIGNOFF_JOBS=10``
     - SIGNOFF PASS on both configurations (pothole_mcs: 30 passed; pothole_mcs_eco1: 31 passed, record 29 of 29); project checks 22 of 22 on layout h01b and 9 of 9 on the ECO layout; final DEF of h01b byte-equal to release 1.0; 95 min
   * - w16
     - ``signoff run signoff/pothole_mcs_eco1.toml --release -j 8``
     - SIGNOFF PASS under the release bars on the ECO layout, 31 checks (lock, rebuilt 4 of 4 and record 29 of 29 compared); 25 min at 8 jobs after waiting for the lock
   * - w16
     - ``make eco1-views THREADS=4``
     - the views of the ECO layout, as built by ``make signoff`` (nothing to redo)

``make signoff`` rebuilt synthesis and layout h01b (final DEF sha256
b013a4b7..., byte-equal to release 1.0), the release's views, the ECO layout
from h01b's final database (final DEF sha256 f9ebc1a9..., equal to the one of
the main work tree that runs y01 and y02 recorded) and its views. The two check
lists then ran side by side, and the two whole sign-off runs took the lock in
turn (the release's from 07:47 to 08:10, the ECO's from 08:10 to 08:39). The
release bars of w16 waited on the same lock and ran after the ECO's sign-off.

The verdict lines::

    SIGNOFF PASS pothole_mcs: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS pothole_mcs_eco1: 31 passed; not applicable: antenna, levels, faults
    ECO 1: 9 passed, 0 failed
    release: 22 passed, 0 failed
    SIGNOFF PASS pothole_mcs_eco1: 31 passed; not applicable: antenna, levels, faults   (w16, --release)

Figures
-------

=======================  ==========================  ==========================
figure                   layout h01b (release 1.0)   ECO 1 layout
=======================  ==========================  ==========================
worst setup              +97.33 ps                   +97.33 ps
worst hold               +8.70 ps                    +8.47 ps
power                    73.18 mW                    73.18 mW
IR drop, VDD             2.45%                       2.45%
placed standard cells    56,355                      56,395
excepted endpoints       5,469                       5,469 (count-exceptions equal)
cells added / removed    ..                          40 / 0
cells moved / resized    ..                          0 / 0
nets rerouted            ..                          76
stale BIST reads         ..                          0 (14,683 judged in the first new run)
record                   compared                    29 of 29 within 2%
=======================  ==========================  ==========================

The ECO's list ran its sign-off and eight project checks on the ECO layout:
the exception count, the view reads, check-layout (23 of 23), check-clocks
(18 clocks over the corners and modes), the lockup hops, the scan shift through
every chain from a description traced again from the final DEF (9,154 flops),
its fault case, and the four-state check of the ECO netlist.

Not run
-------

- ``make views-read-fault``, ``make check-own-faults``, ``make check-clocks-fault``,
  ``make check-lockup-hops-fault``, ``make eco-fault``, the scan order fault,
  the model checks and the mutant proofs ran on the release's layout and RTL
  only; they test the checks and the RTL of release 1.0, which ECO 1 does not
  change, apart from the crossing that the ECO's bench covers.
