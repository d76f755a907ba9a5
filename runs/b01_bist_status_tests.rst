Bench tests of the BIST status wait (ECO 1)
===========================================

Firmware polls STATUS.BIST_DONE alone after a second BIST start. In release 1.0
the status copy in ``hclk`` is refreshed by a free-running handshake, so the first
reads after the write can still carry BIST_DONE = 1 and the results of the
previous run. ECO 1 holds the BIST fields of STATUS and BIST_RESULT from the
write of a start until its answer has come back (*Interface of POTHOLE-MCS*,
sections "Memory BIST" and "BIST registers"; *Specification of POTHOLE-MCS*,
sections "Memory BIST" and "Resets"). We wrote the bench tests of that rule from
the two documents, ran them on the RTL of release 1.0, where they must fail, and
on the RTL with the ECO applied, where they must pass.

How the tests judge
-------------------

The tests drive the AHB port one transfer per ``hclk`` cycle, pushed at the
falling edge so that the master starts it at the next rising edge. Every read of
STATUS and BIST_RESULT after a start is judged in bus order against the rule of
its case. The write's data phase ends at a known ``hclk`` edge, and waits are
counted in ``ck_mc`` rising edges from that edge to the edge that ends the read.
The tests use the ports only, so they run unchanged on a netlist.

- During a wait, STATUS must read BIST_BUSY = 1, BIST_DONE = 0 and BIST_FAIL = 0,
  and BIST_RESULT must read 0.
- An accepted start and a start during a run must then read as a run in progress
  until ``bist_done`` has risen, and then the new run's done state and results.
- A refused start must end its wait with the previous values, no more than 88
  ``ck_mc`` cycles after the write. The next read of ERROR must show
  BIST_REFUSED = 1, and BIST_CYCLES must keep the 5,125 of the last run during
  the wait.
- ``bist_done`` must fall no more than 31 ``ck_mc`` cycles after the write of an
  accepted start.
- A read that shows the previous run's done state or results where the held
  values or the new run are due is counted as stale. So is a refused start whose
  previous values appear before ERROR.BIST_REFUSED is set.

Every test prints ``FIGURE stale_bist_reads`` (it must be 0), ``FIGURE bist_polls``
(the judged reads), ``FIGURE bist_wait_cycles`` (longest wait of a refused start,
from the write to the first read with the answer) and
``FIGURE bist_done_fall_cycles`` (longest write to fall of ``bist_done``), the last
two only where the test measures them.

A fault for the second run only is planted by ``+sram_fault=N +sram_fault_ns=T``.
The macro models then make data bit 0 of address 5 of macro N stuck at 1 from T ns
on. Without ``+sram_fault_ns`` the fault acts from time 0 as before.

Tests
-----

.. list-table::
   :header-rows: 1

   * - test
     - what it does
   * - ``bist_rerun``
     - A first run that passes on all 16 macros, the fault planted in macro N, and a
       second run. Each run is polled by STATUS alone from the first read after the
       write to the first read with BIST_DONE = 1, and BIST_RESULT is read then. It
       must show macro N as FAIL and the others as PASS. ``+poll_gap=0`` polls
       back to back, ``+poll_gap=6`` with random gaps of 0 to 6 ``hclk`` cycles.
   * - ``bist_phase``
     - The status round trip is measured during a run from the steps of BIST_CYCLES
       read in every cycle. Then 25 accepted starts are written 4 to 28 ``hclk``
       cycles after a landing of the status copy (the first read with BIST_DONE = 1
       of the run before), two round trips of at most 12 ``hclk`` cycles, with a
       read in every ``hclk`` cycle for 60 cycles after each write.
   * - ``bist_cfg_phase``
     - 25 accepted starts written 1 to 25 ``hclk`` cycles after a write of RESV0 or
       PRIO, so that the start waits for the transfer in progress, with a read in
       every cycle after each write.
   * - ``bist_cases``
     - Refused starts (``bist_mode`` = 0) before any run, 25 after a run at every
       offset from a status landing, and 25 behind a configuration write. A start
       refused because entries are queued when ``bist_mode`` rises. A second write
       of BIST_START while the first waits behind a transfer. Ten second starts
       written after the first was refused in ``ck_mc`` (ERROR.BIST_REFUSED read 1),
       of which at least one must meet the first's wait still open. Three starts
       written into a run, one of them 20 ``hclk`` cycles after the run's start.
       That run must end at the length of a run alone, with ERROR.BIST_REFUSED 0.
   * - ``bist_reset``
     - ``hresetn`` of 8 ``hclk`` cycles 4 to 53 ``ck_mc`` cycles after an accepted
       start, six times with the start launched at once and twice with it waiting
       behind a RESV0 write. ``mc_rst_n`` of 20 ns 1 to 68 ``ck_mc`` cycles after an
       accepted start, seven times. Each start follows a run that passed. Last, a
       start written 11 ``ck_mc`` cycles into a ``mc_rst_n`` of 20 ns. After
       ``hresetn`` STATUS must read 0x00000010, then the ``ck_mc`` state, which is
       the new run if ``bist_done`` fell and the previous run otherwise. After
       ``mc_rst_n`` the fields stay held until they show the reset state (every
       BIST field 0), which must not come before the release and must come
       within 88 cycles after it, and ERROR.BIST_REFUSED stays 0.

