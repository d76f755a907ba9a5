Mutants 17 and 98, the entries term of be_idle
===============================================

Both mutants take the entries term out of ``be_idle[1]``. Mutant 17 ties the
``entries_waiting`` input of ``u_cmd_out_s1`` to 0 at the top level, and mutant 98
holds ``!entries_waiting`` at 1 inside ``mcs_cmd_out``, so the two give the same
function. The flag is read only by the BIST controller, which registers
``fe_idle & be_idle[0] & be_idle[1]`` as the block idle. That idle reaches the
ports as STATUS.IDLE and as the acceptance of a BIST start. We added no test,
because the flag can differ only in a cycle where an entry of subchannel 1 waits
while ``fe_idle`` is high in the next cycle, and that needs occ of subchannel 1 at
zero with an entry waiting. Instead we split the argument into two proofs, an idle
proof at the consumer and an occupancy proof at the producer.

Idle proof
----------

``formal/idle_check.sv`` holds ``mcs_cmd_out`` and ``mcs_mbist_ctrl`` of the RTL and
of the mutant, fed from the same free inputs. Mutant 98 is built by
``formal/mutate.py`` from the RTL module. For mutant 17 the mutant copy is the RTL
module, and its ``entries_waiting`` is tied to 0 as in the mutant. The make rule
stops if the top-level connection ``.entries_waiting (|entry_waiting_s1)`` is not
found exactly once. Every output of both units is compared from the cycle after
the first reset cycle.

- Start: both copies leave the same power-up state, and every reset lasts at least
  two cycles. *Interface of POTHOLE-MCS*, section "Clocks and resets", asks for 16.
- Assumed guarantee: ``fe_idle`` is low in the cycle after an entry of subchannel 1
  waits. It is proved by the occupancy proof below.
- Dropped: the RTL checks of ``mcs_cmd_out``, since the picker that keeps them is
  outside the scope.
- Engine: SBY ``abc pdr``, unbounded.

Occupancy proof
---------------

``formal/occupancy_check.sv`` holds the front end (``mcs_ingress``, ``mcs_admit``,
``mcs_grant`` of subchannel 1) and the back end of subchannel 1 (free list, entry
array, picker, ``mcs_cmd_out``), all from the RTL. The retry lists, the header
store, the row-hit tables, subchannel 0 and the configuration are free inputs.
``scan_en`` is held at 0, as in the func and mbist modes. The entry fields load
through a clock gate, which the prover does not follow, so make builds a copy of
the entry array that loads them on the gate's enable (the allocation or
``scan_en``) at the same edge. The tag-record lookups of admission and every
ordering key of the picker except the ready bit are cut to free values, which
only widens the choices.

The invariant has these parts:

- Places: every index below QUEUE_DEPTH is in exactly one of the free vector, T3,
  waiting or picked in P2, P3, the port register, F+1 and F+2, and the picker's
  ready bits and group winners name waiting entries only.
- Classes: for each class, occ of subchannel 1 equals held plus the entries of that
  class from T2 to F+2. Ghost counters per group of eight entries step with the
  writes and the exits from P3, and each is checked against its group.
- Totals: free plus the four occ counts equals QUEUE_DEPTH.
- Vector: the free vector holds free plus held plus the request in T2, with ghost
  counters per group as above.
- Guarantee: ``fe_idle`` is low in the cycle after an entry waits.

A single k-induction over all parts did not finish in over ten minutes, and sums
over all 54 entries made each count step grow quickly with the depth (class 0 with
plain sums proved in 7 s at a depth of 8 and ran over a minute at 16). The parts
are therefore proved as separate SBY tasks. Each task proves its part in every
cycle and assumes the other parts in the cycles before. The class and vector
tasks also assume the places of the same cycle, and take the picker's choice as
free. The places task uses the vector of the cycle before only, so the tasks
together cover every cycle by induction on time.

Results
-------

=========================================  ===================  =========  ============
Proof (``build/mutant_proofs``)            engine               result     time
=========================================  ===================  =========  ============
idle, mutant 98                            abc pdr              PASS       32 s
idle, mutant 17                            abc pdr              PASS       31 s
occupancy, places                          k-induction, 2       PASS       68 s
occupancy, class 0                         k-induction, 1       PASS       7 min 9 s
occupancy, class 1                         k-induction, 1       PASS       12 min 7 s
occupancy, class 2                         k-induction, 1       PASS       14 min 41 s
occupancy, class 3                         k-induction, 1       PASS       9 min 18 s
occupancy, totals                          k-induction, 1       PASS       38 s
occupancy, vector                          k-induction, 1       PASS       17 min 37 s
occupancy, guarantee                       k-induction, 1       PASS       20 s
=========================================  ===================  =========  ============

The fault cases fail as they must. Without the assumed guarantee the idle proof of
mutant 98 fails at step 3 on the block idle. On a planted fault in which an
accepted new request does not raise occ, a bounded check of the guarantee alone
fails at step 8. That fault was not run on the bench.

The first pass ran the idle proofs, m25, the places, totals and guarantee tasks
and the fault cases through make, and the four class tasks and the vector task by
SBY from the same files in a scratch folder, partly sharing two processors (class
2 first stopped at a 900 s limit and passed when rerun). The table gives those
times.

Every proof was then run again through make on the RTL with the request-ready
fix (commit 7c1a1ca, which changes ``mcs_ingress``, inside the occupancy scope):
``make -j4 mutant-proofs-deep`` passed all eight occupancy tasks (places 26 s,
class 0 263 s, class 1 313 s, class 2 581 s, class 3 141 s, totals 16 s, vector
756 s, guarantee 8 s) and both idle proofs (16 s each) in 15 min 58 s, and
``make mutant-proofs-fault mutant-proofs`` (m95, the idle proof of mutant 98
without the guarantee, the uncounted accept, and m25) passed in 52 s. Both mutants
are therefore unobservable at the ports under the assumptions above, and no test
can kill them. ``make mutant-proofs`` (CI) still runs m25 only, and ``make
mutant-proofs-deep`` runs the proofs of 17 and 98 in ``make signoff``.

Mutant run
----------

The sign-off mutant check at commit c1c3bb9 (the RTL of e477fd9, bench unchanged)
drew the same mutants as w05 and gave the same verdicts: 28 of 30 for the draw
"all" and 19 of 20 for the draw "control" (bars 26 and 14), with 17, 25 and 98
surviving. It took 12 min 49 s at ``-j 2``. The bench was not rerun, since no test
was added.

Open
----

- Both proofs assume resets of at least two cycles. After a one-cycle reset the
  picker's registered group winners, which the reset does not clear, could commit
  a pick of an entry that the reset emptied. We reasoned this from the RTL and did
  not run it, and the specified minimum of 16 cycles excludes it.
- The mesh, sequencer and retry-list inputs are left free, with no protocol rule.
  ``scan_en`` is held at 0 and the clock gate is taken as an enable, which is the
  func and mbist behaviour only.
- That ``be_idle[1]`` is read only by the BIST controller was read from the RTL of
  the top level, not checked by a tool.
- The gate-level netlists were not compared, only the RTL.
