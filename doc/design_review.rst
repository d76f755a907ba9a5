Design review of POTHOLE-MCS
============================

The plan was reviewed once before any design work. The reviewers had no part in the plan and worked only from the requirements and the plan. Every finding was shown by a failing case worked through the plan, and the plan was then fixed. A second reading of the fixed plan found the cases A1 to A5.

The amendments changed the architecture, so the amended plan was reviewed three more times, each time by a reviewer who saw only the requirements and the plan as amended (rounds 2, 3 and 4, items R2, R3 and R4). Two more findings came from the work itself: M1 from the Murphi message model, and I1 while the header store was built.

The "covered by" column names the testbench runs (by their names in ``design.json``), the Murphi models, the floorplan check in CI, or says why a case is not covered. *Specification of POTHOLE-MCS* carries every fix.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 5 35 7 30 23

   * - item
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - Requests for subchannel 0 are taken in cycles 10 and 11, and the second one's header write in T3 (cycle 14) meets the slice read of the pick whose P0 was in cycle 12, so either that pick gets no header or the new entry is picked with its predecessor's header.
     - high
     - The slices read only once per pick and write in the other cycles. A write buffer holds the headers that meet a read and forwards them to the pick, and ``mesh_req_ready`` keeps it from overflowing.
     - picks (back-to-back requests to one subchannel while it picks, picks of headers still buffered), workload (``ingress_per_kcycle``, ``issue_per_kcycle``)
   * - 2
     - Class 1 of subchannel 0 is at its reservation with 10 owed, and a class-1 request every cycle is refused and pushed while an issue every two cycles pops a head and needs a refill read, which is 1.5 accesses a cycle on one single-port macro.
     - high
     - Entries of 16 bits (tag and stamp), two to a word, with write pairing. The demand falls to 0.75 accesses a cycle, and each list stays in one macro.
     - storm (refusals into one list in every cycle while that class issues, ``grant_latency``)
   * - 3
     - The class-2 list of subchannel 0 is empty and request A is refused in the cycle in which a class-2 slot frees, so in the next cycle the arbiter sees owed = 1 and pops a head that A has not yet reached.
     - high
     - Eligibility uses head-valid flops at the centre, which the refusal writes in the same edge that raises owed.
     - admit_pipeline, same_cycle (a refusal into an empty list around the cycle in which its slot frees)
   * - 4
     - At depth 64 every class is at occ = 16 = RESV, software moves 8 slots from class 0 to class 1, and class 1 (3 owed) is granted with no free entry, so the free count wraps and a resend overwrites a live entry.
     - high
     - A grant needs a free entry and takes the last one ahead of a new request (as amended by A1). Reservations may add up to more than the depth, because the free count governs.
     - reservations (eight slots moved from class 0 to class 1 with no entry free), same_cycle (the last free entry), admit_pipeline
   * - 5
     - Request A is granted, then a ``ck_mc`` reset alone clears the counts, so A's resend finds held = 0 and is refused without a log entry, or a stale token takes the slot held for A.
     - high
     - A 256-bit granted-tag vector. A token without its record is judged as a new request and sets ERROR.STALE_TOKEN. A ``ck_mc`` reset is a channel reset, and the crosspoint must drop the channel's tags with it.
     - tokens (stale token, stale token while another requester holds a grant, duplicate resend, channel reset with grants outstanding), resets, mesh_messages
   * - 6
     - Row hits H1, H2 and H3 go to one bank of bank group 0 while other bank groups have ready entries, and ``seqN_bank_ready`` shows H1's command only about five cycles after its pick, so all three are picked and tCCD_L spaces their commands five cycles apart.
     - medium
     - The picker holds the bank group of each pick out of the keys until ``seqN_bank_ready`` shows the command.
     - picks (row hits to one bank group with ready entries elsewhere, ``rowhit_issue_per_kcycle``), and the bench's sequencer model enforces tCCD_L and tCCD_S in every run
   * - 7
     - 20 entries are queued and 4 owed when ``bist_mode`` rises, and the collars take the macros at once, so P3 reads BIST data and a wrong command goes out, or the queue never drains and BIST never starts.
     - medium
     - The collars take the macros only from an accepted BIST start until done. A start is accepted only with ``bist_mode`` = 1 and the block idle, and STATUS.IDLE is readable.
     - mbist (``bist_mode`` raised with entries queued, refusals owed and a token held, a start refused, then a full run)
   * - 8
     - With one grant channel for both subchannels, both issuing every two cycles fill it, and a reservation raised over AHB releases 16 tokens that never drain, so every later grant is more than 5 cycles late.
     - medium
     - One grant channel per subchannel. Grants for command-freed slots keep their cycles, and released tokens use the cycles left over.
     - workload (class 3 reservation raised in the measured window, ``grant_latency``)
   * - 9
     - The 256x32 has its pins on its 42 um long edge, and the drawn floorplan stacked the 24 um header column under a 42 um macro, which does not fit the core height, and left the pin channels, halos and scan-swapped cells out of the core size.
     - medium
     - Pin edges taken from the macro views, the header column in its own x slot, the core sized from the scan-swapped area, cell density budgeted against the free area, and pin channels as soft blockages.
     - floorplan check (utilization, flush edges, header columns with no retry list above, pin channels, halos, pin sides, macro orientation), run p01
   * - 10
     - AHB-Lite releases ``hresetn`` in step with ``hclk`` and the master may start a transfer in the next cycle, which a slave that synchronizes the reset misses.
     - medium
     - ``hresetn`` is used directly as the synchronous reset of the ``hclk`` domain.
     - resets (an AHB write and read in the first cycle after ``hresetn`` rises)

