Run f19: the routing reserves restored on the netlist of e477fd9
================================================================

Run f19 is the layout of commit c1c3bb9 (the netlist of e477fd9, 50,871 cells at synthesis) with the global-route reserves back at M2 0.20, M4 0.15 and M6 0.15 (M3, M5 and M7 at 0.25). It was built by ``make final THREADS=4`` from synthesis, and the tree database was then routed again at 8 threads. Both routes end with no global-route overflow and an empty marker report of detailed routing.

Cause
-----

We first built the commit unchanged. With the committed reserves (M2 0.10, M4 0.05, M6 0) it routes, and the final report reads setup +32.11 ps and hold +7.70 ps. From the same tree database with the reserves restored, global routing overflows by 8 tracks (M2 4, M4 4). The congestion report lists eight edges, six of them at x = 277.02 and 277.59 um, below the pin edge of ``u_retry_list_s1c2`` (y 13.1 to 21.7 um). On the old netlist run f17 found the worst column at x = 266.76 um, the other side of the same pin channel.

Every edge over capacity here, and the worst column of f17, lies at a gcell that holds a pair of M5 straps of the core grid. The M2-to-M5 via stacks at each rail take M3 and M4 tracks there, so these columns, 5.4 um apart, have the least east-west capacity. With the horizontal reserves raised by another tenth (M2 0.30, M4 0.25, M6 0.25), all 47 edges over capacity lie between x = 260 and 280 um, so the demand is local to the s1c3 and s1c2 corner.

The demand comes from the placement of subchannel 1:

- The controllers of the four east retry lists are placed in the middle region. The registers of ``u_retry_list_s1c0`` to ``s1c3`` have their median at x = 234, 225, 244 and 237 um, while the macros stand at 313.7, 295.7, 277.7 and 259.7 um. The 74 data, address and control pins of each macro then reach their controller through the rows under the list beside it, or over that list on M6. In the west half the controllers are placed beside their own lists.
- ``u_entry_array_s1`` and ``u_picker_s1`` fill the rows under the east lists and the end region east of ``u_retry_list_s1c0`` (about 4,100 cells east of x = 322 um, 357 of them entry registers). Each entry's 25 bank, row and class registers lie in a band up to 100 um long (80 um at the median), so every entry's gated clock, its tree nets and the repair buffers of these nets run east-west across the corner.
- 816 nets span the column at x = 277.6 um within the rows under the lists (y 2 to 23 um). Of those, 497 are logic nets, 100 are repair-buffer nets, 86 are clock-tree nets and 40 are read-data nets of the s1c2 and s1c1 macros.

We did not measure the cell density again. Run f17 found it ordinary at the corner.

Fix
---

Both changes are in the macro hook of the floorplan (``flow/hooks/macro_place.tcl``):

- The registers of each east retry list are placed in a region (inclusive, so other cells may share it) of 8.1 um of rows under its own slot, from the far side of its pin channel to the east edge of the macro, ending at the halo. The macro's nets then run down its own channel. The band is about 2.6 times the registers' area (153 scan flops of 0.36 um2 in 146 um2).
- The end region east of the last east list is blocked soft like the pin channels, so it holds buffers but no logic. The channel hooks make it hard while cells are placed or legalized.

The reserves are back at 0.20, 0.15 and 0.15 in the global-route hook, whose comment gives the reason. Each change was judged by the flow's own global route from a new tree database. The nets at the corner, the edge usage and the trials at higher reserves come from a probe that routes a copy of a tree database without repair and lists the nets over the congested edges (``flow/route_probe.tcl``).

Results
-------

Global routing of the tree database, first route of the flow, at the reserves given:

