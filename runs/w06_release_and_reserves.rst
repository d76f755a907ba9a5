Runs w06, w07 and f17: the release bars on f16, and the routing reserves restored
==================================================================================

Run w06 applied the release bars to the signed-off layout, and run f17 tried the layer reserves that the routing margin asks for on the same layout.

Run w06: release bars on the f16 layout
---------------------------------------

The locked limits now carry the frozen outline as a goal (``die_area_um2`` at most 23,150), and ``signoff/pending`` is empty since the row ``cells_limit`` was dropped (the locked cell bar is a ceiling against synthesis drift, and the size target is reported in the README). On a clone of commit a52831b with the build of the f16 layout (run w05), we ran::

    signoff run signoff/pothole_mcs.toml --release -j 6 --out build/signoff_rel1

It took 45 minutes and ended::

    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       25 of 25 items passed, 0 s
    SIGNOFF PASS pothole_mcs: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every check that had something to judge passed under the release bars, the die-area goal included (23,147 um2). Rebuilt, frozen, antenna, levels and faults had nothing to judge: no committed view was listed then, no frozen start, no antenna rules in the kit, no hardened block and no project fault. The figures equal those of w04 (setup +72.9 ps, hold +8.5 ps, 5,463 excepted endpoints, power 73.1 mW).

Run w07 repeated it at commit 82f6ab2, with the LEF abstract and the Liberty models of f16 committed in ``views/`` and two ``[[rebuilt]]`` entries that compare them with the views built by ``make views``. It took 40 minutes and ended ``SIGNOFF PASS pothole_mcs: 30 passed; not applicable: frozen, antenna, levels, faults``, with ``PASS rebuilt 4 of 4 items``.

Both runs are of the f16 layout. The closure work asked of the layout (reserves, clock tree, ECO stage) has not produced a new layout, so the release run of a closed layout is still to be made.

Run f17: M2, M4 and M6 reserves restored
----------------------------------------

f16 routes with no overflow only with the reserves lowered to M2 0.10, M4 0.05 and M6 0. In f17 we restored M2 0.20, M4 0.15 and M6 0.15 (M3, M5 and M7 stay at 0.25) in the global-route hook and reran global routing from the f16 tree database (``4_cts.odb``, the same file as in f16) at 4 threads. Global routing ended with overflow, so detailed routing did not start (the router's report lines are in ``tools/log_excerpts/w06.txt``).

The congestion report lists 18 edges, each over by one or two tracks. Eleven lie in one gcell column at x = 266.8 um, from y = 16.5 to 22.2 um and again at 27.9 to 37.6 um, and two more beside it. That column is the east edge of ``u_retry_list_s1c3``, where the pin channel of ``u_retry_list_s1c2`` opens to the rows below. The worst edges there:

.. list-table::
   :header-rows: 1

   * - edge (um)
     - capacity
     - usage
   * - 266.76, 21.09
     - 19
     - 21
   * - 266.76, 21.66
     - 16
     - 18
   * - 266.76, 22.23
     - 22
     - 23
   * - 266.76, 20.52
     - 20
     - 21
   * - 266.76, 37.62 (over the macro, M6)
     - 7
     - 8

The nets that cross those edges were read from the database. Most are east-west nets in the two rows right below the macro halo (y 20 to 22.5 um): the bank and class registers of single entries of ``u_entry_array_s1``, which lie up to 50 um apart along the row, their gated clock leaves (one leaf of entry 23 runs from x = 253 to 301 um), and two-pin nets that timing repair strung along the same rows. Above y = 23.9 um the lists leave only M6 for east-west wires, so every such net of the upper half also turns into these two rows. The cell density there is not the cause: the bins of 2 x 2 um around the column read 13 to 67% placed (run f16's detailed placement), no more than elsewhere along the row.

With the committed reserves the same database routes at 8 threads too (run f18): global routing ended with overflow 0 and detailed routing with an empty marker report in 50 s. The tightest area it names is the same corner, (264.5, 30.8) to (266.8, 33.1) um, at 120% of what detailed routing fills with ease. So the margin at that corner, not the thread count, is what the reserves decide.

What this points to, and what was not done: the fix belongs to placement of the entry array against its gated clocks (an entry's registers and its clock gate kept together) and to the east-west capacity under the lists, not to more reserve taken off. No such change was tried in this session, and f16 with the lowered reserves stays the layout of record. The clock tree, whose leaves cause part of this traffic, was not changed either.