Second reading
--------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 7 30 23

   * - item
     - failing case
     - severity
     - fix
     - covered by
   * - A1
     - The plan let the grant win the last free entry but also asked for an entry still free after this cycle's admission, so when a grant and a new request both need the last entry no order of evaluation meets both rules.
     - high
     - The grant is decided first from registered state, with at most one grant per subchannel. Admission then sees the free count minus this cycle's grant.
     - same_cycle (the last free entry), reservations (slots freed one at a time against the grant that takes the last entry), admit_pipeline
   * - A2
     - Ready is registered and three headers are already in T1 to T3, so a burst into one subchannel during picks delivers up to four headers after a two-header buffer has filled.
     - high
     - A registered ready that is high only while buffered plus on-the-way headers are at most 3 for both subchannels. The buffer was first made four places, then cut to two (R3-F6).
     - picks (back-to-back requests to one subchannel while it picks, also with the port stalling), workload (ready checked high under alternating traffic). The bench sees the buffer limit only through ready.
   * - A3
     - A 6-bit age saturates at 63, which the oldest entries of a backlogged queue of 64 always reach, so urgency overrides row hits at nearly every pick and the saturated entries tie to the lowest index instead of the oldest.
     - medium
     - A 7-bit age, urgent only at 127, and the key order ready, class rank, urgent, row hit, age, then the lower index.
     - not covered: the bench checks class rank and the bank-group spacing, not the order within a class (urgency, row hit, age)
   * - A4
     - The plan did not define ``seqN_bank_ready`` for a closed bank, and a sequencer that shows a closed bank as not ready never gets a command for it, so after reset, with every bank closed, nothing issues.
     - high
     - ``seqN_bank_ready[b]`` = 1 means that bank b can take a column command now, whatever its row state. The integration notes state this as a requirement on the sequencer.
     - picks (every bank closed, no activate sent ahead), and the bench's sequencer model starts every run with every bank closed
   * - A5
     - The plan did not say whether requests to one address keep their order, and class rank, urgency and row hits reorder accepted requests, so a read can overtake an earlier write to the same address.
     - medium
     - The block gives no order between requests to one address. The crosspoint must hold back a conflicting request until the earlier one has completed.
     - not covered: the block gives no order to check, and the rule is a requirement on the crosspoint

Round 2
-------