.. list-table::
   :header-rows: 1

   * - layout
     - threads
     - reserves M2, M4, M6
     - overflow (tracks)
     - wirelength (um)
     - detailed routing
   * - c1c3bb9 unchanged
     - 4
     - 0.10, 0.05, 0
     - 0
     - 512,829
     - 0 markers
   * - c1c3bb9 unchanged
     - 4
     - 0.20, 0.15, 0.15
     - 8 (M2 4, M4 4)
     - 513,205
     - not started
   * - regions only
     - 4
     - 0.20, 0.15, 0.15
     - 1 (M4, edge 282.72, 9.69)
     - 524,844
     - not started
   * - end region blocked only
     - 4
     - 0.20, 0.15, 0.15
     - 0
     - 516,292
     - 0 markers
   * - f19 (both)
     - 4
     - 0.20, 0.15, 0.15
     - 0
     - 482,121
     - 0 markers
   * - f19 (both)
     - 8
     - 0.20, 0.15, 0.15
     - 0
     - 482,121
     - 0 markers

The 8-thread route of f19 gave the same congestion table, the same final report and a final DEF equal byte for byte to that of the 4-thread route. With the probe at M2 0.30, M4 0.25 and M6 0.25, the overflow is 48 tracks unchanged, 1 with the end region blocked alone, and 0 for f19.

The usage of the worst edges at the corner, counted from the route guides of the probe at the restored reserves (M2, M4 and M6 together). The capacity and the figure in brackets come from the congestion report of the unchanged layout in the flow:

.. list-table::
   :header-rows: 1

   * - edge (um)
     - capacity
     - usage before
     - usage f19
   * - 277.59, 13.68
     - 20
     - 17 (21)
     - 14
   * - 277.59, 14.82
     - 16
     - 18 (17)
     - 10
   * - 277.59, 16.53
     - 18
     - 21 (19)
     - 3
   * - 277.59, 21.09
     - 22
     - 22 (23)
     - 2
   * - 277.02, 21.09
     - 22
     - 20 (23)
     - 2
   * - 266.76, 21.66 (the worst column of f17)
     - 16 in f17
     - 23
     - 3

Last congestion table of f19 at 4 and at 8 threads::

    M2              504973         73614           14.58%             0 /  0 /  0
    M4              567705        160267           28.23%             0 /  0 /  0
    M6              415483        114388           27.53%             0 /  0 /  0
    Total          3094547        638136           20.62%             0 /  0 /  0
    global route overflow 0

The layout has 57,978 standard cells, and the utilization is 52.3% at the floorplan and 55% routed (11,840 um2 of 21,402 um2). ``make check-floorplan`` and ``make check-layout`` passed 23 of 23 items, ``make check-floorplan-fault`` failed on the turned retry list as it should, and ``make check-own-faults`` passed 29 of 29 cases. The chains hold 571 to 573 flops with 2 lockup latches. ``make check-clocks`` passed (18 clocks over 9 corners and modes): ck_mc reaches its sinks in 175 to 231 ps at SS in func mode, the port registers lie within 10.0 ps of the mean, and the worst clock slew at TT is 55.0 ps.

The final report of f19, at 4 and at 8 threads, reads setup +41.02 ps at SS (``u_picker_s0.group_key[67]``, launched by an entry register behind its clock gate) and hold +8.53 ps.

What failed or was not checked
------------------------------

- Setup stays below the +50 ps asked of the final report. The netlist of e477fd9 brings it to +32.11 ps before any change here. The worst path of f19 ends in ``u_picker_s0`` and starts at an entry register behind its clock gate, which the tree clocks 41 ps later than the picker register. A trial from the f19 tree database with the repair at global route aiming at +50 ps (``SETUP_SLACK_MARGIN=50`` on the make command line) routed with overflow 0 and no markers and reported +97.40 ps and +7.93 ps. That setting is not part of f19.
- The regions hold only the registers, since the combinational cells of the controllers carry no hierarchical name after synthesis.
- The route target reads only the congestion table of the first route. The reroutes after the repair at global route print their own overflow, which no check reads (f16 left one edge over by one track after power recovery). f19 printed none.
- In the regions-only trial the scan stitch gave chains of 570 to 574 flops and check-floorplan failed on chain lengths, because a first stage moved to stand before its second stage changes the length of both chains. f19 passes with 571 to 573.
- The whole sign-off, equivalence, the scan shift and the reset check were not run on f19.
