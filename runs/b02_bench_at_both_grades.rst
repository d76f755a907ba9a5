Bench at both speed grades (runs b02 to b04)
============================================

The bench of release 1.1 was locked while the DDR5-8000 grade was closed. At
1,000 ps its storm run (``+test=storm +seed=4``) stopped on the bench's own check
of its stimulus, and the bench judged the BIST and status timing against figures
that were set from the DDR5-6800 grade's counts. We changed two things in the
bench: the age bursts of the storm run now set every word bit of the retry lists
by construction, and each bound across the crossing is worked out from its phase
counts at the periods the run uses. No check of release 1.1's bench was dropped or
loosened, and the twelve runs of ``design.json`` are unchanged.

Age bursts
----------

Each of the three rounds of ``list_ages`` logs eleven refusals in each of the
eight retry lists, and the last six of each list pass the macro as three words.
The refusals come in groups of two, one and one tick apart, so refusal ``i`` of a
round carries the stamp of the round's start plus ``3 * (i / 3)``, plus one more
when ``i mod 3 = 2``. Class ``c`` takes refusals ``i = 4j + ((c - round) mod 4)``,
so word entry 0 (places 5, 7, 9) and word entry 1 (places 6, 8, 10) hold these
offsets from the start stamp.

.. list-table::
   :header-rows: 1

   * - ``(c - round) mod 4``
     - entry 0
     - entry 1
   * - 0
     - 19, 27, 36
     - 24, 31, 39
   * - 1
     - 21, 28, 36
     - 24, 33, 40
   * - 2
     - 21, 30, 37
     - 25, 33, 42
   * - 3
     - 22, 30, 39
     - 27, 34, 42

The tags of the words already take both values in every bit within one round
(masks 0x00, 0xFF and 0x0F on entry 0, 0x55, 0xAA and 0xF0 on entry 1). The
stamps did not. The old rule started each round two to five ticks after the
current stamp, with low bits 3, 3 and 0, so the high stamp bits depended on how
long the run had taken up to then, and that depends on the seed and the clock
ratio. At 1,000 ps with seed 4 it left stamp bit 5 of lists (0, 1) and (1, 1) at
one value::

    NOTE list of subchannel 0, class 1: word bits 00000020 not set to both values
    NOTE list of subchannel 1, class 1: word bits 00000020 not set to both values
    ERROR cycle 37827 (37827.000 ns): bench: the age bursts left word bits of a retry list at one value

The new rule waits for a start stamp of 95 modulo 128 in round 0, and of 3 and 0
modulo 32 in rounds 1 and 2. In round 0 the word stamps run from 114 to 137
modulo 128, across the next multiple of 128, and every word of every list takes a
stamp on each side of it. Crossing such a multiple flips bits 5, 6 and 7 whatever the stamp's high
bit was, so those bits take both values in round 0 alone. Bits 0 to 4 depend only
on the starts modulo 32, and with 31, 3 and 0 they take both values over the
three rounds. ``scripts/age_burst_bits.py`` checks this by trying every start that the rule
allows (2 x 8 x 8 combinations of the high bits) on all 256 word bits. Of the
2,048 choices of start values modulo 128, 32 and 32 with the low bits kept, 64
cover every bit, all of them with 95 or 99 in round 0. The low bits stay 3, 3 and 0, which the grant-order
check needs. Nothing ages while the bench waits. The lists are still empty,
and the held entries that keep each class at its reservation count age only by
the requests accepted after them, of which there are none. The
check that counts the word bits left at one value is kept, with its bound of 0.

The wait costs 64 to 2,240 cycles per storm run beyond the old rule (at most
3,024). With seed 4 at 1,000 ps the storm run now takes 65,683 cycles against
64,533 before, and its watchdog is 120,000.

Seeds 1 to 16 of the storm run, with the old rule (a copy of the bench patched
back to it) and with the new one (``make storm-seeds``, run b02). The old-rule
figure is the number of word bits left at one value.

