Run e02: the deep fault case first_and2
=======================================

The deep fault case ``first_and2`` of ``make equiv-deep-faults`` turns the
first AND2 of the placed netlist into an OR2 on the same pins, and it passes
only if the equivalence check reports the copy not equivalent to the RTL. In
run e01, on the netlist of that time, it stayed undecided at 1,200 s and at
2,400 s. Run e02 shows that the
fault changes the outputs, finds the first distinguishing trace in the
simulator, and makes the check decide the case by holding inputs that the
trace does not need. All runs were made at commit 52aec4e on the synthesis
and the globally placed database of run w08 (layout f22, RTL of commit
7c1a1ca), copied into the build folder.

The gate
--------

The case takes the gate by its place in the netlist, so the gate moves when
synthesis changes. On the e01 netlist (RTL of commit e477fd9) it was
``_051927_``, by the e01 record in the pick logic of subchannel 1, which we
did not check. On the netlist of f22 it is
``_051806_`` (AND2x2) in the open-row table of subchannel 0:

=========================  ==================================================
Pin                        Net
=========================  ==================================================
A                          ``u_rowhit_s0.evt_bank[1]``, inverted
B                          ``u_rowhit_s0.evt_bank[0]``
Y                          bank 1 within the group, for the write enables
                           of ``bank_open`` and ``open_row`` of banks 1, 5,
                           9 to 29 (8 open flags and 144 row bits)
=========================  ==================================================

As an OR2 the decode is also true for banks 0 and 3 of a group. An event of
subchannel 0 on bank 4g or 4g+3 then also writes the open flag and the row of
bank 4g+1. A later request for bank 4g+1 on that row is written with its
row-hit flag set, and its command leaves with the row-hit bit at 1 (bit 46 of
``seq0_cmd``) where the RTL gives 0. The pick order can change as well,
because the row hit is part of the pick key.

Simulation
----------

The placed netlist and the fault copy were simulated side by side on the
same inputs (``make equiv-deep-fault-sim``, testbench
``tests/sim/equiv_fault_tb.sv``), from a reset of 16 cycles, four states,
with the cell models of ``tools/sim.mk``. The random runs draw requests and
events on rows 0 to 3, so that both often meet on one row. The directed run
opens bank 0 of subchannel 0 on row 5 and sends one request for bank 1 on
row 5. The same runs with the netlist against a copy of itself show no
difference.

======================================  ===============================================
Run                                     First output difference
======================================  ===============================================
directed                                cycle 17 after the reset, ``seq0_cmd`` row-hit
                                        bit 0 against 1
random, seeds 1, 2, 3, 4                cycles 123, 59, 98 and 42
random, seeds 5 to 12 (by hand)         cycles 69, 70, 322, 96, 269, 49, 77 and 56
bench ``+test=workload +seed=1``        edge 434 of the bench, ``seq0_cmd``; the bench
                                        fails with 20 errors, the first a row-hit bit of
                                        1 for bank 21 where the open rows give 0
netlist against itself                  none in 3,000 cycles (directed, seeds 1 to 4)
======================================  ===============================================

The bench run was made by hand, with a scratch port trace bound to the
netlist that is not kept, and the good netlist passes the same run (BENCH
PASS). The fault is observable, so the case is not redundant logic. The
shortest trace found is the directed one, about 19 cycles of ck_mc from a
reset of two cycles.

Equivalence runs
----------------

Every run used the job of ``make equiv`` (x of the reference free, resets for
one edge of each clock), with the fault copy as candidate unless the table
says otherwise. Times are those of the check alone.

==============================================  =======  =================================  =====
Job                                             Threads  Verdict                            Time
==============================================  =======  =================================  =====
as ``make equiv``, wall 1,200 s                 3        no answer                          1,127 s
the same, the good netlist as one more          3        no answer                          1,177 s
synthesis stage among the hints
as ``make equiv``, wall 2,400 s                 1        no answer                          1,902 s
the 36 row bits of events and requests held     1        no answer (wall 1,200 s)           1,200 s
rows, bank group and subchannel held (43 bits)  3        not equivalent, ``seq0_cmd[46]``   112 s
86 bits held (also the AHB side, subchannel 1,  1        not equivalent, ``seq0_cmd[46]``   174 s
act and bank-ready)
the 43 bits held, good netlist                  3        equivalent                         22 s
``make equiv`` on the good netlist              3        equivalent                         33 s
``make equiv-deep-faults`` (both cases)         3        both not equivalent                687 s
==============================================  =======  =================================  =====

