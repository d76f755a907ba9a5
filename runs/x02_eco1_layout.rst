ECO 1 on the layout of release 1.0
==================================

ECO 1 makes STATUS and BIST_RESULT read as a run in progress from the write of
BIST_START until a status taken after the start has landed (*Interface of
POTHOLE-MCS*, Memory BIST). The release's RTL, flow and layout stay as they are:
the RTL change and the bench's new tests are patches in ``eco/``, and the layout
change is ``flow/eco1.tcl``, a scripted stage on the final database of release
1.0 (``make eco1-final``, rules in ``flow/eco1.mk``). The block has no spare
cells, so this is an all-layer ECO: new cells go into sites freed of fill, and
their nets are routed on every layer the router uses.

The change
----------

The stage finds every signal it needs by the register and port names of the
release netlist, and a name that is not found once stops it.

- Two new ``hclk`` scan flops, ``u_cfg_cdc.start_acked`` and
  ``u_cfg_cdc.start_landed``, named as the synthesis of the patched RTL names
  them, so that the equivalence check pairs them.
- 18 gates of the wait and its next-state terms, from the outputs of
  ``start_pending``, ``held_start``, ``cfg_req_h``, the acknowledge and request
  synchronizers, ``status_ack_h``, the ``ck_mc`` reset synchronizer, the data
  phase registers of the AHB slave and the ``hresetn`` and ``ahb_hwdata[0]``
  input buffers.
- 18 mask gates: the read loads of the copy's busy, done and 16 FAIL bits move
  to a masked net. The copy flop keeps its own hold path and its scan output, so
  the copy itself does not change.
- One buffer ahead of each new flop's D input. Without it the path from the
  ``hresetn`` port through one gate read +0.96 ps of hold at FF in the sign-off
  (trial run t3), since the post-route stage pads only misses.

The new flops join chain 0 ahead of ``u_cfg_cdc.start_pending`` (position 446),
where the chain's neighbour before it is an ``hclk`` flop too, so no clock change
and no synchronizer pair is split. Chain 0 grows from 571 to 573 flops. Both
flops hang on ``clkbuf_leaf_3_hclk``, the nearest leaf of the ``hclk`` tree, 2.6
um away. The ``ck_mc`` tree, the pins and the outline are not touched.

Fill and decap cells within 2 um along the row of each new cell's start place
give way (271 of them), every release cell is locked, and the new cells are
legalized into the freed sites, the farthest 3.9 um from its start. The 75 nets
that gained or lost a pin lose their wires and are routed again incrementally;
the router then reported 0 violations. Fill goes back into the remaining gaps.
The post-route ECO stage of the release then found no miss in any mode at either
corner and passed the database on unchanged, and the release's final report and
GDS stages ran on it.

::

    scan: chain 0 takes the new flops ahead of position 446 (u_cfg_cdc.start_pending$_SDFF_PP0_), 573 flops
    clock: clkbuf_leaf_3_hclk (clknet_leaf_3_hclk) clocks the new flops, 2.6 um away
    place: 40 new cells, 271 fillers and decaps removed, farthest 3.9 um from its start
    route: 75 nets routed again
    no violation in any mode at either corner, 5_route.odb passed on unchanged

The stage itself takes about 10 s, and the post-route check, final report and
GDS about 3 minutes, at 4 threads.

Sign-off of the ECO
-------------------

``signoff/pothole_mcs_eco1.toml`` includes the same locked limits through the
settings it shares with the release's configuration, takes the patched RTL and
its synthesis, and has a ``[frozen]`` table whose start is the release's final
DEF. It keeps ports, pins, pin order, outline, placement and the clock trees,
with the two new flops excepted as new sinks of the ``hclk`` tree. A trial run
(t3) on the layout without the two D buffers passed every check but three:
rebuilt (no committed views of the ECO yet), goals (the bench figures of the new
tests, whose runs were not yet in the design) and record (no row yet).

=========================  ===========================  =========================
figure                     release 1.0 (w12, w13)       ECO 1, trial t3
=========================  ===========================  =========================
cells added / removed      ..                           38 / 0
cells moved / resized      ..                           0 / 0
nets routed again          ..                           73
worst setup                +97.3 ps (SS)                +97.3 ps (SS)
worst hold                 +8.7 ps (FF)                 +0.96 ps (FF, ``hresetn`` to ``start_acked``)
power                      73.18 mW                     73.18 mW
IR drop                    2.45% VDD                    2.45% VDD
placed standard cells      56,355                       56,393
=========================  ===========================  =========================

The flow's own final report read hold +0.78 ps on the layout of t3 and +4.15 ps
with the D buffers, which is the release's figure (``scan_in[10]``). The figures
of the ECO's record run and of ``make signoff`` are in the README.

Not done
--------

- The stage places each new cell at the mean place of the release cells on its
  nets; it does not time the placement, so a cell far from one of its loads
  would only show in the post-route timing.
- The masked nets are found by tracing forward from each load of a copy flop;
  a load that fed both the flop's hold path and the read logic would stay
  unmasked. None does in this netlist, and the equivalence check of the sign-off
  would find it.
