Run d01: scan description and chain order in the shift check
=============================================================

Run d01 traced the scan chains of the routed layout of run f16 into a scan description for test pattern generation, and made the shift check compare every flop of every chain with it. It ran on a copy of the f16 layout (``6_final.odb``, ``final.def``, ``scan_chains.txt``) at commit a52831b with the scan files of this run uncommitted.

Cause
-----

The stitch reports only the length, the lockups and the first and last flop of each chain. The shift check compared the same figures and the pattern at scan_out, so a chain whose flops trade places at unchanged length passed. Test pattern generation also needs the order itself, the clock of each flop and the polarity at each position, and no file held them.

Fix
---

``make scan-description`` writes ``build/flow/scan_description.txt``, a plain text file traced in ``final.def`` from each ``scan_in`` port through buffers, inverters, SI and QN pins and lockup latches to its ``scan_out`` port. The stitch's own list is not read. The file states its format in its comment lines:

- ``shift test_mode 1`` and ``shift scan_en 1``, the shift settings. scan_en is checked to reach every scan enable and every clock gate's test enable without inversion.
- ``clock`` lines with the flop count of each clock port and edge.
- per chain a ``chain`` line (ports, length, lockups, polarity at scan_out), one ``flop`` line per position (instance, clock port, edge, nearest clock gate, inversion from scan_in) and ``lockup`` lines with the position after which each latch sits.

The trace fails if a net reaches more than one scan input, if a clock or enable leads elsewhere than to a port, or if any scan flop is left off the chains.

The shift simulation now runs three parts on the same netlist. The 800 cycles of pattern stay as they were. Then come 14 loads of 573 cycles, one load per bit of a code that holds the chain number and the position, and a last unload. After each load the testbench reads the QN pin of every flop named in the description, by its instance name, with scan_en still high and no capture edge. The check requires that the flop named at each position holds that position's code, and that scan_out unloads the same code with the polarity the description gives. The description's lengths and lockups are also compared with the stitch report.

Runs
----

From ``make scan-description`` and ``make scan-shift`` (``SCAN_ODB`` the final database)::

    scan_description: 9152 flops in 16 chains of 571 to 573, 1 lockup latches, 108 clock gates opened by scan_en, clocks ck_mc rise 8874, hclk rise 278
    chain  shift cycles  stitch report  netlist trace  description  lockups  inverting stages  output    flops held  unloaded  result
        0           573            573            573          573        1               573  inverted     573/573   573/573  pass
        9           572            572            572          572        0               574  true         572/572   572/572  pass
    9152 scan flops in the netlist, 9152 in the stitch report, 9152 in the description; 800 shift cycles of the pattern, then 14 loads of 573 cycles and an unload, 9395 cycles simulated
    PASS 16 chains, every flop at its position of the description

A description traced in the netlist written from ``6_final.odb`` matched the one from ``final.def`` line for line, apart from the source name.

``make scan-order-fault`` swaps the flops at positions 100 and 300 of chain 9 in a copy of the description and simulates the good netlist against it. It failed as expected, on exactly these two lines, with 15 chains passing::

    FAIL chain 9 position 100: u_rowhit_s0.open_row[50]$_DFFE_PP_ holds the code of chain 9 position 300
    FAIL chain 9 position 300: u_free_list_s1.wr_index[2]$_DFFE_PP_ holds the code of chain 9 position 100

``make scan-shift-fault`` still passes with its old lines, and now also names the positions of chains 7 and 9 whose flops hold unknown bits.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - cycles simulated
     - 800
     - 9,395
   * - positions compared with a flop instance
     - 0 (first and last flop by trace only)
     - 9,152
   * - ``make scan-shift`` wall time, netlist already written
     - 14.8 s
     - 20.0 s
   * - ``make scan-order-fault`` wall time
     - no such target
     - 15.4 s
   * - ``make scan-shift-fault`` wall time
     - not timed
     - 21.5 s

Not checked
-----------

The scan-shift, scan-order-fault and scan-shift-fault targets were then run as CI runs them, on the placed netlist of a layout of the same flow, and passed. There the description is traced in the simulated netlist itself, because the final DEF does not exist yet. The testbench reads the flops by hierarchical name, which works in the simulator used here but was not tried in Verilator. The lockup latch is simulated with both clocks from one generator, so its timing between clocks is not shown by this check.