The runs without an answer ended without a trace to a port, although the
check had found registers that differ. The difference needs an activate
and a later request on the same 18-bit row, in the same bank group, which
the search did not find with the rows free, nor at one thread with only the
rows held. Holding an input only removes runs, so a difference
found with held inputs is a difference of the free job as well, and held
inputs can never make a case pass. The control with the good netlist shows
that the 43 held bits alone give no difference.

Fix
---

``tests/cases/equiv_deep_faults.py`` now lists the inputs each case holds
and writes them next to the fault copy. For ``first_and2`` these are the row
(``seq0_evt_row``, ``mesh_req_hdr[30:13]``), the bank group
(``seq0_evt_bank[4:2]``, ``mesh_req_hdr[12:10]``) and the subchannel
(``mesh_req_hdr[7]``), all at 0. ``make equiv-deep-faults`` passes them to
the job of that case. ``port_gate`` holds nothing. The case still changes the
same gate in the same way. ``make equiv-deep-fault-sim`` runs the side-by-side
simulation of one case (``EQUIV_SIM_CASE``, by default ``first_and2``).

Both targets were seen to fail on a bad input. With a stand-in for the check
that exits 0, ``make equiv-deep-faults`` failed on ``first_and2`` (exit 0,
not 1). ``make equiv-deep-fault-sim EQUIV_SIM_CASE=port_gate`` failed,
because its testbench keeps the AHB side idle and the fault of ``port_gate``
then shows at no output.

From ``make equiv-deep-faults EQUIV_THREADS=3``::

    port_gate: _068390_ NAND2x1_ASAP7_75t_L made NOR2x1_ASAP7_75t_L
    port_gate: exit 1 after 582 s
    first_and2: _051806_ AND2x2_ASAP7_75t_L made OR2x2_ASAP7_75t_L
    first_and2: 43 input bits held
    first_and2: exit 1 after 111 s

The two cases took 579 s and 108 s of checking (687 s in the table). The
checker's lines of these runs are in ``tools/log_excerpts/e02.rst``.

======================================  ==========================  ==========================
Figure                                  e01 (RTL of e477fd9)        e02 (f22)
======================================  ==========================  ==========================
gate of ``first_and2``                  ``_051927_``, picker of     ``_051806_``, open-row
                                        subchannel 1                table of subchannel 0
fault shown in simulation               not run                     yes, cycle 17 (directed)
``first_and2`` in the deep target       no answer at 1,204 s        not equivalent at 111 s
``port_gate`` in the deep target        not equivalent at 621 s     not equivalent at 582 s
``make equiv-deep-faults``              fails                       passes, 11 min 42 s
======================================  ==========================  ==========================

Open
----

- The job of ``make equiv`` still gives no answer for this fault within
  1,200 s at three threads. With a budget of 2,400 s at one thread it
  gave up after 1,902 s, when the search for a relation between the
  registers had used its share of the budget. A placed netlist with a fault of
  this kind fails ``make equiv`` with no answer rather than with a
  difference, and the log then names no suspect at the gate. The suspects
  it does name lie in the cone of ``ahb_hrdata[0]``, also in the runs that
  found the difference at ``seq0_cmd[46]``.
- The held inputs were chosen for the gate that the case takes on the f22
  netlist. If synthesis moves the first AND2 elsewhere, they may no longer
  help, and the case can end undecided again (it cannot pass by them).
- The four-state simulation with a reset of one cycle, as short as the
  job's, leaves the command outputs unknown, so the simulated traces start
  from a reset of 16 cycles (the difference also shows with two).
- The gate of the e01 netlist (picker of subchannel 1) was not simulated or
  checked, because that netlist is no longer built from the RTL.
