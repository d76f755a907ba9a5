Surviving mutants of the sign-off mutant check
==============================================

The sign-off mutant check caught 28 of 30 mutants of the draw "all" and 19 of 20
of the draw "control", and three survived. Two of them (17 and 98) change the same
thing, the back-end idle flag of subchannel 1, and one (25) changes a head slot
of the retry list of subchannel 0, class 0. No test was added and the RTL and the
draw were left as they are.

=======  =======  ============================================================  ======================================
Mutant   Draw     Change                                                        Verdict
=======  =======  ============================================================  ======================================
17       all      ``u_cmd_out_s1.entries_waiting`` stuck at 0                   open, no proof and no test
25       all      ``landing | word_in_if[p]`` inverted in ``head_if``, s0c0     unobservable, proved (PDR, unbounded)
98       control  ``!entries_waiting`` stuck at 1 in ``u_cmd_out_s1.be_idle``   open, no proof and no test
=======  =======  ============================================================  ======================================

Mutant 25
---------

The drawn change sits on one unrolled term, the slot above an empty head when
nothing is popped (p = 0, i = 1). There the RTL keeps the old slot unless a
refill word lands or a word joins, and the mutant writes the upper word of the
tail path instead. Both cases leave slot 1 outside the valid head entries, since
an empty head never has a word landing or joining behind it. The junk is
overwritten before slot 1 becomes valid, so no output changes.

``make mutant-proofs`` builds the mutated copy with ``formal/mutate.py`` from
the RTL file and proves it equal to the RTL module at every output of
``mcs_retry_list`` (head_valid, head_tag, head_wait, bist_fail) and at the macro
pins, in every cycle after the first reset cycle. The macro is cut out, and both
copies read the same free data, which is sound because the macro pins are
compared too. The property, the assumptions and the result are these:

- Property: equal outputs and equal macro pins of the two copies.
- Start: both copies start from the same power-up state and ``rst_n`` is low in
  the first cycle.
- Assumed RTL check: "head empty while entries wait behind it" of the reference
  copy (out of reset, as the RTL checks it).
- Assumed input rule: a pop needs a valid head, in every cycle. The RTL checks
  it out of reset only. We extend it through reset because the grant is taken from
  ``eligible``, which holds head_valid combinationally in admission.
- Engine: SBY with ``abc pdr``, an unbounded proof.
- Result: PASS in 18 s (run ``retry_list_m25``).

``make mutant-proofs-fault`` runs the same proof on mutant 95, a caught mutant of
the same expression (stuck at 0 for the top slot behind three entries). The proof
fails as it must, with a trace of 18 steps where head_tag differs (run
``retry_list_m95``, 14 s). This also shows that the assumptions leave real
traffic through the list.

Mutants 17 and 98
-----------------

Both mutants drop the entry term from ``be_idle[1]``, so they give the same
function. The flag is read only by the BIST start, through the registered idle of
the BIST controller, which ANDs it with the front-end idle. The front-end idle is
low while any occ of subchannel 1 is above zero. A waiting entry is counted in
occ from its admission until two cycles after its command is taken, so the entry
term looks redundant and no test can reach a difference.

This was reasoned, not proved. A module-level check cannot settle it, because
``be_idle`` is an output of ``mcs_cmd_out`` and does change there. A proof needs
the invariant "an entry waiting in subchannel 1 implies an occ above zero" over
admission, allocation, the entry array, the picker and the port, and the RTL
asserts nothing that links the entry array to occ. That proof was not written.
Both mutants stay open, and the argument above is not a proof of
unobservability.

Mutant runs
-----------

=================================  ==============  ==============  ========================
Tree                               all             control         survivors
=================================  ==============  ==============  ========================
w05 (before)                       28 of 30        19 of 20        17, 25, 98
this pass, first run (``a``)       28 of 30        19 of 20        17, 25, 98
this pass, final run (``b``)       28 of 30        19 of 20        17, 25, 98
=================================  ==============  ==============  ========================

The bars are 26 of 30 and 14 of 20. Both runs used the tree with uncommitted
changes to the entry array (the picked-entry reads past the queue depth), which
differed between the two runs. The draw kept the same three survivors. The bench was not rerun in this
pass, since no test was added.