.. list-table::
   :header-rows: 1

   * - seed
     - old rule, 1,176.5 ps
     - old rule, 1,000 ps
     - new rule, 1,176.5 ps
     - new rule, 1,000 ps
     - cycles added, 1,176.5 and 1,000 ps
   * - 1
     - pass
     - pass
     - pass
     - pass
     - 1,984 and 1,536
   * - 2
     - fail, 14
     - fail, 10
     - pass
     - pass
     - 1,856 and 192
   * - 3
     - pass
     - fail, 4
     - pass
     - pass
     - 512 and 2,112
   * - 4
     - pass
     - fail, 2
     - pass
     - pass
     - 512 and 1,152
   * - 5
     - pass
     - fail, 2
     - pass
     - pass
     - 640 and 1,152
   * - 6
     - pass
     - pass
     - pass
     - pass
     - 448 and 1,600
   * - 7
     - pass
     - fail, 12
     - pass
     - pass
     - 64 and 2,176
   * - 8
     - fail, 16
     - pass
     - pass
     - pass
     - 832 and 1,984
   * - 9
     - fail, 8
     - fail, 4
     - pass
     - pass
     - 1,920 and 1,984
   * - 10
     - fail, 10
     - fail, 20
     - pass
     - pass
     - 192 and 2,240
   * - 11
     - fail, 10
     - fail, 2
     - pass
     - pass
     - 192 and 1,664
   * - 12
     - fail, 2
     - pass
     - pass
     - pass
     - 192 and 1,536
   * - 13
     - pass
     - fail, 16
     - pass
     - pass
     - 2,048 and 1,792
   * - 14
     - fail, 8
     - fail, 16
     - pass
     - pass
     - 320 and 1,792
   * - 15
     - fail, 16
     - fail, 8
     - pass
     - pass
     - 256 and 1,920
   * - 16
     - pass
     - fail, 10
     - pass
     - pass
     - 1,920 and 1,728

With the old rule 19 of the 32 runs fail, all on the stimulus check alone. With
the new rule all 32 pass, and every one reports 0 of 256 word bits at one value.

Bounds across the crossing
--------------------------

The bench counts a time as ``ck_mc`` rising edges after one instant up to and
including another. A wait starts at the ``hclk`` edge that ends the data phase of
the BIST_START write, which is the instant the specification counts from. The
fall of ``bist_done`` is taken at the ``ck_mc`` edge that clocks it low. A read
over AHB is taken at the edge that ends its data phase. A time of at most
``n`` ``ck_mc`` cycles plus ``m`` ``hclk`` cycles therefore shows as at most
``ceil(n + m * T_hclk / T_ck)`` edges, and that is the bound the bench now uses
for each count of *Specification of POTHOLE-MCS*, Crossings at the DDR5-8000
grade.

``T_ck`` is the period measured between the first two ``ck_mc`` edges. The
bench's 1 ps time step rounds the half period of 1,176.5 ps to 588 ps, so the
DDR5-6800 runs clock at 1,176 ps. There eight ``hclk`` cycles are 17.007
``ck_mc`` cycles, and the fall bound is 31, release 1.1's figure, where the
nominal period would give 30.

.. list-table::
   :header-rows: 1

   * - bound
     - phase count
     - DDR5-6800: bench, release 1.1, stated, worst measured
     - DDR5-8000: bench, release 1.1, stated, worst measured
   * - ``bist_done`` falls after the write
     - 13 ``ck_mc`` + 8 ``hclk``
     - 31, 31, 32, 21
     - 33, 31, 35, 24
   * - the same, no transfer under way
     - 5 ``ck_mc`` + 1 ``hclk``
     - 8, 8, 9, 7
     - 8, 8, 9, 7
   * - the wait ends after the write
     - 28 ``ck_mc`` + 28 ``hclk``
     - 88, 88, 90, 58
     - 98, 88, 100, 70
   * - the same, no transfer under way
     - 20 ``ck_mc`` + 21 ``hclk``
     - 65, none, 65, 49
     - 73, none, 75, 58
   * - age of the status read over AHB
     - 9 ``ck_mc`` + 11 ``hclk``
     - 33, 64, 33, 25 (22 after the rise of ``bist_done``)
     - 37, 64, 37, 29 (26 after the rise of ``bist_done``)

