Reference model against the RTL at the ports
============================================

The Python reference model was rewritten as a register-level model of the
specification and compared with the RTL edge by edge on three bench runs and on
a directed run of its own. Every response, grant and command matches. The
request-ready output first differed in 28 cycles of the two random runs, each
of them the same departure of the RTL from the specification's ready count.
With that failing compare as the reason, ``mcs_ingress`` now counts the header
in T1 whether or not it is accepted, and ``make model-compare`` passes on all
four runs.

Model changes
-------------

The earlier model departed from the specification in six points, all found by
reading: the aged terms capped at 15, no capped round-robin order, no one-copy
rule of the owed vector, the head wait taken mod 256, a stalled pick returned to
the candidates, and row events applied at E+3. Each is now modelled as the
specification gives it.

- The aged terms of the grant arbiter and the class rank are no longer capped at
  15. A list or class at the cap level goes first, in round-robin order from a
  pointer that moves past the class of each grant or committed pick.
- The owed vector and its one-copy rule are modelled. A refusal whose tag is owed or
  on record is answered with retry, is not logged and sets the stale-token event.
- The head wait is a saturating count loaded when a head takes over, not the
  stamp difference mod 256. A head after a saturated one keeps 255.
- A pick that meets a stalled port is held in P2 and is not returned to the
  candidates.
- Row events pass the input register and count for the P0 of cycle E+2.

The pickers, the port register, the write buffer and the slot-free path are
modelled as registers with the timing of the pipeline tables.

The three existing hand-derived cases pass unchanged on the new model, and none
of their expected outputs was edited. Three hand-derived cases were added,
because the bench runs never reach these rules.

===============================  ===============================================  ===============  ===============
case                             what it checks                                   old model        new model
===============================  ===============================================  ===============  ===============
``model_refusal_at_free``        refusal into an empty list as a slot frees       pass             pass
``model_stale_token``            stale token and duplicate resend                 pass             pass
``model_reservation_move``       reservation moved at a full queue                pass             pass
``model_one_copy``               second copy of an owed tag, new request on a     fail (0x02       pass
                                 recorded tag                                     granted twice)
``model_capped_grant_order``     three capped lists granted from the pointer      fail (order      pass
                                 (classes 2, 3, 0 against PRIO order 3, 2, 0)     3, 2, 0)
``model_saturated_wait``         a head after a saturated one keeps 255 and       fail (class 1    pass
                                 wins against an uncapped class 1                 first)
===============================  ===============================================  ===============  ===============

Compare
-------

``model/port_trace.sv`` is bound to the block and writes its ck_mc ports, the
ck_mc reset and the ck_mc copy of the configuration at every rising edge. The
simulator section of ``tools/sim.mk`` runs the bench with it for the runs
``+test=workload +seed=1``, ``+test=random +seed=11`` and ``+test=random
+seed=12`` of the bench list in ``design.json``. Each run still prints BENCH
PASS. The bench runs never cap a list or a class, so ``model/directed_tb.sv``
adds a run of its own. In subchannel 0 it holds the banks not ready for 4,300
cycles, moves the round-robin pointer with a single grant, caps all four lists
before the reservations rise, sends two copies of owed tags and a stale token,
and lets two waits saturate. In subchannel 1 it floods classes 0, 2 and 3 under
PRIO 15, 8, 0, 0 and SHIFT 0, so classes 2 and 3 lose picks until they are
capped. It has no checks of its own beyond the RTL's assertions, and any error
message fails the run.

``model/trace_compare.py`` feeds the model with the inputs in the trace
(configuration, the handshake at the mesh port, the header taken, command
ready, bank ready and row events) and compares the registered outputs at every
edge after the first reset: ``mesh_req_ready``, the response with tag and retry,
both grant channels with tag and class, and both command ports with valid and
all 72 bits. The model resets whenever the ck_mc reset is active, which the
random runs do once in mid-run.

The table gives the runs on the RTL with the ready count fixed (a run of
``make model-compare`` on the work tree of the fix). Before the fix the two
random runs had 18 and 10 ready mismatches.

========  ========  =======  =========  ======  ========  ===============  ==========  ==========
run       edges     headers  responses  grants  commands  stalled command  row events  mismatches
          compared           (retry)                      cycles
