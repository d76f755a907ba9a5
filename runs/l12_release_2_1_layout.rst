Runs l01 to l12: the layout of release 2.1
==========================================

Release 2.1 is release 2.0's function with the clock gates of *Specification of POTHOLE-MCS*, Power recovery (commit e284fd9) and a stronger grid over the two header columns. Synthesis of the gated RTL gives 48,622 cells (50,946 in release 2.0), 9,154 registers and 202 clock gates, since the banks behind the new gates lose their feedback multiplexers. Each layout below was built by ``make final`` from the committed flow of its time and judged at placement or global route first; l12 is the release layout.

.. list-table::
   :header-rows: 1
   :widths: 6 40 54

   * - run
     - change
     - result
   * - l01
     - gated RTL; each gated macro's gate hung by hand two levels above the nearest register leaf, with a BUFx8 beside the pin
     - stopped after global route: the reroutes after the repairs left 12 edges one track over, all on M6 at the west edge of header column s0 (x 123 to 126 um), crossed by long repair-buffered wires between the west half and the centre
   * - l02
     - a region adjustment over the macros
     - stopped by hand: the router takes capacity away in a region and cannot give it back, so M6 lost 14,000 tracks
   * - l03
     - the whole design routed again where the reroutes leave an edge over
     - still 5 edges one track over at the same place
   * - l04
     - M6 keeps 10% of its tracks in place of 15%: it has no cell pins and is the only horizontal layer over a header column
     - no overflow; routed, flow setup +0.8 ps; the project's clock report fails: skew 60.4 ps at SS, the macro pins up to 40 ps after the registers, and 61.5 ps of slew at TT at an entry gate's clock pin
   * - l05
     - gated macros stay on the tree, which balances the branch behind each gate and buffers it to the pin
     - skew 25.7 ps at SS, slew at most 43.9 ps at TT; the sign-off's slack check gives +24.0 ps of setup at SS, 1 ps short of the specification's +25 (run so05)
   * - l06
     - the post-route ECO aims at 25 ps of setup
     - 71 cells resized; flow setup +25.9 ps
   * - l07
     - the header-column grid
     - flow setup +43.4 ps, hold +9.1 ps; the sign-off's power 61.21 mW, drop 8.3 mV, but leakage 2.229 mW, over the 2.21 mW target: the repairs had left 8,331 SLVT cells (6,766 in release 2.0)
   * - l08
     - the stock flow's power recovery
     - stopped: its report needs one timing scene, and the flow has two
   * - l09, l10
     - the router's own power recovery after the repairs, keeping 35 and 25 ps
     - no cell changed
   * - l11
     - each SLVT cell with over 40 ps of setup slack goes back to its LVT twin of the same footprint
     - 6,414 cells back; the timer's leakage estimate of the standard cells falls from 0.130 to 0.083 mW
   * - l12
     - the die taken from release 1.0's layout: l01 to l11 had let the floorplan size the die from the smaller cell area (337.5 x 67.5 um), which the slot forbids
     - 340.2 x 68.04 um at 51.1% utilization; no overflow; 8,035 SLVT cells back to LVT and 1,895 kept; flow setup +35.4 ps and hold +8.2 ps, no ECO needed; LEF abstract byte-equal to release 1.0's

The findings of l01 to l11 on the smaller die carried over to l12, which repeats every change on the slot's die.

Sign-off of l12
---------------

Runs w27 and w28 are whole sign-off runs with ``--record`` on l12 (``signoff run signoff/pothole_mcs_8000.toml --record -j 14`` and the same for ``signoff/pothole_mcs.toml``, commit 6623a35 with the views of l12). Both give SIGNOFF PASS, 30 passed, in 24 and 25 minutes.

.. code-block:: text

   w27  setup_slack_ns=0.042551 hold_slack_ns=0.008479 power_mw=60.561 ir_drop_mv=8.316 leakage_power_mw=2.162
        lines_percent=99.743 branches_percent=97.554 mutants 93.3% and 95.0% clock_skew_ns=0.0195
   w28  setup_slack_ns=0.17034 hold_slack_ns=0.008479 power_mw=51.738 ir_drop_mv=7.097 leakage_power_mw=2.162
   SIGNOFF PASS pothole_mcs_8000: 30 passed; not applicable: antenna, levels, faults, record
   SIGNOFF PASS pothole_mcs: 30 passed; not applicable: antenna, levels, faults, record

Power by group from the project's power report (``scripts/power_report.py``) on the sign-off folders, against run q01 of release 2.0 (mW):