Worst figures come from the twelve runs at each period (runs b03, unplanted).
At the DDR5-8000 grade each bound is the stated figure or tighter. At the
DDR5-6800 grade each is as tight as release 1.1's, and the idle wait and the
status age are new or tighter. The DDR5-8000 grade's wait bound of 98 is looser
than release 1.1's 88, which a correct design could exceed at that period.

The stated figures keep 0.5 to 2.5 cycles above the sums for alignment at the
crossing, so the bench's bounds differ from them at four of the five figures at
the DDR5-8000 grade. One rounding question is left open in the rule. A read shows
the registers as they stood after the ``hclk`` edge that starts its data phase,
one ``hclk`` cycle before the edge at which the bench counts it. Counting that
cycle as well would give 90 and 101 for the wait and 35 and 39 for the status
age, looser than release 1.1 and than the stated 100. We did not add it. The
counts allow three receiving cycles for every two-flop synchronizer. In
simulation, where no first stage goes metastable, each passes within two, the
wait for the first edge included. Every path that these bounds cover passes at
least one synchronizer into ``hclk``, which covers the read's cycle. This is an
argument from the simulation, not a proof, and it does not hold for a bench that
models metastability.

A start counts as written with no configuration transfer under way when no write
of RESV0, RESV1, PRIO or BIST_START completed, and neither reset ended, in the 64
cycles before it. A transfer queued behind another lands within 31 cycles at the
DDR5-8000 grade. The bench then judges the wait of a refused start and the fall of
``bist_done`` against the idle bounds. The tests ``bist_rerun`` and ``bist_phase``
keep judging every fall against the idle bound, as in release 1.1. Quiet starts
came up in ``bist_cases`` (29 and 38 refused starts at 1,176.5 and 1,000 ps) and
in ``bist_reset``. The wait after a ``mc_rst_n`` release is still judged against
the wait bound, as in release 1.1, and measured at most 19 cycles.

The status windows of STATUS.IDLE, ACCEPT_COUNT and RETRY_COUNT now reach back
the status age bound plus two cycles (the model's history runs two cycles behind
the read, as in release 1.1), 35 and 39 cycles against 66. The reads of STATUS
after ``bist_done`` rose are held to the same bound, where release 1.1 allowed 64
cycles. The constant of 64 cycles still sets the stimulus's settle times and
the reset guards of the windows, under the name ``STATUS_SETTLE``, so the runs
drive and judge the same reads as before.

Planted faults
--------------

``make bench-faults`` (run b03) builds the bench on the design as it is and on
copies of the RTL with one planted fault each, runs the runs that exercise the
bound at both periods, and passes only if the design as it is passes all twelve
runs at both periods and each fault fails with the message of its bound. The
first miss of each bound is now printed even past the bench's limit of eight
shown misses, so a fault that breaks both a bound and its idle variant shows on
both. ``make age-rule-fault`` is the storm case alone.