========  ========  =======  =========  ======  ========  ===============  ==========  ==========
workload  4,995     4,440    4,440      18      4,422     205              5,802       0
                             (18)
random11  8,071     3,666    3,665      434     3,218     333              3,637       0
                             (434)
random12  9,456     5,431    5,430      1,032   4,254     1,271            5,276       0
                             (1,170)
directed  5,299     2,667    2,666      96      2,516     183              888         0
                             (98)
========  ========  =======  =========  ======  ========  ===============  ==========  ==========

The compare also counts how often the model met each rule. Over the three bench
runs it met 17 grants with two or more lists eligible (16 grants with an aged
term above 15, all in random12), 604 picks of an urgent entry and 4,067 picks of
a row hit, and no capped list, capped class, saturated head wait or unlogged
refusal. The directed run met 4 grants with a capped list eligible, 32 picks
with a capped class, 2 refusals kept out of the lists by the one-copy rule and
one head that took over from a saturated wait.

``make model-compare-fault`` plants four faults, each in a copy of the model,
and passes only if each of them fails the compare on a response, grant or
command of a run in which the clean model matches those ports.

=======================================  ========  ==========  ==========================================
planted fault                            run       mismatches  first
=======================================  ========  ==========  ==========================================
picker's full tie to the higher index    workload  778         edge 630, ``seq0_cmd``
grant order without capped lists         directed  11          edge 596, ``mesh_gnt0``, model 0x04, RTL 0x07
class rank without capped classes        directed  1,517       edge 268, ``seq1_cmd``
second copy of a tag logged              directed  6           edge 4453, ``mesh_gnt0``, model 0x04, RTL 0x10
=======================================  ========  ==========  ==========================================

A head wait taken mod 256, tried as an experiment and not kept, still matches on
every run, because in the directed run the head after the saturated one meets no
uncapped list. Only ``model_saturated_wait`` checks that rule.

Times on this machine: ``make model-py`` 3 to 4 s for six cases, ``make
model-compare`` 12 s with the four trace runs (6 s once the traces exist), and
``make model-compare-fault`` 22 s.

Mismatch: request ready after a refusal
---------------------------------------

The specification counts the header in T1 toward ``mesh_req_ready`` whether or
not it will be accepted (*Specification of POTHOLE-MCS*, section "Header
store"). ``mcs_ingress`` adds ``req_valid & req_accept`` instead, so a refused
header leaves the count one cycle early and ready can be high one cycle sooner.
The first case of each run:

- random11, cycle 2484: subchannel 1 holds one header in T3 and one in T2, tag
  0xe2 (class 3) is refused in T1, and another header for subchannel 1 is taken.
  The specification gives n[1] = 4, so ready is 0 at edge 2485. The RTL shows 1.
- random12, cycle 1637: the same on subchannel 0 with tag 0x3d (class 3)
  refused. Ready is 0 in the model and 1 in the RTL at edge 1638.

With the model's T1 term changed to count only accepted headers, as an
experiment that was not kept, every run compared with no mismatch. The RTL's
count still met the interface's ready rule, since a refused header is never
written, but it departed from the specification, and the specification's count
also keeps the admission decision off the path to the ready register. The RTL
was changed to the specification's count (``admit_for`` in ``mcs_ingress``).
The sign-off bench then passed 16 of 16 runs with the same figures (ingress
and issue 1,000 per 1,000 cycles), and the compare passed on all four runs.

Open
----

- Two questions on the specification. The P1 row of the pipeline table says a
  pick commits "if P2 will be free", and the model, like the RTL, commits only
  while P2 is empty, which is what keeps picks two cycles apart. The
  specification also does not say when a PRIO or SHIFT transfer counts for the
  picker. The model takes it through the registered class rank, so it counts for
  the P0 of the next cycle, as the RTL does.
- The write buffer is modelled to the specification, where the oldest header is
  written and leaves in every cycle without a read. The RTL keeps it in a cycle
  that drops a forwarded header. The runs forwarded four headers (one in
  random11, three in the directed run), each from the oldest place, so the
  difference was not exercised.
- The saturated wait was met once in the directed run, where it decides nothing,
  so that rule was not compared with the RTL.
- The directed run is one fixed sequence with one seed, and it reaches each
  capped case only a few times.

``make model-compare`` and ``make model-compare-fault`` run in CI and in ``make
signoff``.
