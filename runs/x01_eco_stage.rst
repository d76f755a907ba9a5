Run x01: the post-route ECO stage
=================================

The layout now has an ECO stage between detailed routing and the final report. It starts from ``build/flow/5_route.odb`` and writes ``build/flow/5_eco.odb``, and the final report, the final DEF and the GDS come from that database. We ran it on the routed database of run f16 (old netlist, flow of commit c1c3bb9 with the stage added) at 3 threads, once as it is and once on a copy with planted misses.

The stage
---------

The input is the routed database after filler placement. It is the last database of the routing stage, and the one that the final report reads. The final report's own database (``6_final.odb``) is its output and comes after the ECO, and the database before fill lacks the filler cells that a clean run must pass on unchanged.

The stage runs in the flow's environment (``make run`` of the flow with ``flow/eco.tcl``), so it reads the same corners, Liberty files, extraction rules and filler list as the flow. It then works as follows:

- It extracts the routed metal with the flow's rules, writes the SPEF and reads it for the slow and for the fast corner.
- It times four modes at both corners: the flow mode (the constraints that routing saved, mode pins free) and the sign-off modes func, shift and mbist (``constraints/pothole_mcs.sdc`` read again with ``timing_mode`` set, after the parasitics are in, since the port budgets count from the mean clock arrival).
- It counts setup, hold, slew, capacitance and fanout violations at slack below 0 in each mode. The placement hold margin of 10 ps is not applied.
- Where all counts are 0, it copies the input to the output and writes one line.
- Otherwise it removes the fillers, opens an incremental global route, repairs limits, setup and hold on the extracted parasitics (sizing and buffering, no moves of other cells, hold padding only at endpoints that miss), and buffers by hand the hold endpoints that are left. It locks every unchanged cell, legalizes with the pin channels hard, removes the wires of every net whose pins changed or moved, closes the incremental global route, routes in detail, places fillers and connects the supplies.
- A second session reads the written database and must find 0 violations in every mode, 0 router markers and 0 wiring faults, or the target fails.

The router's own repair options and checks are in ``tools/eco_repair.tcl`` and ``tools/eco_route.tcl``.

Clean run
---------

``make -o build/flow/5_route.def eco THREADS=3`` on f16 (``-o`` because the routed copy is older than the clone) took 46 s, 55 s on the first try, and wrote::

    before mode flow: setup 0 hold 0 slew 0 capacitance 0 fanout 0 (worst setup 58.16 ps, worst hold 8.68 ps)
    before mode func: setup 0 hold 0 slew 0 capacitance 0 fanout 0 (worst setup 58.16 ps, worst hold 8.52 ps)
    before mode shift: setup 0 hold 0 slew 0 capacitance 0 fanout 0 (worst setup 4693.36 ps, worst hold 8.52 ps)
    before mode mbist: setup 0 hold 0 slew 0 capacitance 0 fanout 0 (worst setup 57.94 ps, worst hold 8.52 ps)
    no violation in any mode at either corner, 5_route.odb passed on unchanged

``5_eco.odb`` and ``5_eco.def`` are byte-equal to ``5_route.odb`` and ``5_route.def``. The flow mode's worst slacks equal those of f16's final report, and the worst hold of func (8.52 ps) is that of sign-off run w04 (8.5 ps at FF). Endpoints with hold slack between 0 and 10 ps stay as they are, since the database is copied. ``make final`` from the ECO database then gave a ``final.def`` byte-equal to f16's, the same ``final_timing.rpt``, and a GDS whose records equal f16's except for the dates.

Planted run
-----------

``make eco-fault`` plants misses in a copy of ``5_route.odb`` with ``tests/cases/eco_fault.tcl``. It downsizes 10 cells on the worst setup paths of ck_mc at the slow corner and bypasses the hold buffer ahead of the scan input of 3 registers on the worst hold paths at the fast corner, with the launching register made SLVT where it had an SLVT twin of the same footprint. The changed nets are routed again in the same script, with 0 router markers. The stage then runs on the copy, and ``tests/cases/eco_fault_check.py`` passes only when the report shows setup and hold misses before, none in any mode after, and 0 router markers after the route and in the second session.

.. list-table::
   :header-rows: 1

   * - mode
     - setup misses before / after
     - hold misses before / after
     - worst setup before / after (ps)
     - worst hold before / after (ps)
   * - flow
     - 15 / 0
     - 3 / 0
     - -151.71 / +3.06
     - -21.89 / +6.44
   * - func
     - 15 / 0
     - 3 / 0
     - -151.71 / +3.06
     - -19.16 / +6.44
   * - shift
     - 0 / 0
     - 3 / 0
     - +4693.39 / +4693.39
     - -19.16 / +6.44
   * - mbist
     - 15 / 0
     - 3 / 0
     - -151.71 / +3.06
     - -19.16 / +6.44

There were no slew, capacitance or fanout misses before or after. Setup repair resized 12 cells (9 of them to SLVT) and hold repair inserted 4 buffers. Legalizing moved nothing (total displacement 0.0 um), 16 cells were new or resized, and 45 nets were routed again. Detailed routing left 0 markers, and the second session found 0 markers and 0 wiring faults. The plant took 28 s, the stage 86 s and the second session 56 s, 2 min 52 s for the whole target. A repeat took 82 s and 45 s in the stage, 2 min 38 s in all, with the same figures. The clean run took 52 s on its third try.

The report lines of the planted run are kept in ``tools/log_excerpts/x01.txt``.

The second session, run alone on the planted database, failed with 57 misses summed over the modes ("eco: 57 timing and limit violations, 0 router violations and 0 wiring faults in planted.odb"). The check script was also run on two spoiled copies of the report. It failed on one without misses before and on one with 2 hold misses left in func and 3 router markers.

Open
----

- The runs are on the old netlist of f16. The stage has not run on the layout of the new netlist (commit e477fd9), and no sign-off run has read an ECO database that the stage changed.
- The hand buffering of leftover hold endpoints and the mending of router markers were never needed here and are untested. The stage has no retry for DRT-1231 (a pin without access point on an untouched net), which did not occur.
- The stage makes one round of repair. If the second session finds a miss, the target fails and does not repair again.
- The router may move wires of untouched nets to make way. We did not compare the wiring of untouched nets before and after.
- The planted hold misses are all on scan inputs, and the planted setup misses lie on the worst ck_mc paths of f16, which end in ``u_picker_s0``. No slew, capacitance or fanout miss was planted, and none that shows in one sign-off mode alone.
- Setup repair swaps cells to SLVT freely. The SLVT share is checked only later, by the layout check.
