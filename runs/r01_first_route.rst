Runs c01 to f02: first clock tree, route and GDS
================================================

These runs took the netlist of the synthesis at 01:11 (QUEUE_DEPTH = 54, 50,733 cells, 8,844 registers) from the floorplan to a routed layout and a merged GDS, on commit 51b743b with the flow changes described below. We ran ``make cts``, ``make route`` and ``make final`` with 4 threads, and each target starts from the database that the stage before saved in ``build/flow``. The netlist was copied to a scratch folder first, because the RTL was being edited while the runs went on, so the layout is of that netlist and not of the RTL at the end of the session.

The clock tree is built without inverters and with skew bounded to 25 ps at the slow corner. The clock wires are estimated at M5's resistance. The 16 SRAM clock pins are taken off their clock net before the tree is built and put back on the register tree after it, each through a BUFx8 of its own. After that, the constraints are read again with ``clock_tree_built`` set, so that the port budgets count from the built tree, and setup and hold are repaired at both corners with a hold margin of 10 ps. Global routing runs with the congestion report, and the route target stops before detailed routing unless the last congestion table of global routing totals 0. Antennas are checked and repaired after global and detailed routing. Filler cells fill every row, and the GDS is merged by KLayout from the final DEF.

Cause
-----

The floorplan of this netlist came out 2.7 um wider than that of run p01, and detailed placement then stopped (DPL-0033). The hard copies of the pin channels, which the hooks make while cells are legalized, now covered 73 tap cells, and the placement check fails on a fixed cell under a hard blockage.

In the first clock tree the SRAM clock pins hung straight on the nearest register leaf. A macro clock pin loads 25 fF, as much as forty registers, and lay up to 34 um from the leaf's registers, so the macros were clocked up to 345 ps after the root against about 260 ps for the registers, with a slew of 193 ps. Hold into the macros then took most of the 3,933 hold buffers. The first fix put each macro on a buffer of its own, but the buffer was legalized while the pin channels were hard, and one ended 57 um from its macro.

The first global route overflowed by 80 tracks on 78 edges after its congestion iterations, and by 47 after the repairs, on M2, M4 and M6 under the retry lists. The router notes that every such edge still has free tracks and goes on. The route target of that attempt did not yet read the congestion table, so detailed routing ran on it. It left 6 M4 spacing markers, one at the lowest pin of each header slice that has a slice below it. Those pins (``rd_out[0]``) lie 0.048 um above the slice's lower edge, against the M4 obstruction of the abutting slice.

The final report of the first ``make final`` stopped, because ``report_tns`` takes no ``-corner``.

Sign-off on the layout of f01 passed slack and failed electrical on ``port_buffers``. Inputs ``ahb_hwdata[23]`` and ``ahb_hwdata[24]`` met gates that the timing repair had rebuilt (``remap4001``, ``remap3996``) in place of their port buffers, and ``scan_out[0]`` and ``scan_out[1]`` were driven straight by the last flops of their chains.

Fix
---

- The channel hook leaves the columns of fixed cells out of each hard copy, so taps and the fixed clock buffers stay legal.
- Each SRAM gets a BUFx8 beside its clock pin, fed from the net one level above the nearest register leaf. The buffers are legalized while the channels are still soft and are then fixed. The router's own tree balancing then evens the tree out again with the macros on it (see tools/).
- The floorplan puts 0.096 um (two M4 tracks) between the header slices, and the floorplan check accepts a gap of up to 0.2 um between them.
- Global routing holds back 10% of M4 and M6 instead of the platform's 25%. The route target reads the last congestion table and stops on any overflow. With M4 at 15% that check stopped the second attempt at an overflow of 1, and at 10% the overflow was 0.
- The final report reads the extracted parasitics for each corner on its own and reports each corner by ``report_checks -corner``.
- After the tree, every signal port that does not meet exactly one buffer gets a BUFx4 of its own, with dont_touch so that later repairs keep it. That took 15 ports in c02, among them the four above, ``scan_en`` and five ``scan_in`` pins. Runs c02, r02 and f02 are c01, r01 and f01 again with this change.

Report lines
------------

The router's report lines of the first global route before and after the change of reserve, of detailed routing in the first attempt and in run r01, and of the clock tree of run c01 are kept in ``tools/log_excerpts/r01.txt``.

Figures
-------

The clock trees of the attempts before c01, all at SS with placement parasitics.

.. list-table::
   :header-rows: 1

   * - figure
     - macros on a leaf
     - own buffer, pushed away
     - own buffer, fixed (c01)
   * - latest ck_mc clock pin (ps)
     - 345 (a retry-list macro)
     - 334 (a retry-list macro)
     - 295 (a register)
   * - hold buffers after the tree
     - 3,933
     - 3,153
     - 2,353
   * - worst setup slack (ps)
     - +83.9
     - +90.5
     - +86.8

The route attempts.

.. list-table::
   :header-rows: 1

   * - figure
     - first attempt
     - slice gap, M4 15%, M6 10%
     - M4 10% (r01)
   * - global route overflow (tracks)
     - 47
     - 1, stopped before detailed routing
     - 0
   * - router markers
     - 6
     - 
     - 0
   * - antenna violations
     - 0
     - 
     - 0
   * - worst setup slack at global route (ps)
     - +83.8
     - 
     - +59.9

