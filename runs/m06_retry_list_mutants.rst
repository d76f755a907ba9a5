Mutants 18 and 90, refilled words of the retry lists
====================================================

Each retry list keeps five head entries in flops at the centre and the rest of
its refusals behind them in a pair register and a 256x32 macro. An entry is 16
bits (tag, stamp), and a macro word holds two of them, the older in the low
half. A refill read brings one word back into the head. Both mutants that
survived the sign-off mutant check of run w08 sit on that path, and neither had
a test that made it decisive. The RTL is unchanged and the draw was not touched.
We added two tests to the storm run and a sharper check of the grant order, and
both mutants are now caught.

=======  =======  ==============================================================  ==============================
Mutant   Draw     Change                                                          Verdict
=======  =======  ==============================================================  ==============================
18       all      ``u_retry_list_s1c3.u_sram.rdata[3]`` stuck at 1                 caught by ``list_ages``
90       control  ``'3'(i) == left + 3'd1'`` inverted in ``u_retry_list_s1c1``      caught by ``depth_bursts``
=======  =======  ==============================================================  ==============================

Mutant 18
---------

Bit 3 of the read data is bit 3 of the stamp of the older entry of a refilled
word in list (1, 3). The tag is untouched, so the order within the class and the
tags at ``mesh_gnt1`` stay right. What changes is the wait of that entry once it
becomes head. The counter starts at the stamp now minus the stamp at refusal, so
a stamp bit 3 read as 1 where it was 0 makes the wait 8 ticks short, or close to
255 if the entry had waited less than 8 ticks. The wait is seen at the ports only
when it decides a grant between lists of subchannel 1 that are not capped.

With the bench of w08 the storm run refilled list (1, 3) with a stamp bit 3 of 0
in the low half 77 times (counted by a probe bound into a scratch build of the
RTL bench), but no grant choice depended on those waits. The bench judges every
grant against the aged priority and allows any reading of the head counters one
tick either side. That tolerance hides any stamp error that
leaves two heads within a tick or two of each other.

Mutant 90
---------

The mutated netlist shows which unrolled term is drawn. The select bit of mutant
90 flips ``_14758_ = 1'h1 == _14757_`` (line 35780), where ``_14757_`` is
``_14718_ + 1'h1`` and ``_14718_`` is ``_02878_ - 1'h1``, the head count less one
(lines 24574 to 24610). The term is therefore p = 1, i = 1, the outcome with a pop
and head place 1. When the head is granted with one entry in it in the cycle in
which a refill word lands, or a word joins the head on its way to an empty macro,
place 1 should take the newer entry of the word. The mutant keeps the old
contents of place 1 instead. The list then grants a stale tag and loses a
refusal, which the bench's check of the grant order per class sees at once.

The case needs one grant a cycle from the list while a word write holds the
macro port in the cycle a refill read would start, so that the read starts one
cycle late. A raised reservation with a refusal storm into the same list gives
exactly that load (*Specification of POTHOLE-MCS*, section "Retry list"). The
existing scripted bursts drive one grant a cycle in every list, but their
patterns and depths miss the phase. With the bench of w08 the probe counted this
cycle 26 to 28 times in lists (0, 0), (0, 1), (0, 3) and (1, 0), from the random
stalls of the list bursts, once in list (1, 2), and never in lists (0, 2), (1, 1)
and (1, 3).

Tests
-----

Both tests run at the end of the storm run (``+test=storm +seed=4``). The
design check limits the bench to 12 runs, and 12 are listed, so no run was
added to ``design.json``.

``list_ages`` sets PRIO to 0 and SHIFT to 3 in every class, so the larger wait
wins and then the lower class. Each class of both subchannels is held at a
reservation of one with an accepted entry, and eleven refusals are logged in each
of the eight lists with no grant. The last six of each list pass the macro as
three words. Their tags come from disjoint groups (a base value XOR 0x00, 0x55,
0xFF, 0xAA, 0x0F and 0xF0), and their stamps step by 0, 1 or 2 ticks over three
rounds, so every bit of both entries of a word is 0 and 1 at least once in every
list. The bench counts this from the cycles in which it logged the refusals and
fails if a bit is left at one value. Every refusal is logged away from a tick
edge (offsets 4, 5, 9 and 10 of the tick), so each stamp is known exactly. One
register write per subchannel then raises all four reservations, and the 44
refusals of each subchannel must be granted one a cycle, oldest stamp first and
the lower class among equal stamps. The order is checked grant by grant, on top
of the bench's own checks.

``depth_bursts`` runs a scripted burst in every list from every depth between 5
and 14, with a refusal and a grant in every cycle, once from the first grant and
once after a grant alone. The depth at the start sets the phase of refill reads
against word writes, so the sweep takes the head through each phase at one grant
a cycle.

