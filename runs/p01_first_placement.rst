Run p01: first placement
========================

Run p01 placed the real netlist for the first time, at commit 7085580 with QUEUE_DEPTH = 54. It ran ``make place-full``, which synthesizes, swaps in the scan flops, builds the floorplan and power grid, places globally, stitches the chains, then places in detail and repairs timing with ideal clocks at the slow corner. ``make check-floorplan``, ``make picture``, ``make check-early`` and ``make equiv`` ran on its databases.

Cause
-----

The first attempt, at commit 6c5ebe5, stopped after global placement. The hook that follows global placement runs check_setup on the constraints and fails the flow on any gap. It found four inputs without an input delay (``mc_rst_n``, ``bist_sel``, ``test_mode`` and ``bist_mode``), and through ``mc_rst_n`` the first stage of the reset synchronizer as an unconstrained endpoint. The constraints bounded ``mc_rst_n`` and ``bist_sel`` by a maximum delay of one ``ck_mc`` period, but gave them no clock, and left the two mode pins free in the flow so that one layout serves every mode. The log of that attempt was not kept, so the lines below are from run p01.

Fix
---

Commit 7085580 gives ``mc_rst_n`` and ``bist_sel`` an input delay of a fifth of the ``ck_mc`` period in every mode, so every input is clocked. The maximum-delay bounds still bind them, and their hold false paths stay. ``test_mode`` and ``bist_mode`` get the same input delay in the flow only, because each sign-off mode holds them by case analysis. With that, check_setup was clean and the flow ran through detailed placement and repair.

Report lines
------------

From the floorplan generator, the scan stitcher and the checks of the hooks::

    floorplan: cells 7507 um2 after scan swap (8844 flops), macros 3511 um2
    floorplan: die 337.5 x 67.5, core 333.18 x 63.18, utilization 52.3%, middle region 33.6 um per half
    scan_stitch: 8844 flops in 16 chains, 2 lockup latches, 380 enable leaves, 1 synchronizer first stages kept off chain ends
    check: every supply pin is connected
    check: 16 macros placed legally
    check: check_setup is clean

From the timing report after repair (``build/flow/place_timing.rpt``)::

    tns max 0.00
    wns max 0.00
    worst slack max 111.46
    worst slack min 0.64
    u_admit.free[13]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1113.21 1001.76  111.46 (MET)
    u_picker_s0.group_key[38]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1117.20 1001.99  115.21 (MET)

From the floorplan check and the early sign-off on the placed DEF::

    PASS utilization at the start: 52.9% of 21050 um2 (cells, taps and macros), target 52% +- 2
    PASS utilization after placement: 54.3%, ceiling 57%
    PASS chain lengths: 552 to 553 flops, limit 600
    check_floorplan: 20 passed, 0 failed
    PASS  constrained  26 of 26 items passed, 625 s
    PASS  sdc          30 of 30 items passed, 626 s

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - first attempt (6c5ebe5)
     - run p01 (7085580)
   * - stage reached
     - global placement, stopped by check_setup
     - detailed placement and repair
   * - check_setup
     - four inputs without input delay, one unconstrained endpoint
     - clean
   * - cells and flops of the netlist
     - 
     - 50,072 and 8,844, 108 clock gates, 5.5% SLVT
   * - die and core (um)
     - 
     - 337.5 x 67.5 and 333.18 x 63.18
   * - utilization at the start and after repair
     - 
     - 52.9% and 54.3%
   * - scan chains
     - 
     - 16 of 552 to 553 flops, 2 lockup latches
   * - pin channels, retry lists and header columns (um)
     - 
     - 9.64 and 10.37
   * - pins on their edges and in their order
     - 
     - 541 of 541

Within run p01 the repair after detailed placement moved these figures, all at SS with ideal clocks and placement parasitics.

.. list-table::
   :header-rows: 1

   * - figure
     - before repair
     - after repair
   * - setup WNS (ps)
     - -16.4 (6 endpoints, in a retry-list head)
     - 0 (worst slack +111.5 in ``u_admit.free``)
   * - setup TNS (ps)
     - -28.8
     - 0
   * - hold worst slack (ps)
     - -13.3 (33 endpoints, worst at a retry-list macro's write enable)
     - +0.6, with 70 hold buffers
   * - design area (um2, cells and macros)
     - 11,439
     - 11,450

The netlist of p01 has 333 cells more and 64 flops fewer than s04 at the same depth, from changes in the retry lists between the two runs. Its front-end units still predate the owed vector and the head-time counters (320 flops, not yet placed).

What failed or was not checked
------------------------------

- The equivalence check of the netlist written from this placement against the RTL ended inconclusive (exit 2): no relation between the registers was found, and the checker asks for the reset (``hresetn`` = 0) to be named. The placed netlist is therefore not proven equal to the RTL.
- Timing is with ideal clocks, so hold, skew at the port registers and the clock paths are not yet real. The 70 hold buffers are a placeholder for the count after the clock tree.
- The SLVT share after the repair, which swapped 4,300 cells between thresholds, was not counted.
- Static IR drop was not analysed. The 6.5 mV of *Specification of POTHOLE-MCS*, section "Power grid", is a hand estimate.
- Nothing was routed, so overflow, DRC, antennas and LVS are not known.
- Reading the constraints a second time in the floorplan hooks warns that ``set_input_delay`` on ``scan_in`` without ``-add_delay`` replaces the ``hclk`` delay. The file adds the ``hclk`` delays again in its next lines, so the constraints are unchanged.
- The early sign-off ran only the lock, placement, exceptions, constrained and sdc checks. It gives SIGNOFF PARTIAL, as an early run must, and notes that ``mc_rst_n`` and ``bist_sel`` are timed by their maximum delay alone.
