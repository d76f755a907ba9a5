Run h01: a scan order that follows the ck_mc tree
=================================================

The 16 scan chains are stitched by location during global placement, before the clock tree exists. In run h01 each chain is ordered again once the tree is built and balanced, so that chain neighbours share the deepest clock buffer they can, and only then is hold repaired. Both runs are of commit 52aec4e (flow of aef2985, RTL of 7c1a1ca) with the changes below, which were then committed as 6dd5333. Run h01a was built from the placement of a rebuild of f22 in the same folder, which came out byte-equal to f22 (final DEF sha256 c6a3ff9d...). Run h01b is the final form of the change, built by ``make final THREADS=4`` from synthesis in an empty build folder.

Cause
-----

Most hold buffers of f22 pad scan hops (QN of one flop to SI of the next) that lie within the 10 ps hold margin. Neighbours on different branches of the tree share only the root buffer, so their hold check carries the derates on about 140 ps of uncommon latency, 8 ps of uncertainty and 7 ps of hold time (run c03). On the tree of f22, 5,275 of the 9,136 hops between chain neighbours share the leaf buffer, and 2,135 share only the first two to five clock nets from the port. The report before the tree repair (``cts_hold_before_repair.rpt``) lists 1,611 ends under 10 ps, 1,142 of them scan inputs. Traced on the final layout, the hold buffers of f22 pad scan hops 1,798 times (a buffer counted at each pin it pads), and none of those hops lies on one leaf.

Change
------

``flow/hooks/scan_reorder.tcl`` runs in the tree step after the balance and before the hold report and the repair:

- The chains are traced from ``scan_in`` to ``scan_out`` through buffers, inverters and lockup latches. The clocks, the synchronizer first stages and the helper procedures come from the stitch, which stops after finding them when the reorder sources it.
- Each flop gets the list of clock nets from the root to its leaf, through buffers and clock gates. The flops of each chain segment are walked depth first over that tree. The nearest branch is taken next, and the flops of one leaf are walked nearest first.
- A 2-opt pass shortens each segment over stretches of up to 80 flops. A reversal is kept only where neither new hop shares less of the tree than the worse of the two it replaces.
- Chain membership, the chain ends, the flops on both sides of each lockup latch and the scan ports stay as stitched, so the stitch report and the latch placement remain valid at every stage. Each first stage leaves the walk and returns straight before its second stage. The chains are traced again afterwards and must keep their flops, ends and latches.
- A flop whose neighbour changed takes its SI from the new neighbour's QN net. Buffers that are left without loads are removed. The scan enable tree is not changed.

``flow/flow.mk`` lists the new hook with the tree step's hooks, so that a change to it reruns the flow from the tree only. The stitch itself gains only the early return. The hold margin stays at 10 ps.

The hook prints the hops by the depth of the deepest shared clock net (h01b)::

    scan_reorder: before, hops by shared depth 0:2 2:165 3:943 4:291 5:736 6:1967 7:4464 8:568, 5275 on one leaf, 13842 um between flop centres
    scan_reorder: after, hops by shared depth 0:2 2:14 3:283 4:32 5:127 6:517 7:5897 8:2264, 8388 on one leaf, 17275 um between flop centres
    scan_reorder: 16 chains reordered along the tree, 7491 scan inputs moved, 5 scan buffers removed

The two hops at depth 0 are the lockup crossings from ck_mc to hclk.

Results
-------

Hold buffers are the RSZ-0032 lines of the tree step (``4_1_cts.log``) and of global route (``5_1_grt.log``). Setup and hold are the flow's final report (``final_timing.rpt``, SS and FF). Scan length is the Manhattan distance between the centres of consecutive flops on the chains of the final layout, summed over every hop. Run h01a had no 2-opt pass.

.. list-table::
   :header-rows: 1

   * - figure
     - f22 (aef2985)
     - h01a
     - h01b
   * - hold buffers, tree step
     - 2,425
     - 1,294
     - 1,312
   * - hold buffers, global route
     - 944
     - 441
     - 437
   * - hold buffers in all (aim: under 1,857)
     - 3,369
     - 1,735
     - 1,749
   * - other buffers of the repairs, tree step and global route
     - 456 and 23
     - 547 and 127
     - 475 and 142
   * - ends under 10 ps before the tree repair (of them scan inputs)
     - 1,611 (1,142)
     - 514 (50)
     - 533 (64)
   * - worst setup and hold after the tree repair (ps, ``cts_timing.rpt``)
     - +53.61, +10.00
     - +53.10, +9.89
     - +62.71, +10.01
   * - global route overflow, detailed route markers
     - 0, 0
     - 0, 0
     - 0, 0
   * - worst setup at SS, final report (ps)
     - +84.10
     - +81.97
     - +72.35
   * - worst hold at FF, final report (ps)
     - +8.91
     - +9.26
     - +4.15
   * - post-route ECO stage
     - nothing to repair
     - nothing to repair
     - nothing to repair
   * - standard cells without fill and taps
     - 57,946
     - 56,341
     - 56,355
   * - routed wire (um)
     - 369,831
     - 376,028
     - 374,395
   * - scan length, flop to flop (um)
     - 13,851
     - 19,234
     - 17,278
   * - scan length with the port hops (um)
     - 19,870
     - 25,254
     - 23,297
   * - buffers and inverters on the scan paths
     - 2,095
     - 406
     - 412

