Exact grant check in the bench
==============================

Each subchannel grants one token a cycle to the head of the eligible list with
the highest aged priority, with capped lists first in round-robin order
(*Interface of POTHOLE-MCS*, section "Grants"). The bench predicts every grant
from its model of the counts and lists. Until this run it read the head counters
loosely: a new head could take over from the cycle before the grant that popped
the last one up to three cycles after it, and the stamps at the refusal and at
the decision could each be a cycle early or late. Near a tick edge that is a tick
either way, so a stamp error of a tick or two passed the general grant check. The
RTL is unchanged.

What changed
------------

The model now keeps the counters of each head exactly, from the rules of
*Interface of POTHOLE-MCS*, sections "Grants" and "Decision timing", and
*Specification of POTHOLE-MCS*, section "Grant choice":

- The stamp is zero in the cycle in which ``mesh_req_ready`` first rises after a
  ck_mc reset and advances every 16 cycles. The stamp at refusal is the stamp of
  the decision cycle D of the refused header.
- A head takes over in the cycle after the grant that popped the previous head,
  or in D + 1 for a refusal into an empty list, which is when the list is
  non-empty for grants.
- The wait starts at (stamp then - stamp at refusal) mod 256, or at 255 when the
  previous head was popped with its counter at 255. The head time starts at 0.
  Both advance with the stamp and stop at 255.
- The winner is the first capped class at or after the pointer, else the highest
  PRIO[c] + (wait >> SHIFT[c]), then the larger wait, then the lower class.

In every cycle and in both subchannels the bench now works out the class that
must be granted, or that none is, and the observed grant must match it exactly.
Before, only the class of an observed grant was judged, and a missing grant
failed only when some class was eligible under every configuration in force. The
bench still keeps the configurations that may be in force while a register write
crosses the clocks, and the queue depths from 48 to 64, and drops those that do
not explain a cycle. These are not readings of the grant rule. The tag of every
grant must be the oldest refusal of its list, as before.

With the four stamp-bit-1 faults the RTL's head wait differs from the model in
387 to 537 list-cycles of the storm run, 4 to 7 of them with two lists eligible,
but no grant decision turned on it, so the exact check alone did not catch them. ``list_ages`` now starts each of its three rounds on a stamp
whose two low bits are 3, 3 and 0. Stamp bits 0 and 1 of the macro entries then
meet a competing head within two ticks in every list in some round. The storm
run keeps its 62,000 cycles.

Results
-------

The sign-off run ``signoff run --only bench,coverage,mutants -j 4`` on this
bench and the RTL of release 1.0 printed::

   PASS  bench        16 of 16 items passed, 114 s
   PASS  coverage     3 of 3 items passed, 117 s
   PASS  mutants      2 of 2 items passed, 453 s
           note: survivor 17 (all): rtl/pothole_mcs.sv:742: u_cmd_out_s1.entries_waiting stuck at 0
           note: survivor 25 (all): rtl/mcs_retry_list.sv:141: 'landing | word_in_if[p]' inverted, in the logic of u_retry_list_s0c0.head_if
           note: survivor 98 (control): rtl/mcs_cmd_out.sv:119: '!entries_waiting' stuck at 1, in the logic of u_cmd_out_s1.be_idle

Coverage is 99.736% of lines and 98.457% of branches. The mutants are 28 of 30
(all) and 19 of 20 (control), and the survivors are the three of runs m03 and
m05. Every bench figure of the workload run is as before (ingress and issue
1,000 and 1,000 per 1,000 cycles, latencies 3 and 4, MBIST 5,131 cycles and 16
passed, row hits 500 per 1,000 cycles and 88%).

A new line of the bench counts the decisions among two or more eligible lists.
The storm run has 402, reservations 323, picks 28, random seed 12 has 15 and
same_cycle 3. The other seven runs never have two lists eligible at once.

Probes
------

Three probes were built outside the repository, in the simulator of the
sign-off, on the storm run unless noted.

- The stuck-at sweep of run m06 was rebuilt: a copy of the macro wrapper forces
  one read data bit of one retry list, chosen by plusargs, for 512 faults.
- A copy of the bench compared the model's wait, head time, head valid and
  pointer with the RTL's in every cycle. On the clean RTL they agree in all
  50,653 list-cycles of the storm run with a head, 13,167 of reservations,
  10,749 of random seed 12 and 1,402 of picks. The only difference is one head
  valid at the first cycle after a channel reset, where the copy read a sample
  from before the reset.
- A copy of the bench took the refusal stamp one cycle early, a wrong
  expectation within the old tolerance.

======================================  ==================  ==================  ==================
Case                                    bench of m06        exact check         exact check and
                                                                                aligned rounds
======================================  ==================  ==================  ==================
stuck-ats that fail the storm run       508 of 512          508 of 512          512 of 512
stamp bit 1 at 0, lists (0, 1), (1, 1)  pass                pass                fail, cycles
                                                                                34272 to 34293
rdata[3] at 1 in list (1, 3), as        fails at 34263,     fails at 29649,     fails at 29649,
mutant 18                               order check         grant check         grant check
first error at the grant class check    30                  not counted         256
refusal stamp a cycle early             passes storm and    not run             fails
                                        reservations                            reservations
storm run, cycles                       62,000              62,000              62,000
12 runs, cycles                         143,158             143,158             143,158
======================================  ==================  ==================  ==================

Of the 512 faults with the new bench, 256 fail first at the class choice of the
grant check, 55 at the tag check, and 201 at an assertion of the RTL in
``mcs_admit``. With the bench of m06 the class choice came first in 30 and the
order check of ``list_ages`` in 215. The 12 runs took 6.866 s of simulation in the
sign-off run (``rtl_simulation_s``, 6.855 and 5.003 in m06), against a limit of 40 s.

The four stamp-bit-1 faults fail at the grant check, for example::

   decision of cycle 34275 matches no configuration in force: grant on subchannel 0 tag 239
   under config 251: granted class 1, expected class 0

The wrong expectation fails the reservations run with 10 errors, the first in
cycle 3148, where class 3 was granted and the bench, with a wait one tick too
long for class 0, expected class 0. It passes the storm run, and we did not look
into which decisions there would have shown it. The bench of m06 passes both runs
with it.

Open
----

- The specification does not say whether a refusal into a list that was empty at
  the start of the cycle takes the stopped counter of the last head popped. The
  bench starts such a wait from its own stamp, as the reference model does. A
  refusal in the cycle in which the grant empties the list follows the popped
  counter.
- The reset value of the round-robin pointer is not given, so any start counts
  until the first grant after a reset. This matters in one decision of the
  reservations run, where a list is capped before that grant.
- No run brings a head wait to 255. The largest wait at a grant is 82 ticks, and
  255 ticks are 4,080 cycles. The stop at 255, the start at 255 after a stopped
  head and the wrap of the stamp difference are modelled but never exercised, and
  the probe compared the counters only below 255. A test for them would lengthen a
  run, so none was added.
- The alignment of ``list_ages`` was checked with a scratch model of the grant
  order of its three rounds, not with the RTL. In that model stamp bits 0 and 1
  are caught for any start of the rounds with those low bits. A higher stamp bit
  is missed only for starts that also leave a word bit at one value, which the
  bench's own check of the word bits fails.
- The probes are not part of the repository. The stuck-ats ran on the RTL with
  its assertions on.