.. list-table::
   :header-rows: 1

   * - fault
     - runs
     - DDR5-6800
     - DDR5-8000
   * - none
     - all twelve
     - 12 of 12 pass
     - 12 of 12 pass
   * - ``bist_start`` two ``ck_mc`` cycles late
     - first mbist run
     - ``bist_done fell 9 ck_mc cycles after the BIST start, more than 8``
     - ``bist_done fell 9 ck_mc cycles after the BIST start, more than 8``
   * - ``bist_start`` twelve ``ck_mc`` cycles late
     - second mbist run
     - ``bist_done still high 32 ck_mc cycles after an accepted BIST start, more than 31``
     - ``bist_done still high 34 ck_mc cycles after an accepted BIST start, more than 33``
   * - end of the wait ten ``hclk`` cycles late
     - first mbist run
     - ``STATUS still held 66 ck_mc cycles after a refused BIST start, more than 65``
     - ``the wait of a refused BIST start lasted 77 ck_mc cycles, more than 73``
   * - end of the wait 16 ``hclk`` cycles late
     - first mbist run
     - ``the wait of a refused BIST start lasted 91 ck_mc cycles, more than 88``
     - ``the wait of a refused BIST start lasted 100 ck_mc cycles, more than 98``
   * - status copy through six more ``hclk`` registers
     - workload, storm, random
     - ``ACCEPT_COUNT = 4364, model not so within 33 cycles``
     - ``STATUS.IDLE = 0, model not so within 37 cycles``
   * - age bursts with the old start rule
     - storm, seed 4
     - not run (passes by chance)
     - ``bench: the age bursts left word bits of a retry list at one value``
   * - no start counted as written with no transfer under way (the bench's rule patched, run b06)
     - first mbist run
     - ``bench: test bist_cases judged nothing against the wait of a refused start with no transfer under way``
     - the same

The faults are edits of ``rtl/mcs_cfg_cdc.sv`` in a copy in the build folder,
listed in ``tests/cases/bench_faults.py``. The whole target took 416 s at four
threads (six builds of about 50 s each and the runs). Release 1.1's bench, built on the
late status copy, passes all twelve runs at 1,176.5 ps and eleven at 1,000 ps,
where only the storm run fails, on its stimulus check. Its 66-cycle windows do
not see a status copy that is six ``hclk`` cycles late.

Changes to the bench
--------------------

Hunks of ``git diff 60b6f3d -- tb/``, in file order.

.. list-table::
   :header-rows: 1

   * - hunk
     - change
     - reason
   * - ``tb/pending``
     - the file is removed
     - its rows all followed from the storm run's stimulus check
   * - constants at the top
     - ``STATUS_AGE`` becomes ``STATUS_SETTLE``, and ``WINDOW_BACK`` becomes ``WINDOW_QUIET`` for the reset guard of the windows
     - the settle times and the guards keep 64 cycles, and the age check takes its own bound
   * - bounds across the crossing
     - phase counts of the five bounds, ``phase_bound`` and ``set_bounds``
     - the bounds follow the periods of the run
   * - ``window_ok``, ``history_has``, ``status_checks``
     - windows of ``status_window`` cycles, the least age of each counter read recorded, messages give the bound
     - status age per grade
   * - AHB master, ``ahb_complete``
     - ``op_quiet`` and ``cfg_write_cycle``
     - the idle bounds need to know whether a transfer was under way at the write
   * - BIST status wait, declarations
     - fixed ``WAIT_BOUND``, ``DONE_FALL_BOUND`` and ``DONE_FALL_IDLE`` removed; ``hold_quiet``, ``fall_idle``, idle figures and ``bound_shown`` added
     - per-grade bounds and their own figures
   * - ``ck_mc`` edge monitor
     - ``set_bounds`` at the second edge
     - the measured period
   * - ``bound_miss``
     - first miss of each bound always printed
     - each bound's fault case shows its own message
   * - ``hold_start``, ``hold_judge``
     - wait of a refused start against the idle or the full bound; STATUS after the rise of ``bist_done`` against the status age bound; messages give the bound
     - per-grade bounds and the idle wait's own check
   * - ``poll_collect``
     - fall of ``bist_done`` against the idle bound for a test that asks for it or a quiet start, else the full bound
     - same
   * - ``print_wait_figures``
     - NOTE lines with the idle figures and the bounds
     - the record's worst figures; the FIGURE lines are unchanged
   * - two resets of the ``resets`` test, one wait of ``tokens``
     - ``STATUS_SETTLE`` for ``STATUS_AGE``
     - rename only, same timing
   * - ``list_ages``
     - start stamps 95 modulo 128, 3 and 0 modulo 32, a NOTE line per round
     - the word bits by construction
   * - ``refused_answer``, ``bist_cases``
     - poll limits of three wait bounds use the derived bound
     - time-outs only
   * - ``bist_rerun``, ``bist_phase``, chained tests
     - ``fall_idle`` set and cleared where ``fall_bound`` was
     - same tests, same bound kind
   * - ``finish_run``
     - NOTE line with the status age seen
     - the record's worst figure
   * - run start
     - ``cfg_write_cycle`` cleared
     - initial value
   * - ``RESET_WAIT_BOUND``, ``hold_judge``
     - the hold of STATUS after the release of ``mc_rst_n`` is judged against 88 cycles at both grades
     - review item B1: the derived wait bound had raised it to 98 at 1,000 ps, and the specification gives this hold no phase count of its own
   * - ``bound_samples``, ``bound_due``, ``print_wait_figures``, the BIST tests
     - each BIST test names the bounds it is written to judge, and fails if one of them judged no sample
     - review item B2: the idle bounds are judged only on starts that the bench finds quiet, so a change of timing could leave them unjudged without a failure
   * - ``status_checks``
     - the messages of the status windows give the window beside the bound
     - review item B3

Sign-off function runs
----------------------

Run b04 is ``signoff run CONFIG --only lock,design,bench,coverage,mutants -j 4``
for both grades, from the work tree with the changes above.

.. list-table::
   :header-rows: 1

   * - check
     - DDR5-6800 (``signoff/pothole_mcs.toml``)
     - DDR5-8000 (``signoff/pothole_mcs_8000.toml``)
   * - lock
     - not applicable, no lock to compare
     - not applicable, no lock to compare
   * - design
     - 14 of 14
     - 14 of 14
   * - bench
     - 16 of 16, 131 s
     - 16 of 16, 180 s
   * - coverage
     - 99.741% of lines (770 of 772), 98.476% of branches (323 of 328)
     - 99.482% of lines (768 of 772), 97.866% of branches (321 of 328)
   * - mutants
     - 28 of 30 and 19 of 20 caught; survivors 17, 25 and 98
     - 28 of 30 and 19 of 20 caught; survivors 17, 25 and 98

Release 1.1's figures at the DDR5-6800 grade (run w22) are the same: 99.741% and
98.476%, 28 of 30 and 19 of 20, with survivors 17, 25 and 98, which
``make mutant-proofs`` and ``make mutant-proofs-deep`` prove unobservable. The
DDR5-8000 grade had no coverage or mutant figure before, because the storm run
stopped both. Its mutant figures now equal the DDR5-6800 grade's.

Coverage at the DDR5-8000 grade is two lines and two branches short of the
DDR5-6800 grade's. The missing ones are the forwarding path of the header store
(``rtl/mcs_header_store.sv`` lines 130 and 149, a pick whose header is still in
the write buffer). At 1,176.5 ps the runs ``resets``, ``storm`` and ``tokens``
reach it twice each, with release 1.1's bench (w22) and with this one. At 1,000 ps
no run reaches it. The per-run counts of the eleven runs other than the storm
run are equal to those of release 1.1's bench at 1,000 ps (w22's coverage
build), so the loss comes from the clock ratio and not from this change. We did
not write a test that reaches the path at 1,000 ps. This is open.

