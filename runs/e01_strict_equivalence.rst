Equivalence with the reference's unknowns held free
===================================================

The equivalence of the placed, scan-stitched netlist with the RTL used to let
every x of the synthesis reference take whichever value suited the netlist.
With 54 entries the reads of the picked entry's bank, row and class could run
past entry 53, and with the x held free the check gave no answer. Commit
e477fd9 bounds those three reads, and the check now holds every x of the
reference free by default (make variable ``EQUIV_GOLDEN_X``).

What was read
-------------

The reference still holds 39 constant x and six reads past the end of an
array. 33 of the constants are the default inputs of if and case chains that
end in a hold (one in ``mcs_cfg_cdc``, six in ``mcs_mbist_ctrl``, 26 in
``mcs_admit``). The reference turns the hold into the register's enable, which
is on only when one of the exclusive selects is set or reset forces the value,
so the x never reaches a register. The other six are the x arms of the bounded
reads, which the zero arm of e477fd9 overrides for indices 54 to 63. A miter
built in Yosys, with every constant x free against every x at 0 and the flops,
macros and clock gates cut, found no difference at any register, macro pin,
clock-gate pin or output (48 s). That miter was run by hand and is not a make
target. No RTL line gives an observable x.

Runs
----

All runs at three threads on one placed netlist of the current RTL (50,871
cells, 9,152 flops).

==========================================  ==============  ==========================  ======
job                                         x of reference  verdict                     time
==========================================  ==============  ==========================  ======
``make equiv``                              free            equivalent                  32 s
``make equiv``                              either value    equivalent                  33 s
``make equiv-fault``                        free            not equivalent              122 s
``make equiv-fault``                        either value    not equivalent              173 s
reference before e477fd9                    free            no answer after 600 s       605 s
reference before e477fd9                    either value    equivalent                  29 s
deep case ``port_gate``, budget 1,200 s     free            not equivalent              621 s
deep case ``first_and2``, budget 1,200 s    free            no answer                   1,204 s
deep case ``first_and2``, budget 2,400 s    free            no answer                   2,404 s
==========================================  ==============  ==========================  ======

``make equiv-deep-faults`` runs the two deep single-gate fault cases with a
budget of 1,200 s each, outside CI. ``port_gate`` (the gate ahead of the
``ahb_hrdata[0]`` port buffer turned into its dual) is found at 621 s, past the
600 s of ``make equiv``. ``first_and2`` (an AND2 in the pick logic of
subchannel 1 turned into an OR2) stays undecided at 1,200 s and at 2,400 s, so
the target fails, and it is listed as open.

Open
----

- Deep fault ``first_and2`` is undecided within 2,400 s. An undecided case is
  not a pass.
- The job lets the netlist start in any state that serves, and leaves glitches
  and crossings unchecked, as before.

The checker's own report lines and the full notes of these runs are kept in
``tools/log_excerpts/e01.rst``.