Run times with 4 threads, from the stage logs of the second pass.

.. list-table::
   :header-rows: 1

   * - stage
     - seconds
   * - clock tree, macro and port buffers, repair (c02)
     - 46
   * - global route with repair (r02)
     - 24
   * - detailed route, antenna check and filler cells (r02)
     - 29
   * - final report and extraction (f02)
     - 12
   * - GDS merge (f02)
     - 18
   * - ``make final`` from the placed database
     - 153

Sign-off
--------

We ran ``signoff run signoff/pothole_mcs.toml --only slack,electrical,clocks -j 4 --out build/signoff_pnr`` on the final DEF of f01 and again on that of f02. The worst slacks below are those of the sign-off's own reports (``timing/MODE/CORNER/setup.rpt`` and ``hold.rpt``), with its extracted parasitics and 5% OCV.

.. list-table::
   :header-rows: 1

   * - check
     - f01
     - f02
   * - slack
     - PASS, 54 of 54 items
     - PASS, 54 of 54 items
   * - electrical
     - FAIL, 18 of 19 items (``port_buffers``, 4 ports)
     - PASS, 19 of 19 items
   * - clocks
     - stopped unfinished, when f02 replaced the layout
     - see below
   * - worst setup slack, func and mbist at SS (ps)
     - 
     - +163
   * - worst setup slack, shift at SS (ps)
     - 
     - +7,222
   * - worst hold slack, every mode at FF (ps)
     - 
     - +7.0

The sign-off notes that every path that touches a macro is an estimate, because both macros have a typical view only.

Clock report
------------

``make check-clocks`` measures the trees of f02 from the final DEF and the flow's extracted parasitics (``build/flow/final.spef``), in every mode at the slow, fast and typical corners. The targets are at the top of ``scripts/clock_report.py``. Latencies are the early and late arrivals at the register and macro clock pins, derates included. The port figure is the largest distance of a register on a port path from its clock's mean arrival.

.. list-table::
   :header-rows: 1

   * - mode and corner
     - clock
     - latency (ps)
     - skew (ps)
     - port registers from the mean (ps)
     - largest clock slew (ps)
   * - func, slow
     - ck_mc
     - 215.2 to 290.8
     - 45.3
     - 13.0
     - 60.5
   * - func, slow
     - hclk
     - 153.6 to 184.9
     - 12.3
     - 10.7
     - 53.0
   * - func, fast
     - ck_mc
     - 124.5 to 168.2
     - 26.6
     - 11.8
     - 42.4
   * - func, typical
     - ck_mc
     - 157.5 to 212.9
     - 33.5
     - 12.2
     - 46.1
   * - func, typical
     - hclk
     - 116.7 to 139.5
     - 8.3
     - 6.3
     - 47.4

The mbist figures equal the func ones to the tenth. In func and mbist every target is met. The check still fails, because in shift mode one ck_mc clock pin of the 8,601 has no finite arrival, and the script takes its ``-inf`` into the mean::

    shift  slow     ck_mc  8601   215.2       -inf         277.8       inf      2089       inf          30.0           60.5         spef
    FAIL shift slow ck_mc: port registers inf ps from the mean arrival, limit 30.0 ps

``make check-clocks-fault`` shrinks one leaf buffer of the ck_mc tree to BUFx2 (generator ``tests/cases/clock_fault.py``) and runs the typical corner in func mode. The check failed on it as it must::

    clkbuf_leaf_0_ck_mc is now BUFx2_ASAP7_75t_L
    FAIL func typical ck_mc: port registers 43.2 ps from the mean arrival, limit 30.0 ps
    FAIL func typical ck_mc: clock slew 92.3 ps at u_entry_array_s0.g_entry[12].u_alloc_gate.u_icg/CLK, limit 60 ps

What failed or was not checked
------------------------------

- ``make check-clocks`` fails in shift mode on the pin without an arrival. We did not find which pin it is or why it is untimed in shift mode. The script must report such a pin by name and fail on it as untimed, and not average it.
- The sign-off's clocks check did not finish on either layout in the time of the session. It was stopped on f01 when f02 replaced the layout, and it was still running on f02 at the end.
- The script reads the port-register limit as the smaller of 5% of the period and 30 ps, because the statement can be read either way. With the larger reading the func and mbist figures also pass.
- The layout is of the netlist synthesized at 01:11. The RTL changed after that, so the layout must be made again from a new synthesis.
- The first route attempt ran detailed routing on a global route with an overflow of 47 tracks, because the overflow check was added only after it.
- Global routing now holds back less of M4 and M6 than the platform does. The tightest area, at the mouth of a retry list's pin channel (71.8, 26.2 um), is still at 121% of what detailed routing can fill, although detailed routing closed with no marker.
- The fakeram macros have no layout, so they are empty cells in the GDS. KLayout DRC, LVS, the IR drop and the antenna check of the sign-off were not run. ASAP7 has no antenna rules and no metal fill rules in the platform, so the flow's 0 antenna violations check nothing, and only filler cells were added.
- No picture of the routed layout was drawn.
- The clock report of f02 ran with two jobs while two single-thread sessions of the sign-off were still running, and its fault run overlapped the last of the report's sessions.