.. list-table::
   :header-rows: 1

   * - group
     - DDR5-8000, 2.0 (q01)
     - DDR5-8000, 2.1 (w27)
     - DDR5-6800, 2.0 (q01)
     - DDR5-6800, 2.1 (w28)
   * - macros, the specification's figure
     - 21.76
     - 21.76
     - 18.40
     - 18.40
   * - macros, clock pin
     - 43.04
     - 21.51
     - 36.60
     - 18.29
   * - macros, other pins and leakage
     - 2.19
     - 2.19
     - 2.17
     - 2.17
   * - registers clocked in every cycle
     - 8.83 (6,456)
     - 5.40 (3,687)
     - 7.54
     - 4.60
   * - registers behind gates
     - 0.32 (2,700)
     - 0.69 (5,469)
     - 0.27
     - 0.59
   * - clock gates
     - 0.05 (108)
     - 0.11 (202)
     - 0.04
     - 0.09
   * - clock tree buffers
     - 4.12
     - 3.14
     - 3.52
     - 2.68
   * - other logic
     - 5.94
     - 5.77
     - 5.07
     - 4.91
   * - ``power_mw``
     - 86.25
     - 60.56
     - 73.60
     - 51.74
   * - outside the macros
     - 19.26
     - 15.10
     - 16.43
     - 12.87

Leakage is 2.162 mW at both grades (2.215 mW in release 2.0): 2.062 mW in the macros, 0.074 mW in LVT and 0.026 mW in SLVT cells (0.067 and 0.085 mW before). The eight retry-list macros now draw no clock-pin power in the window, while the header slices, accessed in every cycle, still draw 2.69 mW each at DDR5-8000.

The drop at DDR5-8000 (w27): on VDD 6.6 to 8.3 mV at the header slices (12.2 to 20.1 mV before), 1.5 to 1.8 mV at the retry lists, 5.3 mV at worst at a standard cell; on VSS 8.1 mV at worst. At DDR5-6800 (w28) 7.1 mV on VDD and 6.9 mV on VSS. The maps below share one scale of 0 to 21 mV (``scripts/ir_map.py``).

.. image:: ../doc/images/ir_release_2_0_VDD.png
   :alt: VDD drop of release 2.0, run w26

.. image:: ../doc/images/ir_release_2_1_VDD.png
   :alt: VDD drop of release 2.1, run w27

The mutant draw moved with the RTL. Survivors are 18, 24 and 99: 24 and 99 are release 2.0's 25 and 98 (the same changes, whose proofs stand), and 18 is new, the reset term of a retry-list macro's gate inverted, which ``make mutant-proofs`` now proves changes no output. Branch coverage is 97.55% against release 2.0's 98.476%, with three new uncovered branches, each the hold branch of a register behind a new gate that opens only at its load or during the reset: the ``ck_mc`` configuration copies (``rtl/mcs_cfg_cdc.sv``, the ``else if (cfg_capture)``), the ``hclk`` status copy (``else if (status_capture)``) and the open-bank flags (``rtl/mcs_rowhit.sv``, ``else if (evt_valid)``). The bench is locked, and the branches cannot be reached in any case; writing those registers to load at every edge of their gate would remove them, and is left for the next change of the RTL, since it would move the layout and the draw again. The miss stands in ``tb/pending``.

Release runs
------------

In a clean checkout of commit 93502a6 (the records of w27 and w28 and the pending row), ``make final views THREADS=4`` rebuilt l12 with a byte-equal final DEF (sha256 43ddd6db...). The release runs and ``make signoff`` from another clean checkout shared one lock, so one whole sign-off ran at a time.

.. code-block:: text

   w29  signoff run signoff/pothole_mcs_8000.toml --release -j 14
        PASS  rebuilt 4 of 4   PASS  record 29 of 29
        SIGNOFF PASS pothole_mcs_8000: 30 passed; not applicable: lock, antenna, levels, faults
   w30  signoff run signoff/pothole_mcs.toml --release -j 14
        PASS  lock 3 of 3   PASS  rebuilt 4 of 4   PASS  record 29 of 29
        SIGNOFF PASS pothole_mcs: 31 passed; not applicable: antenna, levels, faults
   w31  make signoff THREADS=4 SIGNOFF_JOBS=14
        SIGNOFF PASS pothole_mcs: 30 passed; not applicable: lock, antenna, levels, faults
        SIGNOFF PASS pothole_mcs_8000: 31 passed; not applicable: antenna, levels, faults
        5653 endpoints over 3 modes, sign-off figure 5653
        views-read: 17 reads passed
        views-read-fault: all six faults seen
        sign-off runs and the checks on their results: 7 passed, 0 failed
        project checks: 22 passed, 0 failed
        make signoff exit 0 after 7209 s

The lock was not compared in w29, whose folder had no copy of the locked files beside it; it was compared in w30 and in w31's DDR5-8000 run, and ``signoff lock`` passes in the work tree. In w31 the layout check gives 1,895 SLVT cells of 56,448 (3.4%), chains of 572 to 573 flops and two lockup latches, and the clock report 41.2 ps of clock slew at worst at TT and 45.1 ps at SS, with a ``ck_mc`` skew of 31.7 ps at SS over 8,908 sinks. CI (run ci09, ``.ci/run`` on 93502a6 in a fresh clone with an empty home) passed 24 of 24 checks in 4,174 s.