Global routing of the tree database of h01b at 8 threads also ends with 0 overflow and an empty marker report, and its routed DEF is byte-equal to the one at 4 threads. ``make check-clocks`` on h01b passes 18 of 18: ck_mc 193.2 to 251.8 ps at SS with 26.0 ps of skew, port registers 9.6 ps from the mean at SS (10.1 ps in shift at FF), clock slew 42.8 ps at TT (f22: 193.4 to 251.7, 25.7, 9.9, 8.7 and 40.3).

What the remaining buffers pad
------------------------------

``scripts/clock_sinks.tcl`` follows each hold buffer of the final layout to the pins it feeds and times the earliest path through each pin at SS, in mode func. A buffer that feeds several pins is counted at each.

.. list-table::
   :header-rows: 1

   * - earliest path through the padded pin
     - f22
     - h01b
   * - registers to macro inputs
     - 962
     - 1,046
   * - sequencer and mesh inputs to registers
     - 654
     - 653
   * - scan hops between gated registers
     - 1,016
     - 83
   * - scan hops between free and gated registers
     - 437
     - 20
   * - scan hops between free registers
     - 345
     - 25
   * - AHB inputs to registers
     - 46
     - 45
   * - scan_in ports to the first flop of a chain
     - 18
     - 17
   * - registers to registers, functional
     - 14
     - 15
   * - in all
     - 3,492
     - 1,904

The scan hops now take 128 of these counts. What is left is set by the macros' hold time at their inputs and by the input budgets of the sequencer and mesh ports, which this change does not touch. A further cut would have to come from there.

Checks
------

On h01b, all passed: ``make check-layout`` (23 passed), ``check-own-faults`` (29 passed), ``check-clocks``, ``check-flow-faults`` (4 passed), ``scan-shift``, ``scan-shift-fault``, ``scan-order-fault`` and ``equiv``. The three scan targets were run twice, once as CI runs them (the stitched placement netlist) and once with ``SCAN_ODB=build/flow/6_final.odb``, where the description is traced in the final DEF and every flop of the new order held its position's code::

    scan_description: 9152 flops in 16 chains of 571 to 573, 2 lockup latches, 108 clock gates opened by scan_en, clocks ck_mc rise 8874, hclk rise 278
    PASS 16 chains, every flop at its position of the description

Run h01t, ``signoff run signoff/pothole_mcs.toml --only timing`` on h01b, passed 8 checks: slack 54 of 54, electrical 19 of 19, clocks 24 of 24, sdc, constrained, exceptions, parasitics and corners. It reads setup +97.3 ps and hold +8.7 ps (f22 in run w08: +104.05 and +8.71), with the same 5,469 excepted endpoints. The worst hold end at FF is ``u_ingress.port_hdr[44]``, and ``u_cmd_out_s1.cmd_column[2]`` is the worst at SS with +19.7 ps.

After the runs, the hook was tidied (unused trace fields removed). The tree step was run again from the placement of h01b with the tidied hook, and its DEF is byte-equal to that of h01b.

Weaknesses and what was not checked
-----------------------------------

- The flow's final report reads hold +4.15 ps against +8.91 ps on f22 (+3.81 ps in mode func, from the ECO stage's report), while the sign-off's own extraction reads +8.7 ps. It is a single end, ``scan_in[10]`` to ``u_cmd_out_s1.cmd_column[2]``, the first flop of chain 10, whose hop the reorder leaves as stitched. Both cells of the path stand where they stood in f22. The estimate at global route reads +18.56 ps on it (f22: +22.60), and extraction then reads 14.4 ps less (f22: 9.1 ps less), so the 10 ps margin does not cover this long port net. Every other end is above +9.3 ps. Run h01a read +9.26 ps on the same flow without the 2-opt pass, so the figure moves with the routing of that net.
- Scan wire is 25% longer than f22's from flop to flop, and routed wire grew by 1.2%. Shorter chains would need a tree-aware choice of chain membership. The repairs also insert 138 more ordinary buffers than on f22.
- ``make equiv`` proves the stitched placement netlist, so the new order after the tree is not covered by it. The shift simulation of the final layout checks the new order.
- The whole sign-off was not run on h01b, only its timing group. DRC, LVS, power, IR drop, gate-level simulation and the record were not checked, and ``runs/signoff.csv`` still holds f22's figures.
- A smaller hold margin was not tried, since the aim was met at 10 ps and the chip's flat timing reads hold inside a block 4 to 6 ps worse than the block alone.