Results
-------

The mutated bench was built from the w08 mutant netlist with the new bench files
(in ``build/mutbench``) and run on the storm run.

===========  =============  ==================================================================================================
Mutant       Storm run      First error
===========  =============  ==================================================================================================
none         BENCH PASS     (62,000 cycles)
18           BENCH FAIL     cycle 34263: age burst on subchannel 1: grant 31 to tag 234 of class 0, expected tag 143
90           BENCH FAIL     cycle 54227: grant on subchannel 1, class 1: tag 110, but the oldest refusal waiting is tag 112
===========  =============  ==================================================================================================

Mutant 18 fails in all three rounds of ``list_ages``, and mutant 90 in the
bursts of list (1, 1). The bench's tolerant grant check did not flag mutant 18,
only the exact order check did. The probe counted the case of mutant 90 20 times
in list (1, 1) with the new tests.

To see what the tests cover beyond the two mutants, a scratch copy of the
macro wrapper took a stuck-at on one read data bit of one list, selected by
plusargs. Of the 512 single-bit stuck-ats (32 bits at 0 and at 1 in each of the
eight lists), 508 fail the storm run. The four that pass are stamp bit 1 of both
halves stuck at 0 in lists (0, 1) and (1, 1). A stamp that reads 2 ticks old
there reorders two heads only if the next older refusal of another class lies
within a tick of it, and in the three rounds that case never meets a stamp with
bit 1 set in those two lists. That is our reading of the schedule, not checked
with a trace. A fourth round did not change the result, so it was not kept. The
first version of ``list_ages`` placed the refusals two or three ticks apart and,
of the 128 stuck-ats of lists (1, 3) and (0, 0), missed 8, stamp bits 0 and 1 of
both halves stuck at 0 in list (1, 3) and stamp bit 0 of both halves stuck at
either value in list (0, 0). A stamp that is one or two ticks off then never
reorders two heads, which is why the gaps are now 0, 1 and 2 ticks. The same
first version also failed its own coverage check until the tag masks were
reordered, and again with gaps of 1, 2, 1 and 3 ticks, so that check was seen
to fail.

===============================  ===================  ===================
Bench                            w08                  now
===============================  ===================  ===================
storm run, cycles                33,480               62,000
12 runs, cycles                  114,638              143,158
12 runs, wall time summed        3.70 s               6.99 s and 5.00 s
``rtl_simulation_s``             3.699                6.855 and 5.003
storm watchdog, cycles           60,000               120,000
===============================  ===================  ===================

The two figures of the new bench come from two runs of the same files on a
shared machine, and the limit of the design is 40 s.
``signoff run --only design,bench -j 3`` passed both times (14 of 14 and 16 of
16 items), with every bench figure of the workload run unchanged (workload start
and end 733 and 5,437 ns, ingress and issue 1,000 and 1,000 per 1,000 cycles,
latencies 3 and 4, MBIST 5,131 cycles and 16 passed, row hits 500 per 1,000
cycles and 88%). ``make model-compare model-compare-fault`` passed on its four
traces with 4 of 4 planted model faults caught, and
``signoff run --only coverage`` passed (99.736% of lines, 98.457% of branches).

The whole mutant check, ``signoff run --only mutants -j 3`` on this bench, built
the same mutated netlist as w08 (byte for byte) and passed in 8 min 31 s. Both
mutants are caught by the storm run with the errors above.

=========  ===================  ===================  =========================
Draw       w08                  now                  bar
=========  ===================  ===================  =========================
all        28 of 30             28 of 30             26 of 30
control    18 of 20             19 of 20             14 of 20
=========  ===================  ===================  =========================

The draw "all" is not the same as in w08. There the check set aside mutants 11
and 25 and drew 32 in their place. Here it set aside 11 only, so 25 stays in the
draw and 32 drops out. The survivors are now 17 and 25 in "all" and 98 in
"control", all three proved unobservable (runs m03 and m05). We did not look into
why the set-aside differs, since the check belongs to the sign-off.

Open
----

- The exact order check of ``list_ages`` relies on refusals logged in known
  cycles of a tick and on heads that are never capped. The bench's general grant
  check still allows a tick either side, so a stamp that is one tick off passes it
  in every other run.
- Stamp bit 1 stuck at 0 in the low or high half of lists (0, 1) and (1, 1)
  passes the storm run.
- The stuck-at sweep ran on the RTL with the RTL's own assertions on, which
  caught several of the tag faults first. It is not part of the repository.
- The tests were written from the behaviour at the ports. The phases that they
  had to reach were found with a scratch cycle model of the list control and a
  probe, neither of which is in the repository.
