Runs g00 to g03: the DDR5-8000 grade on release 1.1's RTL
=========================================================

The DDR5-8000 grade runs ``ck_mc`` at 1,000 ps with mesh and sequencer budgets of 450 and 400 ps (*Specification of POTHOLE-MCS*, Speed grades). These runs asked where the time goes and whether release 1.1's RTL closes there without a new stage. Each ran in a scratch copy of the work tree of commit 6b6926f, with ECO 1 merged into ``rtl/`` and ``tb/`` and the constraints reading ``SPEED_GRADE``, as committed later in 60b6f3d and ce9416a.

Layout h01b at 1,000 ps (g00)
-----------------------------

``signoff run signoff/pothole_mcs_8000.toml --only slack`` on layout h01b, which was made for 1,176.5 ps::

    fail setup/func/SS: -0.079166 ns (at least 0), u_picker_s0.class_rank[1]$_DFF_P_/QN to u_picker_s0.group_key[80]$_DFF_P_/D; 625 of 19008 endpoints miss, by 19.89 ns in all

``make timing-classes`` (the flow's extracted parasitics) splits the misses into the admission loop (-70.1 ps, 368 endpoints) and the pickers (-93.4 ps, 267 endpoints). Every other class met: grant +19.5 ps, macro reads +134.4 ps, mesh inputs +85.6 ps, the crossings +439.6 ps. Hold at FF was +4.4 ps at worst.

The first layout at 1,000 ps (g01, g02)
---------------------------------------

``make place-full`` and then ``make final`` at 8 threads with the flow timing the DDR5-8000 grade and the RTL unchanged. Synthesis gave 50,962 cells, 9,154 registers and 7.8% SLVT, and estimated the 1,000 ps missed by 23 ps. Placement with its repair reached +49.0 ps with ideal clocks (g01). The routed layout (g02) came out of the post-route ECO stage unchanged::

    before mode func: setup 0 hold 0 slew 0 capacitance 0 fanout 0 (worst setup 24.29 ps, worst hold 7.91 ps)
    no violation in any mode at either corner, 5_route.odb passed on unchanged

The repairs inserted 79 hold buffers at placement, 1,308 at the tree and 441 at global route. The layout has 58,196 standard cells, 11.6% of them SLVT (6,766), against 3.7% in h01b.

``signoff run signoff/pothole_mcs_8000.toml --only slack,clocks,electrical,power,ir`` on g02::

    PASS  electrical   19 of 19 items passed, 671 s
    PASS  slack        54 of 54 items passed, 673 s
    PASS  power        4 of 4 items passed, 855 s
    PASS  ir           2 of 2 items passed, 1058 s
    PASS  clocks       24 of 24 items passed, 1516 s
    figures: power_mw=86.25 period_ns=1 setup_slack_ns=0.039716 hold_slack_ns=0.008916

The static drop was 2.87% (20.1 mV) on VDD and 2.65% on VSS. The same run with ``[frozen]`` starting from the outline, rows, pins and macros of h01b passed 4 of 4 items (ports, pins, pin order, outline); with the rows left out the outline item failed, since the core is read from the rows.

.. list-table::
   :header-rows: 1

   * - class (``make timing-classes``, func, setup at SS)
     - h01b at 1,000 ps
     - g02
     - SLVT on the 100 worst paths, g02
   * - admission loop
     - -70.1 ps, 368 failing
     - +70.9 ps
     - 64%
   * - pickers
     - -93.4 ps, 267 failing
     - +30.6 ps
     - 40%
   * - grant and free lists
     - +19.5 ps
     - +110.4 ps
     - 57%
   * - macro reads
     - +134.4 ps
     - +179.3 ps
     - 5%
   * - mesh inputs and outputs
     - +85.6 and +259.1 ps
     - +92.5 and +290.3 ps
     - 34% and 1%
   * - sequencer inputs and outputs
     - +338.0 and +335.7 ps
     - +272.5 and +340.9 ps
     - 0%
   * - crossings into ``ck_mc`` and into ``hclk``
     - +439.6 and +2,273.9 ps
     - +445.0 and +2,239.6 ps
     - 1%

The class report reads the flow's parasitics, and the sign-off its own extraction: on g02 the worst ``ck_mc`` path is +30.6 ps in the one and +39.7 ps in the other, both on a picker's group registers.

The bench at both grades (g03)
------------------------------

``signoff run --only lock,design,bench`` on the merged RTL and bench, with ``design.json`` (1,176.5 ps) and ``design_8000.json`` (1,000 ps). At 1,176.5 ps every run passed. At 1,000 ps eleven of twelve passed, and the storm run failed on the bench's own check of its stimulus::

    NOTE list of subchannel 0, class 1: word bits 00000020 not set to both values
    NOTE list of subchannel 1, class 1: word bits 00000020 not set to both values
    ERROR cycle 37827 (37827.000 ns): bench: the age bursts left word bits of a retry list at one value

The age bursts place their refusals by the stamp, against register writes whose length is set by ``hclk``; at 1,000 ps the rounds start on other stamps, and stamp bit 5 of the entries of lists (0, 1) and (1, 1) never takes both values. No check of the design failed in the run. The bench is locked, so the item is listed in ``tb/pending``. The figures at 1,000 ps: admission 3, grant 4, ingress and issue 1,000 per 1,000 cycles, MBIST 5,131 cycles with 16 passed, 0 stale BIST reads in 13,079, the BIST wait at most 70 cycles and the fall of ``bist_done`` at most 7, ``rowhit_issue_per_kcycle`` 500.

Decision
--------

The RTL closes at 1,000 ps by sizing and SLVT, with no new stage and no multicycle path, so it is not changed. The layout is rebuilt from the committed constraints (run g05).