Not run
-------

- A test that reaches the header store's forwarding path at 1,000 ps (above; added in run b05 below).
- Gate-level simulation of the new bench, at either grade (run in the whole sign-off runs of release 2.0).
- The whole sign-off and the release bars (the same).
- Release 1.1's bench on the late ``bist_start`` and the late end of the wait.

Forwarding of a buffered header (run b05)
-----------------------------------------

A pick whose entry's header is still in the write buffer takes the header from
the buffer. In ``rtl/mcs_header_store.sv`` that is the match of a slot and its
word (lines 130 and 131) and the load of the hold register from ``match_word``
(line 149). The header must still be buffered in the cycle after the pick's
read. The buffer writes its oldest header in every cycle without a read, and
reads come at most every second cycle, so a header can only last that long if
it reaches T3 behind another buffered header in the cycle before a read, and
its entry wins the P0 of its T4 cycle. The twelve runs have no step built for
this. At 1,176.5 ps the ``resets``, ``storm`` and ``tokens`` runs reach it twice
each when their traffic happens to line up with the picks. At 1,000 ps the
directed steps fall on other cycles relative to the picks, and no run reaches
it. We did not trace which step moves.

We added one step, ``buffered_pick``, at the end of the ``picks`` test, after
every existing step, so the stimulus and the checks before it are unchanged.

- Subchannel 0 is blocked and takes 24 requests of class 1, four in each of the
  bank groups 0 to 5. Once unblocked it picks one of them every second cycle.
- After four commands, the bench takes four headers on consecutive cycles from
  cycle ``t``. ``t`` is odd cycles after the last command, so the first header
  reaches T3 in a read cycle. The first three are of class 3 in bank group 6,
  and the fourth (h3) is of class 0 in bank group 7.