.. list-table::
   :header-rows: 1
   :widths: 5 35 7 30 23

   * - item
     - failing case
     - severity
     - fix
     - covered by
   * - R2-F1
     - With the grant decided first from registered state, the planned stages put the grant for a slot freed by a command taken in cycle F on ``mesh_gntN`` in F+6, one over the limit.
     - high
     - The slot-free path is fixed at F+1 command-out register, F+2 centre register and counts written, F+3 grant decided, F+4 on the port.
     - workload (``grant_latency`` 4), same_cycle (the third of three refusals granted within 5 cycles of two freed slots), storm
   * - R2-F2
     - The four-header buffers, the 7-bit age, the rank counters, the registered ready bits and the head wait counters bring the flop budget to 9,648, over the chain room of 9,600.
     - high
     - Each write-buffer place keeps only the 46 header bits that the slices store plus index and valid (53 bits).
     - layout check and scan shift simulation (16 chains of 571 to 573 flops in run f16 at the RTL freeze, limit 600)
   * - R2-F3
     - Once the class's aged value and the 7-bit age enter the key it is wider than stated, and with ready formed inside P0 the stage does not close in the 950 ps budget.
     - high
     - A 12-bit key with the class rank as a registered 2-bit ordinal, the ready bits registered a cycle ahead, and the pick in P2 and its bank group masked after that register.
     - sign-off timing of the routed layout, whole run w03 on run f16 (commit e4b4c77): setup is met in every mode at SS with extracted parasitics and OCV, worst +73 ps
   * - R2-F4
     - With ready registered a cycle ahead, the pick just made is not yet in the ready bits, so the next P0 can take the same bank group, and an entry written in T3 is not a candidate until T5.
     - medium
     - The pick in P2 and its bank group are masked after the ready register, and a T3 write loads its entry's ready bit from the write data.
     - picks (row hits to one bank group), workload (``admit_latency`` 3)
   * - R2-F5
     - With PRIO 15 for class 0 and 0 for class 3, class 3's aged term stops at 15 and ties go to the lower class, so class 3 never wins while class 0 has ready entries.
     - medium
     - The aged terms reach 16. Round 3 replaced this by the capped classes (R3-F1).
     - picks (class rank under several PRIO words), storm (aged priority above 16 in the grant)
   * - R2-F6
     - The 8-bit stamp advances every 16 cycles and wraps every 4,096, so a head that has waited longer appears young and loses to later arrivals.
     - medium
     - Each list keeps a saturating wait counter for its head, loaded at each change of head.
     - storm (grants checked against the bench's model of the counters, over waits of about 30 ticks). A wait past the wrap is not run.
   * - R2-F7
     - A reset of one domain in the middle of a configuration transfer clears the data hold register while the other side is capturing it, so a torn word lands.
     - medium
     - The hold registers are not reset and load only while request and acknowledge are both low.
     - reset_sweep (minimum-length resets of each domain and both in each cycle of a configuration transfer)
   * - R2-F8
     - A header refused at T1 stays in the count of headers on their way to the write buffer, so after a few refusals ``mesh_req_ready`` stays low until a channel reset.
     - low
     - A header leaves the count when it is refused at T1, and the ``ck_mc`` reset clears the count.
     - storm, same_cycle and tokens, whose traffic after many refusals would stall
   * - R2-F9
     - A buffered header of entry i is written to the slices after entry i has been picked, freed and allocated again, so the new request's header is overwritten by the old one.
     - low
     - The buffer drains in order, a forwarded header is dropped, and a freed entry therefore has no buffered header left (asserted in the header store).
     - picks (back-to-back requests to one subchannel while it picks, also with the port stalling, each command checked against its header)

Model checking
--------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 7 30 23

   * - item
     - failing case
     - severity
     - fix
     - covered by
   * - M1
     - A stale token held at the port across a ``ck_mc`` reset is refused and logged, and a reused tag is logged beside it, so the arbiter grants the tag twice while its record is set and one held slot leaks until the next channel reset.
     - high
     - First a per-head flag that kept a head with a recorded tag from being granted. Round 3 replaced it by the owed vector (R3-F4).
     - tokens (a reset with a resend held at the port and its tag reused, a duplicate copy of a waiting tag, a tag reused after a reset with tags owed), mesh_messages

Round 3
-------

.. list-table::
   :header-rows: 1
   :widths: 5 35 7 30 23

   * - item
     - failing case
     - severity
     - fix
     - covered by
   * - R3-F1
     - With PRIO 15, 15 and 0 for classes 0, 1 and 2, classes 0 and 1 lose picks to each other and reach 31, while class 2 stops at 16 and never wins.
     - high
     - Capped classes (aged term at 16) rank above all others in round-robin order from a pointer per picker, and the grant arbiter does the same with the list heads.
     - picks (class rank under several PRIO words), storm (capped lists in round-robin order, a higher PRIO never taking a capped list's turn)
   * - R3-F2
     - A reservation of 0 lets a class never be granted, so its refused requesters keep their tags until the crosspoint runs out of tags and the channel stops.
     - medium
     - RESV fields take 1 to 127, and a write of 0 is stored as 1.
     - storm (a reservation written as 0 holds one entry)
   * - R3-F3
     - A saturated wait is passed on to each following head, so a list that once waited long keeps the top aged priority for good.
     - medium
     - The capped order of R3-F1, and whether a list is capped was later taken from a separate counter (R4-F2).
     - storm (capped lists in round-robin order)
   * - R3-F4
     - A granted tag is never resent, and a copy of it waits at a list head whose flag keeps it from being granted, so that class's list is blocked until the next channel reset.
     - high
     - A 256-bit owed vector. A refused request is logged only if its tag is neither owed nor on record, and otherwise is answered with a retry, not logged, and sets ERROR.STALE_TOKEN. The per-head flag is removed.
     - tokens (a copy of a waiting tag refused without a log entry and the waiting one granted exactly once), storm (a list filled with every tag once)
   * - R3-F5
     - The per-head flag misses two heads with one tag granted in the same cycle by both subchannels, and a resend that clears the record in the cycle the flag loads.
     - medium
     - The owed vector of R3-F4.
     - tokens
   * - R3-F6
     - Under the ready rule at most two headers are ever buffered, so two of the four places never fill while the owed vector needs 256 flops of chain room.
     - medium
     - The write buffer is cut to two places (212 flops), which pays for the owed vector.
     - picks (back-to-back requests to one subchannel while it picks, also with the port stalling). The bench sees the buffer limit only through ready.
   * - R3-F7
     - A ``ck_mc`` reset in the first phase of a status transfer drops the request, and the ``ck_mc`` side loads its hold register again while ``hclk``, which sees the reset two edges late, still captures it, so a torn status word is read.
     - low
     - A hold register loads only while its request and acknowledge are low and neither reset is active.
     - reset_sweep

Round 4
-------

.. list-table::
   :header-rows: 1
   :widths: 5 35 7 30 23

   * - item
     - failing case
     - severity
     - fix
     - covered by
   * - R4-F1
     - The owed vector has no reset, so after a ``ck_mc`` reset every tag that was owed is refused without a log entry and is never granted.
     - high
     - The owed vector is reset with the list pointers, head-valid bits and owed counts.
     - tokens (refusals owed at a channel reset, and their tags used again and refused after it)
   * - R4-F2
     - A new head inherits a saturated wait of 255, so under the capped rule its list stays capped for as long as heads follow one another.
     - medium
     - Whether a list is capped comes from a head-time counter that restarts at every change of head. The wait counter keeps the inherited 255 for the aged priority.
     - storm and random (every grant choice is checked against the bench's model of the wait and head-time counters)
   * - R4-F3
     - The picker's rank is registered a cycle ahead and does not see the last pick's starve clear and pointer move, so a capped class is served within two picks per turn, not one.
     - low
     - None. The bound of two picks per turn is written into the specification.
     - picks (class rank under several PRIO words)
   * - R4-F4
     - The planned bypass of this cycle's push, pop and record changes into the push decision runs through the grant choice and back, which is a combinational loop.
     - low
     - The push decision reads the registered vectors only, and no bypass is built.
     - not covered by a test of its own, since no bypass is left to test. tokens and same_cycle run refusals against pops and records in the same cycle.

The fourth round also worked through the slot-free timeline, the reservation floor, the owed vector, the two-place write buffer (1,000 headers per 1,000 cycles under alternating traffic, 502 for a burst into one subchannel that picks) and the crossing hold rule in every phase of a transfer, and found them to hold.

Implementation
--------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 7 30 23

   * - item
     - failing case
     - severity
     - fix
     - covered by
   * - I1
     - While the sequencer stalls the command port, the header store read the slices again in every P2 cycle of the waiting pick, so reads fell in consecutive cycles and four headers could pile into the two-place write buffer.
     - high
     - The slices are read once per pick, in its first P2 cycle, and the header is kept in a 46-bit hold register. The two places then hold by an exhaustive search of the ready rule.
     - picks (back-to-back requests to one subchannel while it picks, with the port stalling)

Scan order
----------

The chains are ordered again along the ``ck_mc`` tree after it is built (run h01). That changes the plan's section "Scan and flop budget", so the amended plan was reviewed once more by a reviewer who saw only the requirements and the plan (items S1 to S4).

.. list-table::
   :header-rows: 1
   :widths: 5 35 7 30 23

   * - item
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - The west end holds about 250 to 300 ``hclk`` flops. If the reorder walked a whole chain along the ``ck_mc`` tree, an ``hclk`` flop could land between two ``ck_mc`` flops and add two crossings with no lockup latch.
     - medium
     - The reorder changes the order only inside each segment between a chain end and a lockup latch, and a segment holds one clock. The plan says so.
     - ``make check-layout`` on the final DEF (a clock change without a lockup latch fails it), in ``make signoff``
   * - S2
     - Equivalence and the chain checks of CI run on the placed design, before the tree, so they never see the new order, and equivalence holds ``scan_en`` at 0.
     - medium
     - The chain checks and the shift simulation also run on the final layout, with the chain description written from it. The plan says so.
     - ``make check-layout`` and ``make scan-shift`` with the final database, in ``make signoff``
   * - S3
     - In shift both clocks run at 10 ns from the tester, but the crossing exceptions between ``ck_mc`` and ``hclk`` hold in every mode, so no timing check sees the hops through the two lockup latches.
     - medium
     - Older than the reorder. The constraints are not changed. A check of our own times those hops in shift without the crossing exceptions.
     - ``make check-lockup-hops`` (run s02), in ``make signoff``
   * - S4
     - A stitch by location could split a synchronizer pair across chains or put a first stage last before a latch, and the reorder could then not keep the first stage straight before its second.
     - low
     - The stitch already keeps each pair in one chain, first stage then second, and the reorder moves the pair as one. The plan says so.
     - ``make check-layout`` (first-stage order) on the placed and the final DEF

BIST status after a start (ECO 1)
---------------------------------

Firmware asked to poll STATUS.BIST_DONE alone, so STATUS and BIST_RESULT now read as a run in progress from the write of BIST_START until a status taken after the start has landed. The change touches the crossing and both resets, so the amended specification and interface were reviewed before the RTL patch by a reviewer who saw only the requirements and those two documents (items E1 to E5). The reviewer worked the write in each phase of the configuration and status handshakes, a start during a run, a refused start, second starts in each phase, a configuration write beside the start, and each reset alone at each point of the wait. Those cases passed except as listed, and each is a test of the ECO's bench. The tests run after the two mbist runs of ``design.json`` (run b01).

.. list-table::
   :header-rows: 1
   :widths: 5 35 7 30 23

   * - item
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - The specification called every port registered but two, which makes ``ahb_hrdata`` a flop. A read straight after the start's write would then load the unheld copy in the write's data phase and return the old BIST_DONE = 1.
     - high as read
     - Not a fault of the design: ``ahb_hrdata`` is the read multiplexer of registered values in the read's own data phase, which is the cycle after the write's, when the hold is already on. The specification and the interface now say so.
     - ``bist_rerun`` (poll from the read straight after the write, back-to-back reads), ``bist_phase``
   * - E2
     - A refused start ends its wait with the previous values, so a poll of BIST_DONE alone can take an old DONE = 1 as the new run's, or wait for ever if no results are kept. A start written just after ``bist_mode`` rises can be refused, since the mode passes a synchronizer.
     - medium
     - The refusal keeps the previous values, as firmware asked. The interface now says that polling BIST_DONE alone serves an accepted start, that software reads ERROR.BIST_REFUSED when the poll ends and gives the poll a time-out of 12,100 ``ck_mc`` cycles, and that ``bist_mode`` is set at least 4 ``ck_mc`` cycles before the write.
     - ``bist_cases`` (refused starts: previous values and ERROR.BIST_REFUSED = 1 at the end of the wait)
   * - E3
     - A start written in the first ``hclk`` cycles after ``mc_rst_n`` rises, while the crossing is still in reset, is dropped without an error, and the wait ends with the reset state, in which BIST_DONE stays 0.
     - medium
     - The interface states the window: after a ``ck_mc`` reset the start is written once STATUS.CFG_BUSY reads 0, and an earlier start may be dropped. No stale value is read in that case.
     - ``bist_reset`` (starts written during the reset: held, then the reset state)
   * - E4
     - The bounds mixed two ways of counting the handshake phases: ``bist_done`` 31 cycles had no margin, "at most 8" was 8.1, and "about 50" was no bound (64.6).
     - low
     - The specification derives each bound with one count, and the interface states 32 and 9 cycles for ``bist_done``, 90 and 65 for the wait.
     - every new test checks the wait of a refused start against 88 and the fall of ``bist_done`` against 31, the earlier and tighter figures (``bist_wait_cycles`` and ``bist_done_fall_cycles``)
   * - E5
     - Two rows of the interface contradicted the hold: STATUS reads 0x00000010 after ``hresetn`` until the first transfers, and a start written during a run "is ignored".
     - low
     - The hold wins over the reset values of STATUS, and the register table says that a start taken in ``hclk`` is ignored in ``ck_mc`` during a run while its wait ends with the run's state.
     - ``bist_reset`` (a start after ``hresetn``), ``bist_cases`` (a start during a run)

Speed grades
------------

The DDR5-8000 grade runs ``ck_mc`` at 1,000 MHz on the same layout as the DDR5-6800 grade. Its section of the specification (*Speed grades*) was reviewed before the constraints and the layout changed, by a reviewer who saw only the requirements, the specification and the two grades' locked limits (items G1 to G6). The reviewer worked each path class's budget against the period, the ports after the neighbours' shares, the IR drop at the scaled power, the latencies, every crossing bound at the new clock ratio, hold at FF and the scan shift. The stage budget, the port budgets, the IR drop (86.2 mW by scaling against 86.3 mW measured, 2.89% against 2.87%), the latencies and rates, the BIST bounds of 35, 9, 100 and 75 cycles, the poll time-out, the configuration landing, the reset minimum, the ``bist_mode`` set-up, the SLVT share, hold and the scan shift passed as the specification gives them.

.. list-table::
   :header-rows: 1
   :widths: 5 35 7 30 23

   * - item
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - The age of the status read over AHB was bounded by one handshake round trip (22 and 25 cycles), but two captures can be 8 ``ck_mc`` + 8 ``hclk`` cycles apart, and the copy was taken one crossing before it lands: 9 ``ck_mc`` + 11 ``hclk`` cycles, 32.4 at the DDR5-6800 grade and 36.5 at the DDR5-8000 grade.
     - medium
     - The specification derives the age from that count, and the interface states 33 and 37 cycles. The 22 cycles of the crossing unit's bench are a measurement, not the bound.
     - the bench holds every read of STATUS and the counters to 33 cycles at 1,176.5 ps and 37 at 1,000 ps, and the BIST fields after the rise of ``bist_done`` to the same (every run at both grades); a status copy six ``hclk`` cycles late fails it at both (``make bench-faults``, run b03)
   * - G2
     - The locked bench checks the BIST wait against 88 cycles and the fall of ``bist_done`` against 31, from the DDR5-6800 grade's counts. At 1,000 ps the counts allow 98.0 and 33.0, so a correct design can fail the bench in the worst alignment, and the DDR5-8000 grade's own figures are checked by no run.
     - medium
     - The specification says so. Per-grade figures need a new bench once the lock is lifted. A failure of these checks at 1,000 ps is listed as pending with its reason.
     - the bench takes each bound from its phase count at the run's periods: 31, 8 and 88 cycles at 1,176.5 ps, 33, 8 and 98 at 1,000 ps (``mbist`` runs at both grades); late starts and late ends of the wait fail them at both (``make bench-faults``, run b03)
   * - G3
     - The wait with no transfer under way counts 64.6 cycles at the DDR5-6800 grade and is stated as 65, which leaves 0.4 of a cycle, not the one cycle of alignment that the specification claimed for every bound.
     - low
     - The specification gives each bound's margin (2.0, 1.9, 2.5 and 0.4 cycles). The stated 65 stands, since it is the interface of releases 1.0 and 1.1.
     - the bench checks the wait with no transfer under way against 65 cycles at 1,176.5 ps and 73 at 1,000 ps (``bist_cases``); ten ``hclk`` cycles more fail it at both (run b03)
   * - G4
     - The 805 ps of logic and wire leave out the clock skew and the OCV on the clock paths that launch and capture do not share, where the DDR5-6800 grade designed to 950 of its 972 ps.
     - low
     - The specification sets a design target of 780 ps.
     - the sign-off's setup slack at both grades on the final layout
   * - G5
     - Figures elsewhere in the specification assumed 850 MHz: the DRAM clock and peak data rate, the round trip in ns and cycles, the reset table, the status after ``hresetn``, tCCD_L in cycles and the bank group's repeat, and the macro currents of the power grid; and *Speed grades* counted the bank-group hold among the counts set by ``ck_mc`` alone.
     - low
     - Each figure is given for both grades. A bank group repeats every 12 cycles at the DDR5-8000 grade against 11, and six of eight groups still carry the peak.
     - the picks run at both grades (``rowhit_issue_per_kcycle`` 500, run g03); the rest are documents only
   * - G6
     - The constraints fell back to the DDR5-8000 grade when ``SPEED_GRADE`` was not set, so a DDR5-6800 run that forgot it would time the wrong grade without a message.
     - low
     - The constraints stop with an error unless ``SPEED_GRADE`` is 6800 or 8000. The top Makefile sets 8000 for synthesis, the layout and the project's checks, and each sign-off mode sets its own.
     - ``make check-grade-constraints`` (no grade and a wrong grade must both stop the constraints)

Bench at both speed grades
--------------------------

The bench was changed so that it judges each grade from the period it runs at: the age bursts of the storm run set every word bit of the retry lists by construction, and the BIST bounds and the status age come from the specification's phase counts at the run's periods (run record b02). A reviewer who saw only the requirements, the specification, the interface and the bench's diff against release 1.1's looked for a check that the change weakened and for a grade whose figure no run judges. The phase counts, the rounding at both periods (the measured period of 1,176 ps included), the edge counting, the classification of starts with no transfer under way, the status age of the BIST fields, the window of STATUS.CFG_BUSY, the order of the branches, the choice between the two fall bounds, the start rule of the age bursts over all its 128 start choices, the grant order it leaves to be judged, the longer wait before each round (the storm run with seed 4 takes 65,683 of its 120,000 cycles at 1,000 ps, run b02), the renamed settle times and the poll limits passed.

.. list-table::
   :header-rows: 1
   :widths: 5 35 7 30 23

   * - item
     - failing case
     - severity
     - fix
     - covered by
   * - B1
     - The hold of STATUS after the release of ``mc_rst_n`` was judged against the derived wait bound, 98 cycles at 1,000 ps, where release 1.1's bench allowed 88. The specification's count of 28 ``ck_mc`` + 28 ``hclk`` starts at a BIST_START write, not at a reset, so no count backs the looser figure.
     - low
     - The bench keeps 88 cycles for this hold at both grades.
     - the second ``mbist`` run (``bist_reset``): at most 16 and 19 cycles measured at the two grades (run b06)
   * - B2
     - The bounds with no configuration transfer under way are judged only on starts that the bench finds quiet (64 cycles since the last configuration write, start or reset). A change of timing could leave a bound with no sample, and no run would fail.
     - low
     - Each BIST test names the bounds it is written to judge, and fails if one of them judged no sample.
     - both ``mbist`` runs at both grades; with the quiet rule patched to find no start quiet, ``bist_cases`` fails at both (``make bench-faults``, run b06)
   * - B3
     - The windows of STATUS.IDLE, ACCEPT_COUNT and RETRY_COUNT are now 35 and 39 cycles, where the interface promised only 64 cycles for every status copy. A design that met the interface's text could fail the bench. The two cycles above the bound rest on the bench model's lag behind the block, and the messages gave only the bound.
     - low
     - The interface states the age of 9 ``ck_mc`` + 11 ``hclk`` cycles that *Specification of POTHOLE-MCS* derives for every status copy (33 and 37 cycles), and keeps 64 cycles for the events in ERROR. The messages give the window.
     - every run at both grades (the windows); a status copy six ``hclk`` cycles late fails at both (run b03)

Power recovery
--------------

Release 2.1 keeps release 2.0's function and lowers its power with clock gates on the macros, the open-row tables, the retry lists and the configuration crossing, and strengthens the grid over the two header columns (*Specification of POTHOLE-MCS*, Power recovery). The plan of the change was reviewed by a reviewer who had no part in it and saw only the requirements and the plan, and it carried that reviewer's fixes (P1 to P5). The specification's section was then reviewed before the RTL changed, by a second reviewer who saw only the requirements, the specification and the change (P6 to P10). That reviewer worked the push, pop, refill, wait counter and BIST input of a gated list, the write into the head at the T1 edge, the pointer compare, both resets alone and together, the change from func to mbist and back, shift and capture, hold at the gate enables, the slew at the macro pins, the read data of a stopped macro, the crossing's copies under each reset and the power arithmetic, and found them to hold except as listed.

.. list-table::
   :header-rows: 1
   :widths: 5 35 7 30 23

   * - item
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - Class 0 of subchannel 0 holds three refused requests in its head flops when ``mc_rst_n`` alone pulses for its minimum length. Nothing loads the list, so a gate on its enable alone stays shut and the head-valid flops keep 1 while the counts in ``mcs_admit`` reset to 0. The arbiter then grants a tag that the crosspoint has dropped, ``held`` never returns to 0 and every BIST start is refused.
     - high
     - A gate is open while its domain's reset is asserted.
     - the directed reset checks of the gated units (``make gate-reset``): a list holding head, pair and macro entries, open banks and loaded copies come out of a one-edge or minimum reset cleared, and every gate passes each edge while its reset is asserted; with a reset term taken out of a gate's enable they fail (``make gate-reset-fault``). Without its reset term the list gate still resets the list's outputs, because a list that holds anything keeps its gate open, so only the check at the gate's output sees that fault
   * - P2
     - The list heads load in the cycle in which owed rises and pop in the grant cycle, both decided in the single-cycle admission loop. Behind a gate the enable meets the gate's setup at its own clock pin, ahead of the flops by the gate's delay (60 to 170 ps at SS), so the loop, which missed by 71 ps on layout h01b at 1,000 ps, would lose 55 to 200 ps more.
     - high
     - Enables out of the admission loop or the pickers stay mux enables. A bank or macro whose enable cannot be timed stays ungated.
     - the report of each gate's enable slack at both grades (``make timing-classes``, class gate enables) and the sign-off's setup at SS
   * - P3
     - The macro clock pin is 25 fF. ICGx1 at SS drives it in about 185 ps with about 355 ps of slew, over the library's 320 ps and the project's clock slew limit, on all 16 macros.
     - medium
     - The tree buffers the gate's output to the slew limit and balances at the macro clock pins. The enable is timed at the gate.
     - the project's clock slew check at every pin of the tree (``make check-clocks``) and hold at the macro pins at FF in the sign-off
   * - P4
     - The bound for the power outside the macros was written beside release 2.0's figures (19.25 and 16.43 mW), which a release with no reduction meets if read as the bound.
     - medium
     - The targets table gives the bounds themselves (17.3 and 14.8 mW) and release 2.0's figures apart.
     - the release's targets table against the sign-off's figures
   * - P5
     - The worst drop of release 2.0 at the DDR5-8000 grade is 20.1 mV at a header slice, and the header slices are read or written in every cycle, so gating the macro clocks leaves that node where it is and the 18.9 mV target unmet.
     - medium
     - The straps and vias that feed the two header columns are strengthened, with M8, M9 and the supply pins kept.
     - the sign-off's IR figure on each rail and the drop at each macro (``make power-report``)
   * - P6
     - The section said that an open gate during a reset loads a register without a reset value with whatever its input holds. For the crossing's data hold registers that breaks the hold rule: with ``hresetn`` alone acting one ``hclk`` edge after a launch of word A, the held register would load the new word B while ``ck_mc`` can still capture, so a start that was never launched could run, or a torn RESV word could land.
     - high
     - Each register keeps its release 2.0 load condition behind the gate, so the hold registers load only at their launch and never during a reset. The specification says so.
     - the directed reset checks (``make gate-reset``): the held and snapshot words do not change from a launch to its acknowledge through either reset
   * - P7
     - The argument that a shut list's wait counter is 0 rested on no stated rule. Had the counter kept a value when the list emptied, the next refusal would start from a different wait than release 2.0's and the grant order could change.
     - medium
     - The specification states that the counter is cleared in the edge at which the head empties and counts only while the head is valid.
     - the proof that the gated list equals the list clocked in every cycle, at its outputs and macro pins from reset (``make gate-proofs``), which fails without the request term or the broadcast term of the enable (``make gate-proofs-fault``)
   * - P8
     - "Every register of the list" did not match the 153 flops counted in the list, and the BIST collar cannot go behind the list gate: the last compare of a March element comes one edge after the broadcast has settled, when the gate would be shut.
     - medium
     - The specification names the list's 149 registers behind the gate and keeps the collar's four flops on the clock.
     - both ``mbist`` runs of the bench on the RTL and both netlists, and the gate proof
   * - P9
     - A macro gate placed beside its clock pin lies in the pin channel, which the floorplan keeps for buffers.
     - low
     - The gated macros stay on the tree, so the placer and the tree builder place the gate and its buffer like the other clock cells; the hand placement at the pin is gone.
     - the floorplan and layout checks on the final layout (``make check-layout``) and the clock report (``make check-clocks``)
   * - P10
     - The macro gates' enables were put in the class of the macro reads, whose slack does not cover a path into a gate. The power bounds were rounded (58.9 mW is 19.97% below 73.60 mW, 14.8 mW is 9.9% below 16.43 mW), the drop bound at the DDR5-6800 grade had no derivation, one reference pointed to a section that did not describe the macro clocks, and the head was given as four entries in two places where it has five.
     - low
     - The enables have a budget class of their own. The targets show the exact shares beside the stated bounds. The DDR5-6800 bound is release 2.0's figure. The text is corrected.
     - the release's targets table and the class report

Release 2.2 repairs
-------------------

Release 2.2 repairs two defects of release 2.1 found at its ports: a BIST start written in the first ``hclk`` cycle after ``hresetn`` alone was dropped and its wait ended with the previous run's results, and ``bist_mode`` reached the ``mesh_req_ready`` register without a synchronizer (*Specification of POTHOLE-MCS*, Modes and Resets). A reviewer who had no part in the change and saw only the requirements, the specification, the interface and the change as a diff worked starts in each cycle around ``hresetn`` alone and ``mc_rst_n`` alone, the link timing after ``hresetn``, the state kept on the ``ck_mc`` side after ``mc_rst_n`` alone, the order of the port closing against the start acceptance, and the stated delay of ready. ``hresetn`` alone, ``mc_rst_n`` alone and the ``ck_mc`` side held except as listed. The reviewer did not read the RTL outside the diff or the timing of the new path into the ready register.

.. list-table::
   :header-rows: 1
   :widths: 5 35 7 30 23

   * - item
     - failing case
     - severity
     - fix
     - covered by
   * - H1
     - The port now closes one cycle after the start acceptance can see ``bist_mode`` = 1. A header taken in the cycle before it closes is not yet counted by the idle signal when the start is judged, so outside the entry order a start could be accepted with that header in the pipeline. The specification said the entry order kept this away "as it did" before, without the count.
     - medium
     - The specification gives the window (three cycles, one in release 2.1, whose acceptance read the same idle signal) and states that the entry order, which drains the traffic before the pin is set, is what excludes it. The RTL keeps one synchronizer for both loads.
     - repaired in release 2.3 (Release 2.3 repair)
   * - H2
     - After ``mc_rst_n`` alone, a start written after the ``hclk`` side has seen the release, while STATUS.CFG_BUSY still reads 1, travels after the reload and runs, where the interface said such a start is dropped. Release 2.1 behaves the same.
     - high (document)
     - The interface says that such a start is either dropped or carried with the reload and judged as usual.
     - a change of the text only; no bench run writes a start in that window
   * - H3
     - The delay of ready was stated as the fourth edge for a change in the setup and hold window of the first, which can also give the third, and "low while ``bist_mode`` = 1" left out the cycles before the synchronizer passes the pin.
     - low
     - The interface gives the third edge, or the third or fourth in that window, says that ready follows the old value until then, and that a header can still be taken at that edge.
     - the bench's test ``bist_hreset`` in the first ``mbist`` run: ``bist_mode`` changed both ways at seven phases of ``ck_mc``, and the ready rule of every cycle (run b07)
   * - H4
     - "Only a ``ck_mc`` reset drops a start" left out ``hresetn``, which drops a pending start too.
     - low
     - The specification and the RTL comment name both.
     - the second ``mbist`` run (``bist_reset``, ``hresetn`` with a start pending)
   * - H5
     - After ``hresetn`` STATUS can read 0x11 between the first status and configuration transfers and 0x12 with a start written then, and the order of the two transfers rests on the two settle edges and the clock ratio, not on a handshake.
     - low
     - The interface gives 0x12. The order is not derived in the specification and is listed as open in the README.
     - not derived; ``bist_hreset`` reads STATUS after each release and judges every read against the hold of the BIST fields
   * - H6
     - With ``hresetn`` held past the release of ``mc_rst_n``, the new interface row for a start written after ``hresetn`` is wrong, because the ``ck_mc`` reset still seen in ``hclk`` drops that start.
     - low
     - The row says so.
     - not run: no bench run overlaps the two resets in this order with a start written at the release
   * - H7
     - The change carried no test for either defect.
     - low
     - The bench gains a BIST start in the first ``hclk`` cycle after ``hresetn`` alone with ``bist_mode`` 1 and 0, and a check of the delay of ready in both directions. ``make pin-sync`` checks that the pin reaches only its synchronizer in the elaborated RTL.
     - ``bist_hreset``, which fails on release 2.1's RTL and passes on release 2.2's at both grades (run b07); ``make pin-sync`` and its fault case (run c01)

Release 2.3 repair
------------------

Release 2.3 repairs one defect of release 2.2 (item H1 above): a BIST start judged in the three cycles after a header was taken at the mesh port's last open edge was accepted, because the idle signal of the acceptance showed that header only three edges after its take, and the run then overwrote the header slices under that request. The start is now judged only with ready already low, and the count reads ``pipe_busy`` and ``fe_idle`` beside the registered idle; the run's ``busy`` also holds ready low (*Specification of POTHOLE-MCS*, Memory BIST). A reviewer who had no part in the change and saw only the requirements, the specification, the interface, the change as a diff and the changed RTL units worked a header taken at each edge from four before to one after the judged cycle, with ``bist_mode`` rising at each phase, for accepted and refused headers, a resend with a token and both subchannels; grants, resends, the write buffers, ``bist_mode`` falling during a run, a start as a run ends and a ``ck_mc`` reset; and a start that keeps the entry order at both grades. No case broke a rule in the allowed use. The reviewer did not read the configuration crossing, the retry lists, the header store, the collars or the free lists, and ran nothing.

.. list-table::
   :header-rows: 1
   :widths: 5 35 7 30 23

   * - item
     - failing case
     - severity
     - fix
     - covered by
   * - J1
     - The interface said that a late header keeps the block busy until it is refused or its command has left. A header refused and logged leaves an owed count, so with the port closed its resend cannot come and every start is refused until ``bist_mode`` is cleared; a start judged up to 4 cycles after the last command is taken is refused as well; the refusal row left out a port not yet closed.
     - medium (document)
     - The interface ties the acceptance to IDLE's count, gives the lag of 5 cycles after the last command and the owed token of a refused header, and names the late pin in the refusal row. The integration notes' step 2 says to clear ``bist_mode``, let the crosspoint resend and drain again.
     - a change of the text
   * - J2
     - The integration notes dropped release 2.2's warning that the crosspoint must stop new requests before the pin is set, and had no entry for release 2.3.
     - medium (document)
     - The notes gain a Release 2.3 section that says what release 2.2 needed and release 2.3 no longer needs.
     - a change of the text
   * - J3
     - "Closed until ``bist_done`` rises" is exact only with that cycle counted, and a ``ck_mc`` reset during a run ends it without ``bist_done``.
     - low
     - The interface and the specification say through the first cycle with ``bist_done`` = 1, or until a ``ck_mc`` reset ends the run.
     - the bench's check of ready in every cycle of a run, and the case in ``bist_take`` in which ``bist_mode`` falls during a run (run b08); no run resets ``ck_mc`` during a run with ``bist_mode`` low
   * - J4
     - The specification's table called a logged refusal gone, spoke of three signals where two cover the edges that the registered idle misses, and its count of the start's crossing did not add up.
     - low
     - The table and text are corrected, and the crossing is counted as one ``hclk`` cycle, two synchronizer edges and the capture.
     - a change of the text
   * - J5
     - No check covered the repair, and each new term of the acceptance matters in one narrow phase only, so a mutant of one term would survive a bench without a sweep.
     - low
     - The bench sweeps the judging cycle around a header taken at the last open edge, and checks in every cycle of every run that ready is low and nothing is taken during a BIST run.
     - ``bist_take`` in the first ``mbist`` run, which fails on release 2.2's RTL (21 of 80 starts accepted, judged in the take's cycle and the two after it) and passes on release 2.3's at both grades (run b08); the sign-off's mutants of run w36. No proof covers the acceptance
   * - J6
     - The change adds paths that cross the strip unregistered: ``mesh_req_ready`` and ``pipe_busy`` into the acceptance in ``mcs_mbist_ctrl``, which may sit far from the port, and ``busy`` into ready. The specification registers signals that cross half the strip.
     - low
     - A register on these paths would reopen the window, so the specification lists them as exceptions to the rule. The sign-off times them as any other path.
     - the class ``bist_start`` of ``make timing-classes`` on l14 (+181.9 ps of setup at SS at DDR5-8000, +43.9 ps of hold at FF), and the sign-off's timing at both grades