Plusargs for the bench runs of ``design.json``::

    +test=bist_rerun +sram_fault=3 +sram_fault_ns=8000 +poll_gap=0 +seed=21
    +test=bist_rerun +sram_fault=13 +sram_fault_ns=8000 +poll_gap=6 +seed=22
    +test=bist_phase +seed=23
    +test=bist_cfg_phase +seed=24
    +test=bist_cases +seed=25
    +test=bist_reset +seed=26

Each run takes under 6 s of wall time (``bist_phase`` and ``bist_cfg_phase`` about
160 us of simulated time, ``bist_reset`` 90 us, the others under 22 us).

Runs
----

All runs used Verilator 5.046 with the options of the sign-off's bench run,
built from a clone of commit adf9244. The ECO was applied to ``rtl/`` with
``patch -p1`` for the second set of runs and taken out again afterwards.
Besides the six runs above, nine more seeds were run on both RTLs
(``bist_cases`` 30 to 32, ``bist_reset`` 33 and 34, ``bist_phase`` 35,
``bist_cfg_phase`` 36, ``bist_rerun`` 37 with macro 0 and gaps of 3, ``bist_rerun``
38 with macro 15).

.. list-table::
   :header-rows: 1

   * - run
     - RTL of release 1.0
     - RTL with ECO 1
   * - the six new runs
     - 6 of 6 fail
     - 6 of 6 pass
   * - nine more seeds
     - 9 of 9 fail
     - 9 of 9 pass
   * - the 12 bench runs of ``design.json``
     - 12 of 12 pass, logs equal to those of the unchanged bench
     - 12 of 12 pass
   * - ``signoff run --only bench``
     - PASS, 16 of 16 items
     - PASS, 16 of 16 items
   * - ``stale_bist_reads`` in the six new runs
     - 6, 3, 223, 272, 14, 125
     - 0 in every run

On release 1.0 the first reads after the start of a second run show the first
run's done state, and a poll by BIST_DONE alone stops there with the first run's
results::

    ERROR cycle 6830 (8032.040 ns): stale: STATUS reads 00000005 2 ck_mc cycles after the BIST start, the previous run's value
    ERROR cycle 6845 (8049.540 ns): second BIST run: BIST_RESULT = ffff0000, expected fff70008
    ERROR cycle 6833 (8035.310 ns): stale: STATUS reads 00000015 5 ck_mc cycles after the BIST start, the previous run's value
    ERROR cycle 6848 (8052.810 ns): stale: BIST_RESULT reads ffff0000 20 ck_mc cycles after the BIST start, the previous run's value
    ERROR cycle 6848 (8052.810 ns): second BIST run: BIST_RESULT = ffff0000, expected dfff2000

The sweeps fail at every offset in the same way, and a refused start shows the
previous values at once, before ERROR.BIST_REFUSED is set::

    ERROR cycle 5330 (6267.983 ns): stale: STATUS reads 00000005 2 ck_mc cycles after the BIST start, the previous run's value
    ERROR cycle 5319 (6255.656 ns): stale: BIST_RESULT reads ffff0000 4 ck_mc cycles after the BIST start, the previous run's value
    ERROR cycle 139 (163.329 ns): stale: STATUS showed the previous values 2 ck_mc cycles after a refused BIST start, and ERROR.BIST_REFUSED was still clear after it

With the ECO every run passes. The figures are the largest over the 15 runs of
the new tests.