- Class 0 ranks above the backlog, so h3 is picked at its first P0. The class 3
  headers wait behind the backlog.

.. list-table::
   :header-rows: 1

   * - cycle
     - T3
     - read
     - buffer at end
   * - t+3
     - h0
     - backlog
     - h0
   * - t+4
     - h1
     -
     - h1
   * - t+5
     - h2
     - backlog
     - h1, h2
   * - t+6
     - h3
     -
     - h2, h3
   * - t+7
     -
     - backlog
     - h2, h3
   * - t+8
     -
     -
     - h3
   * - t+9
     -
     - h3
     - h3
   * - t+10
     -
     -
     - none, h3 forwarded and dropped

The buffer is not visible at the ports, so the bench checks the schedule that
leads to it. The four headers must be taken in cycles ``t`` to ``t+3``. Commands
must be taken in cycles ``t+5``, ``t+7`` and ``t+9``, which are the backlog's reads
at ``t+3``, ``t+5`` and ``t+7``, because the port takes a command in every cycle
here. h3's command must be taken in cycle ``t+11``. Its header fields are
compared with the request as for every command. The coverage report is the
evidence that the forwarding path ran. In a copy of the bench with ``t`` one
cycle later, the check fails at both periods::

    NOTE buffered pick: headers taken from cycle 15882, commands at +5 +7 +9 000, tag 51 at 15894
    ERROR cycle 15902 (15902.000 ns): bench: the pick of tag 51 did not meet its header in the write buffer (taken from cycle 15882, its command in cycle 15894)

The bench as changed prints this at 1,000 ps::

    NOTE buffered pick: headers taken from cycle 15881, commands at +5 +7 +9 111, tag 51 at 15892

.. list-table::
   :header-rows: 1

   * - hunk of ``tb/pothole_mcs_tb.sv``
     - change
   * - ``test_picks``
     - calls ``buffered_pick`` before ``read_all_status``
   * - ``buffered_pick``
     - new task, the step and its check above

The step adds 148 cycles and 28 headers to the ``picks`` run at 1,000 ps
(15,994 cycles against 15,846). The figures after come from
``signoff run CONFIG --only lock,design,bench,coverage,mutants -j 4`` at each
grade on the work tree with the change. The DDR5-6800 figures before are those
of run b04. The DDR5-8000 figures before come from ``--only
lock,design,bench,coverage`` on the work tree without the change.

.. list-table::
   :header-rows: 1

   * - grade
     - lines before
     - branches before
     - lines after
     - branches after
   * - DDR5-6800
     - 99.741% (770 of 772)
     - 98.476% (323 of 328)
     - 99.741% (770 of 772)
     - 98.476% (323 of 328)
   * - DDR5-8000
     - 99.482% (768 of 772)
     - 97.866% (321 of 328)
     - 99.741% (770 of 772)
     - 98.476% (323 of 328)

Lines 130 and 149 of the header store are reached at both grades. What is
left is the same at both grades: the case items ``3'b110`` and ``3'b111`` of
``rtl/mcs_admit.sv`` (lines 153 and 154) and the else arm of the index guard
in ``rtl/mcs_entry_array.sv`` (lines 116 to 118).

The same runs catch 28 of 30 and 19 of 20 mutants at both grades, with
survivors 17, 25 and 98, as in release 1.1 and run b04 (638 s of mutants at
1,000 ps and 557 s at 1,176.5 ps, four jobs). The three survivors are in the
back-end idle logic and a retry list, which ``make mutant-proofs`` proves
unobservable (run w19). We did not run those proofs again.

Not run in b05:

- Gate-level simulation of the changed bench, at either grade.
- The DDR5-6800 coverage without the change. Its figures are those of run b04.
- The whole sign-off and the release bars.

Known weaknesses of the step:

- The check sees only the port schedule. It relies on the fixed latencies of
  the pipeline (T3 three cycles after the take, the read two cycles before the
  command while the port takes every cycle) to place h3 in the buffer.
- h3 wins by class rank under the reset value of PRIO. The starve counts are not
  cleared first, so an earlier step that left class 3 near its cap could move
  the pick. The check would then fail. It would not pass silently.
