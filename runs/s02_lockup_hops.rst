Run s02: scan hops through the lockup latches in shift mode
===========================================================

Chains 0 and 1 each cross once from ck_mc to hclk, through a lockup latch (DLLx1, open while ck_mc is low) that sits between the last ck_mc flop and the first hclk flop of the crossing. In shift mode both clocks run at 10 ns from the tester's one source, so these hops are synchronous there. The constraints time every path from ck_mc to hclk against a max delay that ignores clock latency and drop its hold check, in every mode. The sign-off therefore never times the hold of the hop out of each latch, and it times its setup only as a bound of one hclk period.

We added ``make check-lockup-hops``, which times these hops as ordinary paths on the final layout. Run s02 is that check on layout h01b (commit 6dd5333), with the final DEF and SPEF copied from the main build folder. A rebuild from synthesis at commit db59d20 in the same folder (the layout rules of the Makefile at 4 threads) gave a final DEF and SPEF byte-equal to those copies (md5 954aaa04... and cb30f74f...).

Method
------

``scripts/lockup_hops.tcl`` runs in OpenSTA (``sta``), one session a corner, SS and FF side by side:

- It reads the Liberty files of the corner as the views read them (RVT, LVT and SLVT, with the flop files whose clock gate arcs carry no condition), the netlist of the views (``build/views/pothole_mcs.v``, written from the final DEF) and ``build/flow/final.spef``.
- It reads ``constraints/shift.sdc`` as it is and sets the clocks propagated.
- It removes the crossing exceptions with ``unset_path_exceptions`` (the name of ``reset_path`` in OpenSTA 3.1). That command drops an exception only where the exception's own ``-from`` and ``-to`` meet the ones given. The crossing exceptions name the two clocks, so they cannot be removed for the hop paths alone and go for the whole clock pair, both ways. Reading the SDC with the crossing section cut out would have done the same, but it needs a second copy of the constraints that can drift from the first. Only the hop paths are reported in the session, so no other path is judged without its exceptions.
- It takes every lockup line of ``build/flow/scan_description.txt`` (rewritten by ``make scan-description`` from the final DEF) and the flops at positions AFTER and AFTER + 1 of that chain.
- For each latch it reports setup and hold into the latch (launch flop QN to latch D) and out of it (through latch Q to the next flop's SI, which also takes a path that flows through the open latch).

The check passes when every hop has slack of at least 0 at both corners and each latch has at least one timed path. A hop without a timed path, a slack that is not a number, a path still bound by a path delay exception or a session that ends without its PASS line fails the check. Before the exceptions are removed, the script also counts the hold paths out of the latches. It found none at either corner, which is the gap this check closes.

Results
-------

Slack in ps, worst path of each hop, one path found for each (run s02, layout h01b):

.. list-table::
   :header-rows: 1

   * - latch (chain)
     - hop
     - setup SS
     - hold SS
     - setup FF
     - hold FF
   * - scan_lockup_0_0 (0)
     - into the latch
     - 4893.5
     - 51.1
     - 4923.1
     - 20.9
   * - scan_lockup_0_0 (0)
     - out of the latch
     - 4679.2
     - 5193.3
     - 4798.2
     - 5108.4
   * - scan_lockup_1_0 (1)
     - into the latch
     - 4890.8
     - 53.4
     - 4922.0
     - 21.7
   * - scan_lockup_1_0 (1)
     - out of the latch
     - 4696.7
     - 5180.7
     - 4806.1
     - 5100.8

The hop into each latch stays within ck_mc, so the sign-off already times it, and its hold slack of about 21 ps at FF is the figure that binds. The hop out of each latch launches at the falling edge of ck_mc, when the latch opens, and is captured by the next rising edge of hclk, so it has half the shift period for setup and for hold. Each session took about 2 min, and ``make check-lockup-hops`` took 2 min 42 s with the two side by side and the netlist of the views already built. The fault target took 1 min 48 s.

Fault case
----------

``make check-lockup-hops-fault`` reads ``tests/cases/lockup_hops_fault.sdc`` after the shift SDC. It adds a source latency of 6 ns to hclk, more than half the shift period, which moves the hclk capture edge past the opening of the latch. At FF the check failed as it must::

    FF     0     scan_lockup_0_0  out  hold      1     -891.6  scan_lockup_0_0/Q -> u_cfg_cdc.held_shift[2]$_DFFE_PP_/SI
    FF     1     scan_lockup_1_0  out  hold      1     -899.2  scan_lockup_1_0/Q -> u_cfg_cdc.copy[82]$_SDFFE_PP0P_/SI
    lockup hops FF: FAIL, 2 faults on 2 latches

The setup of the same hops rose to about 10,800 ps, and the hops into the latches were unchanged. The fault target runs at FF only.

Unchecked
---------

- The check assumes that the tester drives ck_mc and hclk with no skew between the two pins. The shift SDC gives none, and a skew between them adds directly to the hold of the hops out of the latches, against a margin of about 5.1 ns.
- Only SS and FF are timed, in shift mode. Outside shift, scan_en is low and the flops do not take SI.
- Every other path between ck_mc and hclk stays under the crossing exceptions. Those are held by the handshake and synchronizers, not by this check.
- The paths from ``scan_in`` and to ``scan_out`` of the chains are timed by the sign-off against the port budgets, not here.
- The check and its fault case are not yet part of a whole ``make signoff`` run. Both were run on their own in this run.

The two targets were then moved from the flow's make include into the Makefile, after every include, so that they can name the views' files without a second expansion. Run again in the main build folder on h01b, ``make check-lockup-hops`` passed at both corners with the slacks above (2 min 22 s), and ``make check-lockup-hops-fault`` failed its planted case as it must (hold out of the latches -891.6 and -899.2 ps at FF).