.. list-table::
   :header-rows: 1

   * - figure
     - RTL with ECO 1
     - limit
   * - ``stale_bist_reads``
     - 0 in every run
     - 0
   * - ``bist_polls``
     - 1,223 to 7,582 a run, 66,559 in all
     -
   * - ``bist_wait_cycles`` (refused starts)
     - 58 to 61
     - 88
   * - ``bist_done_fall_cycles`` behind a configuration write
     - 21
     - 31
   * - ``bist_done_fall_cycles`` with no transfer under way
     - 7
     - 8
   * - status landings during a run
     - 5 to 8 ``hclk`` cycles apart
     - 12 (8 ``ck_mc`` + 8 ``hclk``)
   * - reset state read after the release of ``mc_rst_n``
     - 13 to 16 ``ck_mc`` cycles
     - 88 (the bench's own bound)
   * - run with three starts written into it
     - 5,131 cycles to ``bist_done``, as a run alone
     -

In ``bist_reset`` six of the eight starts met by ``hresetn`` had been launched
and ran, and after the release STATUS showed the new run and never the
previous run's state. The bench does not count how many reads of 0x00000010
came before it. The two that waited behind the RESV0 write were
dropped, and STATUS read the previous run's results after the release.

Changes to the bench outside the new tests
------------------------------------------

- The general expectation of a BIST start counted a start written during a
  ``ck_mc`` reset as a certain refusal. The interface drops it without an error,
  so the refusal is now certain only while the channel is up.
- The general STATUS checks of the bench expect BIST_DONE = 1 from about 130
  cycles after a run's end, and a refused start's held values would trip them.
  The new tests restart the settling time of those checks at each start they
  write, and count the start as a configuration transfer for the CFG_BUSY check.
  The 12 existing runs never read STATUS during a wait, and their logs are
  unchanged.

Not covered
-----------

- The end of the wait of an accepted start cannot be seen at the ports, because
  the held values are those of a run in progress. The 88-cycle bound is
  checked on refused starts only.
- The interface gives no bound for the wait after ``mc_rst_n``. The bench
  requires the reset state within 88 ``ck_mc`` cycles of the release.
- ERROR.BIST_REFUSED is checked at the next read of ERROR after the first read
  with the answer, 1 to 5 ``hclk`` cycles later, not in the cycle in which the
  wait ends.
- A second write while the first start is pending is judged only by the wait
  ending within 88 cycles of the first write, with the previous values and
  BIST_REFUSED. A bench at the ports cannot tell an ignored write from a taken one
  there.
- The acknowledge of the start's transfer is not visible. A second start counts
  as written after it once ERROR.BIST_REFUSED of the first has been read 1 and
  two more ``hclk`` cycles have passed. 2 of the 10 such starts of each run met
  the first start's wait still open.
- After ``hresetn`` the interface allows the ``ck_mc`` state of the first status
  transfer, so a launched start that reaches ``ck_mc`` late could show the
  previous run's done state after the release. The bench allows that order and
  counts it. It was not seen, and the bench has no case that forces it.
- The phase sweeps are placed from a landing seen by a read, so their offsets are
  one ``hclk`` cycle coarse. They cover 25 consecutive offsets, three times the
  longest round trip measured.
- The new tests ran on the RTL only, not on a netlist. They use the ports alone.
- No faulty copy of the ECO was simulated. Release 1.0 is the only bad design
  the tests were seen to fail on.

Bounds
------

The tests were written from the interface of commit adf9244, which gave 88
``ck_mc`` cycles for the wait and 31 (8 with no transfer under way) for the fall
of ``bist_done``. The design review of the change (item E4 of *Design review of
POTHOLE-MCS*) led the interface to state 90, 32 and 9 cycles from one count of
the handshake phases. The bench still checks the earlier, tighter figures, and
the patched RTL meets them (61, 21 and 7 at most).

Twelve runs
-----------

The sign-off allows twelve bench runs, and the release already has twelve. The
new tests therefore run after the two mbist runs: ``+then=NAME:SEED,...`` runs
them one after the other, each with its own seed and with both resets applied
at the minimum length before it, and the macro models take the fault of
``bist_rerun`` from a given time (``+sram_late_fault``) and end the release's
fault on macro 10 before the new tests start (``+sram_fault_until_ns``). Only
the orchestration changed. The mbist parts print the release's figures
(``mbist_cycles`` 5131, ``mbist_passed`` 16), and the combined runs print
``stale_bist_reads`` 0 with 14,683 and 13,438 judged reads, a longest refused
wait of 58 cycles and falls of ``bist_done`` of at most 7 and 21 cycles. On
release 1.0's RTL both combined runs fail (20 errors, stopped), and each new
test alone after mbist fails with 6 to 10 errors. The twelve runs took 20.2 s
together on a quiet machine and 38.1 s at a load of about 14, against the
sign-off's 40 s for all runs, so the margin is thin on a busy machine. The
fault times are absolute and fail the run loudly if the tests before them
change length.
